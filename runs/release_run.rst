=============================
Whole sign-off and RTL freeze
=============================

The RTL was frozen at commit d931f24, after the fixes that the bench and
the first sign-off passes called for: the counter reload of a stopped ADC
lane (second review case 3, bench run ``dco_slip``), the kick buffer
invalidation after a lost lock (weakness W4, run ``lane_off``) and the DAC
start from the expected turn length (weakness W2, run ``ramp``). Later
commits change the bench, the flow and the documents only. Every layout here
was made with 4 threads per flow step and 8 for the clock tree, routing and
ECO steps, and gave the same DEF from the same commit.

Run 6: coverage and mutants
===========================

Commit a3c008f, sign-off ``--only coverage,mutants``. Coverage passed, and
the mutant check ran for the first time, since every bench run passed::

  PASS  coverage     3 of 3 items passed, 231 s
  OPEN  mutants      1 of 2 items passed, 473 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Run 7: trial layout with the ECO's second slew repair
=====================================================

The flow from synthesis to the ECO took 2 minutes 52 seconds. Sign-off
``--only slack,electrical,clocks`` on it: slack 42 of 42 (setup +0.347 ns
in func and +0.056 ns in shift, from ``scan_en`` to a falling-edge flop,
hold +0.078 ns), clocks 16 of 16, electrical 19 of 19. The kick RAMs'
write-data slew that failed in run 5 is gone, so its pending row was
removed.

Run 8: trial layout of the frozen RTL
=====================================

Commit 3704efd, through the GDS with the new fill. Sign-off
``--only logic,layout,timing`` passed 19 groups with routing open on its
listed ``top_layer`` item (17 minutes), and ``--only decks`` passed DRC
(3 of 3 items, 979 s) and LVS (25 of 25 items, 1906 s).

Run 9: whole sign-off from a clean checkout
===========================================

Commit f93aeaa, cloned into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record``: 42 minutes in all. Sign-off gave
SIGNOFF OPEN with 26 groups passed and two open on their pending rows::

  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed      (lines 99.64 %, branches 98.95 %)
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed      (23 of 30 over all, 16 of 20 in control)
  PASS  slack        42 of 42 items passed    (setup +0.370 ns, hold +0.052 ns)
  OPEN  routing      5 of 6 items passed      (top_layer: the 65 bond-pad nets)
  PASS  ir           2 of 2 items passed      (VDD 0.95 %, VSS 0.88 %)
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  SIGNOFF OPEN cbfb_chip (not signed off): 26 passed; open: mutants, routing

The lock check was not applicable in the clean clone, which has no copy of
the locked limits beside it; it passes in the project's own checkout. The
own checks then passed the reset simulations (RTL, synthesized and final
netlist) and the scan flush of both chains, but flat timing failed on the
output lanes at the slow corner in func::

  DAC data-to-clock skew at the pads (14)      late     -1.048    0.800  over
  status data-to-clock skew at the pads (4)    late     -1.026    0.800  over

The delay cell in front of each forwarding inverter made the clock lag its
data by over 1 ns at the slow corner. Two trial layouts measured with
sign-off's extraction gave a lag of 0.65 ns with a smaller delay cell and
0.42 ns with none (status within 0.43 ns either way), so the flow now
forwards both clocks without one. The scan flush of this run used the
placed netlist; ``make signoff`` now flushes the ECO's netlist.

Run 10: whole sign-off from a clean checkout, forwarded clocks without delay cells
==================================================================================

Commit 6d356ad, cloned into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record``: 37 minutes in all, of which under 5
from synthesis to the filled GDS. It wrote ``runs/signoff.csv``. Sign-off
gave SIGNOFF OPEN, with every group passed but the two on pending rows::

  PASS  bench        18 of 18 items passed    (update 237 cycles, latency 64, ramp 63.93)
  PASS  coverage     3 of 3 items passed      (lines 99.64 %, branches 98.95 %)
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed      (23 of 30 over all, 16 of 20 in control)
  PASS  slack        42 of 42 items passed    (setup +0.270 ns func slow, hold +0.055 ns shift fast)
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  OPEN  routing      5 of 6 items passed      (top_layer: the 65 bond-pad nets)
  PASS  ir           2 of 2 items passed      (VDD 0.95 %, VSS 0.88 %)
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  PASS  rtl          7 of 7 items passed
  SIGNOFF OPEN cbfb_chip (not signed off): 26 passed; open: mutants, routing

Global routing ended with no overflow and the router with no violation.
The own checks on the ECO's netlist and layout all passed, and each bad
case failed as it must:

- reset: no unknown control output after reset on the RTL, the synthesized
  and the final netlist (49,572 samples each)
- scan flush of the final netlist: chain 0 (4,502 flops) and chain 1 (4,501
  flops) pass
- flat timing at the three corners in both modes, excerpt of the slow
  corner in func::

    ADC A data-minus-DCO spread, rising (15)     late      0.004    0.600  met
    ADC B data-minus-DCO spread, rising (15)     late      0.017    0.600  met
    DAC data-to-clock skew at the pads (14)      late     -0.415    0.800  met
    status data-to-clock skew at the pads (4)    late      0.434    0.800  met
    CORE insertion from the pad (7707, 8 SRAM)   late      2.288    3.500  met
    CORE skew                                    late      0.499    0.600  met
    utilization outside the keep-out (%)         -        43.698   53.000  met

Coverage and mutants in run 10
==============================

The bench reached 1,653 of 1,659 lines and 661 of 668 branches. What it
did not reach, with the reason:

- the saturation of the turns-since-relock count and of the inverse
  transform's ready count, after 65,535 turns or core cycles, which no
  bench run lasts
- the saturation of the expected turn length at 1023 core cycles, which
  needs a turn to grow by over 470 core cycles, far outside 64 to 100 MHz
- a second deviation queued behind one not yet issued in the mode
  transform, which needs bunches closer than 22 core cycles apart, faster
  sampling than 100 MHz
- the default arms of two state machines, reached only from unused codes
- the response FIFO found full by the read engine, which the one-read
  protocol rules out

Two survivors of run 6 (a stuck ADC B data bit and a stuck reference CORDIC
stage) are caught since the phase_wrap case steps the reference phase. The
ADC A stop added to run ``dco_slip`` catches a lane-A slip that is one off,
but not the surviving mutant in the slip's distance, whose parity error
cancels between the two distances it subtracts. The seven survivors are
named in the pending row for the mutant check.


Run 13: mutant check with the scan_en and reset-drop checks
===========================================================

Commit 07bc309 with the bench changes below, sign-off
``--only design,bench,mutants``. On the commit alone the check drew the same
30 mutants as run 10 and caught 23. Two of the seven survivors change
something that a port can show, once the interface says what to expect:

- The model RAM's enable without its ``scan_en`` term writes the RAM while
  ``scan_en`` is high. The interface now says what ``scan_en`` does with
  ``scan_mode`` low (Test pins). Run ``dco_stop`` ends with ``scan_en`` high
  over a core datapath reset and its relock sweep, reads back ``LMS_H`` and
  ``LMS_GAIN`` of every mode, writes the tables again and checks the kicks
  after a relock. The mutant's sweep writes the clobbered ``GAIN`` table into
  ``LMS_GAIN`` (it read 1 for every mode, against the case's gains).
- The core reset synchronizer's first flop without a reset releases the core
  one ``core_clk`` edge early, so the ADC FIFOs leave reset up to one DCO edge
  early and drop one sample fewer. The interface now gives the soft reset's
  first and last cycle and the rule for the samples dropped while a FIFO is
  held in reset. A new monitor (``tb/gap_model.sv``) decodes the soft resets
  at the control pins, models the synchronizers and counts the drops, and run
  ``soft_resets`` compares ``ADCA_GAPS`` and ``ADCB_GAPS`` with it after each
  core and full-mask reset (lane resets alone are left out, because the other
  lane's FIFO then fills while the core waits). The mutant failed at three
  of the six resets::

    ERROR soft reset 0001: ADCA_GAPS and ADCB_GAPS rose by 130 and 130, expected 130 and 131

A third monitor checks ``scan_out`` in every cycle while ``scan_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 10
     - Run 13
     - Bar
   * - all modules
     - 23 of 30
     - 25 of 30
     - 26
   * - control logic
     - 16 of 20
     - 16 of 20
     - 14

Every bench run passed, the longest (``cases``) in 1.9 s. The bar over all
modules is still missed. No port shows what the five survivors change:

- scan-out gate, ``scan_mode`` inverted at the AND: the other input is the
  chain end, which the RTL ties low, so the output is 0 in every state
- ADC A slip distance, bit 0 of the lane's count stuck at 1: the slip
  subtracts two distances whose counts are two ADC A edges apart, so their
  low bits are always equal. Stops of 150, 151 and 152 periods in
  ``dco_slip`` all pass with the mutant. A second reload inside those edges
  would break the symmetry, but the core holds a second request until the
  lane has delivered a word.
- ADC B FIFO, read-pointer synchronizer's first flop without a reset: while
  the write side is in reset the read side is too, or it is out of reset
  with an empty FIFO, so the pointer that this flop samples at the two
  release edges is always 0
- status lane, local response taken regardless of the response FIFO and the
  busy frame: a local read is decided only when no read is pending, which is
  after the previous frame has ended, and both FIFOs of the request path are
  reset only by ``rst_n``
- scheduler rank, bit 2 stuck at 0: it needs five clients requesting at
  once. A probe over all twelve runs, the rate sweep included, never saw
  more than four (clients 4 to 7), because the tail and the pilot finish
  before the inverse transform, the older taps and the LMS start their turn.

Three weaknesses of the bench came up. With ``+verilator+rand+reset+2`` the
random start could leave ``rst_n`` low, so that its fall at 1 ns was no edge
and nothing was reset. ``rst_n`` now starts high. With seed 7 the reset
bypass cell's output keeps its random start value until an input changes,
which leaves the core out of reset during ``rst_n`` and fires a mode filter
assertion at 7 ns (seeds 3 and 5 of the runs are clear). With seed 1,
``chip_resets`` finds no point to release ``rst_n`` in the asked order. Both
are left as they are. In ``chip_resets`` the release with ADC A first loses
ADC A's sample 0 in its FIFO, and ADC B then drops about 250 words while the
core waits a turn for ADC A's next turn start, so that the first lock comes a
turn late. The interface allows this.
