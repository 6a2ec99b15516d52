==============
Pilot estimate
==============

Weakness W1 said that the LMS estimate misses the plant's transfer when the
plant is a plain resonator. We first measured the miss in the reference
model, then changed the pilot and the update, and measured again. All
figures in the tables are model figures. The bench and synthesis figures at
the end come from the changed RTL.

Cause
=====

The pilot phasor of mode m uses ``j = (phi + 4096 m^2)[15:10]``, and
``4096 m^2`` is the same for m and 16-m. The kick is real, so in acc(m)'s
frame the pilot of such a pair is a standing wave: the +w rotation (mode
m's sideband) and the -w rotation (mode 16-m's sideband) at equal size. The
correlation over every turn averages the mirror term away, but the LMS
updates mode m only once every 16 turns. There the mirror term has turned by
``-32 w`` between updates, which is 180 degrees at ``PILOT_FREQ`` 5120 and
a whole turn at 6144, so it aliases instead of averaging out. At 6144 the
estimate of each mode in a resonant pair is off by about the size of its
transfer. The ``lms`` bench case hid this, since its plant had a zero at the
mirror frequency.

Fix
===

The change is in the model (``cbfb_model.py``) and in ``pilot_lms``, and
the specification gives it in Pilot and in Correlation and LMS:

- The sweep count ``s_T = (T - R) >> DWELL`` picks the half ``h_T = (s_T >>
  4) mod 2``, and only modes with ``m[3] = h_T`` get a phasor. The others
  get zero, so their estimates stand still. Modes 0 to 7 are driven in the
  first sweep after a relock and modes 8 to 15 in the next one.
- Modes 0 and 8 have real accumulators, so their prediction is
  ``(sat16((H p).re >>> 13), 0)`` and their shift is ``15 + MU_SHIFT``.
- No mode updates while ``q_(T-1)`` is 0. Without this rule the
  resonators' build-up at the start of each half pulled the estimate at
  ``MU_SHIFT`` 2 to 10% (mode 3) instead of 3.5%.

In the RTL the phasors of the other half are still computed and then written
to the phasor bank as zero. The lane schedule and the turn's timing do not
change. The turn counter grew from 19 to 20 bits so that ``h_T`` exists for
``DWELL`` 15.

Measurement
===========

The check ``PilotEstimateTest`` in ``model/test_cbfb_model.py`` closes the
loop of the model through five resonators: modes 3 and 13 both resonant at
their own sideband (tune 0.08, pole radius 0.95), mode 5 without its mirror
(tune 0.075, radius 0.9), and modes 0 and 8. The ADC A samples carry noise
of 1.5 LSB. ``GAIN`` is zero, ``CTRL`` is 0x7, ``PILOT_AMP`` is 14189,
``PILOT_STEP`` is 0 and ``DWELL`` is 4. The figure is the worst
``|LMS_H(m) - H(m)|`` in the windows that the specification bounds (from
128 turns into a sweep that drives mode m to the end of the next sweep),
taken over the last 512-turn cycle of the run, in LSB of Q1.14 and as a
share of ``|H(m)|``. ``|H|`` is 1271 LSB for modes 3 and 13 at
``PILOT_FREQ`` 5120, 503 for mode 5, 58 for mode 11, 555 for mode 0 and
649 for mode 8.

After the change, from the repository root::

  python3 -c "import model.test_cbfb_model as t; print(t.estimate_errors(t.resonator_plants(), mu_shift=0))"

Before the change, with the model of commit 07bc309 loaded first::

  git show 07bc309:model/cbfb_model.py > /tmp/before/cbfb_model.py
  python3 -c "import sys; sys.path.insert(0, '/tmp/before'); import cbfb_model; import model.test_cbfb_model as t; print(t.estimate_errors(t.resonator_plants(), mu_shift=0))"

The other rows change the arguments as the first column says
(``pilot_freq=6144``, ``mu_shift=2, cycles=4`` and so on).

.. list-table:: Worst estimate error, model figures, LSB (share of the transfer)
   :header-rows: 1

   * - Arguments
     - Model
     - Modes 3 and 13
     - Mode 5
     - Mode 11
     - Modes 0 and 8
     - Other modes
   * - ``mu_shift=0``
     - before
     - 772 (61%)
     - 45 (9.0%)
     - 309
     - 395 (61%)
     - 10
   * -
     - after
     - 10.5 (0.8%)
     - 9.0 (1.8%)
     - 10.7
     - 7.9 (1.4%)
     - 11
   * - ``mu_shift=0, pilot_freq=6144``
     - before
     - 725 (101%)
     - 60 (17%)
     - 347
     - 553 (100%)
     - 8
   * -
     - after
     - 9.3 (1.3%)
     - 8.4 (2.5%)
     - 7.4
     - 533 (97%)
     - 10
   * - ``mu_shift=2, cycles=4``
     - before
     - 134 (11%)
     - 9.4 (1.9%)
     - 57
     - 71 (11%)
     - 6
   * -
     - after
     - 47 (3.7%)
     - 8.0 (1.6%)
     - 7.5
     - 20 (3.1%)
     - 6
   * - ``mu_shift=4, cycles=16``
     - before
     - 46 (3.6%)
     - 11 (2.2%)
     - 26
     - 31 (5.0%)
     - 16
   * -
     - after
     - 62 (4.9%)
     - 17 (3.3%)
     - 18
     - 47 (7.3%)
     - 18
   * - ``mu_shift=4, cycles=16, pilot_freq=6144``
     - before
     - 726 (101%)
     - 72 (21%)
     - 334
     - 554 (103%)
     - 13
   * -
     - after
     - 25 (3.5%)
     - 11 (3.2%)
     - 15
     - 524 (145%)
     - 14

At ``MU_SHIFT`` 0 every mode is now within the specification's bound of 2%
of ``|H|`` plus 16 LSB, the largest error being 11 LSB. That bound is the one
``PilotEstimateTest`` checks. We also ran 80 random plants (1, 2, 4 or 16
resonant modes, radii 0.8 to 0.95, tunes within 0.02 of the pilot, random
complex taps) at ``PILOT_FREQ`` 3072, 5120 and 7168 through the same loop.
The largest excess over 2% of ``|H|`` was 12.7 LSB, on a mode without a
resonator. That study was a scratch script and is not kept.

At 6144 modes 0 and 8 stay wrong, as the specification says they must. The
pilot turns by 180 degrees between their updates, so the quadrature part of
their error is never seen. At ``MU_SHIFT`` 4 and 5120 the old design's
alias flips sign at every update and the small step averages it, so the old
figures there are good. The new ones are a little worse, because 16 updates
a half are too few to settle the start of each half fully. ``MU_SHIFT`` 4
with ``DWELL`` 4 is the reset value, so a larger ``DWELL`` is the better
choice at that step.

Bench and synthesis
===================

``signoff run signoff/cbfb_chip.toml --only design,bench --out
build/signoff_bench -j 4`` passed all 12 bench runs, with the regenerated
cases (``workload``, ``lms``, ``setting_change`` and ``saturation`` changed)::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        18 of 18 items passed, 245 s
  figures: bench_update_cycles=237 bench_kick_latency_cycles=64 bench_ramp_kick_latency_cycles=63.93

The ``lms`` case now uses mode 4, since mode 12 is not driven in the
case's first sweep. It read ``LMS_H(4) = (482, 647), target (492, 655),
error 10 and 8 of 20``.

The bench's ``lms_resonator`` case (resonators on modes 3 and 13, pole
radius 0.95, ``PILOT_FREQ`` 5120, ``DWELL`` 4, ``MU_SHIFT`` 0, read back at
R+450, inside the first window of both halves) checks the specification's
bound with the transfer computed from the plant. Before the change, an
earlier form of the case (pole radius 0.975, read back at turn 256) missed by
34% in mode 3 and 108% in mode 13, and the bench failed. After it, the same
sign-off bench run gave::

  LMS_H(3) = (0.0488, -0.0043), plant transfer (0.0489, -0.0036), error 11.0 LSB, bound 32.1 LSB
  LMS_H(13) = (-0.0124, -0.0366), plant transfer (-0.0124, -0.0370), error 7.0 LSB, bound 28.8 LSB

``make synth`` gave 64,706 cells, against 62,984 for commit 07bc309
synthesized in the same build folder. ``pilot_lms`` grew from 4,779 to
4,996 cells and from 924 to 926 registers. The rest of the difference
comes from synthesis choosing its effort 2 build this time (effort 3 rated
0.4% worse), where it chose effort 3 for 07bc309, and it is spread over
units that did not change (the phase detector alone grew by 678 cells). The
estimated miss of the clock was 0.58 ns after the change and 0.60 ns
before it, on the same reset path from the pad. The layout and the rest of
sign-off were not run.
