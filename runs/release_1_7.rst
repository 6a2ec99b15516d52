===========
Release 1.7
===========

Release 1.7 is release 1.6's logic and layout with one RTL module per file:
``reset_request_sync`` left ``rtl/reset_sync.sv`` for a file of its own,
listed after it in the RTL file list and in ``design.json``. The
specification, interface and integration notes now give the third clock
edge at which the core datapath, ADC lane and DAC lane resets leave after
``rst_n``, and the ``TURN_OFFSET`` copy that the first hunt uses. The
release commit is 64c3637.

Run 109: sign-off of the release commit
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 15"`` in a clean checkout of
commit 64c3637 with an empty ``build/``, 103 minutes::

  PASS  bench        18 of 18 items passed, 1657 s
  PASS  routing      6 of 6 items passed, 1979 s
  PASS  drc          3 of 3 items passed, 4186 s
  PASS  mutants      2 of 2 items passed, 5694 s
  PASS  gatesim      24 of 24 items passed, 5734 s
  SIGNOFF PASS cbfb_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The synthesis netlist, the final netlist and the final DEF are byte for
byte those of run 106 (release 1.6). The final GDS holds the same shapes in
every one of its 398 cells, in another order within some cells and with
other dates, read record by record. Every figure of ``report.json`` equals
run 106's except the bench's simulation time (522 s against 431 s). The
mutant draw is the same: 26 of 30 caught over all modules and 16 of 20 in
control, with the same eight survivors. The one in the core reset
synchronizer's second flop is now placed at
``rtl/reset_request_sync.sv:26``. ``runs/signoff.csv`` came out unchanged.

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

Run 110: hand-off views and the grid check's bad case
=====================================================

``make handoff`` in run 109's checkout built and read back every view,
0 failed (28 s). ``make gds-grid-bad`` in the same checkout rejected the
GDS::

  gds grid: 4 vertices, labels or placements off the 5 nm grid; first: Metal1 fill (8/22) in cell cbfb_chip at (1000.002, 1000.000) um

``make integration-tables RUN=109`` renewed the generated tables of the
integration notes. Only their run numbers changed.

Runs 111 and 112: CI alone
==========================

Run 111 started ``.ci/run`` on a clean clone of commit a514ff6 with
``env -i`` and only ``HOME``, ``PATH`` and ``PDK_ROOT`` set. Its function
lane passed in 2,324 s, and the four layout steps failed at once on the
call, not on the tree::

  Error: floorplan.tcl, 2 can't read "::env(FLOW_HOME)": no such element in array

Run 112 started it again on a new clone with an empty home and the
machine's environment, with nothing else running, and it passed 6 of 6
steps in 2,403 s (40 minutes 3 seconds), over the 20 minutes aimed at
(design review W22)::

  PASS  bench        18 of 18 items passed, 1132 s
          note: the runs took 513 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 1173 s
  PASS  mutants      2 of 2 items passed, 2395 s
  ci-function: passed 2397
  layout-ci: passed 130
  6 passed, 0 failed

The RTL and bench are those of run 108, which passed in 1,957 s with 369 s
of simulation. The bench's runs took 513 s here and 494 s in run 111, and
522 s in run 109, which points to a slower machine on this day rather than
to the tree. Commit a514ff6 differs from the release commit only in a
record.
