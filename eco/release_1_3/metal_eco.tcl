# Metal-only ECO: spare cells rewired by a mapping file on the routed database

# back_end.tcl sets a thread count of its own, so the command line's is put
# back after it.
set threads [ord::thread_count]
source [file join [file dirname [info script]] back_end.tcl]
set_thread_count $threads

set start $::env(ECO_START)
set to $::env(ECO_TO)
read_db $start
set block [ord::get_db_block]
set tech [$block getTech]

# Snapshots
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Wires and special wires of a net as a sorted list of layer or via names and
# corners, which tells exactly whether the router changed the net.
set shape [odb::dbShape]
set shape_iter [odb::dbWireShapeItr]
proc net_shapes {net} {
  global shape shape_iter
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iter begin $wire
    while {[$shape_iter next $shape]} {
      if {[$shape isVia]} {
        lappend shapes [list [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getName] special [$box xMin] [$box yMin]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

array set pins_before {}
array set shapes_before {}
array set length_before {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins_before($name) [net_pins $net]
  set shapes_before($name) [net_shapes $net]
  set length_before($name) [net_length $net]
}
set wiring_faults_before [check_wiring]
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits
# The spare cells and their tie and enable nets are dont_touch, which the
# database's connect and disconnect refuse, so the flag is lifted for the
# edit and set again before the database is written.
set lifted {}
proc lift_dont_touch {object} {
  global lifted
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}

# Mapping files: Tcl, where eco_net NAME makes a new net and
# eco_connect INST PIN NET moves the pin from its present net onto NET.
proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco_net: net $name exists"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin_name net_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_connect: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_connect: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_connect: no net $net_name"
  }
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    error "eco_connect: $net_name is a [$net getSigType] net"
  }
  lift_dont_touch $inst
  lift_dont_touch $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift_dont_touch $old
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental
foreach map $::env(ECO_MAP) {
  source $map
}

# The mapped netlist alone, for the equivalence check before the route
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "mapped"} {
  foreach object $lifted {
    $object setDoNotTouch 1
  }
  save_stage ${to}_mapped
  write_netlist $build_dir/${to}_mapped.v
  exit
}

# Touched nets
# A net is touched when its pins changed or it is new. Only these lose their
# wires, so every other net keeps its routing.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      error "touched net $name is a [$net getSigType] net"
    }
    lappend touched $net
  }
}
if {[llength $touched] == 0} {
  error "the mapping changes no connection"
}
set routed {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [net_pins $net]] > 1} {
    lappend routed [get_nets [$net getName]]
  }
}

# Layers
# The new wires keep to ECO_LAYERS (Metal2 and Metal3 unless given), with
# Via1 down to the cells' Metal1 pins. The router rebuilds a touched net
# whole, so a layer that a touched net ran on also changes where its old
# wire goes, and the stage prints every layer that changed. With Metal4 and
# Metal5 open to the new wires, net2491 broke the antenna rule on them. The
# routing layers of the design stay as they are: lowered, they would send
# every net with wire above them to the router.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "Metal2-Metal3"}]
set_net_routing -layers $eco_layers $routed
global_route -end_incremental

# Other nets held
# The router moves the wires of other nets to make way, and mends faults that
# it finds on them, dont_touch or not. In trials it moved a neighbour of the
# spare cluster onto Metal4 and opened a closed ring of Metal1 on a net
# 1.3 mm away. For the route every other routed net is therefore made
# special, with its shapes copied as special wires, which the router leaves
# as they are. Its own wire is set aside and attached again afterwards.
set touched_names [lmap net $touched {$net getName}]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $touched_names} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_iter begin $wire
  while {[$shape_iter next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}

# Detailed route
# The route is untimed, so that no repeater goes in to cure an antenna and
# slack does not move the new wires off their layers. Antennas are cured
# with metal bridges alone.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -no_timing -bridge_antennas -verbose 1
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -no_timing -bridge_antennas -verbose 1
}
set route_violations [detailed_route_num_drvs]

# Other nets released
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach object $lifted {
  $object setDoNotTouch 1
}

# Checks of the whole design
detailed_route -check_only -output_drc $build_dir/${to}_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
set wiring_faults [check_wiring]

# Comparison with the start
set cells_added 0
set cells_removed 0
set cells_moved 0
set cells_resized 0
array set cells_after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cells_after($name) 1
  if {![info exists cells_before($name)]} {
    puts "$to: cell $name added"
    incr cells_added
    continue
  }
  lassign $cells_before($name) master location orient
  if {$master ne [[$inst getMaster] getName]} {
    puts "$to: cell $name resized from $master to [[$inst getMaster] getName]"
    incr cells_resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "$to: cell $name moved"
    incr cells_moved
  }
}
foreach name [array names cells_before] {
  if {![info exists cells_after($name)]} {
    puts "$to: cell $name removed"
    incr cells_removed
  }
}

set rerouted {}
set untouched_rerouted {}
set length_added 0
set layers_used {}
set layers_changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set shapes [net_shapes $net]
  set before [expr {[info exists shapes_before($name)] ? $shapes_before($name) : {}}]
  if {$shapes eq $before} {
    continue
  }
  lappend rerouted $name
  if {$name ni $touched_names} {
    lappend untouched_rerouted $name
  }
  set length_added [expr {$length_added + [net_length $net] -
    ([info exists length_before($name)] ? $length_before($name) : 0)}]
  if {$name in $touched_names} {
    foreach item $shapes {
      dict set layers_used [lindex $item 0] 1
    }
  }
  foreach item [concat $shapes $before] {
    dict set layers_changed [lindex $item 0] 1
  }
}

# Vias count by their cut layer
proc layer_names {names} {
  global tech
  set layers {}
  foreach name $names {
    set via [$tech findVia $name]
    if {$via ne "NULL"} {
      set name [[[$via getBottomLayer] getUpperLayer] getName]
    }
    dict set layers $name 1
  }
  return [lsort [dict keys $layers]]
}

# Results
set net_list [open $build_dir/${to}_nets.txt w]
puts $net_list [join [lsort $touched_names] \n]
close $net_list

puts "$to: [llength $touched] nets touched: [lsort $touched_names]"
puts "$to: [llength $rerouted] nets rerouted, [llength $untouched_rerouted] of them untouched"
puts [format "%s: wire length added %.1f um" $to [microns $length_added]]
puts "$to: layers used [layer_names [dict keys $layers_used]], changed [layer_names [dict keys $layers_changed]]"
puts "$to: routing violations $route_violations after the route, $violations in the design"
puts "$to: $antennas antenna violations, $wiring_faults wiring faults ($wiring_faults_before at the start)"
puts "$to: cells added $cells_added, removed $cells_removed, moved $cells_moved, resized $cells_resized"

save_stage $to
write_netlist $build_dir/$to.v

if {[llength $untouched_rerouted] > 0} {
  error "$to: the router changed [llength $untouched_rerouted] untouched nets: [lrange $untouched_rerouted 0 19]"
}
if {$route_violations > 0 || $violations > 0 || $antennas > 0 || $wiring_faults > $wiring_faults_before} {
  error "$to: [expr {max($route_violations, $violations)}] routing, $antennas antenna and [expr {$wiring_faults - $wiring_faults_before}] new wiring faults"
}
if {$cells_added + $cells_removed + $cells_moved + $cells_resized > 0} {
  error "$to: the ECO changed cells"
}
