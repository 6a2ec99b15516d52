# Abstract, netlist and parasitics of the ECO database for hand-off
source [file join [file dirname [info script]] handoff_common.tcl]

read_db $build_dir/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]
file mkdir $handoff_dir

# Pins at the bond pads
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads $inst
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set on_pad 0
      foreach pad $bond_pads {
        set pad_box [[$pad getBBox] getBox]
        if {[$box xMin] >= [$pad_box xMin] && [$box yMin] >= [$pad_box yMin] &&
            [$box xMax] <= [$pad_box xMax] && [$box yMax] <= [$pad_box yMax]} {
          set on_pad 1
          break
        }
      }
      if {!$on_pad} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  if {$boxes == 0} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced] > 0} {
  error "handoff: [llength $misplaced] pin shapes off the bond pads: [lrange [lsort -unique $misplaced] 0 9]"
}
puts "handoff: [llength [$block getBTerms]] pins on [llength $bond_pads] bond pads"

# Abstract and netlist
write_abstract_lef [view .lef]
write_netlist [view .v]

# Parasitics
# The bond pads are left out of the netlist, so they are taken off before
# extraction to keep the SPEF on the netlist's instances. Each held 0.06 fF
# on its port's net.
foreach pad $bond_pads {
  odb::dbInst_destroy $pad
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal [view _nominal.spef]
write_spef $nominal

# One file a corner, which differ only in the capacitance unit
dict for {corner views} $handoff_corners {
  set scale [lindex $views 3]
  set source [open $nominal]
  set target [open [view _$corner.spef] w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $target "*C_UNIT $scale PF"
      break
    }
    puts $target $line
  }
  if {[eof $source]} {
    error "handoff: no capacitance unit in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal
