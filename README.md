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

The design is **not signed off**. A whole `make signoff` from a clean
checkout (run 10 of [runs/](runs/README.rst), commit 6d356ad) rebuilds it
from the RTL to the filled GDS in under 5 minutes and ends in SIGNOFF OPEN:
every check passes but two, and both stand in `signoff/pending`. The mutant
check catches 23 of 30 mutants over all modules against 26 needed, and the
routing check counts the bond-pad nets on TopMetal2 as signal wires (a fault
of the sign-off command, see Open items). The project's own checks pass on
the same layout.

## RTL freeze

The RTL is frozen at commit d931f24. The last changes each answered a
failing bench run: the counter reload of a stopped ADC lane (`dco_slip`),
the kick buffer invalidation after a lost lock (`lane_off`) and the DAC
start from the expected turn length (`ramp`). Any later RTL change needs a
reason from a report, a review or a failing test. The die size is derived
in the specification's Floorplan section: the core needs 3.38 mm2 outside
the keep-out at 53% utilization, but the pad ring's west edge needs 26 slots,
which sets the side at 2720 um.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 | 10 (6d356ad) |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 64 at 100 MHz (63.28), 63 at 64 MHz (62.32), 63.93 during the bench's ramp | 10 (6d356ad) |
| Setup, every mode and corner | no negative slack | +0.270 ns (func, slow); DAC output window +0.515 ns | 10 (6d356ad) |
| Hold, every mode and corner | no negative slack | +0.055 ns (shift, fast); +0.115 ns in func | 10 (6d356ad) |
| ADC lane spread per transition | within 0.6 ns | 0.004 ns (ADC A), 0.017 ns (ADC B) at the slow corner; own flat timing check | 10 (6d356ad) |
| Output skew at the pads | within 0.8 ns | DAC clock 0.35 to 0.42 ns after its data, status within 0.43 ns either way; own flat timing check | 10 (6d356ad) |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | 2.29 ns and 0.50 ns (slow), 1.01 ns and 0.30 ns (fast), SRAM clock pins included; own flat timing check | 10 (6d356ad) |
| Static IR drop per rail | within 3% | 0.95% on VDD, 0.88% on VSS | 10 (6d356ad) |
| Line and branch coverage | at least 90% | 99.6% of lines, 99.0% of branches | 10 (6d356ad) |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (not met, listed), 16 of 20 in control | 10 (6d356ad) |
| Cells | planned 31,000, ceiling 62,000 | 59,536 logic cells as sign-off counts them, 62,958 in all after synthesis, 9,003 registers | 10 (6d356ad) |
| Utilization of the core outside the keep-out | 53% at the start | 43.7% after routing on a 2720 um die (own check); sign-off reads 42.3% of the whole core | 10 (6d356ad) |

The figures and their records are in [runs/](runs/README.rst), and sign-off's
own record of the main figures is `runs/signoff.csv`.

## Documents

- [Specification](doc/spec.rst): processing, clocks, resets, floorplan and budgets.
- [Interface](doc/interface.rst): pins, packets, registers and where requests meet.
- [Design review](doc/design_review.rst): the plan's faults and the tests that cover them.
- [Integration notes](doc/integration.rst): pinout, board timing, resets, scan, supplies, keep-out and lane skews.
- [Tools](tools/README.rst): the tools that run each step, and their versions.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
tools/README.rst, and the sign-off command `signoff`, which judges every
result. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutant checks of sign-off, the model's tests, the flow through placement with its checks, the equivalence check of the placed netlist and the early sign-off run |
| `make synth` | synthesis, with a cell count by unit |
| `make placed` | floorplan, scan swap, grid, placement, scan stitching, detailed placement |
| `make back-end`, `make eco` | clock trees, routing, fill and GDS, then the ECO stage |
| `make checks` | the reset, scan flush and flat timing checks |
| `make handoff` | the hand-off views in `build/cbfb_chip/handoff/` from the ECO database (GDS, LEF abstract, Liberty models at the three corners, netlist, SPEF, SDC of both modes), each then read back in a session of its own; `make handoff-bad` shows that the read-back rejects a cut LEF and a missing cell |
| `make signoff` | everything from synthesis to the ECO's GDS, then the sign-off command and the checks on the final netlist and layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make integration-tables RUN=N` | the generated tables of the integration notes, from the final layout and the reports of run N |

`.ci/run` installs the packages that CI uses and runs `make ci`.

## Open items

What is not met is listed in `signoff/pending`, each with its figure and
cause. Of the 7 surviving mutants, 6 change nothing that a functional run
can reach (the row names them), and one needs five clients of the lane
scheduler to request at once, which no turn schedule reaches.

One row is a fault of the sign-off command rather than of the design: its
routing check counts the nets from each signal port to its bond pad as
signal wires on TopMetal2, because the kit's pad and bond pad cells draw
those shapes there. The floorplan check stands in for it, holding the
router's signal layers to Metal1 to TopMetal1.

Weakness W3 (a `LANE_ENABLE` write in mid-turn taking effect a turn late in
one probe) is open in the design review. The kit's extra DRC rules are not
run, since the design has over 10,000 cells.
