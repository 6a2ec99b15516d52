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
# The old logic of the changed register inputs, left dead by the new cones
# and swept (the ECO stage lists them in eco1_removed.txt)
except = [
  "_058489_", "_072927_", "_072928_", "_072929_", "_072930_", "_072931_",
  "_074859_", "_074860_", "_074861_", "_074862_", "_074863_", "_074864_",
  "_074865_", "_074866_", "_075174_", "_078557_", "_079179_", "_079481_",
  "_079482_", "_079483_", "_079484_", "_079485_", "_081998_", "_082334_",
  "_086218_", "_088205_", "_088206_", "_088207_", "_088208_", "_088209_",
  "_088251_", "_088252_", "_088253_", "_088254_", "_088255_", "_088256_",
  "_091331_", "_091334_", "_091335_", "_091336_", "_091337_", "_091338_",
  "_091339_", "_091340_", "_091341_", "_092431_", "_093070_", "_093077_",
  "_096124_", "_096125_", "_096169_", "_096170_", "_096171_", "_096174_",
  "_096185_", "_096186_", "_096187_", "_096188_", "_096189_", "_096481_",
  "_096482_", "_096514_", "_096515_", "_098623_", "_098624_", "_098625_",
  "_098626_", "_098627_", "_098628_", "_098629_", "_100714_", "_100716_",
  "_100717_", "_100718_", "_100719_", "_100720_", "_100721_", "_100722_",
  "_100723_", "_100896_", "_103293_"
]
reason = "an all-layer ECO: the new cones are new cells, so logic and base layers are not kept; the cells under except are the old cones of the changed register inputs (FIFO read pointers, stall count, tail slot, kick buffer and pilot request), which the new cones leave dead, and are removed"

# Targets of the ECO, from the patch's size at placement: the 249 cone cells
# of the cones step and a fanout buffer for each register output that the
# cones push past 8 loads (9); the 81 cells of the old cones; no start cell
# moved or resized; the nets of new and removed cells (258 new outputs, 129
# cone inputs, 36 register inputs, and at most 3 for each removed cell)
[[goal]]
figure = "cells_added"
max = 258

[[goal]]
figure = "cells_removed"
max = 81

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 666
