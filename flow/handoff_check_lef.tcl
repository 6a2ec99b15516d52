# Read-back of the abstract: size, and each pin on its bond pad
source [file join [file dirname [info script]] handoff_common.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef [require_view .lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff: no macro $design in [view .lef]"
}

set faults {}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType]"
}

# The DEF's die and pins are those of the ECO database.
set def $build_dir/$::env(HANDOFF_STAGE).def
set channel [open $def]
while {[gets $channel line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {}
close $channel
if {![info exists width]} {
  error "handoff: no die area in $def"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "size [$master getWidth] by [$master getHeight], die $width by $height"
}

set pins [layout_pins $def]
set names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend names $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $pins $name]} {
    lappend faults "pin $name is not in the layout"
  } elseif {[lsort $shapes] ne [lsort [lindex [dict get $pins $name] 1]]} {
    lappend faults "pin $name has [llength $shapes] shapes apart from the layout's"
  }
}
foreach name [dict keys $pins] {
  if {$name ni $names} {
    lappend faults "pin $name is missing"
  }
}
if {[llength [$master getObstructions]] == 0} {
  lappend faults "no obstructions"
}

puts "handoff lef: [llength $names] pins, [llength [$master getObstructions]] obstruction shapes, [expr {$width / 1000.0}] um square"
if {[llength $faults] > 0} {
  error "handoff lef: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
