include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
design = "design.json"

# DRC with the kit's extra rules took 36 minutes on release 1.4's GDS, its
# longest deck alone about 35 (run 79), so every time-out is tripled.
patience = 3

[files]
synth = "build/cbfb_chip/synth.v"
def = "build/cbfb_chip/eco.def"
gds = "build/cbfb_chip/eco.gds"

# Core power of the workload at the typical corner, from the specification's
# Power section: at most 48.0 mW, tighter than 80% of release 1.1's 66.48 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 48.0
