===========
Release 1.3
===========

Release 1.3 fixes the second pilot job of a late next-turn pair (design
review W13) as a metal-only ECO on release 1.2's spare cells. Release 1.2's
RTL, bench, constraints and stage scripts stay as they are and are locked,
so ``make`` rebuilds its final database, and the ECO is a stage on that
database. The RTL and bench changes are patches in ``eco/`` that make applies
to a copy under ``build/cbfb_chip_eco2/src``. The plan is the design review's
Release 1.3 plan (M1 to M4), and the specification and the interface state
the 1.3 behaviour.

Run 55: release 1.2 against release 1.1 by sign-off's equivalence
===================================================================

Design review P21 asked for a run showing that each bank of release 1.2
loads in the cycle that release 1.1 loads it. The project's equivalence tool
gave no answer for the four clocks (run 44). ``make r11-equiv`` takes release
1.1's RTL from commit cad2148 into a copy, synthesizes it, and runs
sign-off's equivalence between that netlist and release 1.2's final layout
(configuration ``cbfb_chip-r11-equiv``, commit 4f4741b)::

  PASS  equiv        6 of 6 items passed, 351 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1]

It proved 20 of 20 outputs, 9,005 of 9,005 registers' next states, clocks
and resets, and 1,540 of 1,540 macro inputs, with nothing undecided, so the
95 new gates come out as enables of their banks. The same configuration's
``rtl`` check against release 1.1's RTL itself also passed (7 of 7 items,
516 s), but 551 of its 28,593 compare points rest on random runs (the
CORDICs, the lanes' products and the inverse transform's sums), not on a
proof. Scan and the test modes were not compared.

Run 56: the late-pair runs fail on release 1.2
==============================================

The bench patch adds the runs ``late_pilot`` and ``late_tap``. Each holds
both DCOs back together after the edge that captures sample ``TURN_OFFSET``
and sweeps how late the next pair comes: ``late_pilot`` in 54 turns of the
workload case, 5 to 15 core cycles in quarter-cycle steps and then to 41,
``late_tap`` after three relocks, 30 to 58 cycles. Both check the kicks
exactly against the model, ``RELOCKS``, ``STATUS`` and ``TURN`` (no lock
loss) and the gap and underrun counts, and ``late_pilot`` also reads back
the LMS estimates and gains of every mode. Sign-off allows 12 bench runs and
the bench has 12, so ``late_pilot`` runs after ``lane_stop`` in the 100 and
64 MHz entries. ``make eco2-bench-on-1.2`` runs the patched bench on release
1.2's RTL (commit 21d86e9)::

  FAIL  bench        16 of 18 items passed, 360 s
  dac: kick turn 33 (reference turn 33, start 91): 256 of 256 samples wrong, first at sample 0: -58, expected -34
  ERROR kick turn 33 differs from the model after the first pair of core turn 33 came 6.50 core cycles late: a second pilot job in the turn before steps the pilot phase twice
  dac: kick turn 28 (reference turn 28, start 67): 256 of 256 samples wrong, first at sample 0: 8, expected -16
  ERROR kick turn 28 differs from the model after the first pair of core turn 28 came 5.25 core cycles late: ...

The first pair fails at 100 MHz and the second at 64 MHz; the other ten runs
pass, and no lock loss is counted. The reference model works turn by turn
and already steps the pilot once a turn, so it gives the 1.3 behaviour
unchanged. Probes inside the RTL, outside the bench,
put the window where the pair is taken 1 to 3 core cycles after bunch 15's
deviation.

One lane held back alone was tried first, as the plan allowed at 64 MHz
(design review M2). At 5 core cycles the other lane's FIFO dropped words at
both rates (4 at 100 MHz, 1 at 64 MHz) and lock was lost, so every run holds
both DCOs. The specification now states the headroom. The same probes found
W14 and W15 (design review), which stay open.

``late_tap`` cannot fail on any RTL. The tap that a late pair enables one
turn late multiplies the history slot of the relock turn, which is all zero
because every deviation of the relock turn is zero; the model agrees, and
probes saw the late enable in 29 of 48 late pairs at 100 MHz without a
changed kick.

Run 57: equivalence of the mapped netlist before the route
==========================================================

The stage's mapped-only variant writes the netlist with the spares rewired
and nothing routed (``make eco2-mapped``). Sign-off's equivalence of that
netlist against the patched RTL's synthesis, ``signoff run
signoff/cbfb_chip_eco2.toml -D stage=eco2_mapped --only equiv``::

  PASS  equiv        6 of 6 items passed, 23 s
  9006 of 9006 registers' next states proved equal to the synthesised netlist

It passed with both patches and both mappings (commit ede35b6) and with the
pilot patch and its mapping alone (commit 1b506a7, 22 s). The new register
``u_core.u_dsp_chain.pilot_taken`` pairs with ``spare_25_flop``, whose
output net takes the register's name. A copy whose net was named
``eco2_pilot_taken`` instead also passed, so the pairing rests on the
function and not on the name (design review M3).

Run 58: the late-tap mapping
============================

The tap fix increments the turn count's low four bits and its upper-zero
term by ``turn_closed`` ahead of the older taps' comparator: 17 spare gates
in clusters 27, 26 and 20, with copies of the comparator gates that the kick
enable shares. The first route of both mappings (commit c11138c) left three
faults that 21 rounds of the router did not close::

  Metal Spacing  spare_25_zero1 / eco2_pilot_hold   (1510.705, 1192.695) Metal1
  Short          _025682_ / spare_25_zero1          (1510.460, 1192.655) Metal2
  Metal Spacing  _037908_ / turn_index[2]           (1584.860, 1785.940) Metal2

Two sat at cluster 25's mux, whose tied input lies under a Metal2 wire that
the route must keep, and one where ``turn_index[2]`` reaches a scan pin of
the turn counter beside a held wire. Opening Metal4 and Metal5 to the new
wires changed neither and brought an antenna fault on ``net2491``. The pilot
mapping then left the mux alone (an or gate now blocks the turn-start
request at ``_071410_``), and the tap mapping copied one more comparator gate
instead of cutting ``turn_index[0]`` and ``[2]``. That route was clean, but
the increment ripples through three clusters 250 to 330 um apart ahead of a
comparator with 1.1 ns of slack (commit 2be6d34, ``ECO_LATE_TAP=1``)::

  eco2_func slow: setup WNS -6.630 TNS -158.82, hold WNS 0.328 TNS 0.00
  startpoint turn_index[0], endpoint u_mode_filter.fetching, arrival 12.82 ns, required 8.62 ns

A shallower form, with each carry taken in one gate from the comparator's
own partial products, needs 17 gates, four of them nor gates at one a
cluster, and only cluster 26 lies within 100 um of the comparator, so its
wires would stay long. It was not mapped. Since the late tap changes no kick (run 56), the
tap patch, its mapping and ``late_tap`` stay out of release 1.3
(``ECO_LATE_TAP = 0``), and W13's tap part stays listed.

Run 59: the pilot ECO
=====================

Commit 1b506a7, ``make eco2 eco2-timing eco2-gds``, 3 minutes with the copy's
synthesis and the GDS. The stage reads release 1.2's final database,
applies ``eco/pilot_job_map.tcl``, destroys the wires of the touched nets
alone and routes them on Metal2 and Metal3 while every other net is held as
special wiring::

  eco2: 15 nets touched, 15 nets rerouted, 0 of them untouched
  eco2: wire length added 954.9 um
  eco2: layers used Metal1 Metal2 Metal3 Via1 Via2, changed Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
  eco2: routing violations 0 after the route, 0 in the design
  eco2: 0 antenna violations, 1 wiring faults (1 at the start)
  eco2: cells added 0, removed 0, moved 0, resized 0

Metal4, Metal5, Via3 and Via4 change only where the old wire of
``_018757_`` and ``net2491`` is removed. The configuration's goals were
committed before the first route of each mapping: at most 53 nets for both
mappings (commit c11138c), then the pilot mapping's 15 once the tap was left
out (commit 2be6d34), with no cell added, removed, moved or resized. Sign-off's ``frozen`` check passed
11 of 11 items (ports, pins, pin order, outline, placement, base layers,
clock tree, and no change on TopVia1 to TopMetal2), with 0 cells added,
removed, moved and resized and 15 nets rerouted. A partial sign-off of the
layout and timing groups on this build passed slack (42 of 42), clocks,
electrical, crossings, structure, equiv, DRC and LVS; routing failed on its
``tool:`` row, and IR drop waited for the bench.

The mapping
-----------

Cluster 25 was chosen by the slack of the paths that its new wires join,
from sign-off's parasitics of release 1.2: through ``net2491`` 2.60 ns of
setup (slow) and 0.86 ns of hold (fast), through ``_018757_`` 4.05 and
0.45 ns, through ``net7226`` 4.69 and 0.64 ns, into ``_071410_`` 3.52 and
1.00 ns. Its gate hangs on ``clknet_leaf_103__000462_``, which the database
traces through ten clock buffers and inverters to the ``core_clk`` pad
with no gate on the way, as for every cluster (design review M1).

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Net before
     - Net after
   * - ``spare_25_gate``
     - GATE
     - ``spare_25_enable``
     - ``spare_25_one``
   * - ``spare_25_flop``
     - RESET_B
     - ``spare_25_zero0``
     - ``net7883`` (core reset)
   * - ``spare_25_flop``
     - D, Q
     - ``spare_25_zero0``, open
     - ``eco2_pilot_taken_next``, ``u_core.u_dsp_chain.pilot_taken``
   * - ``spare_25_or``
     - A, B, X
     - ``spare_25_zero0``, ``spare_25_zero1``, open
     - ``net2491`` (turn start inverted), ``pilot_taken``, ``eco2_pilot_turn_start_n``
   * - ``_071410_``
     - A
     - ``net2491``
     - ``eco2_pilot_turn_start_n``
   * - ``spare_25_inv0``
     - A, Y
     - ``spare_25_one``, open
     - ``pilot_taken``, ``eco2_pilot_taken_n``
   * - ``spare_25_nand``
     - A, B, Y
     - ``spare_25_one``, ``spare_25_one``, open
     - ``_018757_`` (early job inverted), ``eco2_pilot_taken_n``, ``eco2_pilot_hold``
   * - ``spare_25_inv1``
     - A, Y
     - ``spare_25_one``, open
     - ``net2491``, ``eco2_turn_start``
   * - ``spare_25_nor``
     - A, B, Y
     - ``spare_25_zero0``, ``spare_25_zero0``, open
     - ``net7226`` (relock), ``eco2_turn_start``, ``eco2_pilot_clear_n``
   * - ``spare_25_and``
     - A, B, X
     - ``spare_25_one``, ``spare_25_one``, open
     - ``eco2_pilot_hold``, ``eco2_pilot_clear_n``, ``eco2_pilot_taken_next``

Nets changed: 15, the 7 new ones and ``_018757_``, ``net2491``, ``net7226``,
``net7883``, ``spare_25_enable``, ``spare_25_one``, ``spare_25_zero0`` and
``spare_25_zero1``. The cluster's hold flop stays in reset and now drives
nothing; its xor, mux and buffers stay tied. The flag flop has no scan
input, so it stays out of the chains: stuck-at faults on it and on its six
gates cannot be set or seen through scan and are covered only by the
functional bench, which adds 8 of about 56,000 cells to the untested set.

Timing of the new paths at the flow's extraction (the stage's timing
report): worst setup 2.09 ns (slow, through ``net2491``), worst hold
0.180 ns (fast, the flag's own loop). The design's figures did not move.

Run 60: the ECO's bench
=======================

Commit 21d86e9, ``signoff run signoff/cbfb_chip_eco2.toml --only
lock,design,bench`` on the patched copy (pilot patch alone)::

  PASS  lock
  PASS  design       14 of 14 items passed
  PASS  bench        18 of 18 items passed
  figures: bench_update_cycles=237 bench_kick_latency_cycles=64 bench_ramp_kick_latency_cycles=63.93

Run 61: the first whole sign-off
================================

Commit 57eeef7, a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``, 61
minutes. It rebuilt release 1.2 from its locked sources and gave run 51's
verdict again, SIGNOFF OPEN with 27 groups passed and the routing ``tool:``
row open, with every figure of run 51. Then it built the ECO and signed it
off::

  SIGNOFF FAIL cbfb_chip-eco2 (not signed off): 28 passed; failed: routing

The one failure was the routing check's ``top_layer`` on the same 65 port
pins that the pad placement draws on TopMetal2, which the pending row keyed
to ``cbfb_chip`` does not cover for ``cbfb_chip-eco2``. The row now names the
ECO's configuration too (commit b1d44ae). The project's own checks passed on
both layouts, and their bad cases failed.

Run 62: the release run
=======================

Commit 30aac1d (release 1.3), a clean checkout, ``make signoff
SIGNOFF_FLAGS=--record``, 62 minutes::

  SIGNOFF OPEN cbfb_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN cbfb_chip-eco2 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

Release 1.2 was rebuilt from its locked sources and gave run 51's verdict
and every figure of ``runs/signoff.csv`` again. The ECO's one open item is
the routing check's ``tool:`` row, now listed for its configuration.

The ECO's frozen check and goals::

  PASS  frozen       11 of 11 items passed (ports, pins, pin_order, outline, placement,
                     base_layers, clock_tree, layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes)
  PASS  goals        9 of 9 items passed
    core_power_mw 36.883 (at most 48), die_area_um2 6.0762e+06 (at most 6.25e+06),
    cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0),
    nets_rerouted 15 (at most 15), bench_update_cycles 237, bench_kick_latency_cycles 64

Its bench passed 18 of 18 items with ``late_pilot`` at both rates, and
gatesim 24 of 24 on the synthesized and the final netlist, so the late-pair
runs pass on the ECO's netlist as well as on its RTL. Equivalence with the
patched RTL's synthesis passed (9,006 registers), and so did the ``rtl``
check against the patched RTL itself.

The project's own checks passed on both final layouts: the reset check on
the final netlist, the scan flush of both chains, flat timing at the three
corners in both modes and the floorplan targets, and each bad case failed
as it must.

Before and after
----------------

Release 1.2 is run 51; release 1.3 is run 62. Sign-off figures are at the
slow corner unless the row says otherwise, and the skews come from the
flat timing check with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 51)
     - Release 1.3 (run 62)
   * - Setup, func, slow
     - +0.385 ns
     - +0.385 ns
   * - Hold, shift, fast
     - +0.037 ns
     - +0.037 ns
   * - Hold, func, fast
     - +0.113 ns
     - +0.113 ns
   * - Port skew (CORE in shift, slow)
     - 0.627 ns
     - 0.627 ns
   * - CORE insertion and skew, slow, late view
     - 2.242 ns, 0.436 ns
     - 2.242 ns, 0.436 ns
   * - ADC A and ADC B spreads, slow
     - 0.003 ns, 0.024 ns
     - 0.003 ns, 0.024 ns
   * - DAC and status skews at the pads, slow
     - -0.458 ns, 0.438 ns
     - -0.458 ns, 0.438 ns
   * - IR drop
     - 0.511% (6.13 mV)
     - 0.511% (6.13 mV)
   * - Power of the workload, typical
     - 66.10 mW
     - 66.12 mW
   * - Core power (goal at most 48.0 mW)
     - 36.86 mW
     - 36.88 mW
   * - Flops, clock network, logic, SRAMs
     - 17.69, 10.10, 3.70, 5.37 mW
     - 17.70, 10.11, 3.70, 5.37 mW
   * - Pads
     - 29.24 mW
     - 29.24 mW
   * - Wire length
     - 4,087,683 um
     - 4,088,638 um
   * - Vias
     - 530,604
     - 530,658
   * - Metal2 to Metal5 wire
     - 995,985, 1,352,044, 856,606, 646,670 um
     - 997,239, 1,352,667, 856,019, 646,364 um
   * - DRC, LVS
     - 0 violations, 26 of 26
     - 0 violations, 26 of 26
   * - Coverage, mutants
     - 99.5% and 98.9%, 26 of 30 (17 of 20 in control)
     - 99.5% and 98.9%, 26 of 30 (17 of 20 in control)

The ECO's power rose by 0.02 mW, the flag and its gates toggling once a
turn, and the clock network by 0.004 mW, since cluster 25's gate now passes
the clock to its flops. The hold of the shift mode at the fast corner did
not move. Sign-off counts the size of the patched RTL's own synthesis
(55,157 cells, 9,006 registers), while the layout keeps release 1.2's
cells.

Masks
-----

The base layers (Activ, GatPoly, Cont and the cells' own shapes) and every
cell's master and place are unchanged, fill cells included. Metal1 to Metal3
and Via1 and Via2 carry the new wires. Metal4, Metal5, Via3 and Via4 change
only where the old wire of ``_018757_`` and ``net2491`` was removed, and the
metal fill of the GDS is drawn again on the changed layers from the new DEF.
TopVia1, TopMetal1, TopVia2 and TopMetal2, with their fill, are unchanged,
as the frozen check shows.

Run 63: the release bars
========================

``signoff run signoff/cbfb_chip_eco2.toml --release`` on run 62's build
(commit 30aac1d), 26 minutes::

  FAIL  routing      5 of 6 items passed
          fail top_layer: 65 nets above TopMetal1: adca_data[0] on TopMetal2 at 105.000 600.000 um, ...
  PASS  record       19 of 19 items passed
  SIGNOFF FAIL cbfb_chip-eco2 (not signed off): 29 passed; failed: routing

The release bars allow no open item, so the routing check's ``tool:`` row
fails here alone, as it did for releases 1.0 to 1.2 (runs 26, 40 and 52).
The record check found every figure within its bar of ``runs/signoff.csv``.

Run 64: CI
==========

``.ci/run`` on a clean clone of commit 19c172c with an empty home folder,
the machine otherwise idle, 10 minutes 7 seconds. The three lanes ran side
by side::

  ci-function: passed 602
  ci-model: passed 2
  eco2-ci: passed 389
  layout-ci: passed 85
  check-floorplan-bad: passed 1
  equiv-placed: passed 20
  ci-early: passed 45
  7 passed, 0 failed

The new lane, the ECO configuration's lock, design and bench on the patched
copy, took 6.5 minutes beside the function lane's 10.

Run 65: hand-off views
======================

``make eco2-handoff`` in run 62's checkout, from the ECO's database, 22
seconds: GDS, LEF (69 pins, 2465 um square), Liberty at the three corners
(65 pins and 138 arcs each, one session a corner), the netlist (71,629
cells), SPEF at each corner and the SDC of both modes, each read back in a
session of its own::

  handoff readback: 0 failed

What was not run or stays open
==============================

- The routing check's ``tool:`` row, in both configurations.
- W13's second half (the late tap), W14 and W15 (design review).
- The kit's extra DRC rules, since the design has over 10,000 cells.
- Scan and the test modes are not compared by the equivalence checks, and
  the flag flop is not in a scan chain.
- No bench run holds one lane alone for a late pair: one lane alone loses
  lock before the pair is 8 core cycles late.
