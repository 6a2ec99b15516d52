# Release 1.2's final layout against release 1.1's RTL and its synthesized
# netlist. Only the equiv and rtl checks are meant to run on it: the clock
# gates that release 1.2 added must come out as enables, with every bank
# loading in the cycle that release 1.1 loads it.
include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
name = "cbfb_chip-r11-equiv"
design = "eco/r11_design.json"

[files]
synth = "build/cbfb_chip_r11/src/build/cbfb_chip/synth.v"
def = "build/cbfb_chip/eco.def"
gds = "build/cbfb_chip/eco.gds"
