# Read-back of one mode's constraints on the netlist
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(MODE)
link_netlist slow_1p08V_125C

# Object queries that find nothing are recorded while the constraints are
# read. Quiet ones are the reader's own look-ups of bare names.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list @ $command] {
    set found [sdc_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
read_sdc [require_view _$mode.sdc]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
if {[llength $unmatched] > 0} {
  error "handoff sdc $mode: [llength $unmatched] queries match nothing: [lrange $unmatched 0 4]"
}

# Slack at the slow corner, for comparison with sign-off
read_spef [require_view _slow_1p08V_125C.spef]
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts [format "handoff sdc %s: clocks %s, setup WNS %.3f, hold WNS %.3f at slow_1p08V_125C" $mode \
  [join $clocks {, }] [worst_slack -max] [worst_slack -min]]
