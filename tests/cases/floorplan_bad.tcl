# Layout faults that the floorplan check must find

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_pilot_ram?u_macro $name]} {
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
  }
  if {[string match *u_hist_ram?u_macro $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Chain 0 loses its link after the scan_in pad.
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_scan_in_0([./]|$)} [$inst getName]]} {
    set net [[$inst findITerm p2c] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
      }
    }
  }
}

# Four more 64-bit SRAMs than the die was sized for put the start over.
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
for {set number 0} {$number < 4} {incr number} {
  odb::dbInst_create $block $sram extra_ram_$number
}

# One flop takes scan_en straight from its pad, past the scan_mode gate.
set done 0
foreach inst [$block getInsts] {
  if {!$done && [regexp {^u_pad_scan_en([./]|$)} [$inst getName]]} {
    set scan_en_net [[$inst findITerm p2c] getNet]
    foreach flop [$block getInsts] {
      if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        set pin [$flop findITerm SCE]
        $pin disconnect
        $scan_en_net setDoNotTouch 0
        $pin connect $scan_en_net
        set done 1
        break
      }
    }
  }
}

# The ctl_clk pin goes back to TopMetal2, above the signal layers.
set bterm [$block findBTerm ctl_clk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] {*}$shape
$bpin setPlacementStatus FIRM
