==============
Size and lanes
==============

The first synthesis at full size, with three lanes, came to 72,217 cells
and 9,208 registers, against the plan's estimate of 31,000. The largest
units were the lane scheduler with its three lanes (26,603 cells at the
first count), the phase detector (14,094) and the mode filter (6,046).

We then ran the bench at two lanes. Every run that passed at three lanes
passed at two, at 100 MHz, at 64 MHz and over the ramp, with the busy
maximum at 237 cycles and the latency at the pins at 64 core cycles, the
DAC offset. Two lanes came to 63,517 cells, the count nearest 31,000 that
still meets both targets, so ``NUM_LANES`` is 2.

.. list-table:: Synthesis by unit, two lanes (synth_counts.txt)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - lane scheduler and two lanes
     - 17,998
     - 829
   * - phase detector
     - 14,965
     - 1,292
   * - mode filter
     - 7,518
     - 1,482
   * - inverse transform and kick writer
     - 5,824
     - 750
   * - pilot LMS (with its model RAM wrapper)
     - 6,001
     - 989
   * - register file
     - 4,789
     - 1,750
   * - FIFOs (ADC A, ADC B, request, response)
     - 2,517
     - 752
   * - control and status lanes
     - 1,148
     - 283
   * - DAC lane and kick control
     - 880
     - 188
   * - ADC lanes, responders, handshakes, clocks and resets
     - 583
     - 212
   * - mode transform
     - 474
     - 150
   * - pads and the rest
     - 820
     - 170
   * - total
     - 63,517
     - 8,847

Placement at three lanes (run 2) left the worst CORE path at -0.21 ns, in
the mode filter's older-tap sums (``older_re[9][7]``), within the 5% of the
period that the trial allowed. At two lanes (run 3) the worst CORE path met
with 0.19 ns, in a lane's result register, and the DAC outputs met with
0.21 ns. Hold before the clock tree was -0.61 ns, mostly into the SRAMs'
write data, which the tree and hold repair must take up.

Figures from synthesis alone rest on fanout-based wires and are
estimates. The placed figures come from the flow's own timing after
detailed placement.
