# Faults of a final layout that the floorplan check must find

set block [ord::get_db_block]

# One flop takes its scan enable through a single inverter, and the chain
# that passes the first hold buffer after a flop stops there. Buffers on
# dont_touch nets, such as the scan taps of the output lanes, are passed over.
set done 0
foreach inst [$block getInsts] {
  if {!$done && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_enable_inverter]
    set output [odb::dbNet_create $block bad_enable_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    $enable disconnect
    $enable connect $output
    set done 1
  }
}

set done 0
foreach inst [$block getInsts] {
  if {!$done && [string match sg13g2_dlygate* [[$inst getMaster] getName]]
      && ![[[$inst findITerm A] getNet] isDoNotTouch]} {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        [$inst findITerm A] disconnect
        set done 1
      }
    }
  }
}
