# Flat timing targets of cbfb_chip at one corner and mode

set layout $::env(LAYOUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Limits, in ns and percent
set lane_spread_limit 0.6
set output_skew_limit 0.8
set core_insertion_limit 3.5
set core_skew_limit 0.6

# Views of the corner
# The kit's fast SRAM views are characterized at -55 C, the nearest to the
# -40 C of the cells and pads.
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set views [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_view slow_1p08V_125C
  }
  typical {
    set corner_name typ_1p20V_25C
    set views [list sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    set sram_view typ_1p20V_25C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set views [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_view fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
foreach view $views {
  read_liberty $kit/$view
}
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

# Layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# Constraints, with clocks propagated
set ::clock_tree_built 1
set sdc_files [list constraints/$mode.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off's extraction is taken when it is newer than the layout. A routed
# layout without it is extracted with the platform's rules, which hold one
# nominal set for every corner, and a placed one gets placement estimates.
set spef $::env(SPEF_DIR)/$corner_name.spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef] && [file mtime $spef] >= [file mtime $layout]} {
  read_spef $spef
  set parasitics "sign-off extraction $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted [file rootname $report_file].spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted with nominal rules"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Report
set rows {}
set misses 0
proc row {target view value limit {kind max}} {
  global rows misses
  if {![string is double -strict $value]} {
    set result "not measured"
    incr misses
  } elseif {($kind eq "max" && $value > $limit) || ($kind eq "abs" && abs($value) > $limit)} {
    set result over
    incr misses
  } else {
    set result met
  }
  set shown [format %8s -]
  if {[string is double -strict $value]} {
    set shown [format %8.3f $value]
  }
  lappend rows [format "%-44s %-6s %s %8.3f  %s" $target $view $shown $limit $result]
}

proc fail_row {target text} {
  global rows misses
  lappend rows [format "%-44s %s" $target $text]
  incr misses
}

# Netlist walks
proc instance_of {pin} {
  return [get_cells -of_objects $pin]
}

proc net_loads {object} {
  set net [get_nets -of_objects $object]
  if {[llength $net] == 0} {
    return {}
  }
  return [get_pins -of_objects $net -filter "direction != output"]
}

proc outputs_of {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

proc inverts {inst} {
  return [regexp {^sg13g2_inv_} [get_property $inst ref_name]]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return $names
}

# Walk a clock from its source over wires and through every cell whose output
# carries it. Clock muxes are passed only when pass_muxes is set. Each pin
# reached is kept with the number of inversions before it, modulo 2.
proc trace_clock {clock pass_muxes} {
  set found [dict create]
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    foreach pin [net_loads $source] {
      lappend queue [list $pin 0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry pin parity
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name [list $pin $parity 1]
    set inst [instance_of $pin]
    if {!$pass_muxes && [regexp {^sg13g2_mux} [get_property $inst ref_name]]} {
      continue
    }
    set next_parity [expr {$parity ^ [inverts $inst]}]
    foreach output [outputs_of $inst] {
      if {$clock ni [clock_names $output]} {
        continue
      }
      dict set found $name [list $pin $parity 0]
      dict set found [get_full_name $output] [list $output $next_parity 0]
      foreach load [net_loads $output] {
        lappend queue [list $load $next_parity]
      }
    }
  }
  return $found
}

# Arrival of a transition at a pin, less the time of the source edge that
# causes it, so that both transitions count from their own edge.
proc edge_arrival {pin parity view transition half_period} {
  set value [get_property $pin arrival_${view}_$transition]
  if {![string is double -strict $value]} {
    return ""
  }
  set source_falls [expr {($transition eq "fall") != $parity}]
  return [expr {$value - ($source_falls ? $half_period : 0.0)}]
}

# Every clock of the constraints has an even duty cycle.
proc half_period {clock} {
  return [expr {[get_property [get_clocks $clock] period] / 2.0}]
}

# Values are pairs of a time and the pin it was read at.
proc spread {values} {
  if {[llength $values] < 2} {
    return ""
  }
  set sorted [lsort -real -index 0 $values]
  return [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
}

proc extent {values} {
  global rows
  set sorted [lsort -real -index 0 $values]
  lappend rows [format "  from %.3f at %s to %.3f at %s" {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}

proc pad_pin {port pin} {
  return [get_pins u_pad_${port}.u_io/$pin]
}

set clock_names_present {}
foreach clock [all_clocks] {
  lappend clock_names_present [get_property $clock full_name]
}

# ADC lanes
# Each capture flop is found from its pad past buffers and inverter pairs.
# Data-minus-DCO is the data arrival at D against the DCO rising edge at the
# flop's clock pin, taken separately for rising and falling data.
foreach {lane clock prefix} {A ADCA_DCO adca B ADCB_DCO adcb} {
  if {$clock ni $clock_names_present} {
    if {$mode eq "func"} {
      fail_row "$clock" "no such clock in the constraints"
    }
    continue
  }
  set tree [trace_clock $clock 1]
  set half [half_period $clock]
  set captures {}
  foreach port [get_ports "${prefix}_data* ${prefix}_or"] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    set queue {}
    foreach load [net_loads [pad_pin $name p2c]] {
      lappend queue [list $load 0]
    }
    set found 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry pin parity
      set inst [instance_of $pin]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]]} {
        foreach output [outputs_of $inst] {
          foreach load [net_loads $output] {
            lappend queue [list $load [expr {$parity ^ [inverts $inst]}]]
          }
        }
        continue
      }
      foreach clock_pin [get_pins -of_objects $inst] {
        if {[dict exists $tree [get_full_name $clock_pin]] && [get_property $clock_pin is_register_clock]} {
          lappend captures [list $pin $parity $clock_pin [lindex [dict get $tree [get_full_name $clock_pin]] 1] [get_full_name $port]]
          incr found
        }
      }
    }
    if {$found == 0} {
      fail_row "ADC $lane lane" "no capture flop for [get_full_name $port]"
    }
  }
  foreach view {max min} {
    set view_name [expr {$view eq "max" ? "late" : "early"}]
    foreach transition {rise fall} {
      set values {}
      foreach capture $captures {
        lassign $capture data_pin data_parity clock_pin clock_parity port_name
        set data_transition [expr {($transition eq "rise") != $data_parity ? "rise" : "fall"}]
        set data [get_property $data_pin arrival_${view}_$data_transition]
        set strobe [edge_arrival $clock_pin $clock_parity $view rise $half]
        if {[string is double -strict $data] && [string is double -strict $strobe]} {
          lappend values [list [expr {$data - $strobe}] "$port_name ([get_full_name [instance_of $data_pin]])"]
        }
      }
      set label [expr {$transition eq "rise" ? "rising" : "falling"}]
      if {[llength $values] != [llength $captures]} {
        fail_row "ADC $lane data-minus-DCO spread, $label" "[llength $values] of [llength $captures] flops timed"
      } else {
        row "ADC $lane data-minus-DCO spread, $label ([llength $values])" $view_name [spread $values] $lane_spread_limit
        extent $values
      }
    }
  }
}

# Output lanes
# Data and forwarded clock are compared at the pads, rising against rising
# and falling against falling, each from the source edge that launched it.
foreach {lane clock data_prefix clock_port} {DAC ADCA_DCO dac_data dac_clk status CTL_CLK sts_data sts_clk} {
  if {$clock ni $clock_names_present} {
    if {$mode eq "func"} {
      fail_row "$clock" "no such clock in the constraints"
    }
    continue
  }
  set tree [trace_clock $clock 1]
  set half [half_period $clock]
  set clock_pin [pad_pin $clock_port pad]
  if {![dict exists $tree [get_full_name $clock_pin]]} {
    fail_row "$lane skew" "$clock does not reach the $clock_port pad"
    continue
  }
  set clock_parity [lindex [dict get $tree [get_full_name $clock_pin]] 1]
  foreach view {max min} {
    set view_name [expr {$view eq "max" ? "late" : "early"}]
    set worst ""
    set count 0
    foreach port [get_ports ${data_prefix}*] {
      set name [string map {[ _ ] {}} [get_full_name $port]]
      set data_pin [pad_pin $name pad]
      foreach transition {rise fall} {
        set data [get_property $data_pin arrival_${view}_$transition]
        set strobe [edge_arrival $clock_pin $clock_parity $view $transition $half]
        if {![string is double -strict $data] || ![string is double -strict $strobe]} {
          set worst "untimed"
          break
        }
        set skew [expr {$data - $strobe}]
        if {$worst eq "" || abs($skew) > abs($worst)} {
          set worst $skew
          set worst_port "[get_full_name $port] $transition"
        }
      }
      incr count
    }
    row "$lane data-to-clock skew at the pads ($count)" $view_name $worst $output_skew_limit abs
    if {[string is double -strict $worst]} {
      lappend rows "  worst at $worst_port"
    }
  }
}

# CORE
# The sinks are every register and SRAM clock pin that core_clk reaches
# without passing a test clock mux, so that both modes judge the same tree.
set tree [trace_clock CORE 0]
set sinks {}
set sram_pins 0
dict for {name entry} $tree {
  lassign $entry pin parity is_end
  if {$is_end && [get_property $pin is_register_clock]} {
    lappend sinks [list $pin $parity]
    if {[lsearch -exact $sram_masters [get_property [instance_of $pin] ref_name]] >= 0} {
      incr sram_pins
    }
  }
}
if {$sram_pins == 0} {
  fail_row "CORE sinks" "no SRAM clock pin on the tree"
}
set half [half_period CORE]
foreach view {max min} {
  set view_name [expr {$view eq "max" ? "late" : "early"}]
  set latencies {}
  foreach sink $sinks {
    lassign $sink pin parity
    set latency [edge_arrival $pin $parity $view rise $half]
    if {$latency ne ""} {
      lappend latencies [list $latency [get_full_name $pin]]
    }
  }
  if {[llength $latencies] != [llength $sinks] || [llength $sinks] == 0} {
    fail_row "CORE" "[llength $latencies] of [llength $sinks] sinks timed"
    continue
  }
  set sorted [lsort -real -index 0 $latencies]
  row "CORE insertion from the pad ([llength $sinks], $sram_pins SRAM)" $view_name [lindex $sorted end 0] $core_insertion_limit
  row "CORE skew" $view_name [spread $latencies] $core_skew_limit
  extent $latencies
}

# Clock-pin slew
# Every pin of every tree is read: buffers, gates, muxes and clock pins. A
# limit applies only where the constraints set one on clock paths. Pins on a
# port's net are left out, since the board's edge or its 8 pF load sets
# their slew and the pad's own limits cover it.
set slew_limit ""
foreach sdc $sdc_files {
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s(\d+(\.\d*)?|\.\d+)(\s|$)} $line -> value]} {
        fail_row "clock slew limit" "unread line in $sdc: [string trim $line]"
        continue
      }
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $channel
}
set worst_slew ""
set worst_pin ""
set tree_pins 0
foreach clock $clock_names_present {
  if {[llength [get_property [get_clocks $clock] sources]] == 0} {
    continue
  }
  dict for {name entry} [trace_clock $clock 1] {
    set pin [lindex $entry 0]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
      continue
    }
    incr tree_pins
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    }
  }
}
if {$worst_slew eq ""} {
  fail_row "clock-tree slew" "no slew read on $tree_pins tree pins"
} elseif {$slew_limit eq ""} {
  lappend rows [format "%-44s %-6s %8.3f %8s  %s" "clock-tree slew ($tree_pins pins)" late $worst_slew - "no limit set"]
} else {
  row "clock-tree slew ($tree_pins pins)" late $worst_slew $slew_limit
}
if {$worst_pin ne ""} {
  lappend rows "  worst slew at $worst_pin"
}

# Utilization of the core outside the keep-out
# The core is an L: the notch is the corner of its box that no row reaches.
# The specification sets the start, not the routed figure, so this one is
# reported only. Filler cells are not counted.
if {$mode eq "func" && $corner eq "typical"} {
  set core [$block getCoreArea]
  set notch_y [$core yMin]
  foreach layout_row [$block getRows] {
    if {[[$layout_row getBBox] xMax] == [$core xMax]} {
      set notch_y [expr {max($notch_y, [[$layout_row getBBox] yMax])}]
    }
  }
  set notch_x [$core xMin]
  foreach layout_row [$block getRows] {
    if {[[$layout_row getBBox] yMin] >= $notch_y} {
      set notch_x [expr {max($notch_x, [[$layout_row getBBox] xMax])}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER")} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$notch_x == [$core xMin] || $notch_y == [$core yMin]} {
    fail_row "utilization" "no notch for the keep-out in the core"
  } else {
    lappend rows [format "%-44s %-6s %8.1f %8s  %s" "utilization outside the keep-out (%)" - [expr {100.0 * $cell_area / $core_area}] - "reported"]
  }
}

# Write
set channel [open $report_file w]
puts $channel "Flat timing of [file tail $layout], $corner_name, mode $mode, $parasitics"
puts $channel [format "%-44s %-6s %8s %8s  %s" target view value limit result]
foreach line $rows {
  puts $channel $line
}
close $channel
puts "flat timing: $corner $mode, $misses misses"
if {$misses > 0} {
  error "flat timing: $misses targets missed or not measured at $corner in $mode"
}
