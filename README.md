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

![Routed layout of release 1.3](runs/routed_1_3.png)

The picture is the final layout of release 1.3 (run 62 of
[runs/](runs/README.rst), `make eco2-picture`): a 2465 um square die with
its pad ring, the six SRAMs in the core, the process monitor keep-out in the
north-east corner and 42 spare clusters over the core, one of which release
1.3's metal change uses.

## Status

No release is signed off. Release 1.3 (commit 30aac1d) is a metal-only ECO
on release 1.2's layout. From a clean checkout, `make signoff` rebuilt
release 1.2 and gave run 51's verdict again, then built the ECO and gave
SIGNOFF OPEN for it (run 62): 28 groups passed, the frozen check and every
goal among them, and the only open item is the routing check's `top_layer`,
listed in `tb/pending` with a reason that starts with `tool:`, since it is a
fault of the sign-off command and not of the design (see Open items). The
project's own checks (reset, scan flush, flat timing, floorplan) passed on
both final layouts, with their bad cases failing. The run with the release
bars (run 63) failed on that item alone, and `make eco2-handoff` built and
read back every view from the ECO's database (run 65: 0 failed).

Releases 1.0, 1.1 and 1.2 gave SIGNOFF OPEN on the same item (runs 24, 39
and 51).

## Targets and results

Every figure is from run 62 (commit 30aac1d), release 1.3's layout, at the
slow corner unless the row says otherwise.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| Update cycles per turn at 100 MHz sampling | at most 352 | 237 | sign-off bench |
| Kick latency, ADC A pins to DAC pins | at most 64 core cycles | 63 to 64; 63.93 during the bench's ramp | sign-off bench |
| One pilot job a core turn for a late next-turn pair | no second job | none in 54 late pairs at 100 MHz and 54 at 64 MHz, both DCOs held 5 to 41 core cycles; release 1.2 fails | sign-off bench, runs `lane_stop,late_pilot` |
| Setup, every mode and corner | no negative slack | +0.385 ns (func, slow), TNS 0 | sign-off |
| Hold, every mode and corner | no negative slack | +0.037 ns (shift, fast), as in release 1.2; +0.113 ns in func (fast) | sign-off |
| Port skew of the source clocks' port registers | within 0.6 ns | 0.414 ns worst in func (ADC A, slow, where sign-off allows 0.5 ns), 0.152 ns on CTL_CLK; 0.627 ns over CORE in shift, where sign-off allows 1.2 ns | sign-off |
| ADC lane spread per transition | within 0.6 ns | 0.003 ns (ADC A), 0.024 ns (ADC B), slow corner | own flat timing check |
| Output skew at the pads | within 0.8 ns | DAC clock 0.458 ns after its data, status data at most 0.438 ns after its clock | own flat timing check |
| CORE insertion and skew | at most 3.5 ns, within 0.6 ns | 2.242 ns and 0.436 ns (slow, late view), to every CORE register and SRAM clock pin, gated ones and the spare flops included | own flat timing check |
| Static IR drop per rail | within 3% | 0.51% | sign-off |
| Core power of the workload | goal at most 48.0 mW | 36.88 mW (typical corner; 36.86 mW in release 1.2) | sign-off goal |
| Power of the workload | reported | 66.12 mW (typical corner), of which 29.24 mW in the pads | sign-off |
| Metal-only change | goals: no cell added, removed, moved or resized; at most 15 nets rerouted | 0, 0, 0, 0; 15 nets; base layers, placement, clock tree, pins and TopVia1 to TopMetal2 unchanged | sign-off frozen and goals |
| Line and branch coverage | at least 90% | 99.5% of lines, 98.9% of branches | sign-off |
| Mutants caught | 26 of 30 | 26 of 30, 17 of 20 in control | sign-off |
| Cells | planned 31,000, ceiling 62,000 | release 1.2's 55,964 cells and 9,005 registers, with 7 spare gates and a spare flop put to use; sign-off counts 52,192 logic cells in the patched RTL's synthesis | sign-off |
| Utilization of the core outside the keep-out | 53% at the start, within 1.5 points | 53.2% at the start by the floorplan script, 52.2% by the floorplan check; 59.7% after routing | own floorplan check |
| Die area | at most 6,250,000 um2 | 6,076,225 um2 (2465 um square) | sign-off goal |
| DRC, LVS | clean | clean (the kit's extra rules not run, since the design has over 10,000 cells) | sign-off |

Sign-off's own record of the main figures is `runs/signoff.csv`, renewed by
run 62 for both configurations. The records of every run are in
[runs/](runs/README.rst), and [runs/release_1_3.rst](runs/release_1_3.rst)
compares release 1.3 with release 1.2 figure by figure.

## Release 1.3

Release 1.3 is commit **30aac1d**. It fixes design review W13: a next-turn
pair that came 1 to 3 core cycles after bunch 15's deviation, with both
DCOs held back and no lock loss, started a second pilot job in release 1.2,
so the pilot phase stepped twice and that mode's LMS update went wrong.

- The fix is one register, `pilot_taken`, on the ungated core clock: set by
  the early pilot job of a closed turn, cleared by the next turn start or a
  relock, and blocking the turn start's pilot request while set
  (`eco/pilot_job.patch`).
- It is a metal-only ECO on release 1.2's final database
  (`flow/metal_eco.tcl`, `eco/pilot_job_map.tcl`): the flop of spare cluster
  25 with its gate opened from the cluster's tie-high and its reset on the
  core reset, and six of its gates (or, nand, nor, and, two inverters). 15
  nets change, 7 of them new. No cell is added, removed, moved or resized.
  The new wires lie on Metal1 to Metal3; Metal4, Metal5, Via3 and Via4 change
  only where two touched nets lose old wire, and the base layers and
  TopVia1 to TopMetal2 are unchanged.
- The bench patch adds the late-pair run `late_pilot` after `lane_stop` at
  100 and 64 MHz; it fails on release 1.2's RTL (run 56) and passes on the
  ECO's RTL and netlists (run 62).
- The second half of W13, an older FIR tap enabled one turn late after a
  relock, stays as it is: that tap multiplies the relock turn's history
  slot, which is all zero, so no kick changes, and its mapping missed setup
  by 6.63 ns (run 58). Its patch and bench case stay in `eco/` and out of
  the release (`ECO_LATE_TAP = 0`).
- Design review P21 is now covered: sign-off's equivalence proved release
  1.2's final netlist equal to release 1.1's resynthesized RTL, 9,005 of
  9,005 registers (run 55, `make r11-equiv`).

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
`tool:` routing row as the only open item. The run with the release bars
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

- The routing check's `tool:` row (see Open items).
- No equivalence run tied release 1.2's netlist to release 1.1's RTL at its
  release: the checker gave no answer for the four-clock design (run 44).
  Sign-off's own equivalence later proved it (run 55, design review P21).
- Four mutants survive over all modules, release 1.1's four, with the bar
  met.

## Release 1.1

Release 1.1 is commit **d3bcf52**: release 1.0's layout with a functional
ECO that fixed design review W11 (one relock when a lane comes back) and
W12 (no stale kick turn when a lane stops on a core turn boundary). Its
sign-off from a clean checkout (run 39) gave SIGNOFF OPEN on the `tool:`
routing row alone, with setup +0.102 ns, hold +0.114 ns, port skew 0.434 ns,
CORE insertion 2.464 ns and skew 0.344 ns, IR drop 0.85% and 95.72 mW; the
run with the release bars (run 40) failed on that row alone. Its record is
[runs/release_1_1.rst](runs/release_1_1.rst).

## Release 1.0

Release 1.0 is commit **b061386**. From a clean checkout of it, run 24 made
the layout and the sign-off record (SIGNOFF OPEN on the `tool:` routing row
alone, setup +0.102 ns, hold +0.114 ns, CORE insertion 2.46 ns and skew
0.34 ns, 95.6 mW), run 25 the hand-off views, and run 26 the sign-off run
with the release bars (see [runs/release_1_0.rst](runs/release_1_0.rst)).

## Rebuilding releases 1.0 to 1.2

Each release is rebuilt from its own release commit in a clean checkout with
an empty `build/`. This is not part of CI.

| Release | Commit | Command | Figures |
|---|---|---|---|
| 1.0 | b061386 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` | run 24 |
| 1.1 | d3bcf52 | `make signoff SIGNOFF_FLAGS=--record`, which builds release 1.0 and then the ECO on its layout, then `make handoff` | run 39 |
| 1.2 | a08f655 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff`; release 1.3's `make signoff-base` builds the same layout | runs 51 and 54 |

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
| `make ci` | the test command, in three lanes side by side: the lock, design, bench, coverage and mutant checks and the model's tests; the ECO configuration's lock, design and bench on the patched copy; the flow through placement with its checks, the floorplan check's bad case, the equivalence check of the placed netlist and the early sign-off run |
| `make synth` | synthesis, with a cell count by unit |
| `make placed` | floorplan, scan swap, grid, spare cells, placement, scan stitching, detailed placement |
| `make back-end`, `make eco` | clock trees, routing, fill and GDS, then the ECO stage that repairs the last timing misses on the routed database |
| `make checks` | the reset, scan flush and flat timing checks |
| `make handoff` | the hand-off views in `build/cbfb_chip/handoff/` from the ECO stage's database (GDS, LEF abstract, Liberty models at the three corners, netlist, SPEF, SDC of both modes), each then read back in a session of its own; `make handoff-bad` shows that the read-back rejects a cut LEF and a missing cell |
| `make signoff` | release 1.2 from synthesis to the ECO stage's GDS, then release 1.3's metal-only ECO on it, and for each the sign-off command and the project's own checks on the final netlist and layout (`signoff-base`, `eco2-signoff`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco2-src`, `make eco2` | release 1.3's patched copy under `build/cbfb_chip_eco2/src`, and the metal-only ECO stage on release 1.2's final database; `eco2-mapped` writes the rewired netlist before routing, `eco2-timing` the paths through the touched nets |
| `make eco2-bench-on-1.2` | the patched bench on release 1.2's RTL, which must fail |
| `make eco2-handoff` | the hand-off views from release 1.3's database, as `make handoff` does for release 1.2 |
| `make r11-equiv` | sign-off's equivalence of release 1.2's final layout with release 1.1's RTL (commit cad2148) |
| `make routed-picture`, `make eco2-picture` | the pictures of release 1.2's and release 1.3's final layouts (`runs/routed_1_2.png`, `runs/routed_1_3.png`) |
| `make integration-tables RUN=N`, `make eco2-integration-tables RUN=N` | the generated tables of the integration notes, the spare-cell table among them, from the final layout and the reports of run N |

`.ci/run` installs the packages that CI uses and runs `make ci`. On a clean
clone of an otherwise idle machine it took 10 minutes 7 seconds (run 64),
bounded by the function lane's bench build and mutants.

## Open items

What is not met is listed in `tb/pending`, each with its figure and cause.
One item stands, in a row for each configuration: the routing check counts
the nets from each signal port to its bond pad as signal wires on
TopMetal2, because it takes the port pin that the pad placement draws on
TopMetal2 over the bond pad for a wire (run 50 showed that it names that pin
and not the bond pad cell's), while the router lays no wire above
TopMetal1. It was tried again with sign-off 1.6d (runs 20, 24, 35, 47, 59 and
62) and still fails. The floorplan check stands in for it, holding the
router's signal layers to Metal1 to TopMetal1, and release 1.3's frozen
check shows TopVia1 to TopMetal2 unchanged by its ECO.

Function items that are listed and not fixed (design review):

- W13's second half: in the first 16 turns after a relock, a late next-turn
  pair enables an older FIR tap one turn late. No kick changes, since that
  tap multiplies the relock turn's all-zero history slot; the fix missed
  setup on the spares (run 58).
- W14: at 100 MHz, after ADC B alone was held back 5 core cycles, the core
  lost lock and had not relocked 20 turns later (a bench probe; not
  traced).
- W15: at 64 MHz, after the same hold, the core sent counter-reload requests
  to both lanes in turn, about 40 a microsecond for 20 us, until it
  relocked.
- Release 1.1's items kept by release 1.2 (see Release 1.2 above): bounded
  FIFO drops while a lane is away, the stop table after a lane reset, and
  the short ADC A DCO stop.
- Four mutants survive over all modules, release 1.1's four, with the bar
  met.

The kit's extra DRC rules are not run, since the design has over 10,000
cells. The chain tracing of the floorplan check runs on the placed layout,
not on the routed one, where the scan flush of the final netlist covers the
chains. Release 1.3's flag flop is not in a scan chain, so it and its six
gates are covered by functional patterns alone.
