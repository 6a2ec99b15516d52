# One pilot job a turn on spare cluster 25
# The flag (RTL register u_core.u_dsp_chain.pilot_taken) sits in the
# cluster's spare flop, and its output net takes the register's name.
#
#   pilot_taken <= !(relock | turn_start) & (pilot_early | pilot_taken)
#   the turn-start request gate _071410_ sees turn_start & !pilot_taken
#
# Existing nets used: _018757_ (pilot_early inverted), net7226 (relock),
# net2491 (turn_start inverted) and net7883 (core reset). The cluster's mux
# is left alone: its pins sit under a Metal2 wire that the route must keep,
# and a tied mux input could not be reached beside it.

eco_net u_core.u_dsp_chain.pilot_taken
eco_net eco2_pilot_taken_n
eco_net eco2_pilot_turn_start_n
eco_net eco2_pilot_hold
eco_net eco2_turn_start
eco_net eco2_pilot_clear_n
eco_net eco2_pilot_taken_next

# Flop on the ungated CORE leaf: enable from the tie-high, core reset
eco_connect spare_25_gate GATE spare_25_one
eco_connect spare_25_flop RESET_B net7883
eco_connect spare_25_flop D eco2_pilot_taken_next
eco_connect spare_25_flop Q u_core.u_dsp_chain.pilot_taken

# Request at a turn start, blocked while the flag is set
eco_connect spare_25_or A net2491
eco_connect spare_25_or B u_core.u_dsp_chain.pilot_taken
eco_connect spare_25_or X eco2_pilot_turn_start_n
eco_connect _071410_ A eco2_pilot_turn_start_n

# Next flag: set by the early job, held, cleared by a relock or a turn start
eco_connect spare_25_inv0 A u_core.u_dsp_chain.pilot_taken
eco_connect spare_25_inv0 Y eco2_pilot_taken_n
eco_connect spare_25_nand A _018757_
eco_connect spare_25_nand B eco2_pilot_taken_n
eco_connect spare_25_nand Y eco2_pilot_hold
eco_connect spare_25_inv1 A net2491
eco_connect spare_25_inv1 Y eco2_turn_start
eco_connect spare_25_nor A net7226
eco_connect spare_25_nor B eco2_turn_start
eco_connect spare_25_nor Y eco2_pilot_clear_n
eco_connect spare_25_and A eco2_pilot_hold
eco_connect spare_25_and B eco2_pilot_clear_n
eco_connect spare_25_and X eco2_pilot_taken_next
