===========
Release 1.1
===========

Release 1.1 changes one function of release 1.0 as a functional ECO on its
final layout: an ADC lane that comes back after a disable, a DCO stop or a
lane reset now gives one relock, at the first turn whose start both lanes
write (design review W11). Release 1.0's RTL, bench, cases, constraints,
synthesis script and stage scripts are unchanged, so make rebuilds its
database, and ``eco/`` holds the change: ``eco/rtl.patch``,
``eco/bench.patch`` and the make rules that apply them to a copy under
``build/cbfb_chip_eco1/src``.

The design has no spare cells, so this is an all-layer ECO. The new cells
take free sites between the start's cells, whose places stay, and the
changed nets are routed again on every layer.

How the ECO is built
====================

1. The patched copy is synthesized with release 1.0's script.
2. ``tools/eco_cones.sh`` finds the register inputs whose function moved.
   ``eco/cones.py`` compares every register, macro and pad input of the two
   netlists over 4096 random patterns and copies the changed inputs' cones
   from the new netlist into release 1.0's. A register-paired equivalence
   check of that netlist against the new one names the inputs that the
   patterns missed, and the loop repeats until the two are equal.
3. ``flow/functional_eco.tcl`` reads release 1.0's final database
   (``build/cbfb_chip/eco.odb``), creates the cones' cells and nets, moves
   the changed register inputs onto them, sweeps the old logic that is left
   without loads, buffers any register output that the cones push past the
   kit's fanout limit of 8, places the new cells with every start cell
   locked, destroys the wires of every net whose pins changed, routes
   incrementally, repairs antennas and fills. ``make eco1-gds`` then merges
   the GDS as for release 1.0.
4. Sign-off runs on the result with ``signoff/cbfb_chip_eco1.toml``
   (``cbfb_chip-eco1``): the locked limits, the patched copy as its design
   (``eco/design.json``), a ``[frozen]`` table whose start is release 1.0's
   final layout, and the ECO's own goals.

Cones
=====

The RTL patch changes the pops of the two ADC FIFOs while the core hunts,
and the stall counter, which now also times a turn start's wait. The cones
step of run 30 gave::

  eco cones: the patched netlist equals the new one after round 2
  anchor inputs compared: 18286 (4096 random patterns)
  changed anchor inputs: 24 (18 found by the patterns)
  cone cells: 146

The 24 inputs are the D pins of ``read_bin``, ``read_gray`` and ``rempty``
of both ADC FIFOs and of ``stall_count`` in the phase detector. The six that
the patterns missed (bit 3 of each FIFO's binary and Gray read pointer, bit
1 of ADC B's Gray pointer and ADC A's ``rempty``) differ only when a dropped
turn start meets a particular pointer value, which random patterns seldom
reach. No register, clock gate or scan connection was
added, so the clock trees and the scan chains are those of release 1.0.

Run 27: trial of the first patch
================================

The first RTL patch timed a turn start's wait with the reload counter. Its
ECO layout (commit 24f826e, 90 cone cells, 18 register inputs) went through
a whole sign-off with release 1.0's bench in the copy. Every layout, timing
and logic group passed, frozen and goals among them (97 cells added, 36
removed, none moved or resized, 217 nets rerouted). The bench and gate-level
simulation failed where release 1.0's expectations meet the new behavior,
as they should::

  FAIL  bench        15 of 18 items passed
          fail run/test=lane_off,lane_enable,seed=11: ... ERROR ADC A lane off at point 0, on at point 2:
            TURN 00020002 read in core turns 66 to 66, relock expected at turn 65 to 65
          fail run/test=dco_stop,seed=6: ... relock expected at turn 30
          fail run/test=dco_slip,seed=10: ... relock expected at turn 60

The first line is the fix itself: the core relocked at turn 64, the lane's
first turn, where release 1.0 relocks at 65.

Run 28: release 1.0 from a clean checkout
=========================================

Commit 24f826e, cloned into an empty folder with an empty build folder,
``make signoff-1.0 SIGNOFF_FLAGS=--record`` (the first half of
``make signoff``): 43 minutes. The final DEF is byte for byte run 24's, and
the verdict is run 24's::

  SIGNOFF OPEN cbfb_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The reset, scan flush, flat timing and floorplan checks passed on the final
layout, and each bad case failed as it should. The floorplan check now also
reads a final layout, whose chains pass through hold buffers and whose scan
enable runs through inverter pairs (both chains traced, 4503 and 4502
flops). Its new bad case, a scan enable through a lone inverter and a chain
cut at a hold buffer, failed with both faults.

Run 29: bench probes of the first patch
=======================================

The 1.1 bench found two faults of the first patch. With ADC B's edges half
a period after ADC A's at 64 MHz, the two FIFOs took turns at being empty
while the core hunted, the reload counter never restarted, and fresh turn
starts were dropped::

  SPROBE stale drop of a B turn start, A ready 0 B ready 1, alone_count 7, A count 2562
  ERROR start: TURN reports turn 12 and 0 turns since relock, relock expected at turn 10

The second patch times the wait with the stall counter, restarted by any
word in the other FIFO. The bench also saw the present lane's gap counter
step once during an absence (``0150 reads 000000b0, expected 000000af``):
words pile up behind a waiting turn start and the FIFO can fill at 100 MHz.
Those words are discarded while hunting, and the documents now say that the
counter can step once a turn while the other lane is away.

Run 30: the ECO from a clean checkout, bench unfinished
=======================================================

Commit ab6006f, in run 28's clone, ``make eco-signoff SIGNOFF_FLAGS=--record``
with the bench patch reached so far. The copy, synthesis, cones, ECO stage
and GDS took about 5 minutes. The run was stopped after 36 minutes, once the
layout and logic groups had passed and the bench had failed on the gap bound
that the 1.0 rule implied, so that the whole run could be repeated with the
finished bench (run 31)::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  bench        17 of 18 items passed
          fail run/test=lane_off,lane_enable,seed=11,cases=cases: ... ADC B dropped 53 words, more than the 47 of one stall

Run 32: hand-off views of the ECO
=================================

``make handoff`` on the ECO's database (22 s): 0 failed. The GDS is the
ECO's, the LEF has 69 pins and 20,108 obstruction shapes on the 2480 um
square, the Liberty models have 65 pins and 138 arcs at each corner, the
netlist holds 77,305 cells, and both modes' SDC read back (functional setup
WNS 0.117 ns and hold 0.352 ns at the slow corner, as the flow reports them).

The patched bench on release 1.0's RTL
======================================

``make eco-bench-on-1.0`` on commit 3569f2a's bench (in a working checkout,
20 minutes, most of it the simulator's build): the bench fails, as it must::

  FAIL  bench        15 of 18 items passed
          dco_stop: TURN reports turn 30 and 0 turns since relock, relock expected at turn 29
          dco_slip: relock expected at turn 59; 48 underruns, expected 32
          lane_off,lane_enable: 80 errors, among them
            ADC B dropped 407 words, more than the 55 allowed
            RELOCKS went from 2 to 4, expected one relock   (TURN_OFFSET 0 and 7)
            TURN ... relock expected at turn 65             (relocked at 66)

On the patched RTL every run passes but ``lane_off,lane_enable``, which
fails only on W12 (below).

Run 33: CI on a clean clone
===========================

Commit 3569f2a, cloned into an empty folder, ``.ci/run`` with an empty HOME:
7 of 7 steps passed, among them the new ``eco-ci`` (the ECO's lock, design
and bench on the patched copy), whose bench is open on its W12 row alone::

  === eco-ci
  SIGNOFF PARTIAL cbfb_chip-eco1 (not signed off): 1 passed; open: bench; not applicable: lock; ...
  7 passed, 0 failed

It took 42 minutes, against 18 for run 26's CI, because it shared the
machine with run 31 and because the ECO's bench needs a simulator build of
its own (about 18 minutes of one core). It stays within the 180 minutes
that CI allows, but above the 20 that it aims at.

Run 31: the ECO's sign-off from a clean checkout
================================================

Commit 3569f2a, in run 28's clone, ``make eco-signoff SIGNOFF_FLAGS=--record``
(the second half of ``make signoff``): 24 groups passed::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed     (151 added, 51 removed, 0 moved, 0 resized, 329 nets rerouted)
  PASS  goals        8 of 8 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          26 of 26 items passed
  OPEN  bench        17 of 18 items passed   (W12: kick turn 30, 256 of 256 samples wrong)
  OPEN  gatesim      22 of 24 items passed   (W12)
  OPEN  coverage, mutants                    (stop at the W12 run)
  FAIL  routing      5 of 6 items passed     (top_layer)
  SIGNOFF FAIL cbfb_chip-eco1 (not signed off): 24 passed; failed: routing; open: bench, coverage, mutants, gatesim

The routing failure is the ``tool:`` item of release 1.0: its pending row
was keyed to ``cbfb_chip``, which does not cover the configuration
``cbfb_chip-eco1``. A row for the ECO was added after the run, and
``--only routing`` with it gave ``OPEN routing 5 of 6``. The whole run was
not repeated. The own checks passed on the ECO's layout: reset, scan flush
of both chains, flat timing and the floorplan check, with their bad cases
failing as they should. ``runs/signoff.csv`` holds this run's figures.

.. list-table:: Release 1.0 (run 24) against the ECO (run 31), slow corner unless named
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 31
   * - Setup WNS
     - +0.102 ns
     - +0.102 ns
   * - Hold WNS (fast)
     - +0.114 ns
     - +0.114 ns
   * - Port skew
     - 0.433 ns
     - 0.433 ns
   * - CORE insertion and skew (own check)
     - 2.462 and 0.343 ns
     - 2.463 and 0.343 ns
   * - ADC A and B spreads, rising (own check)
     - 0.009 and 0.014 ns
     - 0.009 and 0.014 ns
   * - DAC and status skews at the pads (own check)
     - -0.499 and 0.432 ns
     - -0.499 and 0.432 ns
   * - IR drop
     - 0.85%
     - 0.85%
   * - Power (typical)
     - 95.6 mW
     - 95.7 mW
   * - DRC, LVS
     - clean
     - clean

Not done: the integration notes' generated tables were not regenerated
from run 31 (``make eco-integration-tables RUN=31``), and the bench bound
on the present lane's gap counter (3 words a turn at 100 MHz) has almost no
margin.
