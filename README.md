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

The design is **not signed off**. The last whole `make signoff` from a clean
checkout (run 10 of [runs/](runs/README.rst), commit 6d356ad, 2720 um die)
ended in SIGNOFF OPEN. Since then the die has shrunk to 2480 um, set from a
53% starting utilization, and the pilot and the tests have changed. On the
new outline, run 18 (commit 4e7f9f8) passed sign-off's slack, clocks and
electrical checks and the project's flat timing check, but the whole
sign-off run (function, DRC, LVS, power, IR drop) has not been repeated on
it. Two rows stay in `signoff/pending`: the mutant check catches 25 of 30
mutants over all modules against 26 needed, and the routing check counts
the bond-pad nets on TopMetal2 as signal wires (a fault of the sign-off
command, see Open items). The sign-off command judges every result.

## RTL freeze

The RTL was frozen at commit d931f24. Later changes each answer a finding:
one I/O supply pair less on the west edge (fb811f9, the die derivation),
and the pilot on one half of the modes at a time (bfbc26d, design review
W1). The die is derived in the specification's Floorplan section: 1.55 mm2
of cells and SRAMs at 53% need 2.93 mm2 outside the keep-out, a core of
1758 um and a die of 2478 um, taken as 2480 um.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 | 10 (6d356ad) |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 64 at 100 MHz (63.28), 63 at 64 MHz (62.32), 63.93 during the bench's ramp | 10 (6d356ad) |
| Setup, every mode and corner | no negative slack | +0.147 ns (func, slow) | 18 (4e7f9f8) |
| Hold, every mode and corner | no negative slack | +0.102 ns (shift, fast); +0.118 ns in func | 18 (4e7f9f8) |
| ADC lane spread per transition | within 0.6 ns | 0.007 ns (ADC A), 0.021 ns (ADC B) at the slow corner; own flat timing check | 18 (4e7f9f8) |
| Output skew at the pads | within 0.8 ns | DAC clock 0.40 to 0.42 ns after its data, status within 0.42 ns; own flat timing check | 18 (4e7f9f8) |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | 2.30 ns and 0.26 ns (slow), SRAM clock pins included; own flat timing check | 18 (4e7f9f8) |
| Static IR drop per rail | within 3% | 0.87% (2480 um die, run 14, a5ba788); 0.95% on VDD, 0.88% on VSS in run 10 | 14 (a5ba788) |
| Line and branch coverage | at least 90% | 99.6% of lines, 99.0% of branches | 10 (6d356ad) |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (not met, listed), 16 of 20 in control | 13 |
| Cells | planned 31,000, ceiling 62,000 | 59,536 logic cells as sign-off counts them, 62,958 in all after synthesis, 9,003 registers | 10 (6d356ad) |
| Utilization of the core outside the keep-out | 53% at the start | 53.1% at the start, 58.0% after routing on the 2480 um die (own checks) | 18 (4e7f9f8) |
| Die area | at most 6,250,000 um2 | 6,150,400 um2 (2480 um square) | 18 (4e7f9f8) |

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
cause. No port shows what the 5 surviving mutants change (the row names
them); the bar is missed by one.

One row is a fault of the sign-off command rather than of the design: its
routing check counts the nets from each signal port to its bond pad as
signal wires on TopMetal2, because the kit's pad and bond pad cells draw
those shapes there. The floorplan check stands in for it, holding the
router's signal layers to Metal1 to TopMetal1.

The whole sign-off run, `make handoff` from a clean checkout and the release
run have not been made on the 2480 um outline yet; the integration notes'
generated tables still hold run 10. The kit's extra DRC rules are not run,
since the design has over 10,000 cells.
