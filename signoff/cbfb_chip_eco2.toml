# Release 1.3: the one-pilot-job-a-turn change as a metal-only ECO on
# release 1.2's spare cells
include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
name = "cbfb_chip-eco2"
design = "eco/design.json"

[files]
synth = "build/cbfb_chip_eco2/src/build/cbfb_chip/synth.v"
def = "build/cbfb_chip_eco2/eco2.def"
gds = "build/cbfb_chip_eco2/eco2.gds"

# Core power of the workload at the typical corner, as for release 1.2
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 48.0
