=================================
Malachite-CBFB specification
=================================

Malachite-CBFB is a coupled-bunch mode feedback processor for the low-level
RF of a hadron synchrotron. Sixteen bunches circulate. ADC A samples the beam
pickup and ADC B the RF reference at 256 times the revolution frequency, which
is 64 to 100 MHz over the ramp. The chip measures one phase per bunch per
turn, transforms the sixteen bunch phases into sixteen complex modes, filters
and scales each mode, adds a pilot tone, and writes the next turn's 256 kick
samples for the DAC. A pilot-tone LMS keeps a transfer estimate and, if asked
to, the gain of each mode current. Configuration arrives in packets on the
control lane, and readback leaves on the status lane.

The chip is one IHP SG13G2 die with a pad ring, implemented flat as the level
``cbfb_chip``. The RTL holds the pads, behind pad wrappers, and one
``cbfb_core``. What is seen at the pins and in the registers is specified in
the interface document (Malachite-CBFB interface). This document gives the
processing, the clocks and resets, the floorplan and the budgets.

Clocks and modes
================

There are two modes. In ``func`` the six clocks below exist. In ``shift``
only ``CORE`` exists, at 40 ns on ``core_clk``, and every flop runs on it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - CORE
     - ``core_clk`` pad
     - 7.2727 ns
     - FIFO read sides, all processing, register file, kick buffer write port
   * - ADCA_DCO
     - ``adca_dco`` pad
     - 10 ns
     - west branch: ADC A capture, sample counter, FIFO write side; east
       branch: kick buffer read port and DAC lane
   * - ADCB_DCO
     - ``adcb_dco`` pad
     - 10 ns
     - ADC B capture, sample counter, FIFO write side
   * - DAC_CLK
     - generated on ``dac_clk``
     - 10 ns
     - ADCA_DCO inverted, forwarded with the DAC data
   * - CTL_CLK
     - ``ctl_clk`` pad
     - 20 ns
     - DDR capture, packet deframer, response framer
   * - STS_CLK
     - generated on ``sts_clk``
     - 20 ns
     - CTL_CLK inverted, forwarded with the status data

CORE, ADCA_DCO, ADCB_DCO and CTL_CLK are asynchronous to each other. The
DCOs are timed at 100 MHz and run from 64 to 100 MHz. Setup uncertainty is 3%
of each period and hold uncertainty 50 ps.

A turn lasts 256 samples, which is 2.56 us (352 core cycles) at 100 MHz and
4.0 us (550 core cycles) at 64 MHz.

Crossings
---------

Every crossing uses one of the schemes below, and each is bounded in the
constraints by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - ADC A and ADC B sample FIFOs
     - DCO, CORE
     - 8 words in flops, Gray pointers through two-flop synchronizers
   * - Request FIFO (writes, reads, soft resets)
     - CTL_CLK, CORE
     - 4 words in flops, Gray pointers
   * - Response FIFO (read responses)
     - CORE, CTL_CLK
     - 2 words in flops, Gray pointers
   * - Kick buffer data
     - CORE, ADCA_DCO east
     - two two-port SRAMs, one write and one read port
   * - Written-sample count
     - CORE, ADCA_DCO east
     - 13-bit Gray count through two-flop synchronizers
   * - Kick-valid flag
     - CORE, ADCA_DCO east
     - two-flop synchronizer, acknowledged back
   * - DAC start position, lane enables
     - CORE, DCO
     - hold-and-acknowledge handshake
   * - DCO-domain counters for readback
     - DCO, CORE
     - hold-and-acknowledge handshake, with a time-out in CORE
   * - ADC sample counts for the counter reload
     - each DCO, the other DCO
     - 8-bit Gray count through two-flop synchronizers
   * - Resets and single control bits
     - any
     - two-flop synchronizer wrapper

Gray-coded buses are bounded at 7.0 ns, below the shorter period of the two
clocks (CORE, or 10 ns between the DCOs), so that no two bits of one bus can
be sampled one increment apart. Handshake data is bounded at one destination
period and is held stable from the request until the acknowledgement.

Resets
======

``rst_n`` asserts the reset of every domain at once. The control lane, the
register file and the DCO sample counters release it at the second edge of
their clock, and the core datapath, the ADC lanes and the DAC lane, whose
synchronizers also take the soft resets, at the third. The control lane can
also reset, one at a time or together, the core datapath, the ADC A lane, the
ADC B lane and the DAC lane (the soft reset packet of the interface). A soft
reset is requested for 64 CTL_CLK cycles (1.28 us), which is longer than
every handshake it has to clear at the slowest DCO. The domain's synchronizer
catches the request at once in its first flop, asserts the reset at the
second clock edge (the third, where the request meets an edge) and releases
it at the third clock edge after the request ends. A request that arrives
while the domain's clock is stopped takes effect when the clock runs again.

The reset is asserted on the domain's clock because registers that only
``rst_n`` clears read the logic that a soft reset clears: the register
file's read engine waits on the model RAM, ``BUSY`` and ``READY`` follow
the tail, P follows the kick writer and ``DAC_UNDERRUNS`` the DAC lane. A
reset asserted between two clock edges changes their inputs at any moment,
and the next edge could take some bits of such a register and not others,
which would stand until ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
     - Minimum length
   * - ``rst_n``
     - everything, including the DCO sample counters and the register file
     - nothing
     - 200 ns low, with every clock running; 16 cycles of CTL_CLK after the
       last clock starts if a clock starts late
   * - core datapath
     - phase detector, lock, mean phases, accumulators, FIR, LMS state, kick
       writer, the core sides of the sample FIFOs and the kick buffer
     - register file settings and counters, request and response FIFOs
     - 64 CTL_CLK cycles (by construction)
   * - ADC A lane, ADC B lane
     - that lane's capture flops and the write side of its FIFO
     - its sample and turn counters
     - 64 CTL_CLK cycles
   * - DAC lane
     - kick buffer read side, DAC output register (zero kick), and the
       lane's copy of S and the enable, which it takes again from the core
     - the ADC A counters it reads, the underrun counter and the readback
       handshakes, which only ``rst_n`` resets
     - 64 CTL_CLK cycles

A FIFO or the kick buffer is held in reset while either of its sides is: each
side's reset is its own domain's reset ORed with the other side's reset,
synchronized into it. It leaves reset only after both sides have. The other
side's reset is asserted at once, so that both pointer sets restart
together and neither side reads a pointer of the other while it jumps. The
full flag of a sample FIFO then rises between the lane's clock edges when
the core side resets, so the lane's gap counter, which only ``rst_n``
clears, takes each drop through two flops. While a
domain is in reset its port accepts nothing. Samples of a lane in reset are
dropped, packets are ignored, and the DAC outputs a zero kick. A sample FIFO
whose core side is in reset shows full to its lane, so the lane's gap counter
also counts the samples dropped during a core datapath reset.

With ``scan_mode`` high the reset synchronizers are bypassed, so that
``rst_n`` drives every reset directly.

The scan flops' enable is ``scan_en`` ANDed with ``scan_mode``, in one gate
that the scan stitching adds, so the chains shift only in test mode. The
clock gates and the SRAMs take the same AND in the core, so with
``scan_mode`` low ``scan_en`` has no effect (Malachite-CBFB interface,
section Test pins).

Timebase and relock
===================

The bunch numbering must survive a reset of one lane and a DCO that stops.
Each DCO domain therefore keeps an 8-bit sample counter and a 16-bit turn
counter, which only ``rst_n`` resets. The sample counter counts every DCO
rising edge from the release of that domain's ``rst_n`` synchronizer, in or
out of a lane reset, and only a counter reload (below) moves it otherwise.
A sample taken at count 0 is the turn start.

Each FIFO word carries the sample, its overrange bit, a turn-start bit, and a
gap bit that is set on the first word written after a word was dropped because
the FIFO was full, or after a counter reload moved the counters. ADC A words
also carry the low five bits of the ADC A turn counter, so that the core can
number its turns in the ADC A timebase.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Word
   * - ADC A
     - gap (1), turn[4:0] (5), turn start (1), overrange (1), data (14):
       22 bits
   * - ADC B
     - gap (1), turn start (1), overrange (1), data (14): 17 bits

The core pops the two FIFOs in step, one pair per sample. Out of reset, or
after losing lock, it discards words from each FIFO until the head of each
holds a word with the turn-start bit set. It pops that pair (sample index 0)
and then pops pairs in step without using them until the pair with sample
index ``TURN_OFFSET``. There it is *locked*, and that pair is the first of the
relock turn R, whose number is the turn field of its ADC A word. The hunt
uses ``TURN_OFFSET`` as copied at the last turn start (0 until the first turn
start after ``rst_n``; a core datapath reset keeps the copy). A write that
lands during the hunt reaches the copy at the relock, so the core relocks at
the old offset, loses lock and relocks at the new one, and ``RELOCKS`` counts
both. Lock is lost when any of these happens:

- a popped pair has the turn-start bit in exactly one word
- a popped word has its gap bit set
- either FIFO stays empty for 64 core cycles (a stopped, reset or disabled
  lane), which at the slowest sampling rate is 30 sample periods
- a reset of the core datapath, or a change of the copied ``TURN_OFFSET``.
  That loss acts two core cycles after the pop that takes the copy, and a
  pair popped before it is still taken as locked, so a change from 255,
  whose next turn start follows a sample later, can relock a turn later.

When lock is lost, the bucket being filled and any bucket not yet through
the phase detector are dropped.

While hunting, a turn-start word waits at the head of its FIFO for the other
lane's for at most 8 core cycles, and is then dropped too. The other lane's
words that arrive meanwhile are dropped as usual and do not restart the
wait. While both lanes run, the two turn starts of a turn reach the core
within a sample and a synchronizer of each other, so a fresh turn start is
never dropped. A longer wait means that the other lane is stopped, disabled
or in reset, or came back within the turn, and the word could only pair
with a later turn's. No pair therefore ever holds a word from before a
lane's absence with one from after it. When the lane returns, the lock pair
is the first turn start that both lanes write after its return, and the
relock comes in that turn. Words pile up behind each waiting turn start, so
the other lane's FIFO can fill and drop words once a turn while the lane is
away, which its gap counter counts (the interface's Lane enables section
bounds them). The wait cannot be shorter, because it must cover the skew
between the two lanes' turn starts. Those words are discarded while hunting. Release 1.0 held the waiting word instead, and
relocked one turn later, after a first pairing that met the gap of the
filled FIFO.

The FIFOs leave little headroom for one lane falling behind the other.
While both run, a word reaches the core through the write pointer's
synchronizer 2 to 3 core cycles after it is written (about 2 samples at
100 MHz and 1.4 at 64 MHz), waits up to a sample for its partner, and its pop
takes four DCO edges to reach the lane. From the lane's side about 6 to 7 of
the 8 words are therefore in use, and the headroom is 1 to 2 samples at
either rate. In the release 1.3 bench, one DCO held back 2.2 samples alone at
100 MHz (1.4 at 64 MHz) lost no word, but 3.6 samples (2.3 at 64 MHz) made
the other lane drop one and lose lock. A pair that comes 8 core cycles late
without a lock loss therefore needs both DCOs held back together, at either
rate. A pause of one lane alone of two samples or more is repaired by that
lane's counter reload and a relock (Counter reload), whether or not the other
lane drops words first.

The pairing of A and B samples can differ by one sample between starts,
because the two DCOs have unrelated phase. The notch removes the resulting
constant phase.

Bunch b of the core's turn T holds the pairs n = 16b to 16b+15, counted
from the pair with sample index equal to the turn offset setting (the
interface's ``TURN_OFFSET``) in the ADC counters. The ADC A turn that holds
that pair numbers the core's turn.

A relock resets the processing state as if the turns before R never
happened: mean phases, mode accumulators, the history, the pilot phase and
the LMS state start afresh, and the written-sample count is reloaded
(see Kick buffer). The core then sends zero kicks until the 16-turn history
has refilled.

Counter reload
--------------

A stopped DCO stops its lane's counters while the other lane's run on. A stop
of whole turns leaves the turn starts of the two lanes together, but any other
stop leaves them further apart than the 8-word FIFOs can hold, and the core
could not relock. The lane that stopped therefore moves its counters by the
samples it lost, which it measures against the other lane. It needs nothing
from the core, so a stop inside a disable, a lane reset or a core datapath
reset is repaired in the same way, and the core sends no request.

Each ADC lane registers its sample counter in Gray code (``count_gray``). The
other lane takes it through a two-flop synchronizer, converts it back to
binary and forms the distance, the other lane's count minus its own modulo
256, in every DCO cycle. Fifteen cycles after ``rst_n`` the lane keeps that
distance as its reference. Only ``rst_n`` resets the reload logic.

The distance holds still while both DCOs run, up to one sample. The Gray
count reaches the other lane within its 7.0 ns bound, which is shorter than
the 10 to 15.6 ns DCO period, so the synchronizer samples either the latest
count or the one before it. Which one depends on the phase of the two DCOs,
on the wire delay and on the period, so on a ramp from 100 to 64 MHz the
distance can step by one with no sample lost (a lane whose edges come 8 ns
after the other's, with 4 ns on the bus, is read two periods late at 100 MHz
and one period late below 83 MHz). The distance therefore has a dead band of
one sample around the reference, and a lane never moves for a change of one.
A pause of one sample is left as it is, and the pairs then stay within the
one sample that the pairing after ``rst_n`` allows anyway.

When a lane's DCO pauses, its registers stand still, and at the restart the
other lane's count has moved on by the samples lost. The distance then steps
by that number in one cycle. If, once it holds still in the next cycle, it
lies outside the band, the lane adds the slip, the distance minus the
reference as a signed number from -128 to 127, to its sample counter, and the
turn counter takes the carry. The first fresh count reaches the distance at
the third DCO edge after the restart, and the counters move at the fifth, so
the samples of the first four edges keep the old numbering. That is 40 ns at
100 MHz and 62.5 ns at 64 MHz (5.5 and 8.6 core cycles).

A lane whose DCO keeps running sees the distance fall by one every cycle
while the other is stopped, and later return in one step when the other lane
moves. It never acts on a fall, so a running lane is never moved. A slip that
comes one sample at a time, from two pauses of one sample, say, is taken once
the distance has stood two or more samples ahead of the reference for 8
cycles without falling. Only the lane that is behind sees it ahead, so the
other lane never follows.

.. list-table::
   :header-rows: 1

   * - Lane
     - Slip
     - Effect on its counters
   * - DCO paused for 100 periods
     - 100
     - 100 samples ahead, in step with the other lane again
   * - DCO paused for 200 periods
     - -56
     - 56 samples back, in step with the other lane again
   * - DCO paused for whole turns (1024 periods)
     - 0
     - none, the turn counter stays behind by the turns lost
   * - DCO paused for one period
     - inside the band
     - none, one sample behind
   * - DCO running, the other lane's DCO paused
     - none
     - none
   * - DCO running, lane disabled or in a lane reset
     - none
     - none

When both DCOs pause with overlap, the lane that runs again first measures
against a count that may still be stopped, and the lane that runs again last
measures against a running one. Its move leaves the two lanes in step, within
one sample, whatever the first one did. The samples of the overlap are lost
to both lanes, as in a pause of both DCOs together. In the relock that follows, each pair
holds samples that the two ADCs took within one sample of each other. The
first word written after a reload has its gap bit set, so that a core still
tracking the old numbering loses lock at once, and ``ADCA_RELOADS`` or
``ADCB_RELOADS`` counts the reload.

After the later of the two DCOs runs again, the core is locked within 3
turns at either rate. The lane moves its counters within 5 DCO edges, and the
core loses lock at its gap word if it had not already. The hunting core locks
at the next pair of turn starts, which the two lanes now write within one
sample of each other, at most a turn later, and relocks at the pair with
sample index ``TURN_OFFSET``, less than a turn after that.

The Gray count of a lane jumps when it reloads, so the other lane can read a
wrong count for one cycle. A wrong count shows as a step followed by another
step, and a lane acts only on a distance that holds still after its step.
A lane's own reload steps its distance two cycles later, and that step is
passed over, since with the other DCO still stopped the distance falls out
of the band right after it, which would start another reload.

Two limits remain:

- The words of the first four edges after a restart carry the old numbering.
  A locked core can pair them before the gap word arrives, so the last turn
  it closes can hold up to four pairs taken the lost samples apart. With
  ``TURN_OFFSET`` 0, a pause of a whole number of turns plus 2 to 6 samples
  that ends just after the lane's old numbering passes a turn start can give
  a lock pair from such a word and a relock that the gap word ends, and
  ``RELOCKS`` then counts two.
- The dead band holds for a distance read within one sample. Where the other
  lane's count lands within the synchronizer's window, the count read after
  a pause of two samples can be one, and the lane then waits the 8 cycles of
  the slow rule.

Release 1.3 asked for a reload from the core, when one FIFO stayed empty for
8 core cycles while the other held a word. A stop shorter than that time-out
was never repaired, a core datapath reset could clear a waiting request, and
a stop inside a disable or a lane reset was never seen. The count of cycles
with one FIFO empty was shared by both lanes, so a lane held back a few
samples at 64 MHz drew a storm of requests with a slip of 0.

Processing
==========

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat16`` clamps to -32768..32767 and
``sat14`` to -8192..8191. Sums inside one step are exact, so the order in
which the lanes produce the terms never changes a result. Complex values are
pairs (re, im). Wrapping sums are taken modulo 2^16 (or 2^32 where stated).

Fixed tables
------------

- Demodulation, i = 0..15: ``C[i] = round(2047 cos(2 pi i/16))``,
  ``S[i] = round(-2047 sin(2 pi i/16))`` (12-bit).
- Mode twiddles, k = 0..15: ``W[k] = (round(16384 cos(2 pi k/16)),
  round(-16384 sin(2 pi k/16)))`` (Q1.14). ``W^(mb)`` means ``W[(m b) mod
  16]`` and ``W^(-mb)`` means ``W[(-m b) mod 16]``.
- Pilot phasor, j = 0..63: ``U[j] = (round(16384 cos(2 pi j/64)),
  round(16384 sin(2 pi j/64)))``.
- CORDIC angles, i = 0..11: ``A[i] = round(atan(2^-i) 65536 / (2 pi))``.

Here round() rounds halves away from zero. Angles are 16 bits, with 2^16 for
a full turn of 360 degrees.

Phase detector
--------------

For each bucket b of turn T, with a[i] and r[i] its 16 ADC A and ADC B
samples (14-bit signed):

1. ``Ia = sum a[i] C[i]``, ``Qa = sum a[i] S[i]``, and ``Ir``, ``Qr`` alike
   from r (30-bit exact sums).
2. Each pair is taken to 18 bits: ``x = Ia >>> 12``, ``y = Qa >>> 12``.
3. CORDIC vectoring on (x, y), in 21-bit arithmetic. If x < 0, then
   ``x, y = -x, -y`` and ``z = 32768``, else ``z = 0``. For i = 0 to 11: if
   ``y < 0``, then ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``,
   else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``. The result is
   z modulo 2^16.
4. ``phase(b) = za - zr`` modulo 2^16, as a signed 16-bit angle.

A bucket in which any of the 32 samples has its overrange bit set is
flagged. A flagged bucket counts once in the overrange counter.

Mean phase and deviation
------------------------

A bunch sitting near 180 degrees must not wrap between +179 and -179
degrees. Each bunch therefore keeps a mean phase ``M(b)`` of 28 bits (16
integer and 12 fraction bits), and only the deviation enters the modes:

- ``d(b) = phase(b) - M(b)[27:12]`` modulo 2^16, signed.
- ``M(b) = M(b) + (d(b) << (12 - K))`` modulo 2^28, with K the interface's
  ``MEAN_SHIFT`` (0 to 12, reset value 10, a time constant of 1024 turns,
  far below the synchrotron frequency).
- In the relock turn R, ``M(b) = phase(b) << 12`` and ``d(b) = 0``, flagged
  or not.
- For a flagged bucket in a later turn, ``d(b) = 0`` and M(b) is kept.

Mode transform
--------------

For each turn T and mode m = 0..15:
``acc_T(m) = sum over b of ((d(b) W^(mb).re) >>> 18, (d(b) W^(mb).im) >>> 18)``,
each part a wrapping 16-bit sum. Each term is at most 2^11 in size, so the
sum wraps only for mode 0 with all sixteen deviations at -32768.

Mode filter and gain
--------------------

The filter has 16 complex taps h(k), k = 0..15 (Q1.14), from the interface's
``FIR_TAP`` registers. Complex taps let a filter pass one synchrotron
sideband and not its mirror, so that a gain can turn a mode's phase. The
default taps (h(0) = 1, h(1) = -1) give a notch at the revolution line. For
every turn T:

- ``y_T(m) = sat16((sum over k of h(k) acc_(T-k)(m)) >>> 14)``, an exact
  complex sum. Turns before R count as zero.
- ``u_T(m) = sat16(((G(m) y_T(m)) >>> 12) + p_T(m))``, part by part, with
  G(m) the mode's gain (Q3.12) and p_T(m) the pilot phasor.

With ``CTRL.adaptive`` clear, G(m) is the ``GAIN`` register of mode m. With
it set, G(m) is the LMS gain of mode m as it stood before turn T's update.

Pilot
-----

The pilot phase ``phi`` is one 16-bit accumulator, zero in turn R. For
every turn T:

- the sweep count ``s_T = (T - R) >> DWELL``, the point ``q_T = s_T mod 16``
  and the half ``h_T = (s_T >> 4) mod 2``;
- for the eight modes with ``m[3] = h_T``, the phasor ``p_T(m) = (PILOT_AMP
  U[j].re >>> 14, PILOT_AMP U[j].im >>> 14)``, with ``j = (phi + 4096
  m^2)[15:10]``; the quadratic term spreads the pilot over the bunches rather
  than into bunch 0 alone;
- ``p_T(m) = 0`` for the other eight modes, and for every mode when
  ``CTRL.pilot`` is clear;
- then ``phi = phi + PILOT_FREQ + (q_T - 8) PILOT_STEP`` modulo 2^16.

The halves take turns by whole sweeps of the 16 points. Modes 0 to 7 carry
the pilot in the first sweep after a relock, modes 8 to 15 in the second, and
so on. With ``DWELL`` 4 a sweep lasts 256 turns.

The halves keep a mode and its mirror from carrying the pilot together. The
kick is real, so its content in acc(m) is proportional to ``u(m) +
conj(u(16-m))``. The term ``4096 m^2`` is the same for m and 16-m, so a
pilot on both would be a standing wave holding the +w rotation (mode m's
sideband) and the -w rotation (mode 16-m's sideband) at equal size. The LMS
samples a mode only every 16 turns, where the -w rotation does not average
out, and with a plain resonator plant the estimates missed by up to 100%.
With one of the two driven, acc(m) sees the +w rotation alone, and acc(16-m)
only its conjugate. Modes 0 and 8 are their own mirrors. Their accumulators
are real, so their pilot always holds both rotations, and their estimate
update differs (see Correlation and LMS).

Inverse transform and kick
--------------------------

``kick_(T+1)(b) = sat16((sum over m of Re(u_T(m) W^(-mb))) >>> 18)``, an
exact sum, with ``Re(u W) = u.re W.re - u.im W.im``. Sample i of bucket b
is ``sat14((kick_(T+1)(b) SHAPE[i]) >>> 16)``, with SHAPE the interface's
16-entry shape table (signed, Q1.14). These 256 samples are the kick of turn
T+1.

The kick of turn T+1 is zero in every sample unless all of these hold:

- turn T is at least R + 15, so that the history holds 16 turns since R;
- ``CTRL.feedback`` is set.

A turn whose kick followed these rules is *active*.

Correlation and LMS
-------------------

At the end of every turn T whose kick (computed from turn T-1, with
``p_(T-1)``) was active and had ``CTRL.pilot`` set, both in the copy taken at
the start of turn T, for all m:

- ``CORR(m, q_(T-1)) += ((acc_T(m) conj(p_(T-1)(m))) >>> 14)``, part by
  part, each a wrapping 32-bit sum in the pilot RAM.

In the same turns, with ``CTRL.lms`` set and ``q_(T-1)`` not 0, mode
``mu = T mod 16`` updates its transfer estimate H (Q1.14, zero after relock).
With ``p = p_(T-1)(mu)``:

- for mu other than 0 and 8, ``e = acc_T(mu) - sat16((H p) >>> 14)``, part
  by part, then ``H = sat16(H + ((e conj(p)) >>> (14 + MU_SHIFT)))``;
- for mu = 0 and 8, ``e = acc_T(mu) - (sat16((H p).re >>> 13), 0)``, then
  ``H = sat16(H + ((e conj(p)) >>> (15 + MU_SHIFT)))``;
- with ``CTRL.adaptive`` set, ``G(mu) = sat16(((-GAIN_SCALE) conj(H)) >>> 14)``,
  taking effect from the kick of turn T+2.

``CTRL.lms``, ``CTRL.adaptive``, ``MU_SHIFT`` and ``GAIN_SCALE`` come from the
copy taken at the start of turn T+1, as for the rest of the tail.

Note that the correlation pairs the accumulators of turn T with the pilot
of the kick that plays during turn T, so H is the beam's answer one turn
later, turned back by one pilot step. No mode updates in the first dwell of a
sweep (``q_(T-1)`` = 0), because the beam is then still settling from the
jump back to point 0 and, in the half just driven, from the pilot's start.
The correlations run in those turns too.

Each update of a driven mode takes the fraction ``PILOT_AMP^2 / 2^(28 +
MU_SHIFT)`` of the estimate's error away (0.75 for a ``PILOT_AMP`` of 14189
and a ``MU_SHIFT`` of 0), and a mode updates once every 16 turns of its
half. A mode of the other half has a zero phasor, so its estimate and gain
stand still.

The accumulators of modes 0 and 8 are real, since their twiddles are, and
the pilot's answer there is ``2 Re(H p)``. We predict exactly that, and
halve the step to keep the same loop gain. Each update then corrects only the part of
the error in line with the pilot, and the part in quadrature is corrected as
the pilot turns between updates. The pilot phase must therefore move by
other than a multiple of 180 degrees in 16 turns, which means that the
phase step of the point (``PILOT_FREQ + (q - 8) PILOT_STEP``) must not be a
multiple of 2048. Otherwise the quadrature part of the error never shrinks.
With ``DWELL`` 0 a half lasts 16 turns, so the updates of a mode come 32
turns apart, and the step must not be a multiple of 1024.

After a relock the LMS gains start as the ``GAIN`` registers.

Estimate accuracy
~~~~~~~~~~~~~~~~~

The plant's transfer H(m) at the pilot frequency is the ratio
``acc_T(m) / p_(T-1)(m)`` that the beam settles to under a pilot of fixed
frequency on mode m alone. For a plain resonator plant, in which mode m's
state follows ``z_m(T) = a_m z_m(T-1) + c_m x_m(T-1)``, with ``x_m(K)`` mode
m's content of kick turn K (the mean DAC code of each bucket, transformed
like the accumulators) and the bunch phases carrying ``Re(z_m e^(2 pi j m b /
16))``, it is

``H(m) = 16384 (R_m(w) + conj(R_(16-m)(-w))) / 2``, with
``R_m(w) = c_m k e^(-jw) / (1 - a_m e^(-jw))``,

where ``w = 2 pi PILOT_FREQ / 65536`` and ``k = mean(SHAPE) / 2^21`` is the
kick content per unit of pilot. A mode without a resonator has ``c = 0``.

With every ``GAIN`` zero, ``CTRL`` at 0x7 (feedback, pilot and LMS, not
adaptive), ``PILOT_AMP`` 14189, ``PILOT_FREQ`` an odd multiple of 1024,
``PILOT_STEP`` 0, ``DWELL`` 4 and ``MU_SHIFT`` 0, resonators with ``|a_m|``
at most 0.95 and no other beam motion, ``|LMS_H(m) - H(m)|`` is at most
``0.02 |H(m)| + 16``, in LSB of Q1.14. This holds for every mode, resonant
or not, at every turn from 128 turns after the start of a sweep that drives
mode m to the end of the sweep after it. The first such window after a relock is turns
R+128 to R+511 for modes 0 to 7, and R+384 to R+767 for modes 8 to 15. The
reference model's check, with resonators on modes 0, 3, 5, 8 and 13, stays
within 11 LSB (model figure, runs: Pilot estimate).

With a larger ``MU_SHIFT`` the estimate averages over more updates and needs
more sweeps to settle, and the start of each half weighs more on it.

Settings
--------

The scalar settings (``CTRL``, ``DAC_OFFSET``, ``TURN_OFFSET``,
``LMS_CONFIG``, ``PILOT_AMP``, ``PILOT_FREQ``, ``PILOT_STEP``,
``GAIN_SCALE``) are staged when written, and the core takes a copy of all of
them when it pops the first pair of each turn. Each use reads the copy that
stands when it runs, which the schedule fixes as follows:

- the mean phases of turn T use the copy taken at the start of turn T;
- the tail of turn T, which is everything after bunch 15's deviation (the
  newest tap, the gain, the pilot phasor and phase step, the inverse
  transform, the shape, the correlation and the LMS), uses the copy taken at
  the start of turn T+1, since the tail always starts after that pop;
- the DAC start position is computed from the copy taken at each turn start.

A change of the copied ``TURN_OFFSET`` moves the turn boundaries, so the core
then relocks.

The tables (``FIR_TAP``, ``GAIN``, ``SHAPE``) are used as they stand when
read. They act only on the kicks, never on the state, so a write to one of
them can change part of one kick turn. The older taps of turn T are summed
during turn T, and the rest after it, so every kick turn computed from a turn
that starts after the write uses the new values.

If the lanes stop at the end of a turn, that turn's tail runs with the copy
taken at its own start. It is still the tail of kick turn T+1, with its own
kick buffer, history slot and pilot job, although the first pair of turn
T+1, which sets them otherwise, never comes.

The first pair of turn T+1 can also come late without a lock loss, when both
DCOs are held back together for a few samples. The turn is then closed when
bunch 15's deviation arrives, and the core counts it as over: the pilot job
of the kick turn starts with that deviation, and a flag on the ungated core
clock, set by that early start and cleared by the next turn start or a
relock, keeps the late turn start from starting a second job. The pilot
phase therefore steps once a core turn however late the pair comes.

The older taps' enables still follow the turn count since the relock, so
in the first 16 turns after a relock a pair that comes after the older taps
of its turn have started enables tap k one turn late. The tap left out is
the one that reaches back to the relock turn, whose history slot holds only
zeros, since every deviation of the relock turn is zero. No kick changes,
so the tap is left as it is (tap k enabled once the count plus the closed
turn reaches k would be the fix). Release 1.3 tried that fix on the spares,
where it missed setup by 6.6 ns at the slow corner.

Release 1.2 differs in the pilot job: a late pair that came between the
early job's start and the tail's start started a second job, which stepped
the pilot phase twice.

Kick buffer and DAC lane
========================

Kick turn T+1 is written into the kick buffer of its parity, ``u_kick_ram0``
for even turns and ``u_kick_ram1`` for odd ones, in bunch order with bunch 0
first. The 16 samples of a bucket are written in 16 consecutive core cycles.
A bucket is *published* when its first sample is written: the writer never
stalls within a bucket and writes faster than the DAC reads, so in steady
operation the reader cannot overtake it. A core datapath reset stops the
writer at once, though, and can leave the rest of a published bucket
unwritten, with the samples of kick turn T-1 still in the buffer (release
1.4 played them). The DAC lane therefore checks every sample, not only the
first of a bucket.

The written-sample count P is a 13-bit count, ``P = 256 (T+1) + n`` modulo
8192, where n is the number of samples of kick turn T+1 written. It crosses
to the DAC lane in Gray code. Sample k of the DAC lane's turn tau is written
when ``(P - (256 tau + k)) mod 8192`` lies in 1..4095, and a bucket is
covered when its first sample is written. The DAC lane also takes the turn
field B = P[12:8] that it sees when the kick-valid flag rises, and a turn
tau with ``(tau - B) mod 32`` above 15 counts as an invalid buffer. Without
this, the reload of P at a relock would cover kick turn R, whose buffer
still holds samples from before the relock.

The count steps once a core cycle while the writer runs, so each step must
reach the DAC lane's synchronizer before the next one, within one core period
(7.27 ns), as for the FIFO pointers. A sample read in the DAC cycle right
after its bucket was covered has gained T_DCO - T_CORE on the writer for
each sample since (2.7 ns at 100 MHz), so the spread of the count bus's
delays must stay below that for sample 1 to be seen as written in that
case. Where it is not seen, the sample and the rest of its bucket go out as
zeros and count as an underrun, so this costs kicks, never a stale
sample.

At each relock, and after any reset of the core datapath or the DAC lane,
the kick buffer is invalidated: the core clears the kick-valid flag and
waits for its acknowledgement from the DAC lane. After a relock it then
loads P with ``256 (R+1)``. After a DAC lane reset alone P keeps counting,
since it still matches the turns written. The core sets the flag again two
core cycles later if it is locked, and otherwise only at the next relock.
Without the flag every bucket counts as not covered.

After its own reset the DAC lane reads nothing until the first copy of S
and the enable reaches it from the core, a few ADCA_DCO cycles after its
release. It then reads on, but covers no bucket of the kick turn in
progress, which may have been placed with an S that the core has since
replaced. Up to the next kick turn boundary it sends zeros, and each bucket
that it starts counts once as an underrun if the lane is enabled. From that
boundary it takes S and the enable at every boundary as usual.

A lock loss does not clear the flag at once, because the kick turns
published before it are still due and must play out (unless ADC A's
counters have moved, as below). P then stands still,
and about 16 turns later its turn field would cover the DAC lane's turns
again, so the core clears the flag 2047 core cycles after a lock loss unless
a relock comes first, and sets it again only at the next relock. The last
published kick turn ends at most D + 255 samples after the loss (about 1100
core cycles at 64 MHz), and P cannot cover a turn again until 15 turns after
it (5280 core cycles at 100 MHz). From the loss to the next relock the DAC
therefore sends the published kicks and then zero kicks, which count as
underruns.

The DAC lane numbers its turns tau by the ADC A turn counter. The first
sample of kick turn tau leaves the DAC pins D ADCA_DCO periods after the
rising edge that captured, at the ADC A pins, the last sample of the core's
turn tau-1, and the other 255 samples follow one per period. In the ADC A
counters that edge is ``256 tau + TURN_OFFSET - 1``, so sample k of kick turn
tau is launched at the edge whose count is ``256 tau + S + k`` with
``S = TURN_OFFSET - 1 + D``. The DAC lane starts its read pipeline early by
its own depth. For each bucket it checks coverage before its first sample is
read. A bucket that is not covered, or whose kick buffer is invalid, is sent
as 16 zero samples and counts once in the underrun counter. Each later
sample is checked as it is read, and a sample not yet written is sent as
zero with the rest of its bucket, which then counts once. A zero kick is
code 0 on the pins.

When ADC A's counters move at a counter reload, the read position follows
them at the next edge, back as well as forward. The kicks around the moved
position were either launched before the pause or belong to another kick
turn than the beam's, so from the first sample at the moved position the
DAC lane sends zeros, counting one underrun for the bucket it lands in and
one for each bucket it starts after that, until it has seen the kick-valid
flag low. The core drops the flag at the relock, or 2047 core cycles after
the lock loss, and the kicks come back with the relock's first kick turn.
The samples already in the read pipeline at the move still go out from the
old position. For example, at 100 MHz a pause of ADC A of 200 periods
slips its count by 200, which the lane takes as 56 samples back.

The DAC offset is set in core cycles (``DAC_OFFSET``), because the
pickup-to-kicker budget is a time. At every turn start the core measures the
length of the turn just ended in core cycles, between the pops of the first
pairs of the two turns (the pairs at ``TURN_OFFSET``). From the newest
length L1 and the one before it L2 it takes the expected length

    E = L1 + max(0, L1 - L2) + floor(L1 / 64) + 1

and computes ``D = min(255, max(8, floor(DAC_OFFSET 256 / E)))``. After a
relock E is 352 until the first measured turn, and the first measured turn,
which has no L2, gives ``E = L1 + floor(L1 / 64) + 1``. S, 9 bits, crosses
by handshake. The DAC lane takes a new S when it reads sample 255 of a kick
turn, and applies it from the next kick turn on. A smaller S places that
next kick turn d samples earlier, so its first d samples, whose slots have
passed, are not sent. A larger S leaves a gap of zero samples, which are
not counted as underruns.

The latency is D periods of ADCA_DCO, the periods of the D samples that
follow the capture of bunch 15's last sample. It stays within
``DAC_OFFSET`` core cycles as long as E is at least the turn length L_W over
those D samples, since ``D L_W / 256`` core cycles is then at most
``DAC_OFFSET L_W / E``. The three terms added to L1 cover the ways in which
L_W can exceed it:

- L1 counts whole core cycles between two pops and can be up to one cycle
  short of the turn. The 1 covers that, so at a steady rate the kick leaves
  1 to 2 cycles plus L1/64 of a turn early, about 1.6% of ``DAC_OFFSET``.
- While the rate falls, the turns grow by some s core cycles a turn. The
  middle of the D samples lies half a turn plus D/2 samples after the
  middle of the newest turn, so ``L_W = L1 + s (0.5 + D/512)``, which is
  at most ``L1 + s``. On a steady slope L1 - L2 is s, which covers it.
- At the start of a falling slope the step is not yet seen, or only in
  part. If the slope starts a fraction u of a turn before the end of the
  newest turn, L1 - L2 is ``s u^2 / 2``, and E falls short of L_W by at most
  ``s (u - u^2 + D/512)``, which is largest at u = 0.5: ``s (0.25 +
  D/512)``. In the ramp from 100 to 64 MHz over 20 turns the period grows by
  about 0.28 ns a turn, so s is at most 10 core cycles, and the shortfall at
  most 3.4 cycles at 100 MHz (D 46), against 5 from ``floor(L1 / 64)``. At
  lower rates L1 / 64 grows faster than the shortfall (3.7 against 8 at
  64 MHz, D 29), and it also covers the rounding of L2 in the step.

While the rate rises, L1 is longer than the coming turns, which only makes
the kick early. The floor in D adds up to one more sample of margin.

The two ports of one kick buffer never meet on one word: the writer fills
buffer (T+1) mod 2 while the reader plays buffer T mod 2 or later.

Lanes and schedule
==================

A complex multiply-accumulate lane (``cmac_lane``) computes per cycle either
one complex product, or two real-by-complex products, or two real parts of
complex products, with four 16 by 16 multipliers and a two-cycle pipeline.
``NUM_LANES`` lanes (2 to 4) are shared by the lane scheduler
(``lane_scheduler``) between the mode transform, the filter, the gain, the
inverse transform and the pilot. The scheduler grants requests by fixed
priority, latency-critical work first: bunch 15's mode transform, the newest
tap, the gain and bunch 0's inverse transform, then the other inverse
transform terms, the older taps, the pilot and the LMS.

.. list-table:: Lane work per turn
   :header-rows: 1

   * - Work
     - Operations
     - Lane cycles
   * - Mode transform
     - 256 real by complex
     - 128
   * - FIR, 16 complex taps
     - 256 complex
     - 256
   * - Gain
     - 16 complex
     - 16
   * - Inverse transform
     - 256 real parts
     - 128
   * - Pilot phasors
     - 16 real by complex
     - 8
   * - Correlation and LMS
     - 16 + 3 complex
     - 19
   * - Total
     -
     - 555

At 2, 3 and 4 lanes this is about 278, 185 and 139 cycles of work a turn,
against 352 core cycles at 100 MHz sampling and 550 at 64 MHz. The busy
count is higher than the work alone, because the older taps take at most
one history read a cycle and the bunches arrive spread over the turn. A
unit-level run with all 16 taps set was busy 335 cycles at 2 lanes and 313
at 3 or 4 (estimate, from a testbench of the chain alone). The accumulator
RAM takes one read-modify-write per cycle, so the mode transform uses 16 of
the 22 core cycles between bunches at 100 MHz.

``NUM_LANES`` is 2. Synthesis at 3 lanes gave 72,217 cells and at 2 lanes
63,517 (runs: Size and lanes), and 2 is the count nearest the planned
31,000 that still meets the turn and the latency: the tail then streams two
modes every three cycles, and bucket 0's first sample is written 36 core
cycles after bunch 15's deviation, against 28 at 3 lanes.

Latency
=======

The latency runs from the capture of bunch 15's last sample at the ADC A pins
to the launch of bunch 0's first kick sample at the DAC pins. It must stay
within 64 core cycles at every sampling rate from 64 to 100 MHz. With
``DAC_OFFSET`` at 64 the DAC launches bunch 0 at most 64 core cycles after
that capture, so the design is on time when bucket 0 is published early
enough for the written count to cross and the first sample to be read.
Otherwise bucket 0 goes out as a zero kick and counts as an underrun.

.. list-table:: Latency budget in core cycles (estimate, before layout)
   :header-rows: 1

   * - Stage
     - 100 MHz
     - 64 MHz
   * - ADC capture flop and FIFO write (2 DCO cycles)
     - 3
     - 4
   * - Pointer synchronizer and pop
     - 3
     - 3
   * - Bucket sums close
     - 2
     - 2
   * - CORDIC, 3 iterations a cycle, and phase difference
     - 6
     - 6
   * - Mean phase and deviation
     - 1
     - 1
   * - Bunch 15 mode transform, 16 read-modify-writes
     - 18
     - 18
   * - Newest tap, gain and pilot, streamed by mode
     - 6
     - 6
   * - Bunch 0 inverse transform, shape and first write
     - 4
     - 4
   * - Written count crossing, registered read, DAC flop (5 DCO cycles)
     - 7
     - 11
   * - Total
     - 50
     - 55

The bench measures the latency at the pins at 64 and 100 MHz and prints
``FIGURE kick_latency_cycles``, and the scheduler's busy cycles as
``FIGURE update_cycles``.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content and address
   * - ``u_acc_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``acc(m)`` at address m, {im, re}; port A reads, port B writes
   * - ``u_hist_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``acc_T(m)`` at address {T[3:0], m}; port A reads, port B writes
   * - ``u_kick_ram0``, ``u_kick_ram1``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - kick sample 16b+i at address 16b+i; port A writes on CORE, port B
       reads on ADCA_DCO
   * - ``u_model_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - H(m) and the LMS gain G(m) at address m, ``p_(T-1)(m)`` at 16+m
   * - ``u_pilot_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``CORR(m, q)`` at address 16m+q, {im, re}

Each macro stands behind a wrapper with its read data registered at once in
flops at the macro's pins. The clock to output is about 5.3 ns at the slow
corner, so a read leaves about 1.3 ns of the 7.27 ns period for the logic
behind it, and this is the critical path. BIST inputs are tied off, A_DLY and
B_DLY are tied to 1, and the macros are disabled while ``scan_en`` is high.

The two-port macros have no conflict handling. The accumulator RAM is read
for mode m of bunch b at least 22 core cycles after it was written for
bunch b-1, and the history RAM is written for turn T only after its reads
for turn T are done, so neither meets one address on both ports. The kick
buffers are covered above. After a relock the accumulator RAM is not read
for bunch 0, whose sums start from zero.

Port budgets
============

The figures below are from the kit's slow-corner Liberty (1.08 V, 125 C)
and are estimates until the layout is timed.

ADC lanes
---------

ADC data changes 1.2 to 4.5 ns after each DCO rising edge and is captured
on the next rising edge, 10 ns later. The input pad (sg13g2_IOPadIn) takes
0.13 ns for a rising and 0.68 ns for a falling edge, and the DCO passes
through the same pad type. Counting from the DCO pad, the data has

- a setup margin of 10 - 4.5 - 0.3 (uncertainty) = 5.2 ns, plus the DCO tree
  insertion, less the flop's setup time, and
- a hold margin of 1.2 - 0.05 = 1.15 ns, less the DCO tree insertion and
  the flop's hold time.

Hold binds, so each DCO drives a small tree of its own lane, and the capture
flops sit within 100 um of their pads. The spread of data-minus-DCO arrival
across one lane's capture flops must stay within 0.6 ns. Since the pad alone
differs by 0.55 ns between rise and fall, the spread is taken per transition
(rising data bits against each other, and falling against falling), with the
ADC's edge rate given by ``set_input_transition``.

DAC and status lanes
--------------------

DAC data is launched on the ADCA_DCO rising edge from flops on the east
branch, and DAC_CLK leaves through an inverter on the same leaf, so the
DAC_CLK rising edge comes half a period (5 ns) after the launch edge. Data
must be valid 4.0 ns before that edge. Both leave through sg13g2_IOPadOut30mA,
which takes about 3.9 ns into 8 pF, so the pads cancel and the setup margin
is 5 - 4.0 = 1.0 ns, less the flop's clock-to-output beyond the inverter's
(about 0.3 ns) and 5% OCV on the two pads (about 0.4 ns): about 0.3 ns. The
hold margin is about 4.5 ns. The data-to-clock skew at the pads must stay
within 0.8 ns, and the clock path is made to lag the data a little so the
setup side keeps its margin.

The status lane is built the same way on CTL_CLK. STS_CLK rises 10 ns after
the launch edge, which leaves about 5 ns of setup margin.

The DAC launch flops sit on the east branch of ADCA_DCO, about 1 ns after
the ADC A capture flops on the west branch. They are listed as an offset
group for sign-off's port-register band, and the west branch stays short.

Control lane
------------

Control data changes 1.5 to 5.0 ns after each CTL_CLK edge. Data launched on
the rising edge is captured on the falling edge and the other way round, so
each capture has 10 - 5.0 - 0.6 = 4.4 ns of setup margin and 1.5 - 0.05 =
1.45 ns of hold margin before the pad and tree delays.

Scan shift
----------

In ``shift`` the tester's inputs change 5 to 15 ns after ``core_clk`` rises at
the pin, and outputs must be valid 10 ns before the next rising edge, with no
hold requirement. At 40 ns this leaves 25 ns for each input path and 30 ns
for each output path.

SRAM read path
--------------

The macros' clock to output is about 5.3 ns at the slow corner. The read data
flop sits at the macro's pins, so the path from the clock edge to that flop
takes 5.3 ns plus a short wire and the flop's setup, within 7.27 - 0.22
(uncertainty) = 7.05 ns. This leaves about 1.3 ns, and no logic may stand
between a macro output and its flop.

Power
=====

Release 1.1's workload takes 95.72 mW at the typical corner (run 39 of the
run records): 29.24 mW in the pads, which the board's 8 pF loads set, and
66.48 mW in the core. Release 1.2 gates the clocks of the register banks
that load rarely, so that their flops and the leaves of the tree above them
no longer take every edge. The figures below come from run 39's power report
on its final layout and from the activity that the report was computed
with, read by ``doc/power_plan.py``.

.. list-table:: Core power of release 1.1's workload (run 39, typical corner)
   :header-rows: 1

   * - Group
     - mW
     - Where
   * - Flops
     - 39.72
     - DSP chain 24.22, phase detector 7.35, register file 2.72, ADC FIFOs
       1.29, control and status 1.78, other units 2.36
   * - Clock network
     - 17.46
     - CORE 13.73, ADCA_DCO 2.53, CTL_CLK 0.79, ADCB_DCO 0.41
   * - SRAMs
     - 5.37
     - the kick RAMs 2.23, the DSP chain's four macros 3.15
   * - Logic
     - 3.94
     -

A flop that holds still costs about 5.2 uW at 137.5 MHz, almost all of it
internal power on its clock pin: the pilot bank's 544 flops move on less
than 0.1% of cycles and take 2.82 mW. The data follows only where a bank
loads. Gating reaches a flop's clock-pin power and the leaves of the CORE
tree above it, which hold about two thirds of that tree. The busy datapath
(the lanes, the accumulators and the tail's pipeline) loads on most cycles
and is left alone.

Gated banks
-----------

A bank is gated when it loads under one enable and has about eight flops or
more. Its gate is the ``clock_gate`` wrapper (sg13g2_lgcp_1, with
``scan_en`` ANDed with ``scan_mode`` ORed into the enable, so that every flop
shifts in scan and no gate opens on ``scan_en`` in use). The
gate also stays open while the bank's reset is asserted. The flops are held
in reset then anyway, and the open gate lets a simulator apply a reset that
was asserted from power-up, which it otherwise sees only on a clock edge.
The enable comes from a flop or a short cone, because the gate's latch
closes at the root's edge, a subtree earlier than the flops. Every
synchronous clear of a bank (a relock, a turn without the pilot, the start
of the turn's older taps) is part of its gate's enable. The flops behind a gate
take the new value on every gated edge, so the recirculation multiplexers
are gone, except in the staged settings, whose fields share one gate.

.. list-table:: Gated banks (flops and power from run 39)
   :header-rows: 1

   * - Bank
     - Gates
     - Flops
     - Enable
     - mW in run 39
   * - Mode filter older sums
     - 16
     - 1056
     - the mode's last older-tap result, or the turn's older start
     - 5.94
   * - Mode filter fetch queue and running sum
     - 5
     - 236
     - a push into the entry; a result or a relock
     - 1.33
   * - Pilot bank
     - 8
     - 544
     - the pair's phasor result, or a turn without the pilot
     - 2.82
   * - Pilot job registers, phase and turn count
     - 9
     - 328
     - the job state that loads each bank; the turn's step; the tail start
     - 1.72
   * - Inverse transform mode bank
     - 17
     - 533
     - the mode's filtered value
     - 2.69
   * - Phase detector mean and deviation
     - 17
     - 482
     - the bunch's deviation; the angle's valid
     - 2.57
   * - CORDIC stages, both vectors
     - 10
     - 448
     - the stage's valid
     - 2.53
   * - Register file write stage, settings and counters
     - 7
     - 343
     - a write; the turn start; the counted event
     - 2.01
   * - Request and response FIFO entries
     - 6
     - 312
     - a write into the entry (request entries on CTL_CLK)
     - 0.99

These 95 gates serve 4,282 flops, 48% of the 9,005, which took 22.59 mW in
run 39. Their values move on less than 1% of cycles in the workload (twice
the toggle rate of each bank's busiest bit, which bounds the load duty from
below). The CORDIC stages and the deviation registers load once a bucket,
on 4.5% to 9% of cycles, and the other banks once a turn or once a mode, so
nearly all of the 22.59 mW is clock power. The sum of bunch 0 in the
inverse transform shares the mode bank's valid on a 17th gate. Together with the register file's 48 table
gates, which serve 1,280 flops, 143 gates serve 5,562 of the 9,005 flops
(61.8%).

Not gated
---------

- The ADC capture flops, the synchronizers, the lane counters, the DAC lane
  and the control lane's DDR capture, whose timing at the pins and lane
  spreads a gate would move.
- The ADC FIFO entries. Each loads on one DCO cycle in eight, so a gate
  would save about 0.8 mW, and a gate stage on the short west branch takes
  about 0.12 ns from the ADC hold margin or the capture-to-entry hop (design
  review P5).
- The lanes' operands, products and results, the accumulators and the
  tail's pipeline, which load on most cycles.
- Banks under about eight flops, where the gate and its leaf cost more than
  they save.
- Units as a whole. Once the banks are gated, the tree above a unit ends at
  its gates, a few buffers for each unit, so a second gate near the root
  would save tens of microwatts and add a gate level to balance.

Expected saving and goal
------------------------

If a gated flop keeps only its leakage and its data pins' internal power,
the flops save about 20 mW (90% of 22.59 mW). The CORE leaves above the
gated flops carry about 5 mW of the tree's 13.73 mW (4,282 of about 7,400
CORE sinks, at two thirds of the tree). The gates cost about 3 uW each, or
0.3 mW. This puts the core at about 42 mW, an estimate on the typical
corner's Liberty. The goal in the level's configuration is the core power
of the workload, ``power_mw - pad_power_mw``, at most 48.0 mW, which leaves
a quarter of the estimated saving as margin and is tighter than 80% of
66.48 mW (53.2 mW). The SRAMs' Liberty charges nothing to an enabled macro
that neither reads nor writes, so no credit is taken there (design review
P4), and their 5.37 mW rests on that Liberty and is an estimate.

Floorplan
=========

The die is square. The floorplan script derives its side from the netlist
that placement starts from, with every flop counted at its scan twin, the
clock gates and the spare clusters in, no repair yet, and the SRAMs. It
takes the larger of two sides: the one that gives a 53% starting
utilization of the core outside the keep-out, and the one that the pad ring
needs. The side is rounded up to a whole micron, the width of a pad site,
and must stay within the die-area goal of 6,250,000 um2, a side of 2500 um.
Where the 53% side passes 2500 um, the die takes 2500 um and the start
rises. The floorplan script and the floorplan check both fail a start more
than 1.5 points from 53%.

The core is a square with a 400 um notch for the keep-out (the 360 um of the
keep-out that lie inside the core's edge and a 40 um margin). Outside the
core lie, on each side, 40 um for the core supply ring, the 180 um deep
pads, the 70 um bond pad and the 70 um seal-ring margin, 360 um in all. For
cells and SRAMs of area A, the 53% side is therefore
sqrt(A / 0.53 + 0.16 mm2) + 720 um.

On release 1.2's netlist the standard cells take 1.024 mm2 once every
register has become its scan twin, the 42 spare clusters 0.010 mm2 and the
six SRAMs 0.494 mm2, so 1.528 mm2 in all. The 53% side is 2464.6 um, so the
die is 2465 um and the script computes a start of 53.2%. The floorplan
check reads 52.2% on the placed layout, because it counts only the cells of
the netlist that are still there, and placement and repair take out about
4,000 of the netlist's buffers and inverters. Releases 1.0 and 1.1 were
built on a 2480 um die (run 24), and the gates' removed recirculation
multiplexers more than pay for the gates and the spares.

Release 1.4 holds release 1.2's 2465 um side, so that the pad ring, the
keep-out, the SRAM places, the spare grid and the power grid stay as they
are. Its netlist takes 1.022 mm2 of standard cells and the 42 spare
clusters 0.010 mm2, for which the 53% side would be 2463.3 um, so the script
computes a start of 53.1%. Its first netlist (commit 2c2bb70) took 1.036
mm2, which would have given 2470.8 um and a start of 53.6%, still within the
check's band.

The pad ring needs less. The south edge, the busiest, holds 22 pads and two
1 um fillers in 1762 um, which gives a side of 2402 um, and the east edge
holds its 17 pads in 1360 um below the 400 um beside the keep-out. The pads
between which the kit needs a gap get a 1 um filler there, not a whole
80 um slot.

Spare cells
-----------

Spare cells let a later functional change be made in the metal layers
alone. About 1% of the standard-cell area that placement starts from is
spread over the core in clusters on a regular grid, with a finer grid over
the phase detector and the DSP chain's tail (mode filter, pilot LMS, inverse
transform and kick path), where the open items of release 1.1's function
lie. Every cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kit cell
     - Connection
   * - ``hold``, ``flop``
     - ``sg13g2_dfrbpq_1``
     - clock from the cluster's gate and data tied low. Both resets are
       tied asserted, so both flops read 0, and the output of ``hold``
       drives the gate's enable.
   * - ``gate``
     - ``sg13g2_lgcp_1``
     - clock from the ``CORE`` net at the ``core_clk`` pad, enable from ``hold``
   * - ``nand``, ``nor``, ``and``, ``or``, ``xor``
     - two-input gates (``*2_1``)
     - inputs tied, output open
   * - ``mux``
     - ``sg13g2_mux2_1``
     - inputs tied, output open
   * - ``inv0``, ``inv1``, ``buf0``, ``buf1``
     - ``sg13g2_inv_1``, ``sg13g2_buf_2``
     - input tied, output open
   * - ``low0``, ``low1``, ``high``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the cluster's own ties, at most eight pins each

A cluster's cells are named ``spare_N_`` and the cell's name above, its
nets ``spare_N_zero0``, ``spare_N_zero1``, ``spare_N_one``,
``spare_N_enable`` and ``spare_N_clock``, so that no net shares a cell's
name, which netlist readers refuse. The flops and the gate stand in
one row, the other cells in the row above, about 33 um wide in all.

The clock gate is a level of the ``CORE`` tree like every other gate, so the
spare flops are timed endpoints of ``CORE`` (design review P1). They never
toggle, because the gate stays shut. We hold its enable low with the
``hold`` flop rather than with a tie cell, because the timer takes a tied
enable for a constant and stops the clock at the gate. The spare flops are
then clocked by nothing in timing, and neither the early sign-off run nor
the timer's check for unconstrained endpoints reports it (the data pins are
tied as well). The flow's check of the placed design therefore also fails on
any register clock pin without a clock. To use a cluster, a metal change
ties the gate's enable and the flops' resets to ``high`` and takes the
inputs it needs off the ties.

The spare stage places the clusters after the power grid and before global
placement, and holds them there (FIRM). It finds where the logic will lie
from a trial global placement, whose places it drops again. The clusters
stand on a square grid over the core, one at the middle of each window of
one pitch in which the trial placed cells on at least a quarter of the area.
Where at least half of a window's registers belong to the phase detector or
to the processing tail (mode filter, pilot LMS, inverse transform with its
kick writer, and kick control), each quarter of the window gets a cluster of
its own instead. The stage takes the coarsest pitch, in 10 um steps, that
gives the planned number of clusters on legal rows at least 50 um inside the
core's edge, where the lane cells go, and drops the extra clusters where the
trial placed the fewest cells. The floorplan counts the same number of
clusters, so the start includes them. On release 1.2's netlist the pitch is
330 um, with 165 um over the phase detector and the tail, and 34 of the 42
clusters lie on the finer grid.

From release 1.4 on, the stage holds release 1.2's 42 places instead of
searching, so that the grid does not move while the logic changes a little
(``flow/spare_places.tcl``, written by ``flow/spare_places.py`` from release
1.2's spare-stage layout). On release 1.4's first netlist the search would
have taken a 350 um pitch and 43 clusters.

Spare flops are plain flops, since the scan swap runs before the spare
stage, and they stay out of the scan chains. Scan stitching and the
floorplan check leave out every instance named ``spare_*``, and the check
counts every other flop, scan twin or not, as one that belongs in a chain.
The spare-cell table in the integration notes lists each cluster's place
and cells, and the cells that a metal change has used.

Release 1.3 used cluster 25 for the pilot job's flag, by a metal change on
release 1.2's layout. Release 1.4 has that flag in its RTL, so every cluster
is free again.

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Pads
     - Edges
     - Reason
   * - Core VDD and VSS, one pair each
     - west, south, east
     - static IR drop of the core within 3%
   * - I/O VDD and VSS, one pair each
     - every edge
     - the I/O supply of the edge's pads
   * - I/O VDD and VSS, a second pair
     - east
     - the DAC lane's 15 outputs switch together into 8 pF each
   * - I/O VDD and VSS, a second pair
     - north
     - the status lane's 5 outputs and the 2 scan outputs switch together

The west edge, which only receives, has one I/O supply pair.

Pad order
---------

North and south edges run from west to east, east and west edges from
south to north. Every I/O supply pad has a 1 um filler on both sides. The
kit's DRC deck finds contacts 0.17 um apart (Cnt.b) where the right edge of
an I/O VDD pad abuts any pad but an output, and TopVia2 1.0 um apart (TV2.b)
where two VDD or I/O VDD pads abut. The 1 um filler, the kit's narrowest,
clears both on a test ring (run 11 in the run records). The 400 um beside
the keep-out on the north and east edges hold only I/O supply pads, since
any other pad there would need a wire across the keep-out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - West
     - VSS, VDD, ``adca_or``, ``adca_data[0]`` to ``[6]``, ``adca_dco``,
       ``adca_data[7]`` to ``[13]``, then one I/O supply pair
   * - South
     - VDD, VSS, ``adcb_or``, ``adcb_data[0]`` to ``[6]``, ``adcb_dco``,
       ``adcb_data[7]`` to ``[13]``, ``core_clk``, ``rst_n``, then one I/O
       supply pair
   * - East
     - VSS, VDD, ``dac_data[0]`` to ``[6]``, ``dac_clk``, ``dac_data[7]`` to
       ``[13]``, then two I/O supply pairs beside the keep-out
   * - North
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_mode``, ``scan_en``,
       ``scan_out[0]``, ``scan_out[1]``, ``ctl_data[0]``, ``ctl_data[1]``,
       ``ctl_clk``, ``ctl_data[2]``, ``ctl_data[3]``, ``sts_data[0]``,
       ``sts_data[1]``, ``sts_clk``, ``sts_data[2]``, ``sts_data[3]``, then two
       I/O supply pairs beside the keep-out

Each lane stands together with its clock in the middle, so that its spread
and skew stay small. Core supply pairs stand on the west, south and east
edges.

Macros and keep-out
-------------------

The keep-out is a 400 um square whose north-east corner is the inner
north-east corner of the pad ring. The core is an L shape around it, with no
rows in it, a placement blockage and routing blockages on Metal1 to
TopMetal1. Each SRAM pair faces its pins (bottom edge, Metal2) into a
160 um channel that holds its logic: the upper macro stands R0 and the lower
one is mirrored (MX). Model and pilot RAMs sit in the north-west,
accumulator and history RAMs in the centre-west, and the kick RAMs in the
east, centred on the DAC pads. A 140 um column along the west edge is kept
for the ADC A lane and a 100 um column along the east edge for the DAC
launch flops. The ADC capture flops, the control capture flops, the DAC and
status launch flops and the forwarding inverters are placed beside their
pads before global placement.

Power grid
----------

The core ring and straps use TopMetal1 and TopMetal2, fed only from the
core supply pads. The kit's technology LEF makes TopMetal1 vertical and
TopMetal2 horizontal, and the grid follows it. The VDD and VSS rings are
10 um wide on both layers and stand 5 um apart, because the kit asks for
5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(its recommended rule TM2.bR). TopMetal1 straps are 4 um on a 120 um pitch
and TopMetal2 straps 10 um on a 120 um pitch. Metal5 straps
(3 um on a 20 um pitch) cross each SRAM's Metal4 supply pins, and Metal1
follows the rows. Signals route on Metal1 to TopMetal1; TopMetal2 carries
supply only, and its straps may cross the keep-out.
