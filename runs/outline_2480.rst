=====================================
Runs 14 to 18: the 2480 um outline
=====================================

The die shrank from 2720 um to 2480 um, set from a 53% starting utilization
as the specification's Floorplan section derives it. Each run below rebuilt
the layout from the floorplan on (about 4 minutes from synthesis to the
ECO's database) and ran sign-off's slack, clocks and electrical checks with
their own output folder, then the flat timing check on sign-off's
extraction. Slack figures are sign-off's, at the slow corner unless named.

Where the units land
====================

``flow/unit_report.tcl`` on the ECO database of run 18 (centre of each
unit's cells, in um from the die's south-west corner; the core spans 361 to
2119 um, with the keep-out notch above 1717 um at the north-east):

.. list-table::
   :header-rows: 1

   * - Unit
     - Centre
     - Note
   * - phase detector
     - 1636, 615
     - south, between the ADC B pads and the ADC FIFOs
   * - ADC A and ADC B FIFOs
     - 1533, 713 and 1589, 583
     - beside the phase detector
   * - mode filter (the lanes' multipliers)
     - 622, 847
     - south-west, below the history RAM
   * - lane scheduler, mode transform
     - 1063, 878 and 1010, 1100
     - between the phase detector and the accumulator and history RAMs
   * - accumulator and history RAMs
     - 846, 1273 and 855, 1203 (macro wrappers)
     - centre-west, their pins facing the channel between them
   * - pilot LMS
     - 731, 1652
     - north-west, beside the model and pilot RAMs
   * - inverse transform, kick control
     - 1491, 1212 and 1939, 1251
     - east of centre, towards the kick RAMs
   * - kick RAMs, DAC lane
     - 1808, 1113 and 1041; 1832, 1165
     - east, centred on the DAC pads
   * - register file, control and status lanes
     - 1638, 1634; 1143, 2074; 1067, 2085
     - north, below the control pads

The logic now fills the core (run 10 on the 2720 um die left a third of it
empty), and the placer put the phase detector south of the accumulator RAMs
rather than in the south-west corner, between the two ADC lanes' FIFOs.

Run 14: first layout at 2480 um
===============================

Commit a5ba788 (pads with 10 um fillers). The floorplan check read a start
of 52.6%. Setup +0.071 ns (the correlation sum into the pilot RAM's write
data, behind a 0.65 ns hold delay cell), hold +0.005 ns in scan shift at the
fast corner::

  0.0051 Startpoint: u_core.u_kick_control.p_gray[1] Endpoint: u_core.u_dac_lane.u_p_sync.stage1[1]

Shift puts every flop on CORE, so the kick pointer's paths into the DAC
lane's synchronizer are timed there, and the ECO repaired hold in the
functional mode only. A second ECO round in scan shift took the hold to
+0.080 ns.

Run 15: 1 um fillers
====================

Commit 1123df2. The pads moved by a few um and the trees came out
differently: setup -0.079 ns, and two clock targets missed::

  fail port_skew/func/slow_1p08V_125C/CTL_CLK: 0.65935 ns (at most 0.6),
    u_core.u_ctl_lane.high_nibble_fall[0]$_DFF_NN0_/CLK at 1.715, mean 1.056
  CORE skew  late  0.700  0.600  over
    from 1.731 at u_core.u_dsp_chain.u_hist_ram.u_macro/A_CLK
    to 2.431 at u_core.u_dsp_chain.u_model_ram.rdata[61]$_DFF_PN0_/CLK

The control lane's port branch had ten sinks and four buffer levels, and
the falling half of its capture flops also waits for the pad's 0.6 ns
slower falling edge, so those flops came 0.66 ns after the domain's mean
and had 6 ps of hold at the pins. The flow now gives that branch two leaf
buffers. The SRAM clock pins came 0.3 to 0.4 ns before the flops, which the
tree builder's estimate at the tree stage did not show; the tree stage now
delays an SRAM clock pin that comes more than 0.15 ns early (none did in
runs 16 to 18).

Run 16: control port leaves
===========================

CORE skew fell to 0.29 ns. The first rule for a late port branch delayed
the rest of CTL_CLK until the latest port flop was within 0.3 ns of the
mean, which overshot and left the status launch flops early::

  fail port_skew/func/slow_1p08V_125C/CTL_CLK: 0.73491 ns (at most 0.6),
    u_core.u_sts_lane.sts_data[2]$_DFF_PN0_/CLK at 0.6285, mean 1.363

The rule now moves the mean to the middle of the port flops' span. Setup
was -0.117 ns on the pilot RAM's write data, while the ECO's own report read
+0.149 ns.

Run 17: the pilot fix and scaled extraction
===========================================

Commit bfbc26d (the pilot halves, 217 cells more in pilot_lms) with the
flow's extraction scaled per corner. Sign-off extracts with the kit's rules
and times the slow corner with the capacitance 12% up and the fast corner
12% down; the flow had read the nominal model at both. Setup at sign-off was
-0.196 ns, but a session of the slow corner alone on the functional ECO's
database read +0.104 ns, as the flow did. The scan-shift round that ran
after it put hold buffers on the pilot RAM's write data, which took the
functional setup to -0.197 ns on the final database. The ECO now runs scan
shift first and the functional mode last.

Run 18: closed
==============

Commit 4e7f9f8. Sign-off: setup +0.147 ns, hold +0.102 ns (scan shift,
fast), clocks 16 of 16, electrical 19 of 19. Flat timing passed at every
corner and mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (2720 um)
     - Run 14
     - Run 15
     - Run 18
   * - Die
     - 2720 um
     - 2480 um
     - 2480 um
     - 2480 um
   * - Start, routed utilization
     - 46.3% (estimate), 43.7%
     - 52.6%, 57.5%
     - 52.6%, n/a
     - 53.1%, 58.0%
   * - Setup WNS, TNS
     - +0.270 ns, 0
     - +0.071 ns, 0
     - -0.079 ns
     - +0.147 ns, 0
   * - Hold WNS
     - +0.055 ns
     - +0.005 ns (+0.080 after the shift round)
     - +0.006 ns
     - +0.102 ns
   * - CORE insertion, skew (slow)
     - 2.29, 0.50 ns
     - 2.25, 0.58 ns
     - 2.43, 0.70 ns
     - 2.30, 0.26 ns
   * - ADC A, ADC B spread (slow, late)
     - 0.004, 0.017 ns
     - 0.006, 0.023 ns
     - n/a
     - 0.007, 0.021 ns
   * - DAC, status skew (slow, late)
     - -0.42, 0.43 ns
     - -0.47, -0.40 ns
     - n/a
     - -0.42, 0.42 ns
   * - CTL_CLK port skew
     - met
     - met
     - 0.659 ns
     - 0.534 ns (worst port skew of all clocks)
   * - Static IR drop
     - 0.95%
     - 0.87%
     - not run
     - in the release run
   * - Wire length
     - not recorded
     - not recorded
     - not recorded
     - 4.24 m

Not run in these runs: DRC, LVS, power, IR drop (but in run 14) and the
function checks; the release run covers them.
