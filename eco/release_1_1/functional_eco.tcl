# Functional ECO on release 1.0's final database: the changed registers'
# cones from the new netlist, dead gates swept, new cells placed, changed nets
# routed again
source [file join [file dirname [info script]] back_end.tcl]

set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set to $::env(ECO_TO)
set build_dir $::env(ECO_BUILD_DIR)
set prefix eco1_

read_corner_libs {slow fast}
set ::stage_corners {slow fast}
read_db $start
set_routing_layers -signal Metal1-TopMetal1
read_stage_constraints 1
set db [ord::get_db]
set block [ord::get_db_block]
extract_corners ${to}_before
report_stage ${to}_before

# Connections and places before the edits
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# New cells and nets
source $patch

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# A cone input is a register's, macro's or pad's output pin, a port, or a
# constant, which gets a tie cell of its own.
set ties 0
set source_nets {}
proc eco_source {reference} {
  global block db prefix ties
  lassign $reference kind name pin
  switch $kind {
    net {
      return [eco_net $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net ${prefix}open_[regsub -all {\W} $name _]_$pin]
        $iterm connect $net
      }
      lappend ::source_nets [$net getName]
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    constant {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$name ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_[incr ties]]
      set net [eco_net ${prefix}tie_net_$ties]
      [$tie findITerm $output] connect $net
      return $net
    }
  }
  error "eco: unknown cone input $reference"
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master links
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name ($master)"
  }
  lappend new_cells $inst
}
foreach cell $eco_cells {
  lassign $cell name master links
  set inst [$block findInst $name]
  foreach link $links {
    set pin [lindex $link 0]
    [$inst findITerm $pin] connect [eco_source [lrange $link 1 end]]
  }
}

# Changed register inputs
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  $iterm disconnect
  if {[lindex $reference 0] ne "none"} {
    $iterm connect [eco_source $reference]
  }
}
puts "$to: [llength $new_cells] cone cells and $ties tie cells added, [llength $eco_targets] register inputs moved"

# Cells that the sweep may remove
# Only cells that synthesis or repair made, never registers, latches, clock
# gates, pads, macros or cells that the RTL names
proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# Old loads by their distance from the first new load
proc nearest_loads {loads reference} {
  lassign [[[lindex $reference 0] getInst] getLocation] x0 y0
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
  }
  return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[string first . [$inst getName]] >= 0} {
    return 0
  }
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dl?rq* sg13g2_lgcp* sg13g2_slgcp* sg13g2_IOPad* RM_* bondpad*} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# Dead gates
# An antenna diode goes with its net.
set removed_cells {}
set removed_nets 0
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_diode $iterm]} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && ![removable $driver]} {
    continue
  }
  foreach diode $diodes {
    lappend removed_cells [$diode getName]
    odb::dbInst_destroy $diode
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
set report [open $build_dir/${to}_removed.txt w]
puts $report [join [lsort $removed_cells] \n]
close $report
puts "$to: [llength $removed_cells] dead cells and $removed_nets nets removed"

# Placement of the new cells
# Each starts at the mean place of the cells that it connects to, taken over
# a few rounds so that cells between new cells settle too. Every cell of the
# start is locked, so that only new cells move.
foreach inst [$block getInsts] {
  if {[string match ${prefix}tie_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  set placed([$inst getName]) 0
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[info exists placed($name)] && !$placed($name)} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      set placed([$inst getName]) 1
    }
  }
}
foreach inst $new_cells {
  if {!$placed([$inst getName])} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Fanout of the cone inputs
# A register output that now drives more than the kit's fanout limit of 8
# gets a buffer for the cone's loads, and for the nearest old loads where
# those alone are not enough.
set fanout_limit 8
set buffers {}
foreach net_name [lsort -unique $source_nets] {
  set net [$block findNet $net_name]
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode $iterm]} {
      continue
    }
    if {[string match ${prefix}* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  set count [expr {[llength $new_loads] + [llength $old_loads]}]
  if {$count <= $fanout_limit} {
    continue
  }
  set index [expr {[llength $buffers] + 1}]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}fanout_$index]
  set output [eco_net ${prefix}fanout_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lappend buffers $buffer
  set moved $new_loads
  set spare [expr {$fanout_limit - [llength $new_loads]}]
  set excess [expr {[llength $old_loads] + 1 - $fanout_limit}]
  if {$excess > 0} {
    if {$excess > $spare} {
      error "eco: $net_name has $count loads, too many for one buffer"
    }
    lappend moved {*}[lrange [nearest_loads $old_loads $new_loads] 0 [expr {$excess - 1}]]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  puts "eco: $net_name drives $count loads, [llength $moved] moved to [$buffer getName]"
}

connect_supplies

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cells_before([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Sizes of the new cells
# The cones come at synthesis' sizes, and some now drive wires between units.
# Only new cells may change: every start cell is dont_touch, and the repair
# only resizes, with no change to the clock trees.
estimate_parasitics -placement
foreach inst $locked {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.1 -sequence size -skip_last_gasp
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
write_db $build_dir/${to}_placed.odb

# Wires of the changed nets
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set moved [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![info exists cells_before($inst_name)] || [lindex $cells_before($inst_name) 1] ne [[$iterm getInst] getLocation]} {
      set moved 1
    }
  }
  if {$moved} {
    lappend changed_nets $net
  }
}
puts "$to: [llength $changed_nets] nets routed anew"

# ECO_STOP=placed ends the stage here, so that the edit's size is known
# before anything is routed.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  exit
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Detailed route, antennas and fill
detailed_route -output_drc $build_dir/${to}_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal1 -verbose 1
set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $build_dir/${to}_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
}
puts "$to: [detailed_route_num_drvs] routing violations, $antennas antenna violations"
place_fill
check_placement

save_stage $to
write_netlist $build_dir/$to.v

extract_corners $to
report_stage $to
