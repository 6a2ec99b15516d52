# Constraints of one mode as sign-off reads them, with clocks propagated
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(MODE)
link_netlist slow_1p08V_125C

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc [view _$mode.sdc]
