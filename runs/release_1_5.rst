===========
Release 1.5
===========

Release 1.5 brings the kit's whole rule deck into sign-off and fixes two
ways in which the DAC could play stale samples: after a core datapath reset
inside a bucket (design review W16) and after ADC A's count moved at a
counter reload (N4, W17). The fill of the GDS stage is rebuilt, the GDS
stage checks its own shapes against the 5 nm grid, and the chip is laid out
again on release 1.2's floorplan. The plan's rows N1 to N5 are in the
design review.

Run 79: sign-off's DRC with the extra rules on release 1.4's GDS
================================================================

Release 1.4's clean checkout (commit c18ca7c) with the new locked limits,
the project's ``extra_rules = false`` taken out and ``patience = 8``,
``signoff run signoff/cbfb_chip.toml --only drc`` in a folder of its own,
on run 74's GDS. It ran in the background while the RTL and bench work went
on, and took 35 minutes 43 seconds (2141 s, 6,086 s of processor time,
5.4 GB at most)::

  FAIL  drc          3 of 4 items passed, 2141 s
          fail rule/GFil.j: 20370 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18' at (1232.75, 1368.45) in cbfb_chip, ...
          note: not counted: 1021 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Sign-off splits the extra rules into six decks that run side by side, so
the run took much less than the 137 minutes of run 78's single-core extra
deck. GFil.j is the only rule that it counts. M2.c1 and Pad.kR lie inside
the kit's SRAM and bond pad cells, which sign-off takes as black boxes, and
Pad.d1R's markers lie inside the kit's I/O cells (design review W19). The
grid table is not among sign-off's rules. ``patience`` is now 3, which
leaves room for the longest deck (35 minutes) at the default time-outs.

Run 80: release 1.4's bench on the first release 1.5 RTL
========================================================

Sign-off's bench of release 1.4 on the new RTL (``--only bench``) passed 15
of 18 items. The three that failed check the DAC after an ADC A move by
release 1.4's rule, which the new RTL changes::

  ERROR lane event 1: ADC A paused 2 periods from sample 0 of turn 31: DAC edge 9 after the restart sent 0, not the code 140 of the moved count 7946
  ERROR ADC A DCO stopped for 151 periods: 44 underruns, expected 32 (kick turns 58 to 59)

Run 81: the new bench on release 1.4's RTL
==========================================

The bench gains ``core_reset_sweep`` (``tb/kick_reset_tests.sv``), 16 ADC
A moves in ``lane_events``, the DAC's judgement after every move in
``lane_events`` and ``lane_random``, and the DCOs' phase offset and jitter.
Run in the simulator entry by entry on release 1.4's RTL, entries 2, 8, 10,
11 and 12 fail and the other seven pass.

The sweep places a core datapath reset on single core cycles, counted from
the ADC A edge that captures bunch 15's last sample. It sweeps every cycle
of a window around bucket 0's write (23 to 77 at 100 MHz, 23 to 72 at
64 MHz) and of a window around bucket 15's (263 to 423 and 263 to 604), and
every eighth cycle between, 239 and 415 resets. Release 1.4 fails only
while the writer is inside bucket 0, at offsets 57 to 64 at 100 MHz (and
410 to 416, the next turn's bucket 0) and 53 to 65 at 64 MHz::

  dac: kick turn 598 bucket 0 sample 3: code 286, kick -104, the code of kick turn 596 (stale)

``lane_random`` with seed 10 at 64 MHz fails as in run 73 (W16), at event
20 (ADC B paused 512 periods, the core reset 8 samples in)::

  dac: kick turn 598 bucket 0 sample 14: code -214, kick -197, the code of kick turn 596 (stale)

With the bench's plan of the samples sent before a pause fixed (W17),
``lane_random`` with seed 22 (event 16, ADC A paused 128 periods from
sample 75 at ``TURN_OFFSET`` 0) fails on the fault itself::

  kick turn 512 ... first at sample 38: -211, expected 0
  13 underruns from the move to kick turn 513, expected 22 to 23

Each ADC A move of ``lane_events`` fails, 159 error lines at 100 MHz and 158
at 64 MHz, for example after a move forward and after a move back of 56::

  ERROR lane event 11: ADC A paused 100 periods from sample 34 of turn 421: DAC edge 9 after the restart sent -493 at the moved count 107918, not zero
  dac: kick turn 469 (reference turn 469, start 69): 157 of 256 samples wrong, first at sample 67: -327, expected 0
  ERROR lane event 13: ADC A paused 200 periods from sample 128 of turn 469: 18 underruns from the move to kick turn 471, expected 32 to 33

The traces and the fix
======================

W16. A bucket was published when its first sample was written, and the DAC
lane checked coverage only at a bucket's first sample, then played the
whole bucket. A core datapath reset stops the writer at once, while the
published count, on ``rst_n`` alone, keeps the bucket. The rest of it then
still held the samples of the kick turn two back, in the same buffer, and
the DAC lane played them. Only bucket 0 showed it, because only there does
the DAC read a bucket while the writer is still inside it: at
``DAC_OFFSET`` 64 the DAC launches bucket 0 about 63 core cycles after the
capture of bunch 15's last sample, right behind the writer, and the writer
runs further ahead of the DAC with every later bucket.

The count P that crosses to the DAC lane now counts written samples, 13
bits in Gray code, and the DAC lane checks every sample as it reads it. A
sample that is not yet written ends its bucket as zeros, and the bucket
counts once as an underrun. A bucket is still covered when its first sample
is written, so the kick latency stays at 63 to 64 core cycles. The count
steps once a core cycle, as the FIFO pointers do, under the same locked
7.0 ns bound, and its name still matches the crossing configuration.

N4 and W17. An ADC A pause of 129 to 255 periods (modulo a turn) slips its
count by a number that the lane takes as a move back, for example 56 back
for 200 lost. Release 1.4's DAC lane never stepped its read position back,
so after such a move it held its position until the count passed it again,
and then played the rest of the interrupted kick turn, a turn late for the
beam. After a move forward it played the published buckets at the moved
position. The ADC A lane's reload now moves the DAC's read position at the
next edge, either way, and from the first sample at the moved position the
DAC lane sends zeros, one underrun a bucket, until it has seen the
kick-valid flag low for the relock. The reads already in the pipeline from
the old position still go out, so the interface's 8 samples from the old
position stand.

The specification's Kick buffer and DAC lane section and the interface's
soft reset, DCO pause and request tables state the new behaviour.

Run 82: the new bench on release 1.5's RTL
==========================================

Commit 84e3337, ``signoff run signoff/cbfb_chip.toml --only design,bench -j 4``::

  PASS  bench        18 of 18 items passed, 528 s
          note: the runs took 262 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_update_cycles=237 bench_kick_latency_cycles=64 bench_ramp_kick_latency_cycles=63.93

The sweep's summary lines::

  core_reset_sweep: 239 resets, 0 failed; 72003 stale-distinguishable samples judged, at least 223 a reset; BUSY most 237, latency at most 63.28 core cycles
  core_reset_sweep: 415 resets, 0 failed; 129381 stale-distinguishable samples judged, at least 158 a reset; BUSY most 254, latency at most 62.32 core cycles

``lane_random`` with seeds 3, 4, 10 and 22 passed at both rates, outside
sign-off's entries. The runs took 262 s in all, against 84 s before: the
sweep's 64 MHz window around bucket 15 costs most (design review W22).

Phase offset and jitter (N2). In ``lane_events``, ``lane_random`` and
``ramp`` each DCO edge moves by up to 30 ps, ADC B sits 0.15 to 0.35 ns
off ADC A with the size and side drawn from the printed seed, and one DCO
rises on even picoseconds and the other on odd ones. Between events the
offset crosses zero and back, and in the ramp every 9 turns. A probe counted
700 to 2,100 reads a run in which a lane took the other's count one sample
late. The bench predicts each lane's one-sample slip from the offset. The
control mutant that holds ``falling`` at 1 in ``adc_lane.sv`` survives all
12 entries: every reload of these runs takes the fast rule, and the bench
keeps a lane from standing two samples ahead without a jump (W18).

Run 83: the first layout
========================

Synthesis of the new RTL gave 57,101 cells (55,395 in release 1.4) and 9,045
registers (9,027). The 18 new registers are the wider written count and its
synchronizer, and the other cells follow synthesis's own choices on paths
that did not change. The floorplan is release 1.4's: the 2465 um side, the
pad ring, the keep-out, the SRAM places, the 42 spare places from
``flow/spare_places.tcl`` and the power grid. The start was 52.6% by the
floorplan check.

Global routing left an overflow of 3 tracks on 3 gcell edges before its
repair passes and none after, one edge at capacity with free tracks around
it, and detailed routing ended with no violation. The fix stage closed at
+0.128 ns of setup in its own timing, on a CORDIC stage of the beam phase
(``u_beam_cordic.x_stage[0][3]`` to ``y_stage[1][17]``, 44 logic levels,
with the capture clock 0.23 ns early). Its setup margin of 0.1 ns let the
repair stop there, under the release's +0.19 ns. At 0.25 ns the stage
reached +0.258 ns, and sign-off's slack check then gave::

  figures: synth_cells=57101 period_ns=7.2727 setup_slack_ns=0.22119 hold_slack_ns=0.077001

The final layout's floorplan check found 0 of 9,045 scan enables: the repair
had put two inverters between the ``scan_en`` pad and the enable gate and
swapped the gate's inputs, which the check did not follow. It now counts
inverters on either side of the gate, on both pads' nets, and takes
``scan_en`` on either input. The final layout passes, and the bad final
layout still fails on its inverted enable and its cut chain.

The count bus's data paths, from ``p_gray`` to the first flops of
``u_p_sync``, take 0.72 to 0.89 ns at the slow corner on this layout, one
``report_checks`` outside the repository, against the 2.7 ns that the
per-sample check needs at 100 MHz (W21).

Run 84: the fill and the grid check
===================================

The record ``gds_fill.rst`` gives the cause, the new fill, each layer's
density before and after, the grid check and its failing run, and the
kit's decks on the new GDS outside the repository.

Run 85: bench, coverage and mutants before the release run
==========================================================

``--only bench,coverage,mutants,gatesim -j 8`` on commit 84e3337's RTL and
run 83's netlists: all 12 bench entries passed. The run was stopped in the
gate simulation, so that run 86 had the machine.

Run 86: the release run
=======================

Commit 84e3337, cloned into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS="--record -j 8"``. The flow took 6 minutes,
sign-off 97 minutes (5,846 s), and the project's own checks 5 minutes, 1
hour 42 minutes in all. The DRC check, with the kit's main, extra and
density rules, ran beside the others and ended 61 minutes into sign-off::

  PASS  equiv        6 of 6 items passed, 446 s
  PASS  slack        42 of 42 items passed, 1713 s
  PASS  bench        18 of 18 items passed, 2005 s
  PASS  lvs          26 of 26 items passed, 2888 s
  PASS  coverage     3 of 3 items passed, 3293 s
  PASS  drc          3 of 3 items passed, 3662 s
  OPEN  routing      5 of 6 items passed, 4462 s
          fail top_layer: 65 nets above TopMetal1: adca_data[0] on TopMetal2 at 105.000 600.000 um, ...
  PASS  gatesim      24 of 24 items passed, 5319 s
  PASS  rtl          7 of 7 items passed, 5644 s
  PASS  mutants      2 of 2 items passed, 5846 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN cbfb_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The routing row is the ``tool:`` row of ``tb/pending``, unchanged. Sign-off's
equivalence proved every output with nothing undecided. The layout's DEF is
byte for byte that of run 83's second fix stage, so the flow repeats. The
worst setup path runs into the pilot RAM's write data
(``u_pilot_ram.u_macro/A_DIN[58]``, +0.221 ns), the path that release 1.4
lost 0.2 ns on; the worst hold is in shift mode at the fast corner
(+0.077 ns, into ``u_adca_responder.u_query``). The router's wiring check
gave 0 faults on the routed database and on the final one.

The project's own checks passed: the reset check on the RTL, the
synthesized and the final netlist (49,572 samples up to 12,413 ns), the scan
flush of both chains (4,523 and 4,522 flops), the flat timing in both modes
at the three corners, the floorplan check on the final layout, and the GDS
stage's grid check. Each failed on its bad input in the same run: the RTL
and netlist without the DAC reset, the cut chain, the lane with a late
bit, and the final layout with an inverted enable and a cut chain.
``make gds-grid-bad`` failed as it must on one box 2 nm off the grid (run
84).

Mutants: 26 of 30 over all modules and 16 of 20 in control logic, the same
survivors as release 1.4. The draw holds mutants of the changed logic (the
written count's next value in ``kick_control.sv``, the DAC lane's read
target and first turn, and the reload rules in ``adc_lane.sv``), all
caught except ``falling`` (W18).

Run 87: the kit's grid table on the final GDS
=============================================

The kit's DRC runner with its Offgrid table alone, outside the repository,
on run 86's GDS, 2 threads, 446 s::

  Violated rules are : {'metal1_pin_Offgrid'}

2,312 markers, 2 x 1,024 in the single-port SRAMs and 22 x 12 in the output
pads, the same as the kit's table gives on those cells' own GDS alone (run
84). No other Offgrid rule fires, and no marker lies in a shape that the
GDS stage writes.

Run 88: hand-off
================

``make handoff`` in run 86's checkout, from its final database: the GDS,
the LEF abstract (69 pins, 2465.0 um square), the Liberty models at the
three corners, each in a session of its own (65 pins, 138 arcs), the
netlist, the SPEF and the SDC of both modes, each read back in a session of
its own::

  handoff readback: 0 failed

Run 89: CI beside the release run
=================================

``.ci/run`` on a clean clone of commit 84e3337 with an empty home, started
while run 86 was in its gate simulation: 6 of 6 steps passed in 25 minutes
57 seconds, the function lane's bench, coverage and mutants taking 1,553 s
of it on a machine shared with run 86.

Release 1.5 against release 1.4
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 74)
     - Release 1.5 (run 86)
   * - Sign-off
     - OPEN on the routing row, 27 passed, extra rules not judged
     - OPEN on the routing row, 27 passed, extra rules judged
   * - Setup (func, slow)
     - +0.190 ns
     - +0.221 ns
   * - Hold (shift, fast)
     - +0.091 ns
     - +0.077 ns
   * - Hold (func, fast)
     - +0.112 ns
     - +0.091 ns
   * - Port skew, worst
     - 0.497 ns
     - 0.480 ns
   * - ADC lane spread, A and B
     - 0.006, 0.031 ns
     - 0.013, 0.021 ns
   * - DAC and status output skew
     - 0.453, 0.435 ns
     - 0.477, 0.434 ns
   * - CORE insertion and skew
     - 2.589, 0.409 ns
     - 2.311, 0.515 ns
   * - Static IR drop
     - 0.49%
     - 0.52%
   * - Core power (typical)
     - 37.28 mW
     - 37.94 mW
   * - Power (typical)
     - 66.51 mW
     - 67.18 mW
   * - Cells after synthesis, registers
     - 55,395, 9,027
     - 57,101, 9,045
   * - Utilization at the start (script, check), after routing
     - 53.1%, 52.1%, 59.3%
     - 53.7%, 52.6%, 60.1%
   * - Coverage, lines and branches
     - 99.5%, 98.7%
     - 99.5%, 98.7%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Bench simulation time
     - 84 s
     - 262 s
   * - Update cycles, kick latency
     - 237, 63 to 64
     - 237, 63 to 64
   * - DRC with the extra rules
     - GFil.j 20,370 (run 79)
     - clean
   * - Activ and GatPoly density
     - 36.69%, 16.00%
     - 36.29%, 16.29%
   * - Die
     - 6,076,225 um2
     - 6,076,225 um2

The CORE skew grew from 0.409 to 0.515 ns at the slow corner, inside the
0.6 ns limit, and the lane spreads and output skews stay well inside theirs.
The hold margin in shift mode is +0.077 ns, above release 1.2's +0.037 ns.

Run 90: CI alone
================

``.ci/run`` on a clean clone of commit 84e3337 with an empty home, with the
machine to itself: 6 of 6 steps passed in 20 minutes 48 seconds, 48 seconds
over the 20 minutes aimed at. The flow lane took 150 s. The function lane
took 1,245 s, of which the bench 510 s, coverage 78 s and the mutants
656 s. The mutants' logs show a caught mutant stopping at its first
failing entry and a surviving one ending with entry 2, the reset sweep at
64 MHz (about 140 s alone), so the sweep's simulation time sets the
mutants' time (design review W22)::

  ci-function passed in 1245 s
  layout-ci passed in 88 s
  equiv-placed passed in 20 s
  ci-early passed in 42 s
  6 passed, 0 failed

Run 91: the release bars
========================

``signoff run signoff/cbfb_chip.toml --release -j 15`` in run 86's
checkout, with run 86's ``runs/signoff.csv``, in a folder of its own, 53
minutes::

  PASS  drc          3 of 3 items passed, 1277 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  FAIL  routing      5 of 6 items passed, 1611 s
  PASS  gatesim      24 of 24 items passed, 3162 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL cbfb_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The release bars fail on the routing row alone, as in release 1.4. They
leave the kit's extra rules out above 10,000 cells, so run 86 is the run
that judged them.

Run 92: CI on the recording commit
==================================

``.ci/run`` on a clean clone of commit a7a5566, whose code is release
1.5's, with an empty home and the machine to itself: 6 of 6 steps passed in
22 minutes 4 seconds, the function lane taking 1,321 s.

What failed or went unchecked
=============================

- The routing check's ``top_layer`` (``tool:`` row, unchanged).
- CI took 20 minutes 48 seconds and 22 minutes 4 seconds alone (runs 90
  and 92), over its 20-minute aim (W22).
- The ``falling`` mutant survives (W18); a partly written bucket 15 is not
  seen at the pins (W20); the count bus's spread has no check (W21).
- Pad.d1R at the kit's I/O cells (W19), which sign-off does not count.
- The extra rules ran on the final GDS only within sign-off (run 86); the
  kit's own runner did not run them again.

