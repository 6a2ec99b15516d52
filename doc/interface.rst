==============================
Malachite-CBFB interface
==============================

This document gives everything that is seen at the pins and in the
registers. The processing behind it is in the specification (Malachite-CBFB
specification, sections Processing and Kick buffer and DAC lane).

Pins
====

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Function
   * - ``adca_dco``
     - in
     - west
     - ADCA_DCO
     - ADC A data clock, 64 to 100 MHz
   * - ``adca_data[13:0]``, ``adca_or``
     - in
     - west
     - ADCA_DCO
     - beam pickup sample (two's complement) and overrange
   * - ``adcb_dco``
     - in
     - south
     - ADCB_DCO
     - ADC B data clock
   * - ``adcb_data[13:0]``, ``adcb_or``
     - in
     - south
     - ADCB_DCO
     - RF reference sample and overrange
   * - ``core_clk``
     - in
     - south
     - CORE
     - 137.5 MHz core clock; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - none
     - chip reset, active low, asynchronous
   * - ``dac_clk``
     - out
     - east
     - DAC_CLK
     - ADCA_DCO inverted, forwarded
   * - ``dac_data[13:0]``
     - out
     - east
     - DAC_CLK
     - kick sample (two's complement)
   * - ``ctl_clk``
     - in
     - north
     - CTL_CLK
     - 50 MHz control clock
   * - ``ctl_data[3:0]``
     - in
     - north
     - CTL_CLK
     - control packets, DDR
   * - ``sts_clk``
     - out
     - north
     - STS_CLK
     - CTL_CLK inverted, forwarded
   * - ``sts_data[3:0]``
     - out
     - north
     - STS_CLK
     - status responses, SDR
   * - ``scan_mode``, ``scan_en``
     - in
     - north
     - CORE in shift
     - test mode and scan shift enable; tie low in use
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - north
     - CORE in shift
     - scan chain ends; ``scan_out`` is 0 while ``scan_mode`` is low

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Lane
     - Rule at the pins
   * - ADC A, ADC B
     - data changes 1.2 to 4.5 ns after each DCO rising edge and is captured
       on the next rising edge
   * - DAC
     - data valid from 4.0 ns before to 0.5 ns after each ``dac_clk`` rising
       edge, into 8 pF
   * - Control
     - data changes 1.5 to 5.0 ns after each ``ctl_clk`` edge
   * - Status
     - data valid from 4.0 ns before to 0.5 ns after each ``sts_clk`` rising
       edge, into 8 pF
   * - Scan shift
     - inputs change 5 to 15 ns after ``core_clk`` rises, outputs valid 10 ns
       before the next rising edge

The ADC sample counters start with ``rst_n``. When ``rst_n`` rises at least
1 ns before a rising edge of a DCO, the value at that lane's pins at the third
rising edge from there (two edges for the reset synchronizer) is sample 0, and
the value at each later rising edge is the next sample. The lane's own reset is
released an edge later, so its first capture after ``rst_n`` is sample 1, and
the first turn start that the core can lock to is that of turn 1. A lane reset
never moves this numbering. A kick sample is launched on a rising edge of
``adca_dco`` and is valid around the next rising edge of ``dac_clk``.

Test pins
---------

``scan_mode`` and ``scan_en`` belong to the tester and are tied low in use.
With ``scan_mode`` high every clock is taken from ``core_clk`` and every
reset comes straight from ``rst_n``, and ``scan_out`` carries the end of each
chain. With ``scan_mode`` low, ``scan_out`` is 0 in every cycle.

``scan_en`` shifts the chains while ``scan_mode`` is high, and the SRAMs then
take no access. While ``scan_mode`` is low, ``scan_en`` has no effect.

Control lane
============

Each ``ctl_clk`` cycle carries one byte. The nibble captured on a falling
edge is the byte's high nibble, and the nibble captured on the next rising
edge is its low nibble. Between packets the controller sends the idle byte
0x00. The deframer looks for the start byte 0xA5 and then takes the next
eight bytes as the rest of the packet, whatever they hold. Bytes other than
0xA5 outside a packet are ignored.

.. list-table:: Control packet, 9 bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0xA5, start
   * - 1
     - command: 0x01 write, 0x02 read, 0x03 soft reset
   * - 2, 3
     - address, high byte first
   * - 4 to 7
     - data, most significant byte first (zero for a read)
   * - 8
     - check code: CRC-8 over bytes 1 to 7, polynomial 0x07, initial value
       0x00, not reflected, no final XOR

A packet whose check code fails is dropped and counts in ``PKT_ERRORS``. A
packet with an unknown command, or a write to an address that is not a
read-write register, is dropped and counts in ``CMD_ERRORS``. A packet cut
short is completed by the bytes that follow it, so it fails its check code
(unless those bytes happen to give a valid code), and a start byte inside it
is not seen. While ``rst_n`` holds the control domain in reset, packets are
ignored.

A soft reset packet resets the parts whose bits are set in data[3:0]: bit 0
the core datapath, bit 1 the ADC A lane, bit 2 the ADC B lane and bit 3 the
DAC lane. The address is ignored. The resets are requested from the third
rising edge of ``ctl_clk`` after the one that captures the low nibble of the
check code byte, for 64 ``ctl_clk`` cycles. Each part enters reset at the
second rising edge of its own clock after the request starts (the third,
where the request meets an edge of that clock), and leaves reset at the
third rising edge of its own clock after the request ends (``core_clk`` for
the core datapath, the lane's DCO for an ADC lane and ``adca_dco`` for the
DAC lane). A part whose clock is stopped enters reset once its clock runs
again. A soft reset packet that arrives
while one is held adds its bits and restarts the 64 cycles. Writes and reads
are accepted during a soft reset (the register file is not reset by it).

The ADC FIFOs are held in reset with the core datapath. Each enters reset
when the core datapath does, and leaves reset at the second rising edge of
its lane's DCO after the core datapath has. A
lane writes each sample into its FIFO at the DCO rising edge after the one
that captured it. A write that finds the FIFO held in reset, including the
write at the edge at which the FIFO leaves reset, is dropped and counted in
``ADCA_GAPS`` or ``ADCB_GAPS``. A lane in its own reset captures nothing, and
its first capture after that reset is at the next DCO rising edge. An ADC
lane reset alone counts no word, since the lane's FIFO takes writes again
from the lane's release. For example, a core datapath reset alone at 100 MHz
sampling adds 129 to 131 to each counter: 128 for the 64 ``ctl_clk`` cycles,
one for the edge at which the FIFO leaves reset, and up to two more because
the core leaves reset an edge later than it enters it and the FIFO follows
it by up to two DCO periods. Where the request meets a ``core_clk`` edge and
the core enters reset an edge late, the count can be one lower. The same rule holds after ``rst_n``, with
the lane counting from the release of its own synchronizer.

A core datapath reset stops the kick writer at any core cycle, and the DAC
stops playing kicks. The buckets that the DAC lane has begun reading when it
sees the kick-valid flag fall, three ``adca_dco`` rising edges after the
reset, send their written samples, and every later bucket goes out as zeros
and counts once in ``DAC_UNDERRUNS``. No sample of an older kick turn is
sent. The kicks come back with the first kick turn after the relock that
follows the reset, as after any relock.

Requests cross to the core through a 4-word FIFO. A packet that finds the
FIFO full is dropped and counts in ``CMD_ERRORS``. The register file drains
it during a core datapath reset too, so the control lane's packet rate never
fills it.

Status lane
===========

Each ``sts_clk`` cycle carries one nibble. Between responses the nibble is
0x0. A read gives one response of 18 nibbles, most significant nibble of
each field first.

.. list-table:: Status response, 18 nibbles
   :header-rows: 1

   * - Nibbles
     - Content
   * - 0, 1
     - 0xA, 0x5, start
   * - 2, 3
     - result: 0x00 done, 0x01 time-out, 0x02 unmapped address, 0x03 core
       datapath in reset
   * - 4 to 7
     - address of the read
   * - 8 to 15
     - data (zero unless the result is 0x00)
   * - 16, 17
     - CRC-8 over the result, address and data bytes (7 bytes), as for the
       control lane

Only one read is outstanding at a time, because the status lane carries half
the control lane's bit rate. A read is pending from the check code byte of
its packet until the ``ctl_clk`` rising edge that launches the last nibble of
its response; a read whose check code byte is captured at that edge is
accepted. A read that
arrives while another is pending is dropped and counts in ``READ_DROPS``.
Writes and soft resets are never dropped for this reason. A read of a core
register (below 0x0120, or 0x0140 and above) is answered within 300
``ctl_clk`` cycles, and one of a DCO-domain counter either with its value or,
if that DCO does not answer within 1024 core cycles, with result 0x01.

Registers
=========

Registers are 32 bits wide, at byte addresses. Unused bits read 0 and
ignore writes. All counters wrap at 16 bits and are cleared only by
``rst_n``.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``CTRL``
     - [0] feedback, [1] pilot, [2] lms, [3] adaptive
     - 0x0
     - kick enable, pilot enable, LMS update enable, LMS gain in place of
       ``GAIN``
   * - 0x0004
     - ``DAC_OFFSET``
     - [9:0]
     - 64
     - pickup-to-kicker delay in core cycles
   * - 0x0008
     - ``TURN_OFFSET``
     - [7:0]
     - 0
     - ADC sample index of bunch 0's first sample
   * - 0x000C
     - ``LMS_CONFIG``
     - [3:0] MU_SHIFT, [7:4] DWELL, [11:8] MEAN_SHIFT
     - 0xA44
     - LMS step 2^-MU_SHIFT, 2^DWELL turns at each pilot point, mean phase
       time constant 2^MEAN_SHIFT turns (values above 12 act as 12)
   * - 0x0010
     - ``PILOT_AMP``
     - [15:0]
     - 0
     - pilot amplitude, signed
   * - 0x0014
     - ``PILOT_FREQ``
     - [15:0]
     - 0
     - pilot phase step per turn at point 8
   * - 0x0018
     - ``PILOT_STEP``
     - [15:0]
     - 0
     - phase step between pilot points
   * - 0x001C
     - ``GAIN_SCALE``
     - [15:0]
     - 0
     - LMS gain scale, signed Q1.14
   * - 0x0020
     - ``LANE_ENABLE``
     - [0] ADC A, [1] ADC B, [2] DAC
     - 0x7
     - a disabled ADC lane writes no words, a disabled DAC lane sends zero
       kicks without counting underruns
   * - 0x0040 + 4k
     - ``FIR_TAP`` k = 0..15
     - [31:16] im, [15:0] re
     - 0x4000 for k = 0, 0xC000 for k = 1, else 0
     - filter taps, Q1.14
   * - 0x0080 + 4m
     - ``GAIN`` m = 0..15
     - [31:16] im, [15:0] re
     - 0
     - mode gain, Q3.12
   * - 0x00C0 + 4i
     - ``SHAPE`` i = 0..15
     - [15:0]
     - 0x4000
     - kick shape over the bucket, Q1.14

``CTRL``, ``DAC_OFFSET``, ``TURN_OFFSET``, ``LMS_CONFIG``, ``PILOT_AMP``,
``PILOT_FREQ``, ``PILOT_STEP`` and ``GAIN_SCALE`` take effect at the next
turn start, as the specification's Settings section defines. ``FIR_TAP``,
``GAIN`` and ``SHAPE`` act from their next use, and from the second kick
turn after the write at the latest. ``LANE_ENABLE`` takes effect at each
lane's own turn boundary, as the next section gives. A read returns the value
last written, whether or not it has taken effect.

Lane enables
------------

Each bit of ``LANE_ENABLE`` crosses by handshake into the DCO domain of its
lane, and the lane takes the new value on one DCO rising edge of each turn,
its apply edge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Apply edge
     - From that edge on, when disabled
   * - ADC A, ADC B
     - the lane's DCO edge that captures sample 0 of a turn
     - the lane writes no sample into its FIFO
   * - DAC
     - the ``adca_dco`` edge four periods before the one that launches
       sample 0 of a kick turn (ADC A count ``256 tau + S - 4``, with S the
       start position of the specification's Kick buffer and DAC lane
       section)
     - every sample of the kick turn is code 0, and no underrun is counted

A DAC lane reset leaves the enable as written: the lane takes it, with the
start position, from the first copy that reaches it after its release, a few
``adca_dco`` cycles later, and sends zeros until then.

A write arrives on the ``ctl_clk`` rising edge that captures the low nibble
of its check code byte. It then takes two ``ctl_clk`` cycles to the request
FIFO, four to five core cycles through the FIFO and the write stage, and a
handshake that the core repeats without pause, once every four to six core
cycles plus four to six DCO cycles. With T_CTL, T_CORE and T_DCO the periods
of ``ctl_clk``, the core clock and the lane's DCO (``adca_dco`` for the DAC
lane), a write takes effect:

- at an apply edge that comes at least 2 T_CTL + 14 T_CORE + 13 T_DCO after
  it arrives;
- at the next one, a turn later, if it arrives less than 2 T_CTL + 5 T_CORE +
  3 T_DCO before that apply edge;
- at either of the two in between, as the clock phases fall.

.. list-table:: Window in which the turn is free
   :header-rows: 1

   * - DCO
     - Arrival before the apply edge
   * - 100 MHz
     - 106 to 272 ns (11 to 27 samples)
   * - 64 MHz
     - 123 to 345 ns (8 to 22 samples)

The upper limit allows each synchronizer one late cycle, which the RTL never
takes, so in simulation the turn changes within a narrower part of the
window. Only a write that arrives within the last 27 samples before an apply
edge can miss it.

An ADC lane that stops leaves the core's last whole turn T as the last turn
whose 256 pairs the core took. Kick turn T+1 is then the last one published,
and it plays the samples computed for it. Where the lane comes back within
a turn, as after a lane reset, the core relocks at the next turn start while
that kick turn may still play. The relock clears the kick-valid flag, so the
buckets of it that the DAC lane starts after it sees the flag fall go out as
zeros and count as underruns. The core loses lock 64 core cycles
after the lane's last word, and the kicks that follow go out as zero and
count as underruns, as after any lock loss. With ``TURN_OFFSET`` k, the
core's turn M runs from sample k of ADC turn M to sample k-1 of turn M+1, so
for a lane that writes no word from sample s of its turn N on:

.. list-table:: Last kick turn played after a lane stop
   :header-rows: 1

   * - Stop sample s
     - Last whole core turn
     - Last kick turn played
     - First kick turn sent as zeros
   * - s >= k (s = k is a stop on the core turn boundary)
     - N-1
     - N
     - N+1
   * - s < k
     - N-2
     - N-1
     - N

A disabled lane stops at s = 0, so kick turn N is the last one played if
``TURN_OFFSET`` is 0, and kick turn N-1 otherwise. The gap counter of a
disabled lane stays still.

A lane reset at sample s holds both sides of the lane's FIFO in reset, and
the words that the core has not popped by then are lost, up to three at
64 MHz. It therefore stops the lane at a sample s' from s-3 to s, as the
core clock's phase falls, and a reset at sample k to k+2 plays kick turn N
or N-1 as the table gives for s'.

A DCO that pauses for p periods (the Counter reload section) takes no sample
in them, and its lane writes the words of samples s to s+3 p samples late,
still in the old numbering, before its counters move and its next word
carries the gap bit. For the table, the lane stops at s+4, with one
difference. When a pause starts from sample k-3 to k, core turn N-1 ends
with up to four pairs taken p samples apart and closes p samples late. Kick
turn N-1 is then the last one played as computed. Kick turn N is published
late and its last bucket rests on those pairs: at 100 MHz its first buckets
go out as zeros and count as underruns, and at 64 MHz, where the DAC's
start position leaves more time, it can be played.

DAC_CLK stops with ADCA_DCO, so the kick samples whose slots fall inside a
pause of ADC A are lost. From the restart the DAC sends 8 samples from its
old position, until ADC A's reload has moved its position. From the moved
position on, whether the move was forward or back, it sends zeros until the
relock, counting one underrun for the bucket it lands in and one for each
bucket it starts after that, and the relock's first kick turn plays as after
any relock. It never sends a sample again that it sent before the pause. A
pause that moves no counter (one sample, or a whole number of turns) leaves
the DAC playing from its old position.

When both DCOs are paused at the same time, neither lane can measure the
samples of the overlap, so both lose them, as in a pause of both DCOs
together (Late turn starts). The lanes are in step again, within a sample,
but their numbering, and with it the DAC's position, stays behind the beam
by the overlap modulo a turn, and ``TURN_OFFSET`` must be written again to
put the bunches back.

An ADC lane enabled again writes from sample 0 of its turn M on, and the
core relocks at turn M. While the lane was off, the hunting core kept the
other lane's FIFO drained: a turn-start word that has waited 8 core cycles at
the head of a FIFO for the other lane's is dropped, as every other word is
while hunting. The lock pair is therefore sample 0 of
turn M in both lanes, whichever of them reaches the core first, and the
relock comes at its pair with sample index ``TURN_OFFSET`` for any turn
offset. ``RELOCKS`` counts one relock for the enable, and the kicks follow
the relock at M as the specification's Timebase and relock section gives. The
same holds after a DCO stop or a lane reset. The core never pairs a word
written before the lane went off with one written after it.

The other lane's FIFO fills, and its gap counter steps, in the stall before
the lock loss and behind each of its turn-start words that waits while the
lane is off. The FIFO holds 8 words, and the lane sees a pop four of its DCO
edges after it. A turn-start word shows at the core at most 3 core cycles
after it is written and waits 8. In the stall, the running lane's word that
pairs with the other lane's last word is popped at most one sample and 4 core
cycles after it is written. No pair is popped for the next 64 core cycles,
and the running lane's turn start then waits 8 more before the hunting core
drops it. The FIFO holds the 8 words after the popped one. With T_CORE and
T_DCO the periods of the core clock and the running lane's DCO, the running
lane drops at most:

.. list-table:: Words the running lane drops while the other lane is off
   :header-rows: 1

   * - Cause
     - Words
     - 100 MHz
     - 64 MHz
   * - The stall before the lock loss, once
     - floor(76 T_CORE / T_DCO) - 4
     - 51
     - 31
   * - Each later turn start that waits alone
     - floor(11 T_CORE / T_DCO) - 4, and not below 0
     - 3
     - 1

The figures are for T_CORE 7.2727 ns. The counter stays still from the
relock on.

Release 1.0 behaves differently, and parts of it exist. Its hunting core held
the other lane's turn-start word at the head of that lane's FIFO, which filled
and dropped words. The first pairing after the enable took that old word with
sample 0 of turn M, lost lock at the gap bit eight pairs later, and the core
relocked at turn M+1. With ``TURN_OFFSET`` below 8 the first pairing reached
its relock pair before the gap, so ``RELOCKS`` counted two relocks for the one
enable.

Release 1.0 can also play a stale kick turn. Its tail took the kick buffer
and the pilot job from the first pair of the next turn. When a lane stops
on the core turn boundary (s = k above), that pair never comes, and release
1.0 writes kick turn N into the buffer of kick turn N-1 and publishes it, so
the DAC plays the samples of kick turn N-2 for kick turn N. Stops at any
other sample play as the table gives.

For example, at 100 MHz with ``TURN_OFFSET`` 24, a write of 0x6 that arrives
300 ns before ADC A captures sample 0 of turn 61 stops ADC A from turn 61, and
kick turn 60 is the last one sent. A write of 0x7 that arrives 300 ns before
sample 0 of turn 64 starts the lane again from turn 64, and the core relocks
at turn 64 (turn 65 in release 1.0). A disabled DAC lane only silences the
kicks, so kick turns that the core publishes meanwhile are never counted as
underruns, and the lane plays normally from the kick turn at whose apply edge
it is enabled again.

Late turn starts
----------------

Both DCOs can pause together for a few periods without a lock loss, so that
the first pair of a turn reaches the core late. The pilot phase then still
steps once in every core turn, so the pilot point and its correlation stay
in step, and ``RELOCKS`` does not count the pause. The kicks are those of
the specification however late the pair comes, as long as lock holds (the
release 1.3 bench pauses both DCOs for 5 to 41 core cycles at both rates). One
DCO pausing alone for 2 samples or more loses lock, since its lane moves its
counters and the other lane may drop words, and the core relocks as the
Counter reload section gives.

Release 1.2 differs for a pair that comes after bunch 15's deviation and
before the tail of the turn starts, 1 to 3 core cycles after the deviation
(both DCOs held back about 6 to 8 core cycles): the pilot phase then stepped
twice in that turn, and the LMS update of that mode was wrong until its
dwell came round again.

Counter reload
--------------

Each ADC lane keeps its sample numbering in step with the other lane's by
itself. When one DCO pauses, the samples of the pause are lost and that
lane's counters stand still, while the other lane counts on. When the DCO
runs again, its lane measures the samples it lost against the other lane's
count and moves its own counters by them at its fifth DCO edge, so the
numbering is in step again, within one sample. Nothing has to be written,
and the same holds for a pause inside a lane reset, inside a disable or
across a core datapath reset. The lane whose DCO kept running is never
moved. A pause of one sample is left as it is, since the pairing after
``rst_n`` can already differ by one sample.

After the later of the two DCOs runs again, the core is locked within 3 turns
at either rate. ``RELOCKS`` counts one relock, and ``ADCA_RELOADS`` or
``ADCB_RELOADS`` counts one reload of the lane that paused for a pause that
lost 2 to 254 samples in its turn count (none for a whole number of turns,
and none for a pause of one sample). The kicks from the relock on are those
of the specification, and the kick latency is back to its steady value.
When both DCOs pause with overlap, each lane that lost samples against the
other counts a reload, and the lanes are in step once both run.

The samples that a lane takes in the four DCO edges after its restart still
carry the old numbering. A core that is still locked can pair them, so the
last turn it closes before its lock loss can hold up to four pairs taken the
lost samples apart. A locked ramp of both DCOs from 100 to 64 MHz moves no
counter and counts no relock.

In release 1.3 the core asked for a reload when one FIFO stayed empty for 8
core cycles while the other held a word. A pause shorter than that left the
pairs that many samples apart, a longer one that ended within a turn could
leave the core unlocked until ``rst_n``, a core datapath reset could clear a
waiting request, and a pause inside a disable or a lane reset was never
repaired. At 64 MHz one lane held back a few samples drew tens of requests a
microsecond.

Readback
--------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Domain
     - Meaning
   * - 0x0100
     - ``STATUS``
     - [0] locked, [1] history full, [2] kick valid, [3] core datapath in
       reset, [4] ADC A lane in reset, [5] ADC B lane in reset, [6] DAC lane
       in reset
     - CORE
     - live state
   * - 0x0104
     - ``TURN``
     - [4:0] turn T, [31:16] turns since relock (saturating)
     - CORE
     - core turn numbering
   * - 0x0108
     - ``TURN_LENGTH``
     - [9:0]
     - CORE
     - last measured turn length L in core cycles
   * - 0x010C
     - ``BUSY``
     - [15:0] last turn, [31:16] most since rst_n
     - CORE
     - core cycles in a turn in which any lane was granted
   * - 0x0110
     - ``READY``
     - [15:0] last turn, [31:16] most since rst_n
     - CORE
     - core cycles from the pop of the first pair of turn T+1 to the
       publication of bucket 0 of kick turn T+1
   * - 0x0114
     - ``RELOCKS``
     - [15:0]
     - CORE
     - relocks
   * - 0x0118
     - ``OVERRANGE``
     - [15:0]
     - CORE
     - flagged buckets
   * - 0x0120
     - ``PKT_ERRORS``
     - [15:0]
     - CTL_CLK
     - packets with a failed check code
   * - 0x0124
     - ``CMD_ERRORS``
     - [15:0]
     - CTL_CLK
     - packets with an unknown command, a write to a read-only address, or
       a full request FIFO
   * - 0x0128
     - ``READ_DROPS``
     - [15:0]
     - CTL_CLK
     - reads dropped while one was pending
   * - 0x0140
     - ``DAC_UNDERRUNS``
     - [15:0]
     - ADCA_DCO
     - buckets sent wholly or partly as zero because they were not covered
   * - 0x0144
     - ``ADCA_TURN``
     - [15:0]
     - ADCA_DCO
     - ADC A turn counter
   * - 0x0148
     - ``ADCB_TURN``
     - [15:0]
     - ADCB_DCO
     - ADC B turn counter
   * - 0x014C
     - ``ADCA_GAPS``
     - [15:0]
     - ADCA_DCO
     - ADC A words dropped at a full FIFO or while the FIFO is held in reset
   * - 0x0150
     - ``ADCB_GAPS``
     - [15:0]
     - ADCB_DCO
     - ADC B words dropped at a full FIFO or while the FIFO is held in reset
   * - 0x0154
     - ``ADCA_RELOADS``
     - [15:0]
     - ADCA_DCO
     - ADC A counter reloads, each after its DCO paused (Counter reload)
   * - 0x0158
     - ``ADCB_RELOADS``
     - [15:0]
     - ADCB_DCO
     - ADC B counter reloads, each after its DCO paused (Counter reload)
   * - 0x1000 + 8m
     - ``LMS_H`` m = 0..15
     - [31:16] im, [15:0] re
     - CORE, model RAM
     - transfer estimate H(m), Q1.14
   * - 0x1004 + 8m
     - ``LMS_GAIN`` m = 0..15
     - [31:16] im, [15:0] re
     - CORE, model RAM
     - LMS gain G(m), Q3.12
   * - 0x2000 + 8(16m + q)
     - ``CORR_RE`` m, q = 0..15
     - [31:0]
     - CORE, pilot RAM
     - real part of CORR(m, q)
   * - 0x2004 + 8(16m + q)
     - ``CORR_IM`` m, q = 0..15
     - [31:0]
     - CORE, pilot RAM
     - imaginary part of CORR(m, q)

A read of an address not in these tables returns result 0x02. A read of the
model or pilot RAM while the core datapath is in reset, or before its
relock sweep has ended, returns result 0x03.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to a scalar setting while the core uses it
     - the core keeps the copy it took at the turn start; the new value is
       used from the next turn start
   * - Two writes to one setting before a turn start
     - the last one is used
   * - A ``LANE_ENABLE`` write near a lane's turn boundary
     - it takes effect at that boundary or at the next one, as the window in
       the section Lane enables gives
   * - A write to a table while the core uses it
     - each use reads the value standing at that moment
   * - A read of a counter while it steps
     - the value before or after the step, never a mix of the two (the
       DCO-domain counters cross by handshake)
   * - A read of ``LMS_H``, ``LMS_GAIN`` or a correlation while the core
       updates it
     - the value before or after that turn's update; the real and imaginary
       parts of one correlation are two reads and can come from different
       turns
   * - Two reads back to back
     - the second is dropped if it arrives before the first response has
       left, and counts in ``READ_DROPS``
   * - A packet during a soft reset
     - accepted; a read of the model or pilot RAM during a core datapath
       reset returns result 0x03
   * - A packet during ``rst_n``
     - ignored
   * - A read of a counter in a stopped DCO domain
     - result 0x01 after 1024 core cycles; later reads of that domain also
       time out until its late acknowledgement has cleared, and the late
       data is discarded; reads of other registers are not held up
   * - Both ports of a two-port SRAM on one address
     - never happens; the order of the accesses is set by the schedule (see
       the specification's Memories section)
   * - The DAC reaching a bucket that is not published
     - 16 zero samples and one count in ``DAC_UNDERRUNS``, never a stale
       sample
   * - The DAC reaching a sample of a published bucket that is not yet
       written (the writer stopped inside the bucket by a core datapath
       reset)
     - that sample and the rest of the bucket as zeros, and one count in
       ``DAC_UNDERRUNS``, never a stale sample
