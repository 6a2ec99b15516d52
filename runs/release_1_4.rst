===========
Release 1.4
===========

Release 1.4 is a respin of every layer. The mainline takes release 1.3's
function, fixes the faults of the two ADC lanes' timebase (design review
W14 and W15, and the plan's L1 to L9) in the RTL, and is laid out again on
release 1.2's floorplan. The specification's Counter reload section and the
interface's Lane enables and Counter reload sections state the new
behaviour.

Run 66: release 1.3's function on the mainline
==============================================

Commit b0c2c07 folds ``eco/pilot_job.patch`` into ``rtl/dsp_chain.sv`` and
the late-pair runs of ``eco/bench.patch`` into ``tb/``, and drops the ECO
configurations, their patches and make targets. Sign-off's bench on it::

  PASS  bench        18 of 18 items passed, 318 s

Run 67: the traces of W14 and W15
=================================

Probe runs of the RTL of commit b0c2c07 in the simulator, with the bench's
hold (edges delayed, no sample lost) and with true pauses (no edge for N
periods while the stimulus follows true time). The probe module and its
runs stay outside the repository.

W14, at 100 MHz. The 5-cycle hold puts ADC B's count 4 samples behind A's.
The core asked for a reload when ``alone_count`` in ``phase_detector`` had
counted 8 cycles with exactly one FIFO empty (``one_empty``). B's FIFO
drained in about 3 cycles, so ``one_empty`` lasted 5 cycles and the count
peaked at 5, and no request went out. A's words then waited for B's, A's
FIFO dropped two words, and the gap bit lost the lock 0.154 us after the
hold. The turn starts still paired, since A's waited only 5 of its 8
cycles, but during that wait A's FIFO filled to 7 words. Its write side
sees the level through the read pointer's synchronizer, so it saw it full
at a true level of 5 or 6 and dropped two more words, and the gap bit lost
the lock in ALIGN about 80 ns after each lock pair, before the pair at
``TURN_OFFSET`` 24. That repeated in all 20 turns and in 16 of 16 seeds.
Moving B's count by +4 at one edge (a force on ``count_step``) gave a relock
at the next turn start.

With true pauses of ADC B at 100 MHz:

.. list-table::
   :header-rows: 1

   * - Pause
     - Release 1.3
   * - 2 periods
     - keeps lock, no request, the latency grows by 2 samples
   * - 3 to 5 periods
     - lock lost, no request (``alone_count`` peaks at 4 to 6), A drops 1 to
       3 words a turn, every lock pair fails in ALIGN
   * - 6 periods
     - the request goes out 89 ns after the pause starts, but B ran again
       after 60 ns, so B keeps its distance (slip 0); the lanes stay 6
       samples (8.25 core cycles) apart and every turn start is dropped as
       stale
   * - 7 periods
     - the request waits in B's synchronizer, B moves by 7, relock at the
       next turn

The specification of release 1.3 said that a stop shorter than the 8-cycle
time-out keeps lock. Pauses of 3 to 6 periods lose it and are never
repaired until ``rst_n``.

W15, at 64 MHz. While hunting, the core pops each word that is not a turn
start in the cycle it shows, so each FIFO shows a word for one core cycle in
every 2.15. When A's and B's words arrive a core cycle apart, ``beam_ready``
and ``reference_ready`` alternate, ``one_empty`` stays high while the empty
side changes, and ``alone_count`` reaches its limit and holds there. Every
cycle then toggles the request of the empty lane whose waiting flag is
clear: A at 0.4622 us, B at 0.4695, A again at 0.4768, until a cycle with
both FIFOs empty or both ready clears the count, every 15 core cycles. Each
lane is running when its toggle arrives, so every slip is 0, and the
running lane A is asked too. A waiting flag clears at its FIFO's next word,
so a second toggle 14.5 ns later can fall into the same 15.6 ns DCO period
and cancel the first: a 7-cycle hold sent 1,213 toggles to B, of which 517
were applied. The storm ran at 25 to 62 requests a microsecond and ended at
the next lock pair, since in ALIGN the core pops only pairs, or ran for the
whole run when B's reload was missed. The 5-cycle hold of the probe that
found W15 kept lock in 16 of 16 seeds here; the storm came with 7- and
9-cycle holds and with 3- and 4-period pauses.

The two faults of the rule that the plan names (L2):

- ADC B paused for 100 periods, and the core datapath reset at once. The
  request toggled at 0.0867 us, the core reset cleared it at 0.2455 us
  before B's synchronizer had taken it, and B ran again at 1.0094 us with
  nothing to arrive. B stayed 100 samples off, every turn start was dropped,
  and the core was still unlocked 8 turns later.
- With ADC B disabled, the core sent a request to the running lane, applied
  with a slip of 0, and the waiting flag then stayed set, since a disabled
  lane's FIFO never holds a word. The 100-period pause 1 us later got no
  request, and after the enable every turn start was stale. A lane reset
  did the same with a 50-period pause.

Run 68: the new runs fail on release 1.3's RTL
==============================================

The bench gains ``lane_events`` and ``lane_random`` (``tb/lane_event_tests.sv``)
and a pause that loses samples (``pause_lost`` in ``tb/adc_source.sv``: the
DCO gives no edge for whole periods while the stimulus follows true time,
design review L6). ``lane_events`` makes 42 events at each rate: pauses of
each lane of 2 to 768 periods from samples 0, k-1, k, k+1 and across the
turn, a lane reset and a disable alone, and each overlapped with a pause of
the other lane, with a disable or lane reset of the same lane and with a
core datapath reset. ``lane_random`` draws one- and two-lane events from its
printed seed. After every event the bench checks that the core is locked
within 3 turns of the later DCO's return, ``RELOCKS`` rose by at most one,
each lane's reload counter by at most one, the turn counters, the stop
table's last kick turn, the kicks from the relock on against the model
through two active turns, the kick latency, and no new gaps or underruns.
The ramp run reads both reload counters and ``RELOCKS`` (L1). The runs are
chained into sign-off's 12 entries (L9): ``lane_events`` after
``lane_stop,late_pilot`` at both rates, ``lane_random`` after ``dco_slip``.

On commit b0c2c07 (release 1.3's function), sign-off's bench passed 14 of
18 items. Every new event fails, at least on the reload counters that
release 1.3 does not have (result 02). Among them:

- W14, 100 MHz, event 6 (ADC B paused 5 periods from sample 37): ``the core
  is not locked three turns after both lanes run``.
- W15, 64 MHz, event 6 (ADC B paused 3 periods from sample 37): not locked
  three turns after both lanes run, and ``RELOCKS went from 3 to 5``; a
  probe counted 83 requests to ADC B and 132 to ADC A in that one event.
- Short pauses that keep lock relock late or not at all, with kick errors,
  and several overlap and disable events end unlocked.

The fix
=======

Commit 2c2bb70 takes the reload out of the core. Each ADC lane keeps the
distance to the other lane's Gray count (``count_gray`` through
``u_count_sync``, as before) and, fifteen cycles after ``rst_n``, a
reference. A pause of its own DCO shows as a step of the distance in one
cycle; once the distance holds still in the next cycle and lies outside the
one-sample band, the lane adds the step to its counters at the fifth edge
after the restart and sets the gap bit of its next word. A running lane
sees the distance fall one sample a cycle while the other is stopped and
never acts on that. A slip that comes in steps of one is taken after 8
cycles by the lane that is behind. The request toggles, ``alone_count`` and
the waiting flags are gone from ``phase_detector``, so no request can be
lost or cancelled, and lane resets, disables and core datapath resets do
not touch the reload. ``ADCA_RELOADS`` and ``ADCB_RELOADS`` (0x0154, 0x0158)
count the reloads through the existing counter handshake. No crossing is
added, and the crossing check's configuration no longer names the toggles.
The hunting rules, the FIFO depth and the pipeline are unchanged, so the
words the running lane drops while the other is away stay as the
interface bounds them (W11).

Run 69: the first layout and sign-off
=====================================

Commit f069032 holds release 1.2's 2465 um side and its 42 spare places
(``flow/spare_places.tcl``, written by ``flow/spare_places.py`` from release
1.2's spare-stage DEF). On the new netlist the floorplan script would have
derived a 2471 um side and the spare stage 43 clusters on a 350 um pitch.
The held floorplan gave a start of 53.6% on that netlist (53.1% on the
release's), and its pads, macros, rows, tracks, power grid and all
672 spare cells match release 1.2's DEFs line for line. The worst paths of
the placed run and of global route were read before any setting was
changed, and none needed one: the worst setup path is the pilot RAM's write
data, as in release 1.2, behind four hold cells that the SRAM's hold window
asks for. A whole sign-off run of that layout passed 28 groups, was open on
the routing ``tool:`` row and failed only the record, whose figures it was
not asked to renew (setup +0.143 ns, hold +0.092 ns).

The final layout's floorplan check first found 0 of 9,023 scan enables on
``scan_en``: repair had buffered ``scan_mode`` ahead of the scan enable
gate, and the check followed only the pad's own net. It now follows
``scan_mode`` through buffers (commit 5c5ca0e), its bad cases still fail,
and the final layout's bad case passes over hold buffers on dont_touch
nets, which it could not cut.

Run 70: the overlapping pauses
==============================

On commit 2c2bb70 the new bench passed 16 of 18 items. In ``lane_events``,
event 23 (ADC A paused 300 periods, ADC B 400 periods from 5 samples later)
and event 34 (the lanes swapped) left the core unlocked, with 209 reloads of
ADC A and 190 of ADC B at 100 MHz. The lane that ran again first reloaded
against the other lane's stopped count, and its own reload stepped its
distance two cycles later; with the other count still, the distance then
fell out of the band at once, so that step read as a new pause and started
another reload every few cycles.

Run 71: the fix of the overlap
==============================

Commit f3a7267 passes over the step of a lane's own reload, and commit
496a4b0 reads the slip in the cycle of the step, since with the other count
stopped the distance has fallen by one more a cycle later. Events 23 and 34
then passed at both rates, with one reload of each lane and one relock, and
both lanes ended behind the beam by the overlap, as the interface now
states.

Run 72: the kit's extra DRC rules, on run 69's GDS
==================================================

A trial of ``make drc-extra``'s command on run 69's GDS, on one core, took
161 minutes: 24 for the main table, which the kit's runner runs too, and 137
for the extra deck. It broke the same rules as run 78, with 23,180 markers.

Run 73: the bench's second version
==================================

The stop table's rows were checked against the interface as it now reads:
kicks exact up to kick turn N-1 for a pause from sample k-3 to k, and kick
turn N zero with its underruns counted where it is late (every time at
100 MHz; 2 buckets at 64 MHz); the stop at s+4 for a shorter pause; the
lane reset window of s-3 to s; and the DAC's move after an ADC A pause,
which must be seen where ``lane_events`` places it. Event 38 had failed
because the bench could not see the move: the lane reset stopped ADC B at
s-3 < k, so no kick turn was published and the DAC sent zeros either way.
Its reset now comes at k+6. All 12 entries passed, and ``lane_events`` passed
with seeds 21, 22 and 23 at both rates. ``lane_random`` failed with two
seeds that no entry uses (design review W16 and W17). Sign-off's bench,
coverage and mutants on it passed (bench 18 of 18, mutants 2 of 2).

Run 74: the release run
=======================

Commit c18ca7c, cloned into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS="--record -j 8"``, 48 minutes::

  PASS  bench        18 of 18 items passed, 1278 s
  PASS  gatesim      24 of 24 items passed, 2403 s
  PASS  mutants      2 of 2 items passed, 2580 s
  PASS  rtl          7 of 7 items passed, 2625 s
  PASS  equiv        6 of 6 items passed, 465 s
  PASS  slack        42 of 42 items passed, 524 s
  PASS  drc          3 of 3 items passed, 1638 s
  PASS  lvs          26 of 26 items passed, 1416 s
  OPEN  routing      5 of 6 items passed, 1470 s
          fail top_layer: 65 nets above TopMetal1: adca_data[0] on TopMetal2 at 105.000 600.000 um, ...
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN cbfb_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The routing row is the ``tool:`` row of ``tb/pending``, tried again here
with sign-off 1.6d. The project's own checks passed on the final layout and
each bad case failed: the reset check on the RTL, the synthesized and the
final netlist; the scan flush of both chains (4,514 and 4,513 flops); flat
timing in both modes at the three corners; the floorplan check of the final
layout. The equivalence of the final netlist with the 1.4 RTL passed with
nothing undecided.

Mutants: 26 of 30 over all modules, the same four survivors as release 1.3,
and 16 of 20 in control logic. The control draw now holds a mutant of the
new reload logic that survives: ``falling`` of ADC A stuck at 1
(``adc_lane.sv``), which stops the slow rule after any single fall of the
distance. In zero-delay runs a single fall while a lane stands two or more
samples ahead only comes from a pause of the other lane by one sample, which
puts the distance back inside the band in both designs, so no bench run
separates them. It stays listed. The other three control survivors are
release 1.3's.

Wiring fault
============

The fault that the router's wiring check counted in release 1.2's final
database (1 at the start of release 1.3's metal-only stage) is a loop on net
``_046376_``, the output of an and2 cell that drives three inputs, on
Metal1 at (2081.555, 913.08) um: the wire leaves the pin through a Via1 and
lands on the same pin again, which closes a ring through the pin's own
metal. It was already in release 1.2's routed database and stayed to its
final one. Merged with the pin shapes, the Metal1 is one polygon without a
hole, so it is no short, open or rule break, and sign-off's DRC and LVS
passed on that layout. Release 1.4's final database has no such fault (0
from the wiring check of the finish stage), and the wiring check now runs
from its hook in ``tools/``.

Run 75: the release bars
========================

``signoff run signoff/cbfb_chip.toml --release -j 8`` on run 74's build, in
its own output folder::

  FAIL  routing      5 of 6 items passed, 1610 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL cbfb_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

With the release bars nothing may be open, so the ``tool:`` row fails, and it
is the only item that does.

Run 76: hand-off views
======================

``make handoff`` from run 74's final database: ``handoff readback: 0
failed``. Each corner's timing model is written in a session of its own,
which the corrected tool note asks for, so no change was needed.

Run 77: CI
==========

Commit c18ca7c, cloned into an empty folder and run as CI runs it, with an
empty home (``env -u OLDPWD HOME=... bash .ci/run``), beside run 75 and the
extra DRC runs::

  ci-function: passed 794
  ci-model: passed 1
  layout-ci: passed 127
  check-floorplan-bad: passed 0
  equiv-placed: passed 27
  ci-early: passed 60
  6 passed, 0 failed

It took 13 minutes 18 seconds. The floorplan check read a start of 52.1% on
the placed layout.

Run 78: the kit's extra DRC rules on release 1.4's GDS
======================================================

``make drc-extra``'s command, on one core in a folder of its own, on the GDS
of commit 496a4b0's layout. Its DEF equals run 74's, and its GDS holds the
same 404 cells with the same shapes (a digest of every cell's shapes by layer
and its instances; the files differ only in their dates and order). 160
minutes::

  Violated rules are : {'Pad.d1R', 'Pad.kR', 'GFil.j', 'M2.c1', 'metal1_pin_Offgrid'}

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
     - Reading
   * - GFil.j, GatPoly fill end cap over Activ fill (0.18 um)
     - 20,370
     - top cell
     - our own fill (``flow/gds.py``) sets GatPoly bars without regard to
       the Activ fill tiles under them; a real fault of the fill, not fixed
   * - M2.c1, Metal2 end cap over Via1 (0.05 um)
     - 6
     - the kit's SRAM row decoder (``RM_IHPSG13_2P_ROWDEC6``)
     - inside the kit's macro, not fixed
   * - Pad.d1R, recommended pad to Activ space (11.2 um)
     - 117
     - top cell, beside the bond pads
     - a recommended rule, not fixed
   * - Pad.kR, recommended: no TopVia2 under a pad
     - 576
     - the kit's bond pad cell (144 in each of four orientations)
     - a recommended rule inside the kit's cell, not fixed
   * - metal1_pin_Offgrid (main table)
     - 2,312
     - top cell, Metal1 pin shapes
     - the main table, which the kit's runner also runs; sign-off's DRC
       passed (3 of 3), so its deck does not judge this rule; not fixed

The broken rules stay listed with their markers. The ``make drc-extra`` run
of the release clone itself was still in the extra deck when the record was
written.

Before and after
================

Release 1.3's figures are from run 62 (its ECO layout), release 1.4's from
run 74, at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 62)
     - Release 1.4 (run 74)
   * - Setup, worst (func, slow)
     - +0.385 ns
     - +0.190 ns
   * - Hold, worst
     - +0.037 ns (shift, fast)
     - +0.091 ns (shift, fast)
   * - Hold, func, fast
     - +0.113 ns
     - +0.112 ns
   * - Port skew (sign-off)
     - 0.414 ns
     - 0.497 ns
   * - ADC lane spread, A and B
     - 0.003 and 0.024 ns
     - 0.006 and 0.031 ns
   * - DAC clock after its data, status data after its clock
     - 0.458 and 0.438 ns
     - 0.453 and 0.435 ns
   * - CORE insertion and skew (flat timing)
     - 2.242 and 0.436 ns
     - 2.589 and 0.409 ns
   * - IR drop
     - 0.51%
     - 0.49%
   * - Power, and core power, of the workload (typical)
     - 66.12 and 36.88 mW
     - 66.51 and 37.28 mW
   * - Wire length
     - 4,088,638 um
     - 3,947,758 um
   * - Synthesis cells, registers
     - 55,964 and 9,006 (release 1.2's with the ECO)
     - 55,395 and 9,027
   * - Start utilization (floorplan script)
     - 53.2%
     - 53.1%
   * - Die
     - 2465 um square
     - 2465 um square
   * - Update cycles, kick latency
     - 237, 63 to 64
     - 237, 63 to 64 (63.93 on the ramp)
   * - Coverage, lines and branches
     - 99.5% and 98.9%
     - 99.5% and 98.7%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - DRC, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - Bench entries
     - 12, 41 s of runs
     - 12, 76 s of runs

Setup lost 0.2 ns on the pilot RAM's write data, whose path runs through
four hold cells that the SRAM's hold window needs; it still closes at every
corner. Shift-mode hold gained 0.05 ns, so it stays above release 1.2's
+0.037 ns.

What was not run or stays open
==============================

- The routing check's ``top_layer`` (``tool:`` row, unchanged).
- The extra DRC markers of run 78, listed there.
- W16 and W17 (design review), found by ``lane_random`` with seeds that no
  sign-off entry uses, and not fixed.
- ``lane_random`` does not judge the DAC's move where the kicks around it
  are zero (1 to 4 pauses a seed); it prints so, and those moves are
  checked only through the kicks after the relock.
- The dead band rests on the specification's derivation: the RTL and the
  zero-delay netlist runs cannot show the count bus's wire delay (L1).
- The limits that the specification's Counter reload section names: a
  relock that the gap word ends with ``TURN_OFFSET`` 0, and a pause of two
  samples read as one where the other lane's count lands in the
  synchronizer's window.
- The surviving mutant of the reload's slow rule (run 74).
