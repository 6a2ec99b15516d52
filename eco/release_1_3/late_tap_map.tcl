# Older-tap enables from the turn count plus the closed turn, on spare
# clusters 27, 26 and 20
# The turn count's low four bits and its upper-zero term are incremented by
# turn_closed ahead of the tap comparator. Five comparator gates that other
# logic shares, or whose inputs run past the turn counter's scan pins, keep
# their inputs, and copies of them serve the taps.
#
#   carry1 = bit0 & closed, carry2 = bit1 & carry1, and so on
#   index_n = inverted bit plus carry, upper_zero = upper_zero & !carry4
#
# Existing nets used: turn_index[1] and [3], the inverted bits _002410_ to
# _002413_, _003066_ (bits 15 to 4 zero), _009649_ and _009650_ (turn_closed
# and its inverse). While a carry comes in, the inverted sum bit equals the
# old bit, so each carry takes the sum bit rather than the counter.

eco_net eco2_tap_carry1
eco_net eco2_tap_carry2
eco_net eco2_tap_carry3
eco_net eco2_tap_carry4
eco_net eco2_tap_index0_n
eco_net eco2_tap_index1_n
eco_net eco2_tap_index2
eco_net eco2_tap_index2_n
eco_net eco2_tap_index3_n
eco_net eco2_tap_upper_zero
eco_net eco2_tap_low_one
eco_net eco2_tap_low_any
eco_net eco2_tap_low_none
eco_net eco2_tap_compare_a
eco_net eco2_tap_compare_b
eco_net eco2_tap_compare_c
eco_net eco2_tap_compare_d

# Bits 0 and 1, cluster 27
eco_connect spare_27_nor A _002410_
eco_connect spare_27_nor B _009650_
eco_connect spare_27_nor Y eco2_tap_carry1
eco_connect spare_27_xor A _002410_
eco_connect spare_27_xor B _009649_
eco_connect spare_27_xor X eco2_tap_index0_n
eco_connect spare_27_mux S eco2_tap_carry1
eco_connect spare_27_mux A0 _002411_
eco_connect spare_27_mux A1 u_core.u_phase_detector.turn_index[1]
eco_connect spare_27_mux X eco2_tap_index1_n
eco_connect spare_27_and A eco2_tap_index1_n
eco_connect spare_27_and B eco2_tap_carry1
eco_connect spare_27_and X eco2_tap_carry2

# Bits 2 and 3, cluster 26
eco_connect spare_26_xor A _002412_
eco_connect spare_26_xor B eco2_tap_carry2
eco_connect spare_26_xor X eco2_tap_index2_n
eco_connect spare_26_inv0 A eco2_tap_index2_n
eco_connect spare_26_inv0 Y eco2_tap_index2
eco_connect spare_26_and A eco2_tap_index2_n
eco_connect spare_26_and B eco2_tap_carry2
eco_connect spare_26_and X eco2_tap_carry3
eco_connect spare_26_mux S eco2_tap_carry3
eco_connect spare_26_mux A0 _002413_
eco_connect spare_26_mux A1 u_core.u_phase_detector.turn_index[3]
eco_connect spare_26_mux X eco2_tap_index3_n

# Upper bits and copies of the comparator gates, clusters 20, 26 and 27
eco_connect spare_20_and A eco2_tap_index3_n
eco_connect spare_20_and B eco2_tap_carry3
eco_connect spare_20_and X eco2_tap_carry4
eco_connect spare_20_mux S eco2_tap_carry4
eco_connect spare_20_mux A0 _003066_
eco_connect spare_20_mux X eco2_tap_upper_zero
eco_connect spare_20_nor A eco2_tap_index0_n
eco_connect spare_20_nor B eco2_tap_index1_n
eco_connect spare_20_nor Y eco2_tap_low_one
eco_connect spare_20_nand A eco2_tap_low_one
eco_connect spare_20_nand B eco2_tap_index2
eco_connect spare_20_nand Y eco2_tap_compare_a
eco_connect spare_20_or A eco2_tap_compare_a
eco_connect spare_20_or B eco2_tap_index3_n
eco_connect spare_20_or X eco2_tap_compare_b
eco_connect spare_26_nand A eco2_tap_upper_zero
eco_connect spare_26_nand B eco2_tap_compare_b
eco_connect spare_26_nand Y eco2_tap_compare_c
eco_connect spare_27_nand A eco2_tap_index0_n
eco_connect spare_27_nand B eco2_tap_index1_n
eco_connect spare_27_nand Y eco2_tap_low_any
eco_connect spare_27_inv1 A eco2_tap_low_any
eco_connect spare_27_inv1 Y eco2_tap_low_none
eco_connect spare_27_or A eco2_tap_low_none
eco_connect spare_27_or B eco2_tap_index2_n
eco_connect spare_27_or X eco2_tap_compare_d

# Comparator inputs on the taps' side
eco_connect _056371_ B1 eco2_tap_index0_n
eco_connect _064251_ A1 eco2_tap_index0_n
eco_connect rebuffer2483 A eco2_tap_index1_n
eco_connect _056369_ A1 eco2_tap_index1_n
eco_connect _066386_ A1 eco2_tap_index1_n
eco_connect _049784_ B eco2_tap_index2_n
eco_connect _049788_ A1 eco2_tap_index2_n
eco_connect _049782_ B eco2_tap_index3_n
eco_connect _049782_ A eco2_tap_upper_zero
eco_connect _049788_ B1 eco2_tap_upper_zero
eco_connect _049790_ A1 eco2_tap_upper_zero
eco_connect _066386_ A2 eco2_tap_upper_zero
eco_connect _049800_ A eco2_tap_low_one
eco_connect _056627_ A1 eco2_tap_low_one
eco_connect _056370_ B1 eco2_tap_compare_a
eco_connect _056375_ B1 eco2_tap_compare_c
eco_connect _049790_ A2 eco2_tap_compare_d
eco_connect _056367_ B1 eco2_tap_compare_d
