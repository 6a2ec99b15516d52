# Liberty model of the chip at one corner, functional mode
source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
link_netlist $corner

# Note that the constraints name no driving cell. One would be counted into
# every arc of the model, on top of what the integrator's own driver adds.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef [require_view _$corner.spef]

write_timing_model -library_name ${design}_$corner -cell_name $design [view _$corner.lib]
