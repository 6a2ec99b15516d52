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

![Routed layout](runs/routed.png)

The design is **not signed off**. It is routed, filled and streamed to GDS
on the designed floorplan, and sign-off has run on that layout without its
function group. What still fails is listed in `signoff/pending`; the largest open items are the metal fill, two bench runs
that show design faults (a DCO stopped for a count of samples that is not a
whole number of turns, and stale kicks after a long loss of lock) and the
mutant bar.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 | bench, workload (3923441) |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 64 at 100 MHz, 63 at 64 MHz; 64.72 during the bench's ramp (not met) | bench, workload, low_rate, ramp (3923441) |
| Setup, slow corner, both modes | no negative slack | +0.164 ns (sign-off pass2, on the ECO's layout) | run 5 (4261522) |
| Hold, slow and fast corners | no negative slack | +0.025 ns (sign-off pass2); -0.0096 ns before the ECO | runs 4 and 5 (4261522) |
| ADC lane spread per transition | within 0.6 ns | capture flops 0.005 ns apart in clock arrival; the per-transition spread check has not run on the final layout | run 4 (4261522) |
| Output skew at the pads | within 0.8 ns | DAC -0.12 to +0.24 ns, status -0.11 to +0.27 ns (slow corner) | run 4 (4261522) |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | 2.14 ns and 0.35 ns (slow), 0.94 ns and 0.15 ns (fast) | run 4 (4261522) |
| Static IR drop per rail | within 3% | passed in sign-off pass1 and pass2 | runs 4 and 5 (4261522) |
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
| `make ci` | the test command: the lock, design and bench checks of sign-off, the model's tests, the flow through placement with its checks, the equivalence check of the placed netlist and the early sign-off run |
| `make synth` | synthesis, with a cell count by unit |
| `make placed` | floorplan, scan swap, grid, placement, scan stitching, detailed placement |
| `make back-end`, `make eco` | clock trees, routing, fill and GDS, then the ECO stage |
| `make checks` | the reset, scan flush and flat timing checks |

`.ci/run` installs the packages that CI uses and runs `make ci`.

## Open items

What is not met yet is listed in `signoff/pending`, each with its figure
and cause. One row is a fault of the sign-off command rather than of the
design: its routing check counts the nets from each signal port to its bond
pad as signal wires on TopMetal2, because the kit's pad and bond pad cells
draw those shapes there. The floorplan check stands in for it, holding the
router's signal layers to Metal1 to TopMetal1. Coverage, gate-level
simulation and a whole `make signoff` from a clean checkout have not been
run yet.
