# Clock tree figures of a stage at one corner: insertion, skew, lane skew
source [file join [file dirname [info script]] back_end.tcl]

set corner $::env(CORNER)
set stage $::env(STAGE)
open_stage $stage [list $corner]
if {[file exists $build_dir/${stage}_$corner.spef]} {
  read_spef $build_dir/${stage}_$corner.spef
} elseif {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {[design_is_routed]} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

set report [open $build_dir/${stage}_clocks_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Insertion and skew per tree
# Late arrivals at the register and macro clock pins, counted from the clock
# pin of the chip; the spread of the early and late arrivals also holds the
# derates. Registers on the falling edge are counted from that edge.
proc tree_figures {name pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set period [get_property [lindex [get_property $pin clocks] 0] period]
    set shift [expr {[get_property $pin arrival_max_rise] > $period / 2 ? $period / 2 : 0}]
    lappend late [expr {[get_property $pin arrival_max_rise] - $shift}]
    lappend early [expr {[get_property $pin arrival_min_rise] - $shift}]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  say [format "%-12s %5d sinks  insertion %.3f to %.3f ns  mean %.3f  skew %.3f  with derates %.3f" \
    $name [llength $pins] [lindex $late 0] [lindex $late end] $mean \
    [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $late end] - [lindex $early 0]}]]
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

say "$stage at $corner"
foreach clock {CORE ADCA_DCO ADCB_DCO CTL_CLK} {
  set pins [clock_pins $clock]
  tree_figures $clock $pins
  if {$clock eq "ADCA_DCO"} {
    set east {}
    set west {}
    set port {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[regexp {^u_core\.(u_dac_lane|u_kick_ram[01]|u_clock_reset\.u_dac_lane_reset)\.} $name]} {
        lappend east $pin
      } elseif {[regexp {^u_core\.u_adca_lane\.(sample\[[0-9]+\]|overrange)\$} $name]} {
        lappend port $pin
      } else {
        lappend west $pin
      }
    }
    tree_figures "  capture" $port
    tree_figures "  west" $west
    tree_figures "  east" $east
  }
}

# Output lanes
# Data and forwarded clock are compared on the launching edge at the pads:
# the data bits against the clock pad's fall, which that edge drives through
# the inverter. Rising and falling data bits are taken apart.
proc lane_skew {name clock_port data_ports} {
  set clock_pin [get_pins u_pad_${clock_port}.u_io/pad]
  set clock_arrival [get_property $clock_pin arrival_max_fall]
  foreach edge {rise fall} {
    set arrivals {}
    foreach port $data_ports {
      lappend arrivals [get_property [get_pins u_pad_${port}.u_io/pad] arrival_max_$edge]
    }
    set arrivals [lsort -real $arrivals]
    set early [expr {$clock_arrival - [lindex $arrivals 0]}]
    set late [expr {$clock_arrival - [lindex $arrivals end]}]
    say [format "%-12s data %s %.3f to %.3f ns, clock %.3f ns: clock lags data by %.3f to %.3f ns" \
      $name $edge [lindex $arrivals 0] [lindex $arrivals end] $clock_arrival $late $early]
  }
}

lane_skew DAC dac_clk [bits dac_data 0 13]
lane_skew status sts_clk [bits sts_data 0 3]

# Worst slack at this corner
say [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
close $report
