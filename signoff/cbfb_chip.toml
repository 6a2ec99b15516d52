include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
design = "design.json"

[files]
synth = "build/cbfb_chip/synth.v"
def = "build/cbfb_chip/eco.def"
gds = "build/cbfb_chip/eco.gds"
