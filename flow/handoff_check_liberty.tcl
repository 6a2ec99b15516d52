# Read-back of one corner's Liberty model, alone in its session
source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set library ${design}_$corner
read_liberty [require_view _$corner.lib]
set cell [get_lib_cells -quiet $library/$design]
if {[llength $cell] != 1} {
  error "handoff liberty: no cell $library/$design in [view _$corner.lib]"
}

# Every signal pin of the layout, and arcs between them
set faults {}
set names [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
dict for {name entry} [layout_pins $build_dir/$::env(HANDOFF_STAGE).def] {
  if {[lindex $entry 0] eq "SIGNAL" && $name ni $names} {
    lappend faults "no pin $name"
  }
}
tee -variable text -quiet "report_lib_cell $library/$design"
set arcs [regexp -all -line {^ \S+ -> \S+$} $text]
if {$arcs == 0} {
  lappend faults "no timing arcs"
}

puts "handoff liberty $corner: [llength $names] pins, $arcs timing arcs"
if {[llength $faults] > 0} {
  error "handoff liberty $corner: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
