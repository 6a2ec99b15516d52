# Where each unit's cells stand: count, area, centre and the span of the
# middle 80% of its cells, by the unit's instance path
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set path [split [string map {\\ {}} [$inst getName]] .]
  if {[lindex $path 0] ne "u_core" || [llength $path] < 3} {
    continue
  }
  set unit [lindex $path 1]
  if {$unit eq "u_dsp_chain" && [llength $path] > 3} {
    set unit u_dsp_chain.[lindex $path 2]
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [microns $x] [microns $y] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}

proc middle {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {int($count * 0.1)}]] [lindex $sorted [expr {int($count * 0.9)}]]]
}

puts [format "%-34s %7s %9s %13s %21s" unit cells "area um2" "centre um" "x, y spans um"]
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $units $unit]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set area [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  lassign [middle $xs] x0 x1
  lassign [middle $ys] y0 y1
  puts [format "%-34s %7d %9.0f %6.0f %6.0f   %4.0f-%4.0f %4.0f-%4.0f" $unit [llength $cells] $area \
    [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}] $x0 $x1 $y0 $y1]
}
