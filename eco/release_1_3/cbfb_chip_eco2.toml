# Release 1.3: one pilot job a turn, as a metal-only ECO on release 1.2's
# spare cells
include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
name = "cbfb_chip-eco2"
design = "eco/design.json"

# The ECO's stage; stage = "eco2_mapped" names the netlist before routing,
# for the equivalence check alone
[vars]
stage = "eco2"

[files]
synth = "build/cbfb_chip_eco2/src/build/cbfb_chip/synth.v"
def = "build/cbfb_chip_eco2/$stage.def"
gds = "build/cbfb_chip_eco2/eco2.gds"

# Release 1.2's final layout is the start. Every start cell keeps its master
# and place, fill cells included, so the base layers stay as they are.
# layers lists the layers whose wires, vias and fill stay exactly as they
# are. The router rebuilds a touched net whole: the new wires keep to Metal2
# and Metal3 with Via1 down to the cells' pins, but two of the 8 existing
# nets that the change touches, the early job's request (_018757_) and the
# inverted turn start (net2491), also run on Metal4 and Metal5, whose old
# wire is removed there. So Metal1 to Metal5 and Via1 to Via4 change, and
# TopVia1 to TopMetal2 are held.
[frozen]
start = "build/cbfb_chip/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on spare cells, whose touched nets the router rebuilds whole"

# Core power of the workload at the typical corner, as for release 1.2
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 48.0

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the mapping touches: 7 new and 8 existing
[[goal]]
figure = "nets_rerouted"
max = 15
