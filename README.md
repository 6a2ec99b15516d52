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

![Placed layout](runs/placed.png)

The design is **not signed off**. The layout reaches detailed placement on
the designed floorplan; clock trees, routing and the GDS are not yet built,
so the sign-off checks that need a routed layout have not been run.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 (bench, workload) | bench at NUM_LANES 2, run 3 of runs/ |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 64 at 100 MHz, 63 at 64 MHz, up to 64.7 during the ramp (not met) | bench, runs workload, low_rate and ramp |
| CORE setup at the slow corner, placed | no negative slack | +0.19 ns (estimate: placement parasitics, ideal clocks) | run 3 |
| Hold at the slow and fast corners | no negative slack | not measured (no clock tree yet) | |
| ADC lane spread per transition | within 0.6 ns | not measured on a routed layout | |
| Output skew at the pads | within 0.8 ns | not measured on a routed layout | |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | not measured (no clock tree yet) | |
| Static IR drop per rail | within 3% | not measured | |
| Cells | planned 31,000, ceiling 62,000 | 63,517 after synthesis | run 3 |
| Starting utilization | 53% | 42.0% placed on a 2720 um die | run 3 |

The figures and their records are in [runs/](runs/README.rst).

## Documents

- [Specification](doc/spec.rst): processing, clocks, resets, floorplan and budgets.
- [Interface](doc/interface.rst): pins, packets, registers and where requests meet.
- [Design review](doc/design_review.rst): the plan's faults and the tests that cover them.
- [Tools](tools/README.rst): the tools that run each step, and their versions.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
tools/README.rst, and the sign-off command `signoff`, which judges every
result. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage of the lock and design through sign-off, the model's tests, the flow through placement with its checks, the equivalence check and the early sign-off run |
| `make synth` | synthesis, with a cell count by unit |
| `make placed` | floorplan, scan swap, grid, placement, scan stitching, detailed placement |
| `make checks` | the reset, scan flush and flat timing checks |

`.ci/run` installs the packages that CI uses and runs `make ci`.

## Open items

What is not met yet is listed in `signoff/pending` and `tb/pending`, each
with its figure and cause.
