===========
Release 1.8
===========

Release 1.8 is release 1.6's logic on release 1.2's floorplan with the core
supply rings 5 um apart instead of 4 um. On TopMetal2 the rings' south and
north sides run side by side for 1,777 um and 1,311 um, and the kit's
recommended rule TM2.bR asks for 5 um beside a TopMetal2 line wider than
5 um over a run of more than 50 um. The rings are 10 um wide, so releases
1.0 to 1.7 broke it in those two places. The GDS stage now ends with a
TopMetal2 check of its own, because the kit's TM2.bR, which sign-off's DRC
runs, finds no pair of TopMetal2 lines here. The release commit is c4319f8.

Run 113: the kit's TM2.bR and the own TopMetal2 check on both rings
====================================================================

Release 1.7's layout was built again from commit 499db32 (its records
commit) in a working checkout, and beside it the layout with the rings
5 um apart (the change of commit 428889b), each with ``make eco-gds`` and
an empty ``build/``. Both synthesis netlists are release 1.7's, byte for
byte. Placement came out the same in both, and the ECO stage closed both at
the slow corner with setup +0.251 ns and +0.253 ns and hold +0.254 ns and
+0.306 ns, and at the fast corner with hold +0.127 ns.

The kit's DRC script with its TopMetal2 table and recommended rules
(``run_drc.py --table=topmetal2``, 95 s) passed release 1.7's GDS: it ran
TM2.a, TM2.b and TM2.bR and wrote no marker. It also passed a test layout
of two 10 um by 100 um TopMetal2 bars 4 um apart. TM2.bR measures
TopMetal2 against its own wide part, and KLayout 0.30.8's separation check
finds no pair between a layer and a part of itself (checked with both the
deep and the flat engine on the test layout).

The GDS stage's new TopMetal2 check (``flow/gds_topmetal2.py``, 5 s) on the
same two files::

  release 1.7:
  gds topmetal2: 4.00 um over 1776.8 um at (1232.40, 344.88) in cbfb_chip
  gds topmetal2: 4.00 um over 1311.0 um at (998.00, 2119.68) in cbfb_chip
  gds topmetal2: 2 markers under 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um

  rings 5 um apart:
  gds topmetal2: every TopMetal2 line keeps 5 um from the 216 lines wider than 5 um over runs of more than 50 um (0 closer pairs over such runs, none beside a wide line)

The two places are the gaps between the VDD and VSS rings on the south and
north sides. On the test layout the check also flagged a 2 um line 4 um
from a 10 um line, and passed two 2 um lines 3 um apart, two 10 um bars
5 um apart and two 10 um bars 3 um apart over 40 um.

Run 114: sign-off of the release commit
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 15"`` in a clean checkout of
commit c4319f8 with an empty ``build/``, 104 minutes::

  PASS  bench        18 of 18 items passed, 2680 s
  PASS  drc          3 of 3 items passed, 5432 s
  PASS  gatesim      24 of 24 items passed, 5734 s
  SIGNOFF PASS cbfb_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  gds topmetal2: every TopMetal2 line keeps 5 um from the 216 lines wider than 5 um over runs of more than 50 um (0 closer pairs over such runs, none beside a wide line)

The synthesis netlist is release 1.7's, byte for byte, and the placed
layout and the final DEF equal run 113's layout with the new rings. The
clock tree builder laid 793 buffers against 824 in the rebuilt release 1.7,
so the trees, routing and fill differ. The mutant draw is the same, 26 of 30
over all modules and 16 of 20 in control, with release 1.7's eight
survivors. The bench's runs took 426 s.

.. list-table:: Release 1.7 (run 109) against release 1.8 (run 114), slow corner unless stated
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Setup WNS, func
     - +0.266 ns
     - +0.336 ns
   * - Hold WNS, shift, fast
     - +0.095 ns
     - +0.098 ns
   * - Port skew, CORE in shift
     - 0.444 ns
     - 0.502 ns (bound 1.2 ns)
   * - Port skew, ADC A and ADC B
     - 0.218 ns, 0.275 ns
     - 0.240 ns, 0.265 ns (bound 0.5 ns)
   * - CORE insertion and skew, own flat timing check
     - 2.459 ns, 0.403 ns
     - 2.278 ns, 0.400 ns
   * - ADC lane spread, own flat timing check
     - 0.015 ns, 0.027 ns
     - 0.022 ns, 0.023 ns
   * - DAC clock after its data, status data after its clock
     - 0.531 ns, 0.440 ns
     - 0.518 ns, 0.443 ns
   * - Static IR drop, VDD
     - 0.49%
     - 0.52%
   * - Core power, workload, typical
     - 37.26 mW
     - 37.46 mW
   * - Power, workload, typical
     - 66.49 mW
     - 66.70 mW
   * - TopMetal2 beside wide lines, own check
     - 2 places at 4.00 um (run 113)
     - met

The project's own checks passed on the final layout::

  reset check: passed, 49572 samples up to 12413 ns, 3 status responses   (RTL, synthesis and final netlist)
  soft_resets,dac_reset,read_reset: reset crossing: 36 reset falls checked, 0 off their clock edge
  chip_resets: reset crossing: 5 reset falls checked, 0 off their clock edge
  lane_off,lane_enable: reset crossing: 12 reset falls checked, 0 off their clock edge
  lane_stop,lane_events: reset crossing: 30 reset falls checked, 0 off their clock edge
  scan flush: chain 0 passed, 4528 flops, 4593 bits through after 4527 cycles
  scan flush: chain 1 passed, 4528 flops, 4592 bits through after 4528 cycles
  flat timing: passed
  floorplan check: passed

The bad cases of the reset, scan flush, flat timing and floorplan checks
failed in the same run, as they must. The reset crossing check has no bad
case in the build; it failed on release 1.5's RTL (run 93).

Run 115: hand-off views and bad cases of the GDS checks
=======================================================

In run 114's checkout, ``make handoff`` built and read back every view,
0 failed (26 s). ``make gds-grid-bad`` and ``make gds-topmetal2-bad``
rejected their copies of the GDS::

  gds grid: 4 vertices, labels or placements off the 5 nm grid; first: Metal1 fill (8/22) in cell cbfb_chip at (1000.002, 1000.000) um
  gds topmetal2: 4.00 um over 100.0 um at (1050.00, 622.00) in cbfb_chip
  gds topmetal2: 1 markers under 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um

``make check-floorplan`` on the placed layout passed with a starting
utilization of 52.5%. ``make integration-tables RUN=114`` renewed the
generated tables of the integration notes, and ``make routed-picture``
drew ``runs/routed_1_8.png``.

Run 116: CI
===========

``.ci/run`` alone on a clean clone of the records commit 44a2531, with an
empty home and the machine's environment, passed 6 of 6 steps in 2,009 s
(33 minutes 29 seconds), over the 20 minutes aimed at (design review W22)::

  ci-function: passed 2003
  ci-model: passed 2
  layout-ci: passed 112
  check-floorplan-bad: passed 0
  equiv-placed: passed 27
  ci-early: passed 84
  6 passed, 0 failed

The bench's runs took 454 s, the bench check ended at 924 s and the mutant
check at 2,002 s. The commit differs from the release commit only in
records and documents.

Not run
=======

No rule of the kit's deck other than TM2.bR was tested for pairs that it
cannot see.
