==================
Routed, first pass
==================

The netlist of run 3 went through the clock trees, routing, fill and the GDS
in about 4 minutes of the flow (run 4), and sign-off then ran every check but
the function group on the routed database and its GDS (run pass1, 22
minutes at 6 cores). The router left no violation and no antenna fault.

.. list-table:: Clock trees after routing, from the flow's clock report
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
   * - CORE, 7,669 sinks
     - slow
     - 1.79 to 2.14
     - 0.35
   * - CORE
     - fast
     - 0.79 to 0.94
     - 0.15
   * - ADCA_DCO capture flops
     - slow
     - 1.09 to 1.10
     - 0.005
   * - ADCA_DCO west and east branches
     - slow
     - 1.07 to 1.36
     - 0.29
   * - CTL_CLK
     - slow
     - 0.84 to 1.73
     - 0.88

The DAC clock lags its data by -0.12 to +0.24 ns at the slow corner, and
the status clock by -0.11 to +0.27 ns, both well inside 0.8 ns.

Sign-off lines of pass1::

  PASS  placement    3 of 3 items passed
  FAIL  structure    5 of 6 items passed
          fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0_1, ...
  PASS  crossings    8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  ERROR clocks       0 of 1 items passed
          error run: [[timing.offset]] u_core.u_dac_lane.dac_data matches no register
  PASS  electrical   19 of 19 items passed
  FAIL  slack        40 of 42 items passed
          fail hold/func/fast_1p32V_m40C: -0.009553 ns ... u_pilot_lms.pilot_bank[3][31] to u_model_ram.u_macro/A_DIN[31]
  FAIL  routing      5 of 6 items passed
          fail top_layer: 65 nets above TopMetal1: adca_data[0] on TopMetal2 at 105.000 600.000 um ...
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 15 items passed
          fail rule/M1.j: Min. global Metal1 density 35%
          fail rule/metal1_filler_Offgrid: 464256 ...
  PASS  rtl          7 of 7 items passed

Causes and fixes:

- The lockup latches of the scan chains were not listed as allowed latches.
  They are now, with their reason.
- The DAC launch flops are named with a suffix in the netlist, so the offset
  group now names them with a wildcard.
- Two hold misses of 10 ps at the fast corner lay on the model RAM's write
  data. The flow's hold margin of 0.1 ns had been taken at the tree stage,
  and routing ate it. The ECO stage (run 5) read sign-off's parasitics,
  added 719 hold buffers, rerouted 73 nets, and left hold at +0.098 ns at
  the fast corner and setup at +0.20 ns at the slow one, by the flow's own
  timing. Sign-off has not yet read the ECO's result in full.
- The 65 nets above TopMetal1 are the bond-pad nets, drawn by the kit's pad
  and bond pad cells on TopMetal2. No routed wire is above TopMetal1, so this
  stands in the pending list as a fault of the check.
- The DRC deck found no fault in the routed logic. Every failing item is
  fill: Metal1 and Metal2 density under their global minimum, thin windows
  on Metal1 to Metal4, and fill shapes off the 5 nm grid from the kit's fill
  script on this die. An own fill in tiles is the next step.

LVS passed in pass1 (25 of 25 items), with the kit's SRAMs, pads and bond
pads as black boxes.

Sign-off then ran again on the ECO's layout (pass2, every group but function
and decks). Structure, clocks and slack passed in both modes at every
corner, with the worst setup slack at 0.164 ns and the worst hold slack at
0.025 ns, and IR drop passed. Two new faults came with the ECO::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_kick_ram1.u_macro/A_DIN[1] 0.6562 ns (at most 0.5952)
  FAIL  routing      5 of 6 items passed
          fail top_layer: 65 nets above TopMetal1 (the bond-pad nets, as in pass1)

The slew miss is on the write data that both kick RAMs share, where the
hold repair put a small buffer in front of two macro pins; the next ECO
round must size it. Goals and the record could not be judged in a run
without the bench.

.. list-table:: Figures of pass2
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - 0.164 ns
   * - hold slack
     - 0.025 ns
   * - power (workload of the bench, typical corner)
     - 102 mW
   * - cell area
     - 1.18 mm2
   * - wire length
     - 3.93 m
