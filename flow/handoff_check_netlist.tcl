# Read-back of the netlist and one corner's parasitics
source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
read_kit_lefs
link_netlist $corner
set block [ord::get_db_block]

# Cells with a timing view, and no physical-only cells
set timed {}
foreach cell [get_lib_cells */*] {
  dict set timed [get_name $cell] 1
}
set faults {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getType]
  if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    lappend faults "physical-only cell [$inst getName] ([$master getName])"
  } elseif {![dict exists $timed [$master getName]]} {
    lappend faults "no timing view for [$inst getName] ([$master getName])"
  }
}
puts "handoff netlist $corner: [llength [$block getInsts]] cells ([join [lmap {type count} $counts {string cat "$count $type"}] {, }]), [llength [$block getNets]] nets"

# Parasitics
# Unused SRAM outputs drive nets that have neither loads nor wires, so they
# are the only drivers that may stay without parasitics.
read_spef [require_view _$corner.spef]
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff netlist: no annotation report"
}
set loadless 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && [llength $net] == 1 &&
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr loadless
  } else {
    lappend faults "no parasitics on the net of $name"
  }
}
if {$loadless != $unannotated && [llength $faults] == 0} {
  lappend faults "$unannotated unannotated drivers, $loadless of them listed"
}
if {$partial > 0} {
  lappend faults "$partial drivers with part of their net annotated"
}
puts "handoff netlist $corner: $unannotated drivers unannotated, $loadless of them on nets without loads, $partial partly annotated"

if {[llength $faults] > 0} {
  error "handoff netlist $corner: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
