# Release 1.1: the lane-enable relock change as a functional ECO on release
# 1.0's final layout
include = ["signoff/cbfb_chip.limits.toml", "signoff/cbfb_chip_common.toml"]
name = "cbfb_chip-eco1"
design = "eco/design.json"

[files]
synth = "build/cbfb_chip_eco1/src/build/cbfb_chip/synth.v"
def = "build/cbfb_chip_eco1/eco1.def"
gds = "build/cbfb_chip_eco1/eco1.gds"

[frozen]
start = "build/cbfb_chip/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old logic of the changed FIFO read pointers, left dead by the new cones
# and swept (the ECO stage lists them in eco1_removed.txt)
except = [
  "_058489_", "_074859_", "_074860_", "_074861_", "_074862_", "_074863_",
  "_074864_", "_074865_", "_074866_", "_081998_", "_082334_", "_088205_",
  "_088206_", "_088207_", "_088208_", "_088209_", "_088251_", "_088252_",
  "_088253_", "_088254_", "_088255_", "_088256_", "_093070_", "_093077_",
  "_096124_", "_096125_", "_096169_", "_096170_", "_096171_", "_096481_",
  "_096482_", "_096514_", "_096515_", "_098623_", "_098624_", "_098625_",
  "_098626_", "_098627_", "_098628_", "_098629_", "_100714_", "_100716_",
  "_100717_", "_100718_", "_100719_", "_100720_", "_100721_", "_100722_",
  "_100723_", "_100896_", "_103293_"
]
reason = "an all-layer ECO: the new cones are new cells, so logic and base layers are not kept; the cells under except are the old cones of the changed FIFO read pointers, which the new cones leave dead, and are removed"

# Targets of the ECO, from the patch's size: the 146 cone cells of the cones
# step and a fanout buffer for each register output that the cones push past
# 8 loads (5 at placement), at most 10; the 51 cells of the old cones; no
# start cell moved or resized; the nets of new and removed cells (151 new
# outputs, 59 cone inputs, 24 register inputs, and at most 3 for each removed
# cell)
[[goal]]
figure = "cells_added"
max = 156

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 387
