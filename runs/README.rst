====
Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its own. Figures are at the slow corner (1.08 V, 125 C) unless a
column says otherwise. Placed timing uses placement parasitics and ideal
clocks, so it is an estimate of the routed result. The commit is the one
the run was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells or area
     - Record
   * - 1
     - 53c7757
     - synthesis, NUM_LANES 3
     - -1.95 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,217
     - size_and_lanes.rst
   * - 2
     - 53c7757
     - detailed placement, NUM_LANES 3
     - -0.21
     - -4.73
     - -0.58 (before the tree)
     - none seen
     - n/a
     - 72,217
     - size_and_lanes.rst
   * - 3
     - 916575f
     - detailed placement, NUM_LANES 2
     - +0.19
     - 0.00
     - -0.61 (before the tree)
     - none seen
     - n/a
     - 63,517
     - size_and_lanes.rst
   * - 4
     - 4261522
     - routed, filled, GDS; sign-off pass1 without the function group
     - +0.28 (flow), slow
     - 0.00
     - -0.0096 (sign-off, fast)
     - 0
     - 0 router; 12 DRC deck items (fill)
     - 63,517 (synthesis)
     - routed_first_pass.rst
   * - 5
     - 4261522
     - ECO on the routed database (719 hold buffers); sign-off pass2 without the function group and decks
     - +0.164 (sign-off)
     - 0.00
     - +0.025 (sign-off)
     - 0
     - 0 router
     - n/a
     - routed_first_pass.rst
   * - 6
     - a3c008f
     - sign-off coverage and mutants on the RTL with the reload and invalidation fixes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run.rst
   * - 7
     - a3c008f
     - ECO with the second slew repair; sign-off slack, clocks and electrical
     - +0.056 (sign-off, shift); +0.347 in func
     - 0.00
     - +0.078 (sign-off)
     - 0
     - 0 router
     - n/a
     - release_run.rst
   * - 8
     - 3704efd
     - frozen RTL to the filled GDS; sign-off without the function group
     - +0.370 (sign-off)
     - 0.00
     - +0.052 (sign-off)
     - 0
     - 0 router; DRC 3 of 3 passed
     - 62,958 (synthesis)
     - release_run.rst
   * - 9
     - f93aeaa
     - whole make signoff from a clean checkout: SIGNOFF OPEN, 26 passed; flat timing over on output skew
     - +0.370 (sign-off)
     - 0.00
     - +0.052 (sign-off)
     - 0
     - 0 router; DRC 3 of 3 passed
     - 62,958 (synthesis); 1.18 mm2 of cells
     - release_run.rst
   * - 10
     - 6d356ad
     - whole make signoff from a clean checkout: SIGNOFF OPEN, 26 passed, open only on the mutants and routing rows; own checks all pass
     - +0.270 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - 0
     - 0 router; DRC 3 of 3 passed
     - 62,958 (synthesis); 1.19 mm2 of cells, 42.3%
     - release_run.rst
   * - 11
     - 1123df2
     - pad filler test layout through the kit's DRC deck, no design layout
     - n/a
     - n/a
     - n/a
     - n/a
     - Cnt.b and TV2.b on 7 abutting pad pairs, none with a 1 um filler
     - n/a
     - pad_filler.rst
   * - 12
     - see record
     - reference model, bench (12 runs) and synthesis with the pilot halves
     - -0.58 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,706 (synthesis)
     - pilot_estimate.rst
   * - 13
     - 07bc309 and the bench changes in the record
     - sign-off design, bench and mutants with the scan_en and reset-drop checks: 25 of 30 over all modules, 16 of 20 in control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run.rst
   * - 14
     - a5ba788
     - ECO at 2480 um; sign-off slack, clocks, electrical, IR
     - +0.071
     - 0.00
     - +0.005 (shift, fast); +0.080 after an ECO round in shift
     - 0 (25 tracks left at global route)
     - 0 router
     - start 52.6%, routed 57.5%
     - outline_2480.rst
   * - 15
     - 1123df2
     - ECO with 1 um pad fillers; sign-off slack, clocks
     - -0.079
     - n/a
     - +0.006 (func, slow)
     - 0
     - 0 router
     - CORE skew 0.70, CTL_CLK port skew 0.66
     - outline_2480.rst
   * - 16
     - 1123df2 and the tree changes in the record
     - ECO; sign-off slack, clocks
     - -0.117
     - n/a
     - +0.122
     - 0
     - 0 router
     - CTL_CLK port skew 0.73, CORE skew 0.29
     - outline_2480.rst
   * - 17
     - bfbc26d and the scaled extraction
     - ECO; sign-off slack, clocks
     - -0.196
     - -0.32
     - +0.086
     - 0
     - 0 router
     - 64,706 cells after synthesis
     - outline_2480.rst
   * - 18
     - 4e7f9f8
     - ECO; sign-off slack, clocks, electrical; flat timing
     - +0.147
     - 0.00
     - +0.102 (shift, fast)
     - 0
     - 0 router
     - start 53.1%, routed 58.0%
     - outline_2480.rst
   * - 19
     - af1db88
     - function checks of make ci (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30 mutants, 16 of 20 in control
     - release_1_0.rst
   * - 20
     - run 18's layout
     - sign-off routing retried
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router
     - top_layer still fails (tool:)
     - release_1_0.rst
   * - 21
     - 1cdc49d
     - whole sign-off, clean checkout; FAIL
     - +0.147
     - 0.00
     - +0.102 (shift, fast)
     - 0
     - GFil.g (GatPoly 14.74%)
     - crossings, gatesim dco_stop failed
     - release_1_0.rst
   * - 22
     - 113c05d
     - whole sign-off, clean checkout; FAIL
     - +0.141
     - 0.00
     - +0.120
     - 0
     - 0
     - CTL_CLK port skew 0.643
     - release_1_0.rst
   * - 23
     - b061386
     - ECO; sign-off slack, clocks, electrical, crossings; flat timing
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0 router
     - port skew 0.433
     - release_1_0.rst
   * - 24
     - b061386 (release)
     - whole sign-off, clean checkout; OPEN, routing only
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - 64,900 cells after synthesis; start 53.1%, routed 58.4%
     - release_1_0.rst
   * - 25
     - b061386 (release)
     - make handoff
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_0.rst
   * - 26
     - b061386 (release)
     - sign-off --release; FAIL on routing top_layer alone
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - 28 groups passed
     - release_1_0.rst
   * - 27
     - 24f826e
     - ECO trial of the first 1.1 patch, whole sign-off with release 1.0's bench; bench fails as expected
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - 97 cells added, 36 removed, 0 moved
     - release_1_1.rst
   * - 28
     - 24f826e
     - release 1.0 from a clean checkout (make signoff-1.0); OPEN, routing only
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - final DEF equal to run 24's
     - release_1_1.rst
   * - 29
     - 24f826e to ab6006f
     - 1.1 bench probes of the first patch; fresh turn starts dropped at 64 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_1.rst
   * - 30
     - ab6006f
     - ECO from a clean checkout with the bench reached so far; stopped after the layout and logic groups
     - passed (42 of 42)
     - 0.00
     - passed
     - 0
     - 0
     - 146 cone cells, 24 register inputs
     - release_1_1.rst
   * - 31
     - 3569f2a (release 1.1)
     - ECO sign-off from a clean checkout, make eco-signoff SIGNOFF_FLAGS=--record; FAIL on routing top_layer alone (row keyed to release 1.0 only, added after), bench, coverage, mutants and gatesim open on W12
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - 151 cells added, 51 removed, 0 moved, 329 nets rerouted
     - release_1_1.rst
   * - 32
     - ab6006f
     - hand-off views from the ECO's database; 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_1.rst
   * - 33
     - 3569f2a
     - CI on a clean clone with an empty HOME; 7 of 7 steps passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42 minutes, beside run 31
     - release_1_1.rst
   * - 34
     - 3569f2a to b066b9b
     - bench probes: W12 cause confirmed (tail of turn 29 published as kick turn 30 from buffer 1); a drained-FIFO variant relocked a turn late; a tail that waits was too large for the cone step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench and cones only
     - release_1_1.rst
   * - 35
     - 4a91dad
     - routing tool row tried again with sign-off 1.6d, release 1.0's final layout; top_layer still fails on the 65 bond-pad nets
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - routing only
     - release_1_1.rst
   * - 36
     - 81b28fa to 9726b35
     - the fixed ECO's first layouts, sign-off groups without the bench; setup -0.113 before the new cells were sized, +0.102 after
     - +0.102
     - 0.00
     - passed
     - 0
     - not run
     - 258 cells added, 81 removed
     - release_1_1.rst
   * - 37
     - b066b9b to 159c06a
     - new bench (lane_stop runs): fails on release 1.0 with stale kick turns; on the W12 patch one stop relocked a turn late, fixed by the plain wait; then every run passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_1.rst
   * - 38
     - 6e093a6
     - CI on a clean clone with an empty HOME, alone; 7 of 7 steps passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10.4 minutes
     - release_1_1.rst
   * - 39
     - d3bcf52 (release 1.1)
     - whole make signoff SIGNOFF_FLAGS=--record from a clean checkout; release 1.0 OPEN (routing tool row), ECO OPEN (routing tool row), 28 passed
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - 258 cells added, 81 removed, 0 moved, 594 nets rerouted
     - release_1_1.rst
   * - 40
     - d3bcf52
     - ECO sign-off with the release bars (--release); FAIL on routing top_layer alone, 29 passed
     - +0.102
     - 0.00
     - +0.114 (fast)
     - 0
     - 0
     - record within 2% of run 39
     - release_1_1.rst
   * - 41
     - d3bcf52
     - hand-off views from the final ECO's database; 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_1.rst
   * - 42
     - cad2148
     - lock, design and bench on the folded mainline; 18 of 18 bench items, release 1.1's figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 43
     - none (gated RTL)
     - bench on the first gated RTL; 8 of 18 items: LANE_ENABLE never took its reset value in simulation (copies 43a to 43h and a probe found the staged settings' gate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 44
     - none (gated RTL)
     - equivalence of the gated netlist with release 1.1's RTL; inconclusive (four clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 45
     - 02c88bd
     - lock, design and bench on the gated RTL, gates open in reset; 18 of 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,964 cells after synthesis
     - release_1_2.rst
   * - 46
     - none (spare stage)
     - placed checks with tie-low spare gate enables; the placed check fails with 90 register clock pins without a clock
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45 clusters
     - release_1_2.rst
   * - 47
     - a69112f
     - whole sign-off of the gated layout; FAIL: netlist checks stop on a spare net named as its tie cell, mutants 25 of 30
     - +0.385
     - 0.00
     - n/a
     - 0
     - 0
     - 2465 um die
     - release_1_2.rst
   * - 48
     - 25c1c9e
     - netlist, power, gate-level and parasitics checks with renamed spare nets, and the own checks; all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core power 36.86 mW
     - release_1_2.rst
   * - 49
     - 8118f03
     - design, bench and mutants with the fir_lsb case; 26 of 30 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 50
     - a08f655 (probe)
     - routing check on a copy with one port pin moved to Metal5; 64 nets named
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 51
     - a08f655 (release 1.2)
     - whole make signoff SIGNOFF_FLAGS=--record from a clean checkout; SIGNOFF OPEN (routing tool row), 27 passed, core power 36.86 mW
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - 53,209 logic cells, 2465 um die
     - release_1_2.rst
   * - 52
     - 7422a16
     - sign-off with the release bars (--release) on run 51's build; FAIL on routing top_layer alone, 28 passed
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - record within 2% of run 51
     - release_1_2.rst
   * - 53
     - 9aaf931
     - CI alone on a clean clone; 6 of 6 steps passed in 9 minutes 26 seconds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 54
     - 7422a16
     - hand-off views from run 51's final database; 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_2.rst
   * - 55
     - 4f4741b
     - sign-off equiv of release 1.2's final layout against release 1.1's resynthesized RTL (make r11-equiv); PASS, 9,005 of 9,005 registers proved; rtl check also passed, 551 points on random runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 56
     - 21d86e9
     - the patched bench on release 1.2's RTL (make eco2-bench-on-1.2); FAIL as it must, 16 of 18, late_pilot at 100 and 64 MHz, no lock loss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 57
     - ede35b6, 1b506a7
     - sign-off equiv of the mapped netlist before the route, both mappings and then the pilot mapping alone; PASS, 9,006 registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 58
     - c11138c, 2be6d34
     - ECO stage with the late-tap mapping: 3 routing faults at first; clean after a new mapping but setup -6.630 ns (func, slow); the tap fix stays out
     - -6.630
     - -158.82
     - +0.135 (fast)
     - 0
     - 3, then 0
     - 53 nets
     - release_1_3.rst
   * - 59
     - 1b506a7
     - pilot-only ECO stage, frozen check and the layout and timing groups; 15 nets rerouted, no cell changed, frozen 11 of 11, routing open on its tool row
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - 15 nets, 954.9 um added
     - release_1_3.rst
   * - 60
     - 21d86e9
     - lock, design and bench of the ECO's patched copy; 18 of 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 61
     - 57eeef7
     - whole make signoff SIGNOFF_FLAGS=--record from a clean checkout; release 1.2 OPEN as run 51, ECO FAIL on the routing tool row alone (no row for its configuration yet), 28 passed
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - release 1.2's cells, 15 nets rerouted
     - release_1_3.rst
   * - 62
     - 30aac1d (release 1.3)
     - whole make signoff SIGNOFF_FLAGS=--record from a clean checkout; release 1.2 OPEN as run 51; ECO SIGNOFF OPEN (routing tool row), 28 passed, frozen and every goal passed, core power 36.88 mW
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - release 1.2's cells, 15 nets rerouted
     - release_1_3.rst
   * - 63
     - 30aac1d
     - sign-off of the ECO with the release bars (--release) on run 62's build; FAIL on routing top_layer alone, 29 passed, record 19 of 19
     - +0.385
     - 0.00
     - +0.037 (fast, shift)
     - 0
     - 0
     - record within its bars
     - release_1_3.rst
   * - 64
     - 19c172c
     - CI alone on a clean clone, three lanes with the ECO's bench; 7 of 7 steps passed in 10 minutes 7 seconds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 65
     - 30aac1d
     - hand-off views from the ECO's database (make eco2-handoff); 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_3.rst
   * - 66
     - b0c2c07
     - sign-off bench on release 1.3's function in the mainline; 18 of 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_4.rst
   * - 67
     - b0c2c07
     - probe runs tracing W14, W15 and the two faults of the old reload rule (L2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL probes only
     - release_1_4.rst
   * - 68
     - b0c2c07 with the new bench
     - lane_events, lane_random and the ramp checks on release 1.3's function; bench 14 of 18, every new event fails, W14 and W15 among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_4.rst
   * - 69
     - f069032
     - first layout on release 1.2's floorplan, whole sign-off: 28 passed, routing tool row open, record not renewed
     - +0.143
     - 0.00
     - +0.092 (shift, fast)
     - 0
     - 0
     - 57,547 synthesis cells
     - release_1_4.rst
   * - 70
     - 2c2bb70
     - new bench on the first 1.4 RTL; 16 of 18, overlapping pauses reload about 200 times
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_4.rst
   * - 71
     - 496a4b0
     - direct lane_events runs after the overlap fixes; events 23 and 34 pass at both rates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_4.rst
   * - 72
     - f069032
     - the kit's extra DRC rules on run 69's GDS, a trial; 161 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - DRC only
     - release_1_4.rst
   * - 73
     - 496a4b0 with the second bench
     - bench, coverage and mutants; 18 of 18, mutants 2 of 2; lane_random fails with two seeds no entry uses (W16, W17)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_4.rst
   * - 74
     - c18ca7c (release 1.4)
     - whole make signoff SIGNOFF_FLAGS="--record -j 8" from a clean checkout; OPEN on the routing tool row, 27 passed, own checks passed
     - +0.190
     - 0.00
     - +0.091 (shift, fast)
     - 0
     - 0
     - 55,395 synthesis cells, 9,027 registers
     - release_1_4.rst
   * - 75
     - c18ca7c
     - sign-off with the release bars (--release)
     - +0.190
     - 0.00
     - +0.091 (shift, fast)
     - 0
     - 0
     - FAIL on the routing tool row alone, 28 passed, record 19 of 19
     - release_1_4.rst
   * - 76
     - c18ca7c
     - hand-off views from the final database (make handoff); 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_4.rst
   * - 77
     - c18ca7c
     - CI on a clean clone with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 steps passed in 13 minutes 18 seconds, beside other runs
     - release_1_4.rst
   * - 78
     - c18ca7c
     - the kit's extra DRC rules on the GDS of 496a4b0's layout, whose geometry equals run 74's; Pad.d1R, Pad.kR, GFil.j, M2.c1 and metal1_pin_Offgrid broken
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,381 markers
     - DRC only
     - release_1_4.rst
   * - 79
     - c18ca7c
     - sign-off's DRC with the kit's extra rules (new locked limits) on release 1.4's GDS, 36 minutes; GFil.j broken
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,370 markers (GFil.j)
     - DRC only
     - release_1_5.rst
   * - 80
     - 84e3337's RTL, release 1.4's bench
     - release 1.4's bench on the first release 1.5 RTL; 15 of 18, the DAC's old move rule failing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_5.rst
   * - 81
     - 84c329a's bench, release 1.4's RTL
     - the new bench on release 1.4's RTL; entries 2, 8, 10, 11 and 12 fail (W16, W17, N4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_5.rst
   * - 82
     - 84e3337
     - sign-off's bench on release 1.5's RTL; 18 of 18, 262 s of simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only
     - release_1_5.rst
   * - 83
     - 84e3337
     - first release 1.5 layout, then the fix stage at a 0.25 ns setup margin; sign-off's slack, clocks, crossings and equivalence
     - +0.221
     - 0
     - +0.077
     - 3 tracks on 3 edges, resolved
     - 0
     - 57,101 cells
     - release_1_5.rst
   * - 84
     - 909d1e5
     - the rebuilt fill and the grid check on release 1.4's DEF, with the kit's decks outside the repository and sign-off's LVS
     - n/a
     - n/a
     - n/a
     - n/a
     - no fill marker; 2,312 metal1_pin_Offgrid in the kit's cells
     - LVS 26 of 26
     - gds_fill.rst
   * - 85
     - 84e3337
     - sign-off's bench, coverage, mutants and gate simulation; stopped in the gate simulation to leave the machine to run 86
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 12 of 12 entries
     - release_1_5.rst
   * - 86
     - 84e3337
     - release run from a clean checkout, make signoff with --record; SIGNOFF OPEN, 27 passed, routing tool row open; extra rules judged
     - +0.221
     - 0
     - +0.077
     - none after repair
     - 0 (main, extra and density rules)
     - 57,101 cells
     - release_1_5.rst
   * - 87
     - 84e3337
     - the kit's grid table on run 86's GDS, outside the repository
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,312 metal1_pin_Offgrid, all in the kit's cells
     - DRC grid table only
     - release_1_5.rst
   * - 88
     - 84e3337
     - hand-off views from run 86's final database (make handoff); 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view read back
     - release_1_5.rst
   * - 89
     - 84e3337
     - CI on a clean clone with an empty HOME, beside run 86
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 steps passed in 25 minutes 57 seconds
     - release_1_5.rst
   * - 90
     - 84e3337
     - CI on a clean clone with an empty HOME, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 steps passed in 20 minutes 48 seconds, over the 20-minute aim
     - release_1_5.rst
   * - 91
     - 84e3337
     - sign-off with the release bars in run 86's checkout; SIGNOFF FAIL on the routing row alone, 28 passed, record 19 of 19
     - +0.221
     - 0
     - +0.077
     - n/a
     - 0 (main and density rules; extra rules left out above 10,000 cells)
     - 57,101 cells
     - release_1_5.rst
   * - 92
     - a7a5566
     - CI on a clean clone with an empty HOME, alone, on the commit that records release 1.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 steps passed in 22 minutes 4 seconds, over the 20-minute aim
     - release_1_5.rst
   * - 93
     - 84e3337
     - new bench runs (dac_reset, read_reset, latency_rates, latency_slopes, the scan_en episodes) on release 1.5's RTL, in the simulator; each fails but read_reset, and the reset crossing check fails 174 of 174 soft resets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 94
     - 8603dce
     - sign-off bench on the first release 1.6 RTL; 10 of 12 runs, both lane_events runs fail after lane resets (zeroed FIFO words)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 95
     - 09aea1f with 8d00a8f's pin change
     - port pins on TopMetal1, layout of release 1.5's netlist; routing passes top_layer, LVS 26 of 26, hand-off read-back 0 failed
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - release_1_6.rst
   * - 96
     - 8603dce
     - first release 1.6 layout, with sign-off's timing, structure and crossing groups and the own checks
     - +0.226
     - 0
     - +0.079
     - 0
     - n/a
     - 55,919 cells
     - release_1_6.rst
   * - 97
     - c5c9d33
     - layout with the pins on TopMetal1, sign-off's drc, routing and antenna
     - +0.251 (fix stage)
     - 0
     - +0.127 (fix stage)
     - 0
     - 0 (main, extra and density rules)
     - n/a
     - release_1_6.rst
   * - 98
     - 8c51002
     - sign-off bench on the release RTL, 18 of 18; reset crossing check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 99
     - 8c51002
     - make signoff --record from a clean checkout, stopped after 76 minutes with every finished group passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 100
     - 8c51002
     - CI on a clean clone beside run 99, 5 of 6 steps; mutants 25 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 101
     - b23a34d
     - bench run scan_reset: fails with the test-mode reset bypass tied off, passes on the RTL; sign-off bench 18 of 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 102
     - b23a34d
     - make signoff --record -j 15 from a clean checkout; SIGNOFF FAIL on mutants alone (25 of 30), 27 passed, routing with top_layer among them; own checks pass and fail their bad cases
     - +0.266
     - 0
     - +0.095
     - 0
     - 0 (main, extra and density rules)
     - 56,901 cells
     - release_1_6.rst
   * - 103
     - b23a34d
     - make handoff in run 102's checkout, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 104
     - 038b7bb
     - bench run scan_reset reads the register file back after rst_n in test mode: fails with only that domain's bypass tied off, passes on the RTL; sign-off bench 18 of 18; sign-off's mutant check not finished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 105
     - cf7b52a
     - CI on a clean checkout (2,161 s): 5 of 6 steps passed; the function lane failed only because nothing failed under the pending mutant row any more: 26 of 30 caught, 16 of 20 in control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 106
     - f9358c9
     - make signoff --record -j 15 from a clean checkout, 89 min: SIGNOFF PASS, 28 passed, mutants 26 of 30; final DEF and netlist byte for byte run 102's; own checks pass and fail their bad cases
     - +0.266
     - 0
     - +0.095
     - 0
     - 0 (main, extra and density rules)
     - 56,901 cells
     - release_1_6.rst
   * - 107
     - f9358c9
     - make handoff in run 106's checkout, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 108
     - f9358c9
     - CI (.ci/run) alone on a clean clone with an empty home: 6 of 6 steps passed in 1,957 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - 109
     - 64c3637
     - make signoff --record -j 15 from a clean checkout, 103 min: SIGNOFF PASS, 28 passed, mutants 26 of 30; synthesis netlist, final netlist and DEF byte for byte run 106's; own checks pass and fail their bad cases
     - +0.266
     - 0
     - +0.095
     - 0
     - 0 (main, extra and density rules)
     - 56,901 cells
     - release_1_7.rst
   * - 110
     - 64c3637
     - make handoff in run 109's checkout, 0 failed; make gds-grid-bad rejects the GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_7.rst
   * - 111
     - a514ff6
     - CI (.ci/run) on a clean clone, started with a bare environment: the function lane passed (2,324 s); the four layout steps failed at once because FLOW_HOME was not set in the call
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_7.rst
   * - 112
     - a514ff6
     - CI (.ci/run) alone on a clean clone with an empty home and the machine's environment: 6 of 6 steps passed in 2,403 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_7.rst
   * - 113
     - 499db32, 428889b
     - make eco-gds in working checkouts of release 1.7's layout and of the rings 5 um apart: the kit's TopMetal2 table passes both; the own TopMetal2 check finds release 1.7's two places at 4.00 um and passes the new rings
     - +0.251 / +0.253 (ECO stage)
     - 0
     - +0.127 (ECO stage, fast)
     - 0
     - 0 (router); TM2.bR 2 / 0 (own check)
     - 56,901 cells
     - release_1_8.rst
   * - 114
     - c4319f8
     - make signoff --record -j 15 from a clean checkout, 104 min: SIGNOFF PASS, 28 passed, mutants 26 of 30; synthesis netlist release 1.7's, placement unchanged; own checks pass and fail their bad cases
     - +0.336
     - 0
     - +0.098
     - 0
     - 0 (main, extra and density rules); own TopMetal2 check met
     - 56,901 cells
     - release_1_8.rst
   * - 115
     - c4319f8
     - make handoff in run 114's checkout, 0 failed; make gds-grid-bad and make gds-topmetal2-bad reject their GDS copies; make check-floorplan passes; integration tables from run 114
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_8.rst
   * - 116
     - 44a2531
     - CI (.ci/run) alone on a clean clone with an empty home: 6 of 6 steps passed in 2,009 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_8.rst
