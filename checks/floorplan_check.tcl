# Floorplan and scan targets of the placed design
source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
load_stage $stage
set block [ord::get_db_block]
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "floorplan check: $text"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {box_a box_b} {
  lassign [centre $box_a] ax ay
  lassign [centre $box_b] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}

proc edge_of {box} {
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] <= [$core xMin]} {
    return west
  } elseif {[$box xMin] >= [$core xMax]} {
    return east
  } elseif {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  }
  return inside
}

proc planned_edge {name} {
  foreach {pattern edge} {
    {^u_pad_adca_} west
    {^u_pad_(adcb_|core_clk|rst_n)} south
    {^u_pad_dac_} east
    {^u_pad_(ctl_|sts_|scan_)} north
    {^u_pad_(io)?v(dd|ss)_west} west
    {^u_pad_(io)?v(dd|ss)_south} south
    {^u_pad_(io)?v(dd|ss)_east} east
    {^u_pad_(io)?v(dd|ss)_north} north
  } {
    if {[regexp $pattern $name]} {
      return $edge
    }
  }
  return unknown
}

# Keep-out: 400 um square at the inner north-east corner of the pad ring
set ring_x [$die xMax]
set ring_y [$die yMax]
foreach inst $pads {
  set box [$inst getBBox]
  switch [edge_of $box] {
    east {
      set ring_x [expr {min($ring_x, [$box xMin])}]
    }
    north {
      set ring_y [expr {min($ring_y, [$box yMin])}]
    }
  }
}
set side [dbu 400]
set keepout [odb::Rect [expr {$ring_x - $side}] [expr {$ring_y - $side}] $ring_x $ring_y]

# Pad sides
set supply_edges {}
foreach inst $pads {
  set name [$inst getName]
  set box [$inst getBBox]
  set edge [edge_of $box]
  if {$edge ne [planned_edge $name]} {
    fault "pad $name stands on the $edge edge, planned [planned_edge $name]"
  }
  if {[regexp {^u_pad_v(dd|ss)_} $name -> kind]} {
    dict lappend supply_edges $edge $kind
  }
  set beside_keepout [expr {($edge eq "north" && [$box xMax] > [$keepout xMin]) ||
                            ($edge eq "east" && [$box yMax] > [$keepout yMin])}]
  if {$beside_keepout && ![string match sg13g2_IOPadIO* [[$inst getMaster] getName]]} {
    fault "pad $name takes a slot beside the keep-out"
  }
}
set fed_edges 0
dict for {edge kinds} $supply_edges {
  if {"dd" in $kinds && "ss" in $kinds} {
    incr fed_edges
  }
}
if {$fed_edges < 3} {
  fault "core supply pairs stand on $fed_edges edges"
}

# Pins: every port has its pad, and its pin lies on the same edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port [string map {[ _ ] {}} [$bterm getName]]
  set pad ""
  foreach inst $pads {
    if {[regexp "^u_pad_${port}(\[./\]|$)" [$inst getName]]} {
      set pad $inst
    }
  }
  if {$pad eq ""} {
    fault "port [$bterm getName] has no pad"
    continue
  }
  set pin_box [$bterm getBBox]
  if {[edge_of $pin_box] ne [edge_of [$pad getBBox]]} {
    fault "pin [$bterm getName] is on the [edge_of $pin_box] edge, its pad on the [edge_of [$pad getBBox]]"
  }
}

# Nothing in the keep-out
foreach inst [$block getInsts] {
  if {[[[$inst getBBox] getBox] overlaps $keepout]} {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] overlaps $keepout]} {
    fault "row [$row getName] reaches into the keep-out"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
      [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    set blocked 1
  }
}
if {!$blocked} {
  fault "no placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
      [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked_layers} {
    fault "no routing blockage on $layer over the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
      if {$layer ne "TopMetal2" && [[$wire getBox] overlaps $keepout]} {
        fault "supply wire of [$net getName] on $layer in the keep-out"
      }
      if {$layer eq "TopMetal2" && [$net getSigType] ni {POWER GROUND}} {
        fault "signal net [$net getName] on TopMetal2"
      }
    }
  }
}

# Utilization of the core outside the keep-out
# The core is an L: the notch is the corner of its box that no row reaches.
set notch_y [$core yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == [$core xMax]} {
    set notch_y [expr {max($notch_y, [[$row getBBox] yMax])}]
  }
}
set notch_x [$core xMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $notch_y} {
    set notch_x [expr {max($notch_x, [[$row getBBox] xMax])}]
  }
}
set core_area [expr {(double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)) / [dbu 1] ** 2}]

# The start counts the cells that the netlist brought, scan flops in, and not
# those that repair added (source TIMING). Only the placed layout still has
# that netlist as placement started from it.
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / [dbu 1] ** 2}]
}

set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ([$master getType] eq "CORE" && [$inst getSourceType] ne "TIMING")} {
    set start_area [expr {$start_area + [master_area $master]}]
  }
}

set now_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ([string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER")} {
    set now_area [expr {$now_area + [master_area $master]}]
  }
}
set start [expr {100.0 * $start_area / $core_area}]
puts [format "floorplan check: core outside the keep-out %.3f mm2" [expr {$core_area / 1e6}]]
if {$stage eq "placed"} {
  puts [format "floorplan check: starting utilization %.1f%% (%.3f mm2, target 53%% within 1.5 points)" $start [expr {$start_area / 1e6}]]
  if {abs($start - 53.0) > 1.5} {
    fault [format "starting utilization %.1f%% is not within 1.5 points of 53%%" $start]
  }
} else {
  puts "floorplan check: the starting utilization is read on the placed layout, not on $stage"
}
puts [format "floorplan check: utilization of the %s layout %.1f%% (%.3f mm2, fill cells not counted)" $stage [expr {100.0 * $now_area / $core_area}] [expr {$now_area / 1e6}]]

# Macros
# The pins of these SRAMs lie on the bottom edge of the master: a macro R0
# or MY faces them down, MX or R180 up. Each pair faces them into the channel
# between its two macros.
proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  fault "macro $wrapper is missing"
  return ""
}

proc pins_face {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > [dbu 1]} {
          return unknown
        }
      }
    }
  }
  return [expr {[$inst getOrient] in {R0 MY} ? "down" : [$inst getOrient] in {MX R180} ? "up" : "sideways"}]
}

foreach {upper lower region} {
  u_pilot_ram u_model_ram north-west
  u_acc_ram u_hist_ram west
  u_kick_ram0 u_kick_ram1 east
} {
  set top [macro $upper]
  set bottom [macro $lower]
  if {$top eq "" || $bottom eq ""} {
    continue
  }
  set top_box [$top getBBox]
  set bottom_box [$bottom getBBox]
  if {[pins_face $top] ne "down" || [pins_face $bottom] ne "up"} {
    fault "$upper ([$top getOrient]) and $lower ([$bottom getOrient]) do not face their pins into one channel"
  }
  set channel [microns [expr {[$top_box yMin] - [$bottom_box yMax]}]]
  if {$channel < 100 || [$top_box xMin] >= [$bottom_box xMax] || [$bottom_box xMin] >= [$top_box xMax]} {
    fault "$upper and $lower share no channel of 100 um or more ($channel um apart)"
  }
  lassign [centre [$top getBBox]] x y
  set west [expr {$x < $die_x}]
  set north [expr {[$bottom_box yMin] > $die_y}]
  if {($region eq "east" && $west) || ($region ne "east" && !$west) || ($region eq "north-west" && !$north)} {
    fault "$upper and $lower are not in the $region"
  }
}

# Lane cells at their pads
# Capture flops of the ADC and control lanes, launch flops of the DAC and
# status lanes and the forwarding inverters stand within 100 um of their pad,
# past any buffer that repair put between them.
proc lane_cells {iterm} {
  set cells {}
  set input [expr {[[$iterm getMTerm] getName] eq "p2c"}]
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq [$iterm getInst] || [[$cell getMaster] getType] ne "CORE"} {
        continue
      }
      if {$input ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$cell findITerm [expr {$input ? "X" : "A"}]] getNet]
      } else {
        lappend cells $cell
      }
    }
  }
  return $cells
}

foreach inst $pads {
  set name [$inst getName]
  if {![regexp {^u_pad_(adca_data|adca_or|adcb_data|adcb_or|ctl_data|dac_data|dac_clk|sts_data|sts_clk)} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {p2c c2p} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach cell [lane_cells $iterm] {
      set gap [distance [$cell getBBox] [$iterm getBBox]]
      if {$gap > 100} {
        fault [format "%s is %.0f um from its pad %s" [$cell getName] $gap $name]
      }
    }
  }
}

# Routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "Metal1" || $highest ne "TopMetal1"} {
  fault "signals route on $lowest to $highest"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$block getMaxRoutingLayer]} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $highest"
      }
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    fault "no tracks on $layer"
    continue
  }
  set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  if {$step_x != [dbu 0.48] || $step_y != [dbu 0.42]} {
    fault "tracks on $layer step [microns $step_x] by [microns $step_y] um"
  }
}

# Scan chains
# Each chain is followed from its scan_in pad through scan data pins, lockup
# latches and buffers to the scan_out gate.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  set falling 0
  while {[set iterm [driver $net]] ne "NULL"} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|lgcp|dlygate4sd[0-9])_} $master]} {
      if {[string match *inv* $master]} {
        set falling [expr {!$falling}]
      }
      set input [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
      set next [[[$iterm getInst] findITerm $input] getNet]
      if {$next eq "NULL"} {
        break
      }
      set net $next
    } else {
      break
    }
  }
  return [list [$net getName] $falling]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc pad_iterm {port pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp "^u_pad_${port}(\[./\]|$)" [$inst getName]]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

# The next chain element on a net: a scan data pin, a lockup latch, or the
# scan_out gate; buffers in between are followed, and so are inverters, which
# repair may put in pairs on a net that also feeds logic. An element reached
# through an odd number of inverters would invert the chain.
proc chain_loads {net gate} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SCD" && [is_flop $inst]) || ($pin eq "D" && [string match sg13g2_dllrq_* $master]) || $inst eq $gate} {
        if {$inverted} {
          fault "[$inst getName] takes its chain data inverted"
        }
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} $master]} {
        set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            lappend nets [$candidate getNet] $flip
          }
        }
      }
    }
  }
  return $found
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [set iterm [driver $net]] eq "NULL"} {
    return 0
  }
  set source [$iterm getInst]
  while {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [[$source getMaster] getName]]} {
    set input [[$source findITerm A] getNet]
    if {$input eq "NULL" || [set iterm [driver $input]] eq "NULL"} {
      return 0
    }
    set source [$iterm getInst]
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[is_flop $source]} {
    return [expr {[lindex [clock_root [[$source findITerm CLK] getNet]] 0] ne [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]}]
  }
  return 0
}

# Every flop but the spares (spare_*) belongs in a chain, so a functional
# flop left without its scan twin counts as missing too.
set flop_count 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flop_count
  }
}

set chain_lengths {}
set traced {}
foreach number {0 1} {
  set in_pin [pad_iterm scan_in_$number p2c]
  set out_pin [pad_iterm scan_out_$number c2p]
  if {$in_pin eq "NULL" || $out_pin eq "NULL" || [$in_pin getNet] eq "NULL" || [$out_pin getNet] eq "NULL"} {
    fault "chain $number has no scan_in or scan_out pad net"
    continue
  }
  set gate [[driver [$out_pin getNet]] getInst]
  set net [$in_pin getNet]
  set length 0
  set seen_rising 0
  set previous ""
  set last_latch 0
  set order {}
  while {1} {
    set loads [chain_loads $net $gate]
    if {[llength $loads] != 1} {
      fault "chain $number forks or breaks after $length flops ([llength $loads] next elements)"
      break
    }
    set inst [lindex $loads 0]
    if {$inst eq $gate} {
      break
    }
    if {[info exists visited($inst)]} {
      fault "chain $number loops at [$inst getName]"
      break
    }
    set visited($inst) 1
    if {[is_flop $inst]} {
      lassign [clock_root [[$inst findITerm CLK] getNet]] root falling
      if {$falling && $seen_rising} {
        fault "chain $number: falling-edge flop [$inst getName] after a rising-edge one"
      }
      if {!$falling} {
        set seen_rising 1
      }
      if {$previous ne "" && [lindex $previous 0] ne $root && !$last_latch} {
        fault "chain $number passes from [lindex $previous 0] to $root without a lockup latch"
      }
      set previous [list $root $inst]
      set last_latch 0
      incr length
      lappend order "flop [string map {\\ {}} [$inst getName]]"
      set scan_enable [[$inst findITerm SCE] getNet]
      if {$scan_enable eq "NULL"} {
        fault "[$inst getName] has no scan enable"
      }
    } else {
      set last_latch 1
      lappend order "lockup [string map {\\ {}} [$inst getName]]"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "chain $number stops at [$inst getName]"
      break
    }
  }
  if {$previous ne "" && [first_stage [lindex $previous 1]]} {
    fault "chain $number ends on the synchronizer stage [[lindex $previous 1] getName]"
  }
  lappend chain_lengths $length
  lappend traced {*}[lmap entry $order {string cat "$number " $entry}]
  puts "floorplan check: chain $number has $length flops"
}

if {[llength $chain_lengths] == 2} {
  lassign $chain_lengths first second
  if {$first + $second != $flop_count} {
    fault "the chains hold [expr {$first + $second}] of $flop_count flops"
  }
  if {abs($first - $second) > 1} {
    fault "the chains differ by [expr {abs($first - $second)}] flops"
  }
}

# The chain file that the scan shift simulation reads lists the same order.
set listed {}
if {[catch {open $build_dir/scan_chains.txt} channel]} {
  fault "no scan_chains.txt"
} else {
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lassign $line chain position kind name
      lappend listed "$chain $kind $name"
    }
  }
  close $channel
  if {$listed ne $traced} {
    fault "scan_chains.txt does not follow the chains of the layout"
  }
}

# Every scan enable pin hangs on the scan_en pad through the AND gate whose
# other input is the scan_mode pad, and through buffers at most. Repair may
# buffer either pad's net, put inverters in pairs on it, before or after
# the gate, and swap the gate's two inputs. An enable reached through an
# odd number of inverters is a fault.
set scan_en_pin [pad_iterm scan_en p2c]
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]
}

# The scan_mode pad's net and the nets that repair drives from it with its
# own polarity
set scan_mode_nets {}
set mode_entries [list [list [[pad_iterm scan_mode p2c] getNet] 0]]
while {[llength $mode_entries] > 0} {
  set mode_entries [lassign $mode_entries entry]
  lassign $entry net inverted
  if {!$inverted} {
    lappend scan_mode_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      lappend mode_entries [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend mode_entries [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}

set reached 0
set ungated 0
set inverted_enables 0
set nets [list [list [$scan_en_pin getNet] 0 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net gated inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE" && [is_flop $inst]} {
      if {!$gated} {
        incr ungated
      } elseif {$inverted} {
        incr inverted_enables
      } else {
        incr reached
      }
    } elseif {[is_buffer $master]} {
      lappend nets [list [[$inst findITerm X] getNet] $gated $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $gated [expr {!$inverted}]]
    } elseif {!$gated && !$inverted && $pin in {A B} && [string match sg13g2_and2_* $master]} {
      set other [expr {$pin eq "A" ? "B" : "A"}]
      if {[[$inst findITerm $other] getNet] in $scan_mode_nets} {
        lappend nets [list [[$inst findITerm X] getNet] 1 0]
      }
    }
  }
}
if {$inverted_enables > 0} {
  fault "$inverted_enables scan enables take scan_en inverted"
}
if {$ungated > 0} {
  fault "$ungated scan enables take scan_en without scan_mode"
}
if {$reached != $flop_count} {
  fault "scan_en reaches $reached of $flop_count scan enables"
}

if {[llength $faults] > 0} {
  error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: passed"
