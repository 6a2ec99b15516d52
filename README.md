# Malachite-CBFB

Malachite-CBFB is a coupled-bunch mode feedback processor for the low-level
RF of a hadron synchrotron, on one IHP SG13G2 die with a pad ring. It
samples the beam pickup and the RF reference with two 14-bit ADCs at 256
times the revolution frequency (64 to 100 MHz), measures one phase per bunch
per turn for 16 bunches, transforms the phases into 16 complex modes,
filters and scales each mode, adds a pilot tone that an LMS unit uses to
keep each mode's transfer estimate current, and writes the next turn's 256
kick samples to the DAC. The core runs at 137.5 MHz. Configuration arrives in
packets on a 4-bit DDR control lane and readback leaves on a 4-bit status
lane.

![Routed layout of release 1.8](runs/routed_1_8.png)

The picture is the final layout of release 1.8 (run 114 of
[runs/](runs/README.rst), `make routed-picture`): a 2465 um square die
with its pad ring, the six SRAMs in the core, the process monitor keep-out
in the north-east corner and 42 spare clusters over the core, all unused.

## Status

Release 1.8 (commit c4319f8) is signed off. It holds release 1.6's logic on
release 1.2's floorplan, with the core supply rings 5 um apart instead of
4 um, and lays out every layer again. From a clean checkout, `make signoff
SIGNOFF_FLAGS="--record -j 15"` gave SIGNOFF PASS (run 114): 28 checks
passed, among them the routing check's `top_layer`, which releases 1.0 to
1.5 failed on the project's own port pins, DRC with the kit's main, extra and density rules, LVS, the bench,
gate simulation, mutants (26 of 30) and every goal. Lock, frozen, rebuilt,
levels, faults and record were not applicable: a clean checkout has no
lock to compare with (`signoff lock` in the working tree passes), and the
configuration lists nothing for the others. The project's own checks
(reset, reset crossing, scan flush, flat timing, floorplan, and the GDS
stage's grid and TopMetal2 checks) passed on the final layout. The bad
cases of the reset, scan flush, flat timing and floorplan checks failed in
the same run, and those of the grid and TopMetal2 checks (`make
gds-grid-bad`, `make gds-topmetal2-bad`) in its checkout afterwards; the
reset crossing check has no bad case in the build and was seen to fail on
release 1.5's RTL (run 93). `make handoff` built and read back every view
from the final database (run 115: 0 failed). `tb/pending` is empty.

The synthesis netlist of run 114 is byte for byte that of releases 1.6 and
1.7, and placement is unchanged, while the clock trees, routing and fill
were laid again.
Releases 1.0 to 1.5 gave SIGNOFF OPEN on the routing row, which came from
the port pins on TopMetal2 (runs 24, 39, 51, 62, 74 and 86).

## Targets and results

Every figure is from run 114 (commit c4319f8), at the slow corner unless the
row says otherwise, or from run 115 in the same checkout where the row says
so. The bench gave the same figures as in release 1.7, on the same RTL and
bench.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 (255 at most in the 64 MHz reset sweep) | sign-off bench |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 62 to 63 at the bench's steady rates; at most 61.95 at 64.37 MHz and 62.64 at 96.6 MHz, 63.26 on falling slopes from four points of a turn, 62.51 during the ramp | sign-off bench, runs `latency_rates`, `latency_slopes`, `ramp` |
| Relock after a one-lane event | locked within 3 turns of the later DCO, one relock, at most one reload a lane, kicks exact from the relock on | 0.00 to 1.75 turns in 84 events and 64 ADC A moves at 100 and 64 MHz and 48 random events; one relock and at most one reload each, with the DCOs' phase offset and jitter | sign-off bench, runs `lane_events`, `lane_random` |
| No stale DAC sample after a core datapath reset, a DAC lane reset or an ADC A move | exact or zero, zeros counted as underruns | 654 resets over the kick writer's turn at both rates, DAC lane resets at kick samples 8, 48 and 100 and one with the lane disabled, every move forward and back | sign-off bench, runs `core_reset_sweep`, `dac_reset`, `lane_events`, `lane_random` |
| No reload on a locked ramp from 100 to 64 MHz | no reload, no relock | both reload counters 0, `RELOCKS` unchanged, with the DCOs' jitter | sign-off bench, run `ramp` |
| Setup, every mode and corner | no negative slack | +0.336 ns (func, slow; +0.266 ns in release 1.7), TNS 0 | sign-off |
| Hold, every mode and corner | no negative slack | +0.098 ns (shift, fast; +0.095 ns in release 1.7) | sign-off |
| Port skew of the source clocks' port registers | sign-off's bound per clock: 0.5 ns for ADC A and B, 0.6 ns for CTL_CLK, 1.2 ns for CORE in shift | 0.502 ns worst (CORE in shift), 0.240 ns ADC A, 0.265 ns ADC B, 0.102 ns CTL_CLK | sign-off |
| ADC lane spread per transition | within 0.6 ns | 0.022 ns (ADC A), 0.023 ns (ADC B) | own flat timing check |
| Output skew at the pads | within 0.8 ns | DAC clock at most 0.518 ns after its data, status data at most 0.443 ns after its clock | own flat timing check |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | 2.278 ns and 0.400 ns, to every CORE register and SRAM clock pin, gated ones and the spare flops included | own flat timing check |
| Static IR drop per rail | within 3% | 0.52% (VDD), 0.49% (VSS) | sign-off |
| Core power of the workload | goal at most 48.0 mW | 37.46 mW (typical corner; 37.26 mW in release 1.7) | sign-off goal |
| Power of the workload | reported | 66.70 mW (typical corner), of which 29.24 mW in the pads | sign-off |
| Line and branch coverage | at least 90% | 99.5% of lines, 98.7% of branches | sign-off |
| Mutants caught | 26 of 30 | 26 of 30, 16 of 20 in control, the same survivors as in release 1.7 | sign-off |
| Cells | planned 31,000, ceiling 62,000 | 56,901 cells after synthesis, 53,908 logic cells, 9,056 registers | sign-off |
| Utilization of the core outside the keep-out | 53% at the start, within 1.5 points | 53.6% at the start by the floorplan script, 52.5% by the floorplan check (run 115); 59.5% after routing | own floorplan check |
| Die area | at most 6,250,000 um2 | 6,076,225 um2 (2465 um square, held from release 1.2) | sign-off goal |
| DRC | clean, with the kit's main, extra and density rules | clean | sign-off |
| TopMetal2 beside wide lines | 5 um beside a line wider than 5 um over a run of more than 50 um (the kit's TM2.bR) | met, at 216 wide lines; release 1.7 broke it in 2 places, 4.00 um over 1,777 um and 1,311 um (run 113) | own TopMetal2 check, which stands in for the kit's TM2.bR |
| Shapes on the 5 nm grid | every shape that the GDS stage writes | every one; the kit's grid table finds 2,312 Metal1 pin vertices inside the kit's own cells (run 87) | own grid check, which stands in for the kit's grid table |
| LVS | clean | clean, 26 of 26 | sign-off |
| Density, every layer | the kit's global and windowed limits | every window within limits; Activ 36.3% and GatPoly 16.3% on release 1.5's GDS (run 84), not measured again | sign-off DRC |

Sign-off's own record of the main figures is `runs/signoff.csv`, renewed by
run 114. The records of every run
are in [runs/](runs/README.rst),
[runs/release_1_6.rst](runs/release_1_6.rst) compares release 1.6 with
release 1.5 figure by figure, and
[runs/release_1_7.rst](runs/release_1_7.rst) and
[runs/release_1_8.rst](runs/release_1_8.rst) hold the runs of releases 1.7
and 1.8.

## Release 1.8

Release 1.8 is commit **c4319f8**, with release 1.6's logic and a new
layout on release 1.2's floorplan. Its record is
[runs/release_1_8.rst](runs/release_1_8.rst).

- The core supply rings stand 5 um apart, so their TopMetal2 sides keep the
  kit's recommended 5 um beside a line wider than 5 um over a run of more
  than 50 um (TM2.bR). In releases 1.0 to 1.7 they stood 4 um apart, on
  runs of 1,777 um on the south side and 1,311 um on the north side
  (design review W25). Placement is unchanged, and the clock trees, routing
  and fill are laid again.
- The GDS stage ends with a TopMetal2 check of its own that holds the rule,
  because the kit's TM2.bR, which sign-off's DRC runs, misses a pair of
  two lines that are both wider than 5 um, as the rings are. `make
  gds-topmetal2-bad` shows it stop on two 10 um bars 4 um apart.

## Release 1.7

Release 1.7 is commit **64c3637**, with release 1.6's logic and layout.
Every RTL file holds one module or a package: `reset_request_sync` stands
in `rtl/reset_request_sync.sv`. The specification, the interface and the
integration notes give the third clock edge at which the core datapath,
ADC lane and DAC lane resets leave after `rst_n`, so that a lane's first
capture is sample 1, and the `TURN_OFFSET` that the hunt uses before the
first turn start. Its record is [runs/release_1_7.rst](runs/release_1_7.rst).

## Release 1.6

Release 1.6 is commit **f9358c9**. It mends four faults that release 1.5
showed at its pins, draws the signal port pins on TopMetal1, and lays the
chip out again on release 1.2's floorplan. Its record is
[runs/release_1_6.rst](runs/release_1_6.rst).

- After a DAC lane reset the DAC no longer plays the rest of the running
  kick turn at the lane's reset start position and enable. The lane waits
  for the core's copy of S and the enable, and sends zeros up to the next
  kick turn, counted as underruns only while it is enabled.
- Each soft reset is asserted on its own domain's clock, at the second or
  third edge after the request, so that registers that only `rst_n` clears
  (the register file's read engine, `BUSY` and `READY`, P, `DAC_UNDERRUNS`)
  never see the logic it clears change between edges. The gap counters take
  the FIFOs' full flags through two flops.
- The DAC's start position uses `E = L1 + max(0, L1 - L2) + floor(L1/64) +
  1`, which keeps every kick turn within 64 core cycles at every steady rate
  and at the start of a falling slope; the specification derives it.
- `scan_en` with `scan_mode` low has no effect: the clock gates and the
  SRAMs take it ANDed with `scan_mode`.
- The signal and clock port pins stand on TopMetal1 over their bond pads,
  so sign-off's routing check passes `top_layer`. The row that listed it as
  a fault of the sign-off command is gone; the pins were the project's own.
- The bench gains `dac_reset`, `latency_rates`, `latency_slopes` and the
  `scan_en` episodes in `dco_stop`, which fail on release 1.5's RTL;
  `read_reset`, which passes there, since no input at the pins brings a
  reset into the read engine's wait (design review W24); and `scan_reset`,
  which checks at the pins that `rst_n` resets the chip in test mode. `make
  check-reset-crossing` checks that every soft reset falls on an edge of its
  domain's clock, and fails on release 1.5's RTL.
- The scripts, patches and configurations of the release 1.1 and 1.3 ECOs
  are kept in [eco/](eco/README.rst), outside the build and CI; they run at
  their release commits d3bcf52 and 30aac1d.

## Release 1.5

Release 1.5 is commit **84e3337**. It brings the kit's whole rule deck
into sign-off, fixes two ways in which the DAC could play stale samples, and
lays the chip out again on release 1.2's floorplan. Its record is
[runs/release_1_5.rst](runs/release_1_5.rst).

- Sign-off's DRC judges the kit's main, extra and density rules on every
  full run. On release 1.4's GDS it failed on GFil.j alone (20,370 markers
  in our GatPoly fill, run 79), in 36 minutes.
- The fill is rebuilt: each GatPoly fill bar crosses one Activ fill square
  with its end caps, on a pitch that keeps the bars 0.8 um apart, or stands
  clear of Activ, and Activ fill keeps 11.2 um from the bond pads. Activ
  holds 36.3% and GatPoly 16.3% of the die
  ([runs/gds_fill.rst](runs/gds_fill.rst)).
- The GDS stage ends with a grid check of every shape it writes, which
  stands in for the kit's grid table that sign-off leaves out.
- A core datapath reset inside a bucket no longer lets the DAC play the
  rest of it from the turn two back (design review W16). The count that
  crosses to the DAC lane counts written samples, and the DAC lane checks
  each sample as it reads it. A bucket is still covered at its first
  sample, so the kick latency stays at 63 to 64 core cycles.
- After an ADC A pause that moves its count either way, the DAC sends
  zeros, counted as underruns, from the moved position until the relock,
  and never a sample that it sent before the pause or one of another kick
  turn (N4, W17).
- The bench gains `core_reset_sweep` (654 resets over the kick writer's
  turn at both rates), ADC A moves forward, back and across a turn start in
  `lane_events`, the DAC's judgement after every move, and DCOs with a
  seeded phase offset and edge jitter. The new runs fail on release 1.4's
  RTL (run 81) and pass on release 1.5's RTL and both netlists (run 86).

## Release 1.4

Release 1.4 is commit **c18ca7c**. It fixes the ADC lanes' timebase
(design review W14, W15 and the plan's L1 to L9) in the RTL and lays the
chip out again.

- Each ADC lane finds its own slip when its DCO runs again: the distance to
  the other lane's Gray count steps by the samples lost, and the lane moves
  its counters by that step at its fifth DCO edge. A lane whose DCO kept
  running is never moved, a one-sample change lies in the dead band, and
  the core sends no request, so lane resets, disables and core datapath
  resets no longer touch the reload (specification, Counter reload).
  `ADCA_RELOADS` and `ADCB_RELOADS` count the reloads.
- The mainline carries release 1.3's pilot fix in its RTL and its late-pair
  runs in the bench; the ECO configurations and their make targets are gone.
- The bench pauses a DCO for whole periods while its stimulus follows true
  time, so the pause's samples are lost. `lane_events` and `lane_random`
  check every one-lane event of the plan after each event; on release
  1.3's function they fail, W14's stuck core and W15's requests among them
  (run 68), and they pass on release 1.4's RTL and both netlists (run 74).
- The interface's stop table gains the rows the physics sets: an ADC A
  pause and its DAC, a lane reset's window, a pause just before a turn
  boundary, and overlapping pauses.
- The layout holds release 1.2's die side, pad ring, keep-out, SRAM places,
  42 spare places and power grid, and runs synthesis, scan, clock trees,
  routing and the fix stage again.

## Release 1.3

Release 1.3 is commit **30aac1d**: release 1.2's layout with a metal-only
ECO that added the pilot job's flag `pilot_taken` in spare cluster 25 (design
review W13). Its sign-off from a clean checkout (run 62) gave SIGNOFF OPEN on
the routing row (`top_layer`, the port pins on TopMetal2) alone, with the frozen check and every goal passed
(no cell added, removed, moved or resized, 15 nets rerouted); the run with
the release bars (run 63) failed on that row alone. Its record is
[runs/release_1_3.rst](runs/release_1_3.rst).

## Release 1.2

Release 1.2 recovers core power and carries spare cells, with release 1.1's
function bit for bit, judged by release 1.1's bench, which is locked.

- The mainline takes release 1.1's RTL and bench (commit cad2148); they are
  byte-equal to release 1.1's patched copy. The ECO's configuration,
  patches and cone scripts have left the mainline.
- 95 new clock gates serve 4,282 register flops that load rarely: the mode
  filter's older sums, fetch queue and running sum, the pilot bank and job
  registers, the inverse transform's mode bank, the phase detector's mean
  and deviation registers, both CORDICs' stages, the register file's write
  stage, settings and counters, and the request and response FIFO entries.
  With the register file's 48 table gates, 143 gates serve 5,562 of the
  9,005 flops (61.8%, against 14.2% in release 1.1). Each gate opens on its
  bank's one load condition, every synchronous clear included, and while
  the bank's reset is asserted; the recirculation multiplexers are gone.
  Synthesis gives 55,964 cells against 64,979, with the same 9,005
  registers (specification, section Power).
- 42 spare clusters (1% of the cell area) stand on a 330 um grid, 165 um
  over the phase detector and the tail, with their own ties and a clock gate
  on a CORE leaf that a spare flop held in reset keeps shut (specification,
  section Spare cells; integration notes, section Spare cells).
- The die is derived again from a 53% start with gates and spares in: 2465
  um, against 2480 um for releases 1.0 and 1.1.
- The core power of the workload fell from 66.48 mW to 36.86 mW:
  flops 17.69 (39.72), clock network 10.10 (17.46), SRAMs
  5.37 (5.37) and logic 3.70 (3.94).
- A new bench case, `fir_lsb`, runs after the `cases` test and catches a
  stuck low bit of FIR tap 0, a mutant that the new draw brought in
  (run 49).

Sign-off of release 1.2 from a clean checkout (run 51): SIGNOFF
OPEN with 27 groups passed, the power goal among them, and the
routing row (`top_layer`) as the only open item. The run with the release bars
(run 52) failed on that row alone. `make handoff` built and read back
every view from the final database (run 54: 0 failed).

Open items of the release, carried from release 1.1's function:

- While one ADC lane is away, the other lane's FIFO still drops words: in
  the stall before the lock loss (at most 51 at 100 MHz) and behind each
  turn start that waits alone (at most 3). The interface states the bounds
  and the bench checks them exactly; removing them would need new
  registers (design review W11).
- Left by the W12 fix and not covered by a bench case: a next-turn pair that
  comes 8 or more core cycles late without a lock loss can enable an older
  tap a turn late in the first 16 turns after a relock, or, in a window of
  a few cycles, start a second pilot job (design review W12). Release 1.3
  fixes the second pilot job (design review W13).
- A lane reset flushes the FIFO's unread words, so the interface's stop
  table can name the wrong stop sample for a reset near a boundary.
- An ADC A DCO stop shorter than about a turn relocks at ADC A's next turn
  start in its own count, which can cut off the last published kick turn.

Open items of the release itself:

- The routing check's `top_layer` row, from the port pins on TopMetal2,
  mended in release 1.6.
- No equivalence run tied release 1.2's netlist to release 1.1's RTL at its
  release: the checker gave no answer for the four-clock design (run 44).
  Sign-off's own equivalence later proved it (run 55, design review P21).
- Four mutants survive over all modules, release 1.1's four, with the bar
  met.

## Release 1.1

Release 1.1 is commit **d3bcf52**: release 1.0's layout with a functional
ECO that fixed design review W11 (one relock when a lane comes back) and
W12 (no stale kick turn when a lane stops on a core turn boundary). Its
sign-off from a clean checkout (run 39) gave SIGNOFF OPEN on the
routing row (`top_layer`) alone, with setup +0.102 ns, hold +0.114 ns, port skew 0.434 ns,
CORE insertion 2.464 ns and skew 0.344 ns, IR drop 0.85% and 95.72 mW; the
run with the release bars (run 40) failed on that row alone. Its record is
[runs/release_1_1.rst](runs/release_1_1.rst).

## Release 1.0

Release 1.0 is commit **b061386**. From a clean checkout of it, run 24 made
the layout and the sign-off record (SIGNOFF OPEN on the routing row
(`top_layer`) alone, setup +0.102 ns, hold +0.114 ns, CORE insertion 2.46 ns and skew
0.34 ns, 95.6 mW), run 25 the hand-off views, and run 26 the sign-off run
with the release bars (see [runs/release_1_0.rst](runs/release_1_0.rst)).

## Rebuilding releases 1.0 to 1.8

Each release is rebuilt from its own release commit in a clean checkout with
an empty `build/`. This is not part of CI.

| Release | Commit | Command | Figures |
|---|---|---|---|
| 1.0 | b061386 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | run 24 |
| 1.1 | d3bcf52 | `make signoff SIGNOFF_FLAGS=--record`, which builds release 1.0 and then the ECO on its layout, then `make handoff` | run 39 |
| 1.2 | a08f655 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | runs 51 and 54 |
| 1.3 | 30aac1d | `make signoff SIGNOFF_FLAGS=--record`, which builds release 1.2 and then the metal-only ECO on it, then `make eco2-handoff` | runs 62 and 65 |
| 1.4 | c18ca7c | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` and `make drc-extra` | runs 74, 76 and 78 |
| 1.5 | 84e3337 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | runs 86 and 88 |
| 1.6 | f9358c9 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | runs 106 and 107 |
| 1.7 | 64c3637 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | runs 109 and 110 |
| 1.8 | c4319f8 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | runs 114 and 115 |

## Documents

- [Specification](doc/spec.rst): processing, clocks, resets, power, floorplan and budgets.
- [Interface](doc/interface.rst): pins, packets, registers and where requests meet.
- [Design review](doc/design_review.rst): the plan's faults and the tests that cover them.
- [Integration notes](doc/integration.rst): pinout, board timing, resets, scan, supplies, keep-out, spare cells and lane skews.
- [Tools](tools/README.rst): the tools that run each step, and their versions.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
tools/README.rst, and the sign-off command `signoff`, which judges every
result. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: the lock, design, bench, coverage and mutant checks and the model's tests; the flow through placement with its checks, the floorplan check's bad case, the equivalence check of the placed netlist and the early sign-off run |
| `make synth` | synthesis, with a cell count by unit |
| `make placed` | floorplan (release 1.2's side and spare places held), scan swap, grid, spare cells, placement, scan stitching, detailed placement |
| `make back-end`, `make eco` | clock trees, routing, fill and GDS, then the stage that repairs the last timing misses on the routed database |
| `make checks` | the reset, reset crossing, scan flush and flat timing checks; `make check-reset-crossing` alone runs the bench's soft-reset runs with a checker bound into the bench that fails a soft reset falling between two edges of its domain's clock |
| `make handoff` | the hand-off views in `build/cbfb_chip/handoff/` from the final database (GDS, LEF abstract, Liberty models at the three corners, each in a session of its own, netlist, SPEF, SDC of both modes), each then read back in a session of its own; `make handoff-bad` shows that the read-back rejects a cut LEF and a missing cell |
| `make signoff` | synthesis to the final GDS, then the sign-off command and the project's own checks on the final netlist and layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make gds-grid-bad` | the GDS stage's grid check on a copy of the final GDS with one Metal1 fill box 2 nm off the 5 nm grid, which it must reject |
| `make gds-topmetal2-bad` | the GDS stage's TopMetal2 check on a copy of the final GDS with two 10 um bars 4 um apart over 100 um, which it must reject |
| `make routed-picture` | the picture of the final layout (`build/cbfb_chip/eco.png`; `runs/routed_1_8.png` is its copy from run 114) |
| `make integration-tables RUN=N` | the generated tables of the integration notes, the spare-cell table among them, from the final layout and the reports of run N |

`.ci/run` installs the packages that CI uses and runs `make ci`. On a clean
clone of release 1.8's records (44a2531) with an empty home, alone on the
machine, it passed 6 of 6 steps in 33 minutes 29 seconds (run 116), on
release 1.7 in 40 minutes 3 seconds (run 112) and on release 1.6 in 32
minutes 37 seconds (run 108), all over the 20 minutes aimed at; release 1.5's took 20 minutes 48 seconds (run 90). The function
lane is the long pole. In run 108 the simulator's C++ builds of the bench
took about 9 minutes, its runs about 5, and the 51 mutant runs about 14
with 12 side by side, since the reset sweep and release 1.6's runs brought
the bench's simulation time from 84 s to 369 to 431 s (design review W22).
In run 116 the same RTL and bench gave 454 s of simulation, and the bench
check ended after 924 s and the mutant check after 2,002 s.

## Open items

`tb/pending` is empty: nothing that sign-off judges is unmet in run 114.
The routing check's `top_layer` row, which every release from 1.0 to 1.5
carried, came from the project's own port pins on TopMetal2 and is mended:
the signal and clock port pins are drawn on TopMetal1 over their bond pads,
and the floorplan check fails a signal pin above TopMetal1.

Sign-off's DRC leaves the kit's grid table out, so the GDS stage's own
grid check (`flow/gds_grid.py`) stands in for it: every shape, label and
placement outside the kit's cells must lie on the 5 nm grid, or the stage
stops with the layer and place of the first one off it and deletes the GDS.
The kit's grid table finds 2,312 Metal1 pin vertices off the grid inside
the kit's single-port SRAM and output pad cells, the same markers as on
those cells alone ([runs/gds_fill.rst](runs/gds_fill.rst)).

Sign-off's DRC runs the kit's recommended rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um). With
KLayout's default shielding the kit's TM2.bR reports no pair in which both
lines are wider than 5 um, such as the two rings; a narrow line beside a
wide one is reported. The kit's TopMetal2 table passed release 1.7's rings
4 um apart, and a test layout of two 10 um bars 4 um apart (run 113). The
GDS stage's own TopMetal2 check (`flow/gds_topmetal2.py`) therefore stands
in for it: the stage stops on any TopMetal2 shape under 5 um from a wide
line over such a run and deletes the GDS. No other rule of the kit's deck
was tested in this way.

The kit's recommended rule Pad.d1R marks the kit's I/O cells' own Activ
8.14 um (83 markers) and 10.97 um (34) from the bond pad openings, against
11.2 um. Both cells are the kit's and sign-off does not count them, but
they stand where release 1.2's held pad ring places them, and clearing them
would move the bond pads about 3.1 um outward (design review W19). M2.c1 (6
markers in the kit's two-port SRAM row decoder) and Pad.kR (576 in the
kit's bond pad) lie inside the kit's cells, which sign-off does not look
into.

Function items that are listed and not fixed (design review):

- W13's second half: in the first 16 turns after a relock, a late next-turn
  pair enables an older FIR tap one turn late. No kick changes, since that
  tap multiplies the relock turn's all-zero history slot (L5).
- While one ADC lane is away, the other lane's FIFO still drops words, as
  the interface's Lane enables section bounds them (W11).
- A pause from sample k-3 to k makes kick turn N late and not exact (zeros
  at 100 MHz), the first four words after a restart carry the old
  numbering, and the dead band rests on the specification's derivation,
  which zero-delay runs cannot show (interface, Lane enables; specification,
  Counter reload).
- Overlapping pauses of both DCOs leave the numbering behind the beam by
  the overlap; `TURN_OFFSET` must be written again.
- The control mutant that holds `falling` at 1 in the reload's slow rule
  survives the bench with the DCO jitter too, since every reload of the
  runs takes the fast rule (W18).
- The reset sweep cannot show a partly written bucket 15, which the writer
  ends long before the DAC reads it (W20).
- The per-sample check of the written count rests on the count bus's delay
  spread staying under T_DCO - T_CORE (2.7 ns at 100 MHz); beyond it a
  sample goes out as zero and counts as an underrun, never stale (W21).
- The bench's simulation time grew from 84 s to 262 s with the reset sweep
  and to about 430 s with release 1.6's runs. CI took 32 minutes 37
  seconds alone on release 1.6 (run 108), 40 minutes 3 seconds on
  release 1.7 (run 112) and 33 minutes 29 seconds on release 1.8 (run
  116), over the 20 minutes aimed at (W22).
- A lane reset puts the core side of its FIFO into reset between
  `core_clk` edges while the core runs; only the phase detector's pop and
  lock logic reads the flags, and it relocks as after any lane stop (W23).
- No input at the pins brings a core datapath reset into the read engine's
  wait on the model RAM, so the bench's `read_reset` cannot fail on the
  fault it was written for; the reset crossing check stands in (W24).
- Four mutants survive over all modules in run 114 (26 of 30, the bar):
  release 1.5's three (the scan-out gate, the status lane's local-response
  select, a lane scheduler rank that needs five clients at once) and the
  core reset synchronizer's second flop without its reset, which only shows
  when `rst_n` comes while `core_clk` stands still, against the reset
  sequence of the integration notes. Four control mutants survive (16 of
  20), W18's among them. No test covers them.

The chain tracing of the floorplan check runs on the placed layout too, and
the scan flush of the final netlist covers the chains.
