===========
Release 1.0
===========

The runs that closed the work on the 2480 um outline and made release 1.0.
Run 18 (commit 4e7f9f8, outline_2480.rst) is the layout that these runs
repeat from a clean checkout.

Run 19: mutant check of the W1 and W3 tests
===========================================

Commit af1db88, the function part of ``make ci`` on a clean checkout
(sign-off ``--only lock,design,bench,coverage,mutants``). Every bench run
passed; the mutant check drew the same 30 mutants as runs 10 and 13 and
caught 26 over all modules, and 16 of 20 in the control logic, which meets
both bars. Sign-off failed the group on the pending row alone::

  FAIL  mutants      2 of 3 items passed, 922 s
          fail pending/all: nothing fails under the pending row cbfb_chip:mutants:all: remove the row

The mutant caught since run 13 is the ADC A slip distance with bit 0 of the
lane's count stuck at 1, which run 13's record listed among those that no
port shows. The runs added for W1 and W3 (``lms_resonator`` and the
``lane_enable`` part of ``lane_off``) came after run 13; the check's report
does not name the run that kills a mutant, so which of them catches it was
not found. The row was removed (commit ad0eebd). The four survivors stand
with the reasons in run 13's record: the scan-out gate, the first flop of
the ADC B FIFO's read-pointer synchronizer, the status lane's
local-response select and the scheduler rank.

Run 20: routing check retried
=============================

Run 18's layout, sign-off 1.6d ``--only routing``: the ``top_layer`` item
still fails on the 65 nets from each signal port to its bond pad, whose
shapes the kit's pad cells draw on TopMetal2, and the other five items pass
(372 s, wire length 4.25 m). The pending row stays, with reason ``tool:``.

Run 21: whole sign-off from a clean checkout
============================================

Commit 1cdc49d, cloned into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record``: 37 minutes in all. The layout is
run 18's, since nothing that the flow reads had changed. Sign-off gave
SIGNOFF FAIL, with 24 groups passed, routing open on its pending row and
three groups failed, none of which run 18 had run::

  FAIL  crossings    6 of 8 items passed
          fail reset/rst_n: rst_n to u_core.u_clock_reset.u_adcb_reset.stage1: stage 1 of 2 (...) must
            feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_3, ...stage2
          fail synchroniser/u_core.*.write_gray: u_core.u_req_fifo.write_gray[0] to
            u_core.u_req_fifo.u_write_pointer_sync.stage1[0]: ... feeds scan_lockup_1_4, ...q[0]
  FAIL  drc          3 of 4 items passed
          fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1240.00, 1240.00)
  FAIL  gatesim      23 of 24 items passed
          fail final/test=dco_stop,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL (8 errors),
            after: 72946796 ADC A DCO stops for 1024 periods, relock expected at turn 30
  PASS  mutants      2 of 2 items passed      (26 of 30 over all, 16 of 20 in control)
  PASS  lvs          26 of 26 items passed
  SIGNOFF FAIL cbfb_chip (not signed off): 24 passed; failed: gatesim, crossings, drc; open: routing

The causes and fixes:

- crossings: the scan stitching kept a synchronizer's first stage off the
  tail of a chain, but not off the end of a clock tree's run inside a chain,
  where a lockup latch takes its output. At the 2480 um outline two such
  flops landed there. The rule now holds at every run end (commit c9574ae),
  and two flops changed place.
- gatesim: bench run ``dco_stop`` raises ``scan_en`` with ``scan_mode`` low
  (added in run 13), where the interface says that every register keeps its
  value. The flops took ``scan_en`` straight from its pad, so the chains
  shifted and the final netlist failed from every start state::

    ERROR after scan_en: LMS_GAIN(2) reads 00000000, expected 00005000
    ERROR relock after scan_en: TURN reports turn 17 and 1 turns since relock, relock expected at turn 97

  The scan stitching now drives every scan enable from one AND gate of
  ``scan_en`` and ``scan_mode`` (commit c9574ae), which the specification
  (Resets) and the integration notes (Scan) state, and the floorplan check
  fails a scan enable that bypasses it (its bad case has one). The bench
  run and the interface were not changed.
- drc: GatPoly covered 14.74% of the die against GFil.g's 15% (Activ
  36.39% against 35%). The fill had 5.1% of the die in 5.0 x 1.4 um bars.
  Bars of 5.0 x 3.0 um, then upright and 0.7 um wide bars in the strips
  left over, give 6.5% (commit 113c05d).

The own checks passed on the same layout: reset simulations of the RTL,
the synthesized and the final netlist, the scan flush of both chains, and
flat timing at every corner and mode; each bad case failed as it should.
Figures of the run: setup +0.147 ns (func, slow), hold +0.102 ns (shift,
fast), power 95.5 mW in the workload, static IR drop 0.84%, wire length
4.25 m, 64,900 cells after synthesis, line coverage 99.52% and branch
coverage 98.82%.

Run 22: whole sign-off after the scan and fill fixes
====================================================

Commit 113c05d, from a clean checkout as run 21: 42 minutes in all. The
three groups that failed in run 21 passed (crossings 8 of 8, DRC 3 of 3,
gatesim 24 of 24, with ``dco_stop`` passing on the final netlist from every
start state), as did LVS (26 of 26) and the own checks. One group failed::

  FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/CTL_CLK: 0.64313 ns (at most 0.6),
            u_core.u_sts_lane.sts_data[1]$_DFF_PN0_/CLK at 0.6342, mean 1.277; 8 of 12 port registers over
  SIGNOFF FAIL cbfb_chip (not signed off): 26 passed; failed: clocks; open: routing

The control lane's port registers split in two: the status launch flops
and the rising-edge capture flops came at 0.63 to 0.65 ns, the falling-edge
capture flops at 1.54 ns, against a mean of 1.277 ns over the domain's 516
registers. The flow delays the port branch against the branch's mean, which
the falling-edge flops pull late, so it saw 0.27 ns and added nothing. By the
flow's estimate after the tree, the new layout had moved the mean 0.13 ns
later than run 18's (1.272 against 1.140 ns). The falling-edge
capture had the least hold at the pins (+0.19 ns at the slow corner), the
rising-edge capture 1.1 ns, so the rising-edge registers alone had to move.

Fix (commit b061386): the falling-edge capture's local inverter hangs on
the port branch's root, the two leaf buffers carry only the rising-edge
sinks (launch and capture flops and the forwarding inverter, so the status
lane's clock and data move together), and a delay cell goes in front of the
two leaves while their earliest register lies more than 0.35 ns before the
domain's mean. The flow added one.

Run 23: timing of the fixed layout
==================================

Commit b061386's layout in the working checkout, sign-off
``--only slack,clocks,electrical,crossings`` (all passed) and the flat timing
check on sign-off's extraction (passed at every corner and mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Worst port skew
     - 0.643 ns (CTL_CLK, over)
     - 0.433 ns
   * - Setup WNS (func, slow)
     - +0.141 ns
     - +0.102 ns
   * - Hold WNS
     - +0.120 ns
     - +0.114 ns (shift, fast)
   * - CORE insertion, skew (slow, late)
     - 2.49, 0.32 ns
     - 2.46, 0.34 ns
   * - Status data-to-clock skew (slow, late)
     - 0.42 ns
     - 0.43 ns

Run 24: release sign-off from a clean checkout
==============================================

Commit b061386, the release commit, cloned into an empty folder with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record``: 39 minutes in
all, of which about 5 for the flow from synthesis to the ECO's GDS.
Sign-off gave SIGNOFF OPEN, with 27 groups passed and only the routing
check's ``top_layer`` item open, on its ``tool:`` row::

  PASS  design       14 of 14 items passed
  PASS  crossings    8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        6 of 6 items passed
  OPEN  routing      5 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          26 of 26 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF OPEN cbfb_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clean clone, which has no copy of the
locked limits beside it; ``signoff lock`` passes in the project's own
checkout. ``runs/signoff.csv`` is this run's. The own checks that
``make signoff`` runs after it passed: the reset simulations of the RTL, the
synthesized and the final netlist, the scan flush of both chains on the
final netlist, and flat timing at every corner and mode, and each of their
bad cases failed as it should. The floorplan check, run on the same
commit's placed layout in the working checkout, measured a start of 53.1%.
The integration notes' generated tables and ``runs/routed.png`` were made
from this run (``make integration-tables RUN=24``, ``make routed-picture``).

Run 25: hand-off views
======================

``make handoff`` in the same clone, on run 24's database: 23 seconds. It
wrote the GDS, the LEF abstract, Liberty models at the three corners (65
pins, 138 timing arcs each, one session a corner), the netlist (77,205
cells), SPEF at each corner and the SDC of both modes, and read each back::

  handoff sdc func: clocks CORE, ADCA_DCO, ADCB_DCO, CTL_CLK, DAC_CLK, STS_CLK, setup WNS 0.117, hold WNS 0.352 at slow_1p08V_125C
  handoff sdc shift: clocks CORE, setup WNS 1.049, hold WNS 0.351 at slow_1p08V_125C
  handoff readback: 0 failed

The 100 drivers that the SPEF leaves unannotated drive nets without loads.

Figures before and after
========================

Run 10 is the last whole sign-off on the 2720 um die, run 18 the first
closed layout at 2480 um, run 24 the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (2720 um)
     - Run 18
     - Run 24 (release)
   * - Die
     - 2720 um, 7,398,400 um2
     - 2480 um
     - 2480 um, 6,150,400 um2
   * - Start, routed utilization
     - 46.3% (estimate), 43.7%
     - 53.1%, 58.0%
     - 53.1%, 58.4%
   * - Setup WNS, TNS
     - +0.270 ns, 0
     - +0.147 ns, 0
     - +0.102 ns (func, slow), 0
   * - Hold WNS
     - +0.055 ns
     - +0.102 ns
     - +0.114 ns (fast, both modes)
   * - CORE insertion, skew (slow, late)
     - 2.29, 0.50 ns
     - 2.30, 0.26 ns
     - 2.46, 0.34 ns
   * - ADC A, ADC B spread (slow, late)
     - 0.004, 0.017 ns
     - 0.007, 0.021 ns
     - 0.009, 0.015 ns
   * - DAC, status skew (slow, late)
     - -0.42, 0.43 ns
     - -0.42, 0.42 ns
     - -0.50, 0.43 ns
   * - Worst port skew (sign-off)
     - met
     - 0.534 ns
     - 0.433 ns
   * - Static IR drop (VDD, VSS)
     - 0.95%, 0.88%
     - not run (0.87% in run 14)
     - 0.83%, 0.85%
   * - Wire length
     - not recorded
     - 4.24 m
     - 4.28 m
   * - Power of the workload (typ)
     - not recorded
     - not run
     - 95.6 mW
   * - Mutants caught (all, control)
     - 23 of 30, 16 of 20
     - 25 of 30, 16 of 20 (run 13)
     - 26 of 30, 16 of 20
   * - DRC, LVS
     - pass, pass
     - not run
     - pass, pass

Run 26: sign-off with the release bars
======================================

In the same clone, after runs 24 and 25,
``signoff run signoff/cbfb_chip.toml --release --out build/signoff_release``:
31 minutes. The release bars allow no open item, so the routing item that
the pending row holds open in run 24 fails here::

  FAIL  routing      5 of 6 items passed
          fail top_layer: 65 nets above TopMetal1: adca_data[0] on TopMetal2 at 105.000 600.000 um, ...
  PASS  record       18 of 18 items passed
  SIGNOFF FAIL cbfb_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

Every other group passed, and the record check found the figures of
``runs/signoff.csv`` that run 24 wrote. Release 1.0 stays not signed off for
that one item, a fault of the sign-off command (``tool:`` row in
``signoff/pending``).

CI on the release record
========================

``.ci/run`` on a clean clone of commit 12c45db (the release commit with
these records), with an empty home folder: 6 of 6 steps passed in 17
minutes 34 seconds.
