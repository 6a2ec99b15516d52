===========
Release 1.6
===========

Release 1.6 mends four faults that release 1.5 showed at its pins, draws
the signal port pins on TopMetal1, and lays the chip out again on release
1.2's floorplan. The faults: a DAC lane reset played the rest of the running
kick turn at the lane's reset start position and enable; soft resets were
asserted between the receiving clock's edges into registers that only
``rst_n`` clears; the kick latency went above 64 core cycles at some steady
rates and at the start of a falling slope; and ``scan_en`` with
``scan_mode`` low loaded every gated bank on each core cycle.

Run 93: the new bench runs on release 1.5's RTL
===============================================

The bench gains ``dac_reset`` and ``read_reset`` (after ``soft_resets``),
``latency_rates`` and ``latency_slopes`` (after ``cases``), and the
``scan_en`` episodes inside ``dco_stop``. Each was run alone in the
simulator on release 1.5's RTL (commit 84e3337), with the bench's models as
they stood then::

  ERROR DAC lane reset at kick sample 8 of kick turn 34: ... 32 nonzero after it, first at ADC A count 8973 (sample 161): code 93
  ERROR DAC lane reset at kick sample 8 of kick turn 30, lane disabled, underruns: 0140 reads 00000059, expected 00000057
  ERROR DCOs at 10.3533 ns: kick turn 27 launched 64.07 core cycles after the capture of bunch 15's last sample
  ERROR slope over 20 turns from sample 152 of turn 39: kick turn 40 launched 64.28 core cycles after the capture of bunch 15's last sample
  ERROR RELOCKS after scan_en: 0114 reads 000000ae, expected 00000003
  ERROR FIR_TAP after scan_en: 0040 reads 00000000, expected 00004000
  ERROR DAC_OFFSET after scan_en: 0004 reads 00000000, expected 00000220

At 15536.4 ps (64.37 MHz) kick turn 37 went out at 64.09 core cycles. The
other six slopes stayed at or below 63.94. ``read_reset`` passes on release
1.5: a reset request reaches the core at least 12 ``ctl_clk`` cycles after
the read's check code byte, about 33 core cycles, and the read engine waits
at most 17 core cycles on the model RAM, so no input at the pins brings the
reset into that wait (design review W24). The reset crossing check, a
checker bound into the bench that reads the reset nets, shows the cause
instead, on every soft reset::

  ERROR reset crossing: core datapath reset fell 3.071 ns after a rising edge of core_clk
  ERROR reset crossing: DAC lane reset fell 5.729 ns after a rising edge of adca_dco

It fails 174 of 174 falls in its four runs (131 core datapath, 18 ADC A,
12 ADC B and 13 DAC lane resets).

Causes and fixes
================

- DAC lane reset. The lane reset its start position to 45 and its enable to
  1, and took the core's pair only at the next kick turn boundary, while the
  core raised the kick-valid flag a few cycles after the release. The lane
  now reads nothing until the first copy of S and the enable arrives from
  the core, and covers no bucket until it takes a copy at a turn boundary.
  The rest of the running kick turn goes out as zeros, counted as underruns
  only while the lane is enabled.
- Reset crossing. A soft reset came straight from the control lane's held
  flop to the asynchronous clears of its domain, so the read engine, the gap
  counters, ``DAC_UNDERRUNS``, ``BUSY`` and ``READY`` and P could take a
  change between two edges. A new synchronizer catches the request in its
  first flop and asserts the reset at the second or third edge of the
  domain's clock, releasing it at the third. The FIFOs' coupled resets stay
  asserted at once (see run 94), and the lane's gap counter counts each drop
  two flops later.
- Latency. E was the newest turn length, a whole count of core cycles that
  can be a cycle short, or ``2 L1 - L2`` once the turns grew, which sees the
  start of a slope late. E is now ``L1 + max(0, L1 - L2) + floor(L1/64) +
  1``, and the specification derives the bound. The kicks leave about 1.6%
  of ``DAC_OFFSET`` early at a steady rate.
- ``scan_en``. The clock gates and the SRAMs took ``scan_en`` alone. The
  core now gives them ``scan_en`` ANDed with ``scan_mode``, so with
  ``scan_mode`` low ``scan_en`` has no effect.

Run 94: the first release 1.6 RTL in the bench
==============================================

The first RTL also asserted each FIFO side's coupled reset on its own clock.
Ten of twelve runs passed; both ``lane_events`` runs failed after lane
resets::

  ERROR lane event 27: ADC A lane reset at sample 25 of turn 694, ADC B paused 6 periods 20 samples later: kick turn 694 sent 14 of its 16 nonzero buckets

The write side cleared its pointer and storage two or three core edges
before the core side entered reset, and the core popped zeroed words in that
gap (12 times in the run). The coupled resets went back to being asserted
at once, which restarts both pointer sets together. With them, event 32 of
the 64 MHz run showed that a relock at the next turn start clears the flag
while the last published kick turn still plays, as the specification says;
the bench's whole-turn check now lets such a relock cut that turn's later
buckets, and the interface says so.

Run 95: port pins on TopMetal1, on release 1.5's netlist
========================================================

The floorplan script draws every signal and clock port's pin again on
TopMetal1 over its bond pad, where the kit's bond pad cell has metal;
supply pins stay on TopMetal2. On a layout of release 1.5's netlist::

  pass top_layer: 0 nets above TopMetal1
  PASS  lvs  26 of 26 items passed, 1729 s
  handoff: 69 pins on 83 bond pads

The hand-off LEF has 65 pins on TopMetal1 and 18 supply shapes on
TopMetal2. The floorplan check now fails a signal pin above TopMetal1, and
its bad case puts ``ctl_clk`` back on TopMetal2, which it rejects.

Run 96: the first release 1.6 layout
====================================

Release 1.2's floorplan, as for releases 1.4 and 1.5, with commit 8603dce's
RTL. Synthesis gave 55,919 cells and 9,066 registers (57,125 and 9,051 for
release 1.5's RTL in this session's build). The fix stage ended at
+0.251 ns setup (slow) and +0.124 ns hold (fast). Sign-off's structure,
crossings, electrical, slack, clocks, constrained, sdc and exceptions groups
passed (setup +0.226 ns, hold +0.079 ns), the crossings with the new reset
synchronizers among them, and the project's reset, scan flush, flat timing
and floorplan checks passed with their bad cases failing.

Run 97: DRC, routing and antennas of the layout with the pins
=============================================================

Commit c5c9d33's RTL with the pins on TopMetal1, ``--only
drc,routing,antenna``: all three passed, DRC with the kit's main, extra and
density rules, and ``top_layer`` with 0 nets above TopMetal1.

Run 98: the bench on the release RTL
====================================

``signoff run ... --only bench`` on commit 8c51002: 18 of 18, 331 s of
simulation. The reset crossing check passed (83 falls, 0 off their edge)
and failed on release 1.5's RTL as in run 93. ``latency_rates``: at most
61.95 core cycles at 15536.4 ps and 62.64 at 10353.3 ps;
``latency_slopes``: at most 63.26.

Runs 99 and 100: a first whole sign-off, and CI beside it
=========================================================

Run 99 was ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean
checkout of commit 8c51002. It was stopped after 76 minutes, once CI had
shown the mutant miss below, to make room for run 102. By then design,
size, placement, structure, grid, antenna, crossings, parasitics,
electrical, corners, slack, equiv, clocks, constrained, exceptions, sdc,
LVS (26 of 26), power, coverage and macros had passed; DRC, IR drop, gate
simulation, mutants, goals and the record had not finished.

Run 100, CI on the same commit beside run 99 (1,976 s), passed 5 of 6
steps and failed on the mutants::

  FAIL  mutants      1 of 2 items passed, 1970 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw follows the RTL, so it changed with release 1.6. Of the five
survivors, three are release 1.5's (the status lane's local-response
select, a lane scheduler rank that needs five clients at once, the scan-out
gate). Two are new: ``u_core_reset.stage1`` left without its reset, which
only shows when ``rst_n`` is applied with ``core_clk`` stopped, against the
interface's reset sequence; and the bypass of the reset synchronizers that
only ``rst_n`` drives, with its ``rst_n`` input stuck at 1, which only shows
in test mode.

Run 101: rst_n in test mode
===========================

The bench run ``scan_reset`` raises ``scan_mode`` while a read's response
goes out and holds ``rst_n`` low for six core cycles; the status lane,
``dac_data`` and ``scan_out`` must read zero, and a functional ``rst_n``
must then bring back every reset value. With the bypass's input tied to 1
in a scratch copy of the RTL it fails at seeds 5, 1, 2 and 3::

  ERROR scan_mode high, rst_n low: pins off their reset values in 3 of 6 cycles, first sts_data b, dac_data 0000, scan_out 00

On the release RTL it passes, and the whole sign-off bench passes 18 of 18
(425 s of simulation).

Run 102: sign-off of the release commit
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 15"`` in a clean checkout of
commit b23a34d, 87 minutes (5,212 s), with the layout rebuilt from
synthesis on release 1.2's floorplan::

  PASS  routing      6 of 6 items passed, 1812 s
  PASS  drc          3 of 3 items passed, 4392 s
  PASS  gatesim      24 of 24 items passed, 4581 s
  FAIL  mutants      1 of 2 items passed, 4824 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL cbfb_chip (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed: routing with ``top_layer`` (0 nets above
TopMetal1) and 0 router violations, DRC with the kit's main, extra and
density rules, LVS 26 of 26, the bench 18 of 18, gate simulation 24 of 24,
equivalence, the RTL match, crossings, every timing group and the four
goals. The project's own checks passed on the final netlist and layout
(reset on RTL, synthesized and final netlists; reset crossing, 83 falls;
scan flush through both chains of 4,528 flops; flat timing; floorplan), and
each bad case failed as it must.

``scan_reset`` had not caught the mutant that sign-off draws: sign-off ties
only the register file domain's bypass input, and the run's register
read-back came after a functional ``rst_n``, which hides it. Run 104 takes
this up.

.. list-table:: Release 1.5 (run 86) against release 1.6 (run 102)
   :header-rows: 1

   * - Figure
     - Run 86
     - Run 102
   * - Setup, worst (func, slow)
     - +0.221 ns
     - +0.266 ns
   * - Hold, worst (fast)
     - +0.077 ns
     - +0.095 ns
   * - Port skew, worst (CORE in shift)
     - 0.480 ns
     - 0.444 ns
   * - Lane spreads, ADC A and B
     - 0.013, 0.021 ns
     - 0.015, 0.027 ns
   * - DAC and status skews
     - 0.477, 0.434 ns
     - 0.531, 0.440 ns
   * - CORE insertion and skew
     - 2.311, 0.515 ns
     - 2.459, 0.403 ns
   * - IR drop
     - 0.52%
     - 0.49%
   * - Core power, total power (typical)
     - 37.94, 67.18 mW
     - 37.26, 66.49 mW
   * - Kick latency in the bench
     - 63 to 64 (63.93 in the ramp)
     - 62 to 63 (62.51 in the ramp, 63.26 at most on the slopes)
   * - Cells after synthesis, registers
     - 57,101, 9,045
     - 56,901, 9,056
   * - Wire length
     - 4,179,870 um
     - 3,951,498 um, none on TopMetal2
   * - Mutants caught (all, control)
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20

Run 103: hand-off views
=======================

``make handoff`` in run 102's checkout: every view built and read back,
0 failed (``handoff: 69 pins on 83 bond pads``, 27 s).

Run 104: the register file's test-mode reset in scan_reset
==========================================================

``scan_reset`` now lowers ``scan_mode`` after the test-mode ``rst_n`` and
reads PILOT_STEP, GAIN 15 and the control lane's error counters back before
any functional reset (commit 038b7bb). With only the register file domain's
bypass input tied to 1, in a scratch copy of the RTL::

  ERROR PILOT_STEP after rst_n in test mode: 0018 reads 00005a3c, expected 00000000
  ERROR GAIN 15 after rst_n in test mode: 00bc reads 7e5d6b39, expected 00000000

On the RTL it passes, and the sign-off bench passes 18 of 18 (442 s of
simulation). Sign-off's mutant check on this commit was started but had
not finished when this release was recorded, so the mutant figure stays
run 102's and the miss stays listed. No whole sign-off was run on this
commit.

Run 105: CI on commit cf7b52a
=============================

CI ran on a clean checkout of commit cf7b52a, the first with run 104's
``scan_reset``, and took 2,161 s. Five of six steps passed. The function
lane failed on the pending row alone::

  PASS  bench        18 of 18 items passed, 1054 s
  FAIL  mutants      2 of 3 items passed, 2153 s
          fail pending/all: nothing fails under the pending row cbfb_chip:mutants:all: remove the row

Its survivors over all modules were 5, 10, 15 and 17 (the status lane's
local-response select, the lane scheduler rank, the core reset
synchronizer's second flop without its reset, the scan-out gate): 26 of
30, the bar. The register file domain's bypass with ``rst_n`` tied off is
caught. The control survivors were 91, 92, 96 and 102 (16 of 20). Commit
f9358c9 removes the row, and ``tb/pending`` is empty.

Run 106: sign-off of the release commit
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 15"`` in a clean checkout of
commit f9358c9, 89 minutes, with the layout rebuilt from synthesis on
release 1.2's floorplan::

  PASS  routing      6 of 6 items passed, 2622 s
  PASS  drc          3 of 3 items passed, 3729 s
  PASS  mutants      2 of 2 items passed, 4525 s
  PASS  gatesim      24 of 24 items passed, 4837 s
  SIGNOFF PASS cbfb_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because a clean checkout has no lock to compare
with; ``signoff lock`` in the working tree compares it. The synthesis
netlist, the final netlist and the final DEF are byte for byte those of run
102, since f9358c9 changes only the bench and records against b23a34d.
Every figure of ``report.json`` equals run 102's except the mutants (86.7%
for 83.3%) and the bench's simulation time (431 s). The project's own
checks passed on the final layout: reset at RTL, synthesis and final
netlist, reset crossing (83 reset falls checked in four runs, 0 off their
clock edge), scan flush of both chains of 4,528 flops, flat timing, the
floorplan check and the GDS stage's grid check. The bad cases of the
reset, scan flush, flat timing and floorplan checks failed in the same run.
``make gds-grid-bad``, run afterwards in the same checkout, rejected the GDS
with one Metal1 fill box at (1000.002, 1000.000) um. The reset crossing check
has no bad case in the build; it failed on release 1.5's RTL (run 93).

Run 107: hand-off views
=======================

``make handoff`` in run 106's checkout: every view built and read back,
0 failed (28 s).

Run 108: CI alone
=================

``.ci/run`` on a clean clone of commit f9358c9 with an empty home, with
nothing else running, passed 6 of 6 steps in 1,957 s (32 min 37 s), over
the 20 minutes aimed at (design review W22)::

  PASS  bench        18 of 18 items passed, 909 s
          note: the runs took 369 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 994 s
  PASS  mutants      2 of 2 items passed, 1950 s
  ci-function: passed 1951
  layout-ci: passed 104
  6 passed, 0 failed

From the file times of its logs: the simulator's C++ builds of the bench
took about 9 minutes, the 18 bench entries about 5 (the 64 MHz reset
sweep last), and the 51 mutant runs about 14, at most 12 side by side.
