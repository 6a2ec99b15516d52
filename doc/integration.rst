================================
Malachite-CBFB integration notes
================================

Malachite-CBFB is one IHP SG13G2 die with its own pad ring, seal ring and
process monitor keep-out, so the chip integrator takes the GDS whole and the
board designer bonds to the pads listed below. What the pins do is in the
interface document (Malachite-CBFB interface), and the reasons behind the
floorplan are in the specification (Malachite-CBFB specification, section
Floorplan).

Every table whose caption names a run is generated from that run's layout
or reports and is not edited by hand. They are rewritten after a release run
with ``make integration-tables RUN=N``, where N is the run's number in the
run records (see Generated tables below).

Pinout
======

The table gives every pad of the ring, signals and supplies alike. Pads on
the north and south edges are counted from west to east, and those on the
east and west edges from south to north. Coordinates are the centre of the
70 x 70 um bond pad, in um from the die's south-west corner. Each signal
port's pin is drawn on TopMetal1 over its bond pad, and each supply port's
on TopMetal2.
The signal pads are the kit's ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut30mA``.

.. include:: pinout.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
   * - CORE
     - ``core_clk``
     - 137.5 MHz (7.2727 ns); 25 MHz (40 ns) in scan shift
     - board oscillator, asynchronous to every other clock
   * - ADCA_DCO, ADCB_DCO
     - ``adca_dco``, ``adcb_dco``
     - 64 to 100 MHz, timed at 100 MHz
     - forwarded by each ADC, with unrelated phase
   * - DAC_CLK
     - ``dac_clk`` (out)
     - as ADCA_DCO
     - ADCA_DCO inverted, forwarded with the DAC data
   * - CTL_CLK
     - ``ctl_clk``
     - 50 MHz (20 ns)
     - forwarded by the LLRF controller, asynchronous
   * - STS_CLK
     - ``sts_clk`` (out)
     - 50 MHz
     - CTL_CLK inverted, forwarded with the status data

Setup is timed with an uncertainty of 3% of each period, and hold with
50 ps.

Board timing at the pins
========================

These are the rules that the constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) put on the board. Every input is timed with
0.5 ns edges and every output into 8 pF. The status lane's load is not
stated by the board, so it is timed at the DAC's 8 pF and must not exceed
it. The 8 pF lies above the output pad's 2.6 pF Liberty limit but inside its
delay tables, which reach 30 pF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Reference
     - Rule at the pins
   * - ADC A, ADC B
     - ``adca_data[13:0]``, ``adca_or``; ``adcb_data[13:0]``, ``adcb_or``
     - each DCO rising edge
     - data changes 1.2 to 4.5 ns after the edge and is captured on the
       next rising edge
   * - DAC
     - ``dac_data[13:0]``
     - ``dac_clk`` rising
     - data valid from 4.0 ns before to 0.5 ns after the edge
   * - Control (DDR)
     - ``ctl_data[3:0]``
     - both ``ctl_clk`` edges
     - data changes 1.5 to 5.0 ns after each edge; the falling edge takes
       the high nibble and the next rising edge the low nibble
   * - Status
     - ``sts_data[3:0]``
     - ``sts_clk`` rising
     - data valid from 4.0 ns before to 0.5 ns after the edge
   * - Scan shift
     - ``scan_in[1:0]``, ``scan_en``, ``scan_mode``, ``rst_n``;
       ``scan_out[1:0]``
     - ``core_clk`` rising, 40 ns
     - inputs change 5 to 15 ns after the edge; outputs valid 10 ns before
       the next rising edge, with no hold requirement
   * - Reset
     - ``rst_n``
     - none
     - asynchronous, active low; it reaches every reset synchronizer within
       one CORE period and has no hold requirement

The DAC and status lanes forward their clock beside their data through the
same pad type, so the windows above are met between the pads and do not
depend on the board's clock distribution. Their measured skew is under Lane
skews.

Reset sequence
==============

``rst_n`` resets every domain at once, and each domain leaves reset at the
second edge of its clock, or the third for the core datapath, the ADC lanes
and the DAC lane. A power-up goes as follows:

#. Start ``core_clk``, ``ctl_clk`` and both DCOs.
#. Hold ``rst_n`` low for at least 200 ns with every clock running. If a
   clock starts late, hold it for 16 ``ctl_clk`` cycles after that clock
   starts.
#. Release ``rst_n``. If it rises at least 1 ns before a DCO rising edge,
   the value at that lane's pins on the third rising edge from there is
   sample 0 of the lane's numbering.
#. Send configuration packets on the control lane. Packets are ignored
   while the control domain is still in reset.

The control lane can also reset single parts with a soft reset packet. The
chip holds these itself, so the controller only sends the packet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
   * - whole chip
     - ``rst_n`` low
     - 200 ns with every clock running, or 16 ``ctl_clk`` cycles after the
       last clock starts
   * - core datapath, ADC A lane, ADC B lane, DAC lane
     - soft reset packet, data bits 0 to 3
     - 64 ``ctl_clk`` cycles (1.28 us), held by the chip

While a part is in reset its port accepts nothing. ADC samples are dropped
and the DAC sends a zero kick. What each reset clears and keeps is in the
specification (section Resets).

Scan
====

The chip has two scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
shifted on ``core_clk`` at 25 MHz. ``scan_mode`` high selects ``core_clk``
at every clock mux and bypasses the reset synchronizers, so ``rst_n`` then
drives every reset directly. ``scan_en`` high shifts the chains and disables
the SRAMs, and low captures, both timed at 25 MHz. The flops, the clock
gates and the SRAMs take ``scan_en`` through an AND with ``scan_mode``, so
with ``scan_mode`` low it has no effect. Lockup latches join a
chain where it passes from one clock tree to the next. ``scan_out`` is 0
while ``scan_mode`` is low. On the board, ``scan_mode``, ``scan_en`` and
``scan_in`` must be tied low, since functional timing assumes all of them
low.

.. include:: scan_chains.rst

Our scan flush simulation (``make check-scan``) shifts a pattern through
both chains of the final netlist with ``rst_n`` high and the other clocks
stopped.

Every register of release 1.4 is in a chain, the pilot job's flag and the
lanes' reload registers included. Release 1.3 had that flag in a spare flop
outside the chains.

Supplies and power
==================

The core supply (``VDD``, ``VSS``) is 1.2 V and is timed from 1.08 to
1.32 V. The I/O supply (``IOVDD``, ``IOVSS``) is 3.3 V and the pads are timed
from 3.0 to 3.6 V. The core ring and straps on TopMetal1 and TopMetal2 are
fed only from the core supply pads. The I/O supply pads feed the pad ring
alone, and the east and north edges have a second pair of them for the DAC,
status and scan outputs that switch together into 8 pF. The pinout above
gives every supply pad.

The static IR drop must stay within 3% on each rail. It is measured by the
sign-off command on the final layout, and the power below is that of the
testbench's sustained workload.

.. include:: supply.rst

Process monitor keep-out
========================

The 400 x 400 um keep-out in the north-east corner holds the process
monitor. Its north-east corner is the inner north-east corner of the pad
ring. It has no rows, a placement blockage and routing blockages on Metal1
to TopMetal1. Only the TopMetal2 supply straps cross it, so the monitor must
allow TopMetal2 above it. The pad slots beside it on the north and east
edges hold only I/O supply pads, so that no signal has to be wired across
it.

.. include:: keepout.rst

Spare cells
===========

Clusters of spare cells lie over the core for changes in the metal layers
alone, as the specification describes (section Spare cells). Each cluster
is named ``spare_N``, and its box is about 33 by 7.6 um from the lower left
corner below. The clusters are held from before global placement on, so
their places are the same in every later stage. The table comes from the
final layout of the release run that it names. Every spare flop is on CORE,
is never scanned, and is held in reset until a metal change ties its reset
and its gate's enable high; a change that needs an enabled register can
wire its enable to the cluster's gate. The last column names the cells that
a metal change has used. In release 1.4 none is used: the clusters stand
at release 1.2's places, and release 1.3's use of cluster 25 is now in the
RTL.

.. include:: spare_cells.rst

Lane skews
==========

These are measured by our flat timing check (``make check-timing``) on the
final layout at every corner, with sign-off's parasitics. Each cell gives
the late and the early view.

- The ADC spread is taken over one lane's capture flops: the data arrival at
  D less the DCO rising edge at the flop's clock pin, with rising and
  falling data taken apart because the input pad differs by 0.55 ns
  between them.
- The DAC and status skew is the data's arrival at its pad less that of the
  forwarded clock, for the worst bit. It must stay within 0.8 ns either
  way, and a negative value means that the clock follows its data.
- CORE insertion runs from the ``core_clk`` pad to every register and SRAM
  clock pin, and the skew is the spread of those arrivals. Both modes use
  the same tree.

.. include:: lane_skews.rst

Sign-off status
===============

Release 1.8 (commit c4319f8), which holds release 1.6's logic and lays out
every layer again on release 1.2's floorplan with the core supply rings
5 um apart, is signed off: sign-off gave SIGNOFF PASS in run 114 from a
clean checkout, and ``tb/pending`` is empty. The routing check's ``top_layer`` passes: the signal and clock port
pins stand on TopMetal1 over their bond pads, and the router lays no signal
wire above TopMetal1.
The tables of this document come from run 114's final layout.

.. include:: signoff_status.rst

Four mutants survive over all modules in run 114 (26 of 30, the bar): the
scan-out gate, the status lane's local-response select, a lane scheduler
rank that needs five clients at once, and the core reset synchronizer's
second flop without its reset, which only shows when ``rst_n`` comes while
``core_clk`` stands still. No port shows them in normal use, and no test
covers them.

Sign-off's DRC judges the kit's main, extra and density rules on every
full sign-off run. The Activ and GatPoly fill holds one GatPoly bar across
each Activ square with its end caps, and gives 36.3% Activ and 16.3%
GatPoly over the die, against the kit's minima of 35% and 15% (run record
"Activ and GatPoly fill, 5 nm grid"). Sign-off's deck leaves the kit's grid
table out, so the GDS stage holds every shape outside the kit's cells to
the 5 nm grid itself. The kit's own single-port SRAM and output pad cells
hold 2,312 Metal1 pin vertices off that grid, which the kit's grid table
reports on those cells alone as well. The kit's recommended Pad.d1R marks
the kit's I/O cells' own Activ 8.14 um and 10.97 um from the bond pad
openings (design review W19). Sign-off does not count it.

The core supply rings keep the kit's recommended 5 um beside a TopMetal2
line wider than 5 um over a run of more than 50 um (TM2.bR). Sign-off's
deck runs that rule but misses a pair of two lines that are both wider
than 5 um, so the GDS stage holds it with a TopMetal2 check of its own
(design review W25).

Generated tables
================

.. list-table::
   :header-rows: 1

   * - File
     - Make target
     - Generator
     - Reads
   * - ``pinout.rst``, ``keepout.rst``
     - ``pinout``
     - ``flow/pinout.tcl``, in the place-and-route shell
     - ``build/cbfb_chip/eco.odb``
   * - ``lane_skews.rst``
     - ``lane-skews``
     - ``doc/run_tables.py``
     - ``build/cbfb_chip/checks/timing/flat_timing.rpt``
   * - ``supply.rst``, ``signoff_status.rst``
     - ``supply-figures``, ``signoff-status``
     - ``doc/run_tables.py``
     - ``build/signoff/cbfb_chip/report.json``
   * - ``scan_chains.rst``
     - ``scan-chains``
     - ``doc/run_tables.py``
     - ``build/cbfb_chip/scan_chains.txt``
   * - ``spare_cells.rst``
     - ``spare-cells``
     - ``flow/spare_cells.tcl``, in the place-and-route shell
     - ``build/cbfb_chip/eco.odb``

``make integration-tables RUN=N`` runs them all on the final layout. Each one
fails, and leaves
its table as it was, when its input is missing or cannot be read, or when
RUN is not given.
