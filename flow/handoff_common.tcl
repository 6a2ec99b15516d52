# Corners and paths of the hand-off views
source [file join [file dirname [info script]] back_end.tcl]

set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)

# Corner views
# Each corner is read alone, since a session with several corners loaded
# gives the fast model the slow corner's clock-to-output delays. The kit's
# fast SRAM views are characterized at -55 C, the nearest to the -40 C of the
# cells and pads. The last field scales the capacitance of the kit's
# extraction rules, which hold one nominal model, by the factors that
# sign-off applies at each corner.
set handoff_corners {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}

proc read_corner_views {corner} {
  global handoff_corners platform_dir sram_dir sram_masters
  if {![dict exists $handoff_corners $corner]} {
    error "handoff: unknown corner $corner"
  }
  lassign [dict get $handoff_corners $corner] cells pads srams
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $platform_dir/lib/$pads.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$srams.lib
  }
}

# Views by name, so that a check can be pointed at another folder
proc view {suffix} {
  global design handoff_dir
  return $handoff_dir/$design$suffix
}

proc require_view {suffix} {
  set path [view $suffix]
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: no view $path"
  }
  return $path
}

# Netlist linked to one corner's Liberty views, as a timing user reads it
proc link_netlist {corner} {
  global design
  read_corner_views $corner
  read_verilog [require_view .v]
  if {![link_design -no_black_boxes $design]} {
    error "handoff: [view .v] has cells without a Liberty view"
  }
}

# Pins of the routed layout from its DEF, as a dict of name to use and
# shapes, each shape a layer and a box in database units
proc layout_pins {def} {
  set uses [dict create]
  set shapes [dict create]
  set channel [open $def]
  while {[gets $channel line] >= 0 && ![regexp {^PINS } $line]} {}
  while {[gets $channel line] >= 0 && ![regexp {^END PINS} $line]} {
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      regexp {\+ USE (\S+)} $line -> use
      dict set uses $name $use
      dict set shapes $name {}
      set layers {}
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend layers [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "handoff: pin $name of $def stands $orient"
      }
      foreach shape $layers {
        lassign $shape layer x1 y1 x2 y2
        dict lappend shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      set layers {}
    }
  }
  close $channel
  if {[dict size $uses] == 0} {
    error "handoff: no pins in $def"
  }
  set pins [dict create]
  dict for {name use} $uses {
    dict set pins $name [list $use [dict get $shapes $name]]
  }
  return $pins
}
