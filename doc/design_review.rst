=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below has its failing case,
the fix now in the specification, and the test or run that must show it.
R1 to R11 are serious, R12 and R13 minor. A second reading of the plan gave
the cases C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The kick has no pilot term, so the correlations hold only beam noise
       and the transfer estimates follow noise.
     - serious
     - The inverse transform takes G(m) y(m) + p(m). The lane budget counts
       the pilot.
     - bench run ``cases`` (LMS_H of mode 4 within 20 LSB of the plant); kicks with the pilot checked exactly in ``workload``
   * - R2
     - The writer and the DAC choose buffers from unrelated turn counts, so
       every kick can be a turn late with no underrun counted.
     - serious
     - Buffers are chosen by the parity of the ADC A turn, and the
       published-bucket count carries the turn.
     - bench runs ``chip_resets`` (release in random order against CORE and ADCA_DCO) and ``soft_resets``; the turn and latency of every kick turn are checked
   * - R3
     - An equality test on pointers lets the DAC play a word two turns old,
       and lets the ports meet on one word.
     - serious
     - A bucket is played only when the published count covers it, else 16
       zeros and one underrun. Any reset invalidates both buffers.
     - bench run ``underrun`` (exact or all-zero buckets, counted); the turn after each relock must be all zero in ``soft_resets`` and ``dco_stop``; ``lane_off`` (a miss, W4)
   * - R4
     - A lane reset drops samples that the core does not count, so every
       later bucket straddles two bunches.
     - serious
     - Each DCO domain keeps a sample counter reset only by ``rst_n`` and
       marks turn starts in the FIFO words. The core relocks to them.
     - bench run ``soft_resets`` (ADC A and ADC B lane resets in mid-traffic) and ``dco_stop``
   * - R5
     - A DAC offset in samples cannot meet 64 core cycles at both ends of the
       ramp.
     - serious
     - The offset is set in core cycles and converted each turn from the
       measured turn length.
     - bench runs ``workload`` at 100 MHz, ``low_rate`` at 64 MHz and ``ramp``, each at a DAC offset of 64
   * - R6
     - The latency was counted over a shorter span than the requirement's,
       leaving out the ADC FIFO and the DAC-side stages.
     - serious
     - The span runs from the ADC A pins to the DAC pins, and the bench
       measures it there.
     - ``FIGURE kick_latency_cycles`` measured at the pins in ``workload`` and ``low_rate``
   * - R7
     - Multi-bit DAC-lane settings and counters crossed bit by bit and could
       be seen one increment apart.
     - serious
     - Hold-and-acknowledge handshakes for settings and counters, taking
       effect at the lane's turn boundary.
     - bench runs ``settings`` (DAC offset changed every turn, counters read while counting) and ``underrun``; sign-off crossing check
   * - R8
     - Back-to-back reads overflow the response FIFO, since the status lane
       carries half the control rate and has no back-pressure.
     - serious
     - One read outstanding; a read while one is pending is dropped and
       counted.
     - bench run ``packets`` (back-to-back reads at every gap, a burst of 16, READ_DROPS exact)
   * - R9
     - A falling-edge capture flop behind a rising-edge one in a chain
       shifts no bit of its own, so the flush fails.
     - serious
     - Falling-edge flops stand at the head of their chain. Clock gates are
       sg13g2_lgcp_1 with ``scan_en`` in the enable.
     - scan shift simulation on the final netlist
   * - R10
     - The east edge needs more slots than planned, and a core supply pad
       beside the keep-out would need a wire across it.
     - serious
     - The 400 um beside the keep-out hold only I/O supply pads, and core
       pairs stand on three edges. The die is set by a 53% starting
       utilization, and the ring fits inside it (see W5).
     - floorplan check; grid and IR checks of the sign-off run
   * - R11
     - The two ADCA_DCO branches put the DAC launch flops outside sign-off's
       300 ps band, and padding the west branch would take the ADC hold
       margin.
     - serious
     - The DAC launch flops and the forwarding inverter are an offset group,
       and the west branch stays short.
     - sign-off clocks and slack checks; lane spread and skew script
   * - R12
     - The input pad's rise and fall delays differ by 0.55 ns, inside a
       0.6 ns spread.
     - minor
     - Spread and output skew are taken per transition, with the ADC edge
       rate set by ``set_input_transition``.
     - lane spread and skew script
   * - R13
     - A Gray pointer bounded by the destination period can be sampled one
       increment apart.
     - minor
     - Every Gray bus is bounded at 7.0 ns, below the shorter period.
     - sign-off constrained and exceptions checks
   * - C1
     - With real FIR taps a gain of j gives no kick for mode 0, and modes m
       and 16-m cannot both be turned by one phase.
     - serious
     - Complex FIR taps, so that a filter can pass one synchrotron sideband.
     - the complex_gain case, checked exactly in the bench runs ``dco_stop`` and ``underrun``
   * - C2
     - After a reset of the core alone its turn number no longer matches the
       DAC lane's, and with a one-bit tag half of all resets play a stale
       buffer.
     - serious
     - ADC A words carry five bits of the ADC A turn, which the core loads at
       every relock.
     - bench run ``soft_resets``: core resets alone in mid-traffic, with the relock turn and every later kick turn checked
   * - C3
     - A DCO that stops loses its sample counter's place against the running
       lane, and the lanes never relock.
     - serious
     - Fixed. When one FIFO alone stays empty for 8 core cycles, the core
       asks that lane to reload. The lane then adds the samples it lost,
       modulo a turn, measured against the other lane's Gray sample count.
     - bench run ``dco_slip`` (ADCB_DCO stopped for 100 periods, locked four turns later, exact kicks after the relock); ``dco_stop``, ``soft_resets`` and ``lane_off`` for reloads that must not move the counters; sign-off crossing check
   * - C4
     - A bunch near 180 degrees wraps between +179 and -179 degrees, and the
       358-degree steps pass the notch as a false kick.
     - serious
     - A tracked mean phase per bunch is subtracted modulo 360 degrees before
       the mode transform.
     - the phase_wrap case, checked exactly in ``soft_resets`` and ``packets``
   * - C5
     - Waiting for a whole written bucket adds 15 cycles and takes the
       latency over 64.
     - serious
     - A bucket is published at its first sample and written in 16
       consecutive cycles. The DCO stages are budgeted at 64 MHz apart.
     - the latency at the pins at 64 and 100 MHz in ``low_rate`` and ``workload``
   * - C6
     - A read of a counter in a stopped DCO domain stays pending, and every
       later read is dropped.
     - serious
     - Such a read ends after 1024 core cycles with a time-out result. The
       late acknowledgement is discarded.
     - bench run ``dco_stop``: reads of the stopped domain end with result 0x01 while other reads are answered

Weaknesses found since
======================

These were found while building the design and its tests, and are listed
so that they are not lost. The status column says which have a fix.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Case
     - Status
   * - W1
     - The pilot's phase term ``4096 m^2`` is the same for modes m and 16-m,
       so each pair's pilot is a standing wave and an estimate also holds
       the beam's answer to the mirror rotation, which the LMS samples only
       every 16 turns. With a plain resonator plant the estimate missed by 6
       to 35%, and by up to 100% in the reference model.
     - Fixed. The pilot drives modes 0 to 7 and modes 8 to 15 in alternate
       sweeps, modes 0 and 8 predict the real answer ``2 Re(H p)``, and no
       mode updates in the first dwell of a sweep. The specification
       (Correlation and LMS, Estimate accuracy) bounds the error for a
       resonator plant at 2% plus 16 LSB. Model check ``PilotEstimateTest``
       (largest error 11 LSB), runs: Pilot estimate, and bench run ``cases``
       (``lms``, mode 4, and ``lms_resonator``, a resonator plant on modes 3
       and 13, within 11 and 7 LSB).
   * - W2
     - During a ramp the DAC start comes from the previous turn's length, so
       a falling rate pushed the latency to 64.72 core cycles in the bench's
       ramp (figure ``bench_ramp_kick_latency_cycles``), which changes the
       rate far faster than a real ramp.
     - Fixed. The start position uses the expected length ``L1 + max(0, L1 -
       L2) + floor(L1 / 64) + 1`` (specification, Kick buffer and DAC lane).
       The ``ramp`` run measures every lined-up turn and fails above 64 core
       cycles, as do the runs at steady rates and on falling slopes that
       start at several points of a turn.
   * - W3
     - A ``LANE_ENABLE`` write in mid-turn took effect one turn later than
       expected at 100 MHz in one bench probe.
     - Cause found, no RTL change. Every lane takes the bit at its own apply
       edge, and a write is never late when it arrives 272 ns (100 MHz) or
       345 ns (64 MHz) before it. The only turn that comes late is the relock
       after an ADC lane is enabled again. The hunting core kept the other lane's old
       turn start at the head of its FIFO, so the first pairing meets a gap
       and the core relocks at the turn after the lane's first. The
       interface gives both rules (section Lane enables). Bench run
       ``lane_enable`` writes each lane bit at five points of a turn at 100
       and 64 MHz and checks the kick turns, the relock turn, ``RELOCKS``,
       the lane's gap count and the underruns.
   * - W4
     - Lock loss does not invalidate the kick buffer. While the core stays
       unlocked the published count stands still, and 16 turns later the
       9-bit coverage window wraps, so the DAC plays old buffers again.
       Clearing the flag at the loss itself is no fix, because it cuts off
       the last published kick turn while it plays.
     - fixed: the core clears the kick-valid flag 2047 core cycles after a
       lock loss and keeps it clear until the next relock; bench run
       ``lane_off``, with the last published turn checked in ``chip_resets``
       and ``underrun``
   * - W5
     - The die was 2720 um, larger than the specification's outline: it
       added 20% for trees and repair before applying 53%, rounded the side
       to 80 um pad slots, and gave the west edge two I/O supply pairs in
       whole filler slots.
     - fixed: the die is 2480 um from the netlist entering placement (53.1%
       at the start in runs 18 and 24), one I/O supply pair stands on the west
       edge, and 1 um fillers (run 11) replace the 80 um slots. The floorplan
       check fails a start more than 1.5 points from 53%.
   * - W6
     - The mutant check caught 25 of 30 mutants over all modules, one short
       of the bar, after tests for the scan_en hold on the SRAMs and for the
       samples dropped in a soft reset (run 13).
     - fixed without a design change: the W1 and W3 runs also catch the ADC
       A slip-distance mutant, so 26 of 30 are caught over all modules and
       16 of 20 in the control logic (runs 19, 21, 22 and 24). The four
       survivors, with the reasons why no port shows them, are in run 13's
       record.
   * - W7
     - The scan flops took ``scan_en`` straight from its pad, so raising it
       with ``scan_mode`` low shifted the chains, where the interface says
       that every register keeps its value. Only the final netlist shows it:
       bench run ``dco_stop`` failed there from every start state (run 21).
     - fixed: the scan stitching drives every scan enable from one AND gate
       of ``scan_en`` and ``scan_mode`` (specification, Resets); gatesim
       passes (run 22), and the floorplan check fails a scan enable that
       bypasses the gate.
   * - W8
     - The scan stitching kept a synchronizer's first stage off a chain's
       tail but not off the end of a clock tree's run in a chain, where a
       lockup latch takes its output; two such flops failed sign-off's
       crossing check at the 2480 um outline (run 21).
     - fixed: the rule holds at every run end; crossings passes (run 22).
   * - W9
     - At the 2480 um outline GatPoly covered 14.74% of the die, under the
       kit's global minimum of 15% (run 21), since the cells leave less room
       for fill than at 2720 um.
     - fixed: larger GatPoly fill bars and narrow bars in the strips left
       over; DRC passes (run 22).
   * - W10
     - The control lane's rising-edge port registers came 0.643 ns before
       the CTL_CLK mean (0.6 allowed), while the port branch's mean, which
       the falling-edge capture flops pull late, looked in range (run 22).
     - fixed: the rising-edge sinks hang on their own two leaves, delayed
       alone; worst port skew 0.433 ns (run 23).
   * - W11
     - An ADC lane enabled again after a disable, a DCO stop or a lane
       reset: the hunting core of release 1.0 paired the other lane's stale
       turn start, dropped words and could relock twice for one enable.
     - fixed in release 1.1: while hunting, a turn start that has waited 8
       core cycles for the other lane's is dropped, and the core relocks
       once. The running lane still drops a bounded number of words while
       the other is away, as the interface's Lane enables section states;
       removing them would need new registers. The story is in the release
       1.1 run records. Bench runs ``lane_off,lane_enable``, ``lane_stop``
       (100 and 64 MHz), ``dco_stop,underrun`` and ``dco_slip`` cover it,
       and fail on release 1.0's RTL (run 37). Release 1.4 keeps the hunting
       rules, so the drops stay as that table bounds them; the reload, not
       the hunt, changed (run 74).
   * - W12
     - With ``TURN_OFFSET`` 0, a lane that stops exactly on a core turn
       boundary made the DAC play kick turn N-2's samples for the last kick
       turn N, since the tail took its kick buffer, history slot and pilot
       job from a next-turn pair that never came.
     - fixed in release 1.1: a tail that starts while its turn is closed
       counts that turn as over. Open: a next-turn pair 8 or more cycles
       late without a lock loss can enable an older tap a turn late in the
       first 16 turns after a relock, or start a second pilot job in a
       window of a few cycles; no bench case makes a late pair. Bench runs
       ``lane_stop`` (24 stops each at 100 and 64 MHz) and
       ``lane_off,lane_enable`` cover the fix, and fail on release 1.0's RTL
       (run 37). The late pair is W13.
   * - W13
     - A next-turn pair that comes 1 to 3 core cycles after bunch 15's
       deviation, with both DCOs held back about 6 to 8 core cycles and no
       lock loss, started a second pilot job, so the pilot phase stepped
       twice (release 1.2). A late pair in the first 16 turns after a relock
       enables an older tap one turn late.
     - Pilot job fixed in release 1.3 by a metal-only ECO (a flag in spare
       cluster 25). The tap stays as it is: the tap left out multiplies the
       relock turn's history slot, which is all zero, so no kick changes,
       and its mapping missed setup by 6.63 ns (run 58). Bench runs
       ``lane_stop,late_pilot`` (100 and 64 MHz) fail on release 1.2's RTL
       (run 56) and pass on release 1.3 (run 62). Release 1.4 has the flag in
       its RTL and leaves the tap as it is, for the same reason (L5).
   * - W14
     - At 100 MHz, after ADC B alone was held back 5 core cycles, the core
       lost lock and had not relocked 20 turns later, while ADC A dropped 3
       words a turn.
     - Fixed in release 1.4. The cause (run 67): the count of cycles with
       one FIFO empty only rose while exactly one was empty, and B's FIFO
       drained in about 3 cycles, so it peaked at 5 of the 7 a request
       needed. A's words then waited for B's, and A's FIFO dropped two words
       behind each turn start's wait, which lost lock in ALIGN every turn.
       Pauses of 3 to 6 periods were never repaired. Each lane now finds
       its own slip when its DCO runs again. ``lane_events`` fails on
       release 1.3's RTL (event 6, run 68) and passes on release 1.4 (run
       74).
   * - W15
     - At 64 MHz, after the same hold, the core sent counter-reload requests
       to both lanes in turn, about 40 a microsecond, all with a slip of 0.
     - Fixed in release 1.4, which sends no request. The cause (run 67):
       with the two FIFOs' words a core cycle apart, one FIFO was empty in
       every cycle while the empty side changed, so the shared count held at
       its limit and each cycle toggled the lane whose waiting flag was
       clear; the flag cleared at the next word, so toggles also cancelled
       (1,213 sent to B, 517 applied). The 5-cycle hold itself kept lock in
       16 of 16 seeds; the storm came with 7- and 9-cycle holds and 3- and
       4-period pauses. ``lane_events`` at 64 MHz fails on release 1.3's
       RTL with RELOCKS counting two and 83 and 132 requests (event 6, run
       68).
   * - W16
     - A core datapath reset that comes while the kick writer is in bucket 0
       of a kick turn lets the DAC play the rest of that bucket from the
       older turn left in the same kick buffer: in ``lane_random`` with seed
       10 at 64 MHz, event 20 (ADC B paused 512 periods, the core reset 8
       samples in), kick turn 30 sent kick turn 28's sample 15. A bucket is
       published when its first sample is written.
     - Fixed in release 1.5. Traced: a core datapath reset stops the writer
       at once, the published count keeps the bucket, and the DAC lane
       checked coverage only at a bucket's first sample. Only bucket 0
       showed it, since only there does the DAC read a bucket while the
       writer is in it. The count now counts written samples and the DAC
       lane checks each one. ``core_reset_sweep`` fails on release 1.4's RTL
       at reset offsets 57 to 64 (100 MHz) and 53 to 65 (64 MHz), and
       ``lane_random`` seed 10 at 64 MHz fails as before (run 81); both
       pass on release 1.5 (run 82).
   * - W17
     - The bench's random run plans the kick turn still playing as zero when
       a pause moves ADC A's count back across a turn start (``lane_random``
       seed 22, event 16: ADC A paused 128 periods with ``TURN_OFFSET`` 0,
       slip -128), and then fails on that turn's samples.
     - Fixed in release 1.5, in the bench and in the RTL (N4). The bench
       judges the samples sent before a pause by the plan and start
       position that stood then. With that, seed 22 fails on release 1.4's
       RTL on the real fault, the rest of kick turn 512 played a turn late
       after the move back (run 81), and passes on release 1.5 (run 82). The
       random and event runs judge every move with non-zero kicks, and
       repeat a pause alone where the kicks around it were zero.
   * - W18
     - The control mutant that holds ``falling`` at 1 in ``adc_lane.sv``
       survives every bench entry, with the DCO jitter too. Every reload
       in the runs takes the fast rule, and the slow rule fired 0 times in
       a probe. The mutant differs only when a lane stands two or more
       samples ahead without a jump and reads one sample late in that
       window, and the bench keeps its DCO offset on one side during an
       event, since it could not follow the slow rule's moves otherwise.
     - Open. A run that creeps a lane ahead while the offset crosses zero
       would be needed.
   * - W19
     - The kit's recommended rule Pad.d1R marks the drawn Activ of the
       kit's I/O cells and pad fillers 8.14 um (83 markers) and 10.97 um
       (34) from the bond pad openings, against 11.2 um. Both cells are the
       kit's, placed by the pad ring that release 1.2's floorplan fixes.
       Sign-off does not count them (inside the kit's black boxes).
     - Open. Clearing them would move the bond pads about 3.1 um outward,
       which the held floorplan does not allow. Our fill keeps 11.2 um.
   * - W20
     - The reset sweep cannot show a partly written bucket 15: at these
       settings the writer ends it long before the DAC reads it, so the
       DAC shows it exact or wholly zero.
     - Open. The sweep shows no stale sample there; a cut bucket 15 is
       judged only through the RTL's per-sample rule, which bucket 0's
       runs exercise.
   * - W21
     - The per-sample check of the written count sees sample 1 of a bucket
       late if the count bus's delays spread by more than T_DCO - T_CORE
       (2.7 ns at 100 MHz) while its first sample was seen in the last
       cycle. It then sends zeros and counts an underrun, never a stale
       sample. The locked bound is 7.0 ns, so the margin rests on the
       layout.
     - Open. The bus's data paths take 0.72 to 0.89 ns at the slow corner
       on release 1.5's first layout, well inside; no check holds it.
   * - W22
     - The bench's simulation time grew from 84 s to 262 s with the reset
       sweep, mostly in the 64 MHz bucket 15 window, so sign-off's gate
       simulation and mutants take longer.
     - Open. CI took 20 minutes 48 seconds alone on release 1.5 (run 90),
       32 minutes 37 seconds alone on release 1.6 (run 108), whose runs
       bring the simulation time to about 430 s, and 40 minutes 3 seconds
       on release 1.7 (run 112), whose bench runs took 513 s on the same
       RTL, and 33 minutes 29 seconds on release 1.8 (run 116), with 454 s;
       sign-off's gate simulation ended 96 minutes into runs 109 and 114. Each reset waits out the 16 turns of
       zero kicks after its relock, so that the next one judges non-zero
       kicks.
   * - W23
     - A lane reset puts the core side of its sample FIFO into reset at once,
       between ``core_clk`` edges, while the core datapath runs, so the
       FIFO's empty flag rises between edges into the phase detector's pop
       and lock logic.
     - Open. The flags reach only the phase detector's pop and lock logic,
       whose outputs to the rest of the core are flops, so no register that
       only ``rst_n`` clears reads them directly. The phase detector loses
       lock 64 core cycles later and relocks as after any lane stop. A zero-delay simulation resolves
       every flop alike, so no test shows a split there.
   * - W24
     - No input at the pins brings a core datapath reset into the register
       file's wait on the model RAM: the reset comes at least 12
       ``ctl_clk`` cycles (about 33 core cycles) after the read's check code
       byte, and the wait lasts at most 17 core cycles. The bench run
       ``read_reset`` therefore passes on release 1.5 as well.
     - Open for the bench, which may not read the design's nets. The reset
       crossing check (``make check-reset-crossing``) binds a checker into
       the bench that fails every soft reset falling between two edges of
       its domain's clock: release 1.5 fails it on every soft reset, and
       release 1.6 passes it.
   * - W25
     - The core supply rings of releases 1.0 to 1.7 stood 4 um apart. On
       TopMetal2 their south and north sides run side by side for 1,777 um
       and 1,311 um, and the kit's recommended rule TM2.bR asks for 5 um
       beside a TopMetal2 line wider than 5 um over a run of more than
       50 um. Sign-off's DRC runs TM2.bR. With KLayout's default
       shielding the kit's TM2.bR reports no pair in which both lines are
       wider than 5 um, such as the two rings; a narrow line beside a wide
       one is reported. The kit's TopMetal2 table passed release 1.7's
       GDS.
     - Fixed in release 1.8. The rings stand 5 um apart, and the GDS stage
       ends with its own TopMetal2 check, which found both places on
       release 1.7's GDS and passes release 1.8's. ``make
       gds-topmetal2-bad`` shows it stop on two 10 um bars 4 um apart.

Release 1.2 plan
================

The power and spare-cell plan of release 1.2 was reviewed twice before its
RTL: P1 to P6 come from the first reading, and P7 to P22 from a second
reading that took only the requirements and the specification's new Power
and Spare cells sections.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - Spare flops with tied clock pins are unclocked endpoints, so CI's
       early check and the flow's unconstrained-endpoint check fail.
     - serious
     - Each cluster's flops hang on the cluster's own clock gate, fed from a
       CORE leaf. Its enable is held low by a spare flop held in reset, not
       by a tie cell, which the timer takes for a constant that stops the
       clock; neither the early check nor the unconstrained-endpoint check
       showed that, so the flow's placed check also fails on a register clock
       pin without a clock.
     - CI's ``layout-ci`` (failed with a tie-low enable: 90 register clock
       pins without a clock, run 46) and ``ci-early`` on the placed database
       with spares (run 53)
   * - P2
     - A tree balanced to the gates leaves gated flops a gate's delay late.
     - serious
     - The trees under the gates are built first and CORE is balanced
       against them, to the final sinks.
     - the flat timing check's CORE insertion and skew to every CORE sink at
       both corners; sign-off's slack and electrical groups (run 51)
   * - P3
     - A 25% core-power goal has no margin by the Liberty's own energies.
     - serious
     - Goal derived per bank in the specification's Power section (48.0 mW,
       tighter than 80% of 66.48 mW).
     - sign-off's goals group on the core power of the workload (run 51)
   * - P4
     - SRAM chip enable on access saves nothing in the macros' Liberty.
     - minor
     - No credit taken and no change.
     - none needed
   * - P5
     - Gating the ADC FIFO entries can take the ADC hold margin.
     - minor
     - The ADC FIFO entries are not gated.
     - the flat timing check's lane spreads; sign-off's hold at the fast
       corner (run 51)
   * - P6
     - The outline rule had no cap at the lock's die goal.
     - minor
     - The die is derived from 53% or the pad ring, within 6,250,000 um2;
       the removed recirculation muxes pay for the gates.
     - sign-off's die-area goal and the floorplan check (run 51)
   * - P7
     - A bank cleared by a relock or a soft reset keeps its old value if the
       clear does not open its gate; a gate fed from its own bank could stay
       shut after power-up.
     - serious
     - Every gated flop keeps its asynchronous reset, and every synchronous
       clear (relock, a turn without the pilot, the older-tap start) is ORed
       into its gate's enable. No enable depends on its own bank alone.
     - bench runs ``soft_resets``, ``chip_resets``, ``dco_stop,underrun``;
       the four-state reset check on the final netlist (run 51; run 43 found
       that a gate shut in reset kept a simulator from resetting its bank,
       so gates now open in reset)
   * - P8
     - A gate shared by fields that load at different times would load the
       wrong field.
     - serious
     - Each gate has one load condition; the staged settings share one gate
       on any write and keep their recirculation muxes. The 17th gate of the
       inverse transform serves bunch 0's sum on the same valid.
     - bench run ``packets,settings`` (each register written alone and read
       back) on the RTL and both netlists (run 51)
   * - P9
     - Release 1.1's activity has no figures for the new enables, so a power
       report from it would rate each gate open half the time.
     - serious
     - None needed in the sign-off: its power group simulates the final
       netlist's workload itself and fails below 95% of pins annotated.
     - sign-off's power group (annotated share) and the goals group (run 51)
   * - P10
     - Gated and ungated flops balanced as one tree: a gate and its subtree
       add 0.7 to 1.0 ns if the gate's pin counts as a sink.
     - serious
     - As P2; the project's check counts register and macro clock pins, not
       gate pins.
     - the flat timing check's CORE insertion and skew; sign-off's hold at
       the fast corner in both modes (run 51)
   * - P11
     - Gating the request entries on CTL_CLK moves the control capture and
       status launch flops.
     - minor
     - The capture flops keep their own port leaves, as before; the entries
       hang on the CTL_CLK tree's other leaves.
     - sign-off's port skew and the flat timing check's status lane skew
       (run 51)
   * - P12
     - sg13g2_lgcp_1 is dont_use and has one drive strength, too weak for 68
       flops.
     - minor
     - The wrapper instantiates the cell; the tree builder puts leaf
       buffers under every gate.
     - sign-off's electrical group (clock slew at every gated pin, run 51)
   * - P13
     - An enable that is a long cone can miss the gate's setup.
     - minor
     - Enables are flops or short decodes; a miss would keep the
       recirculation mux rather than retime.
     - sign-off's slack group at the slow corner (clock-gating checks, run 51)
   * - P14
     - scan_en's change into the gates is not timed, and gates in front of a
       clock mux would not shift.
     - minor
     - Every gate sits behind the clock muxes and takes scan_en, as the
       flops' scan enables do; shift opens every gate.
     - the scan flush check through both chains on the final netlist (run 51)
   * - P15
     - The flow can remove or replace spares (dead logic, tie fanout
       repair, scan replace).
     - minor
     - Spares are added after scan replacement, named ``spare_``, fixed and
       kept dont_touch where the tree builder allows; they are counted after
       each stage.
     - the spare-cell table generated from run 51's final layout, 42 clusters
   * - P16
     - A regular grid can fall in the keep-out or on macros.
     - minor
     - Grid points inside blockages, macros and their halos are dropped.
     - the floorplan check with spares placed (run 51)
   * - P17
     - Spare flops have no RTL counterpart and stay x in a four-state run.
     - note
     - Spares are outside the RTL, so the equivalence checks read the
       netlist before spares or without them; their flops are held in reset.
     - equivalence of the final netlist with the RTL; the four-state reset
       check (run 51)
   * - P18
     - Spare flops are CORE-clocked only, never scanned, and one mux a
       cluster limits enabled registers.
     - note
     - Stated in the spare-cell table; a metal change can use the cluster's
       gate as the enable.
     - none needed
   * - P19
     - The plan's duties were worded as upper bounds and the CORDIC stages
       load on 4.5 to 9% of cycles, not under 1%.
     - note
     - Wording corrected; the measured duty of each gate comes from the
       release 1.2 power run.
     - the release 1.2 run record's table of gates by unit (run 51)
   * - P20
     - The plan did not say where the die and the goal stand.
     - note
     - The die is derived again at the RTL freeze; the goal is the level's
       own, in its configuration, not a locked limit.
     - the floorplan check and sign-off's goals group (run 51)
   * - P21
     - No run shows that each bank loads in the same cycle as in release 1.1.
     - minor
     - The project's equivalence tool gave no answer for the four clocks
       (run 44). Sign-off's own equivalence, which proves clock gates as
       enables, proved release 1.2's final netlist equal to release 1.1's
       resynthesized RTL: 9,005 of 9,005 registers, their clocks and resets
       (run 55, with scan_en at 0).
     - ``make r11-equiv`` (run 55); the locked bench on the RTL, the
       synthesized and the final netlist (run 51)
   * - P22
     - The plan gave no CORE insertion budget for the gate level.
     - note
     - Release 1.1 had 2.464 ns of the 3.5 ns; the gate level adds about
       0.35 to 0.65 ns at the slow corner.
     - the flat timing check's CORE insertion (run 51)

Release 1.3 plan
================

The metal-only ECO of release 1.3, which fixes W13 on release 1.2's spare
cells, was reviewed once before its first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - A used spare flop whose cluster gate hangs on a gated clock net misses
       its clear, and the flag stays set until a reset.
     - serious
     - The RTL's flag ``pilot_taken`` sits on the ungated core clock. The
       mapping uses cluster 25, whose gate is fed from the CORE leaf
       ``clknet_leaf_103__000462_``, traced through buffers alone to the
       ``core_clk`` pad in the database, as every cluster's gate is.
     - ``lane_stop,late_pilot`` on the final ECO netlist (gatesim) and
       sign-off's equiv (run 62)
   * - M2
     - At 100 MHz, one lane held back 8 core cycles overflows the other
       lane's FIFO, so no late pair comes without a lock loss.
     - serious
     - Both DCOs are held back together, at both rates: one lane alone
       dropped a word and lost lock from about 5 core cycles at 64 MHz too.
       The specification states the headroom.
     - ``lane_stop,late_pilot`` fails on release 1.2's RTL with no lock
       loss counted (run 56)
   * - M3
     - Equivalence may not pair the patch's new register with the spare flop
       that carries it.
     - serious
     - Sign-off's equivalence ran on the mapped netlist before the first
       route and paired them: 9,006 of 9,006 registers proved, with the
       flop's output net named after the register and also without (run 57).
     - the equiv group (runs 57 and 62)
   * - M4
     - One patch for both fixes breaks equivalence when only one fits the
       spares.
     - minor
     - Two patches and two mappings, each with its own bench case. The tap
       fix missed setup by 6.63 ns on clusters 27, 26 and 20 (run 58), so
       it and its case (``late_tap``) stay out of the ECO (W13).
     - the listed row W13; the tap trial (run 58)

Release 1.4 plan
================

The lane recovery respin of release 1.4 was reviewed once before its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - A one-sample pause reads the same as the lanes' own one-sample error
       on a ramp, so a rule that acts on a change of one reloads a running
       lane mid-ramp.
     - serious
     - A dead band of one sample, derived in the specification (Counter
       reload) from the 7.0 ns bound and the period range. A running lane is
       never moved, and a one-sample pause is left. The RTL and zero-delay
       netlist runs cannot show the count bus's wire delay, so the
       derivation stands for it.
     - ``ramp`` reads both reload counters at 0 and ``RELOCKS`` unchanged;
       ``lane_events`` starts at 2 samples (run 74)
   * - L2
     - A stop inside a disable, or a reload request cleared by a core
       datapath reset, is never repaired.
     - serious
     - The lane finds its own slip from the other lane's count, with
       nothing from the core; only ``rst_n`` resets that logic. Both faults
       of release 1.3 were traced (run 67).
     - ``lane_events`` pauses inside a disable, with a lane reset and with a
       core datapath reset, and ``lane_random`` (runs 68 and 74)
   * - L3
     - Overlapping stops of both lanes leave them apart, and a seeded run
       that looks only for a stuck core passes.
     - serious
     - Each lane keeps the reference from before its pause, and the lane
       that runs again last measures against a running count. The first
       RTL's own reload read as a second pause while the other DCO was
       stopped, and both lanes reloaded about 200 times (run 70); its step
       is now passed over, and the slip is read in the step's cycle.
     - ``lane_events`` events 23 and 34 (300 and 400 periods, 5 samples
       apart, either lane first) and ``lane_random``, which check the
       pairs' step, ``RELOCKS``, the reload counters and the kicks after
       every event (runs 70, 71 and 74)
   * - L4
     - The stop table can't hold for an ADC A DCO stop, nor exactly for a
       lane reset just after a boundary.
     - serious
     - The interface's Lane enables section gains the rows that the
       physics sets: the kick samples inside an ADC A pause are lost and
       the DAC sends 8 samples from its old position before A's reload moves
       it; a lane reset stops the lane at a sample from s-3 to s; a pause
       from k-3 to k closes the turn late on pairs taken apart, so kick turn
       N is late and not exact. No zeros can be sent from the restart
       itself, since the lane learns of its pause only through the other
       lane's count, two synchronizer stages later.
     - ``lane_events`` checks a row for each case (run 74)
   * - L5
     - The late-tap fix changes no output, so no test could show it.
     - minor
     - The tap is left as it is (W13): it multiplies the relock turn's all
       zero history slot.
     - release 1.3's run 56
   * - L6
     - The bench's DCO hold kept the stimulus on the edge count, so it lost
       no sample.
     - minor
     - The new runs pause a DCO for whole periods while the stimulus
       follows true time, so the samples of the pause are lost.
     - ``lane_events``, ``lane_random`` (run 74)
   * - L7
     - The floorplan script would derive a larger die from a grown netlist.
     - minor
     - The 2465 um side and the 42 spare places are held; the start is
       53.1% (53.6% on the first netlist), inside the band. Pads, macros,
       rows, tracks, the power grid and all 672 spare cells match release
       1.2 (run 69).
     - the floorplan check (run 74)
   * - L8
     - A new crossing bus under another name escapes the locked Gray bounds.
     - minor
     - No new crossing: the reload reads only ``count_gray`` through
       ``u_count_sync``, and the request toggles are gone from the RTL and
       from the crossing check's configuration.
     - sign-off's crossings and exceptions (run 74)
   * - L9
     - The bench already has sign-off's 12 entries.
     - minor
     - ``lane_events`` follows ``lane_stop,late_pilot`` at both rates and
       ``lane_random`` follows ``dco_slip``.
     - sign-off's bench (run 74)

Release 1.5 plan
================

The release 1.5 plan (the kit's whole rule deck, and the stale bucket) was
reviewed once before its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - N1
     - With the kit's extra rules, DRC was expected to take hours, so two
       DRC runs and a record run would not fit a session.
     - serious
     - The first DRC run on release 1.4's GDS ran in the background while
       the RTL and bench work went on. It took 36 minutes (2141 s), since
       sign-off runs the extra decks side by side, and failed on GFil.j
       alone. ``patience`` is 3.
     - run 79; each DRC run's time is in the release 1.5 record
   * - N2
     - A crossing delay model inside the design cannot run in sign-off's
       bench or on its netlists.
     - serious
     - The bench drives the two DCOs with a phase offset of 0.15 to
       0.35 ns and 30 ps of edge jitter from the printed seed, one on even
       and one on odd picoseconds, so no two edges coincide and each lane
       reads the other's count a sample late at 700 to 2,100 places a
       run. The bench predicts each lane's one-sample slip from it.
     - ``lane_events``, ``lane_random`` and ``ramp`` in sign-off's entries
       at both rates (run 82). The ``falling`` mutant survives: every
       reload in these runs takes the fast rule, and the bench keeps a lane
       from standing two samples ahead without a jump, the one case where
       the mutant differs (W18).
   * - N3
     - With the kit's runner gone, nothing judges off-grid shapes.
     - serious
     - The GDS stage ends with a grid check of every vertex, label and
       placement outside the kit's cells. The 2,312 off-grid Metal1 pin
       markers lie in the kit's single-port SRAM (1,024 each) and output
       pad cells (12 each), which give the same markers alone. No step of
       ours writes them.
     - ``make gds-grid-bad`` fails on one box 2 nm off the grid; the kit's
       grid table on the final GDS (release 1.5 record)
   * - N4
     - A move of ADC A's position back replays launched buckets a turn
       late.
     - serious
     - Release 1.4 held its read position through a move back and then
       played the rest of the interrupted kick turn a turn late; after a
       move forward it played at the moved position. The DAC's read
       position now follows the move either way, and the DAC sends zeros,
       counted as underruns, until the relock.
     - 16 new ``lane_events`` moves forward, back and across a turn start
       at two ``TURN_OFFSET`` values, and ``lane_random``; they fail on
       release 1.4's RTL and pass on 1.5 (runs 81, 82)
   * - N5
     - End caps on the old Activ squares break GatPoly fill spacing, and
       fill clear of Activ misses its density.
     - minor
     - Each tile holds a 4.6 um square (3.0 and 2.0 um in the strips) with
       one bar 0.2 um past it at both ends, on a pitch 1.2 um longer than
       the square along the bar. Activ 36.29% and GatPoly 16.29% globally,
       every window within the kit's limits. Activ fill keeps 11.2 um from
       the bond pads.
     - sign-off's DRC with the density and extra rules on the final GDS
       (release 1.5 record); the fill alone gave GFil.j 20,370 before and
       none after

