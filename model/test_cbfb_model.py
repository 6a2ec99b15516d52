"""Checks of the reference model against floating-point references."""

import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cbfb_model as cm  # noqa: E402

UNITS_PER_RADIAN = 65536 / (2 * math.pi)


def angle_error(value, reference):
    return (value - reference + 32768) % 65536 - 32768


def sinusoid(amplitude, phase, start=0):
    return [cm.round_away(amplitude * math.cos(2 * math.pi * (start + i) / 16 + phase))
            for i in range(16)]


def words(samples):
    return [s & 0x3FFF for s in samples]


class CordicTest(unittest.TestCase):

    def test_against_atan2(self):
        # After 12 iterations the residual is below atan(2^-11) (5.1 units) and
        # the 12 rounded angles add at most 6 more, so 8 units holds for
        # vectors large enough that shift truncation stays below one unit.
        rng = random.Random(11)
        for _ in range(20000):
            radius = rng.uniform(16000, 45000)
            angle = rng.uniform(-math.pi, math.pi)
            x = int(round(radius * math.cos(angle)))
            y = int(round(radius * math.sin(angle)))
            reference = math.atan2(y, x) * UNITS_PER_RADIAN
            self.assertLessEqual(abs(angle_error(cm.cordic_vector(x, y), reference)), 8)

    def test_small_vectors(self):
        rng = random.Random(12)
        for _ in range(20000):
            radius = rng.uniform(1000, 16000)
            angle = rng.uniform(-math.pi, math.pi)
            x = int(round(radius * math.cos(angle)))
            y = int(round(radius * math.sin(angle)))
            reference = math.atan2(y, x) * UNITS_PER_RADIAN
            self.assertLessEqual(abs(angle_error(cm.cordic_vector(x, y), reference)), 40)

    def test_axes(self):
        self.assertLessEqual(abs(angle_error(cm.cordic_vector(30000, 0), 0)), 8)
        self.assertLessEqual(abs(angle_error(cm.cordic_vector(0, 30000), 16384)), 8)
        self.assertLessEqual(abs(angle_error(cm.cordic_vector(-30000, 0), 32768)), 8)
        self.assertLessEqual(abs(angle_error(cm.cordic_vector(0, -30000), -16384)), 8)


class TableTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(cm.DEMOD_C[0], 2047)
        self.assertEqual(cm.DEMOD_S[4], -2047)
        self.assertEqual(cm.TWIDDLE[4], (0, -16384))
        self.assertEqual(cm.TWIDDLE[2], (11585, -11585))
        self.assertEqual(cm.PILOT_PHASOR[16], (0, 16384))
        self.assertEqual(cm.CORDIC_ANGLE[:3], [8192, 4836, 2555])

    def test_round_away(self):
        self.assertEqual(cm.round_away(2.5), 3)
        self.assertEqual(cm.round_away(-2.5), -3)
        self.assertEqual(cm.round_away(-2.4), -2)


class PhaseDetectorTest(unittest.TestCase):

    def test_phase_difference(self):
        rng = random.Random(21)
        for _ in range(2000):
            theta = rng.uniform(-math.pi, math.pi)
            offset = rng.uniform(-math.pi, math.pi)
            start = rng.randrange(256)
            beam = sinusoid(6000, theta + offset, start)
            reference = sinusoid(7000, theta, start)
            phase = cm.bucket_phase(beam, reference)
            self.assertLessEqual(abs(angle_error(phase, offset * UNITS_PER_RADIAN)), 20)


class TransformTest(unittest.TestCase):

    def test_mode_transform_against_dft(self):
        # Each of the 16 terms is floored (at most 1 low) and its twiddle is
        # rounded (at most 32768 * 0.5 / 2^18 off), so a part is within 17.
        model = cm.CoreModel(0, cm.Registers().tables())
        rng = random.Random(31)
        for _ in range(300):
            deviation = [rng.randint(-20000, 20000) for _ in range(16)]
            acc = model.mode_transform(deviation)
            for m in range(16):
                exact = sum(deviation[b] * cmath.exp(-2j * math.pi * m * b / 16)
                            for b in range(16)) / 16
                self.assertLessEqual(abs(acc[m][0] - exact.real), 17)
                self.assertLessEqual(abs(acc[m][1] - exact.imag), 17)

    def test_traveling_wave(self):
        model = cm.CoreModel(0, cm.Registers().tables())
        amplitude = 3000
        psi = 0.7
        deviation = [cm.round_away(amplitude * math.cos(2 * math.pi * 5 * b / 16 + psi))
                     for b in range(16)]
        acc = model.mode_transform(deviation)
        expected = amplitude / 2 * cmath.exp(1j * psi)
        self.assertLessEqual(abs(complex(*acc[5]) - expected), 20)
        self.assertLessEqual(abs(complex(*acc[11]) - expected.conjugate()), 20)
        self.assertLessEqual(abs(complex(*acc[4])), 20)

    def test_inverse_of_forward(self):
        # The forward error (17 a part, 24 in magnitude) spreads over 16 modes
        # and is divided by 16 again, plus the final floor.
        model = cm.CoreModel(0, cm.Registers().tables())
        tables = cm.Registers().tables()
        rng = random.Random(32)
        for _ in range(300):
            deviation = [rng.randint(-20000, 20000) for _ in range(16)]
            acc = model.mode_transform(deviation)
            kick, samples = model.inverse_transform(acc, tables)
            for b in range(16):
                self.assertLessEqual(abs(kick[b] - deviation[b] / 16), 25)
                for i in range(16):
                    self.assertEqual(samples[16 * b + i], kick[b] >> 2)

    def test_kick_saturation(self):
        model = cm.CoreModel(0, cm.Registers().tables())
        registers = cm.Registers()
        registers.write(cm.SHAPE, 0x7FFF)
        registers.write(cm.SHAPE + 4, 0x8000)
        output = []
        for m in range(16):
            twiddle = cm.TWIDDLE[(-m) % 16]
            output.append((32767 if twiddle[0] >= 0 else -32767,
                           -32767 if twiddle[1] >= 0 else 32767))
        kick, samples = model.inverse_transform(output, registers.tables())
        self.assertEqual(kick[1], 32767)
        self.assertEqual(samples[16], 8191)
        self.assertEqual(samples[17], -8192)
        self.assertEqual(samples[18], 8191)


def synthetic_turn(phases, reference_phase=0.3, amplitude=6000, turn_offset=0):
    beam = []
    reference = []
    for b in range(16):
        beam += sinusoid(amplitude, reference_phase + phases[b], turn_offset + 16 * b)
        reference += sinusoid(7000, reference_phase, turn_offset + 16 * b)
    return words(beam), words(reference)


class MeanPhaseTest(unittest.TestCase):

    def run_turns(self, phase_of_turn, turns, mean_shift=10):
        registers = cm.Registers()
        registers.write(cm.LMS_CONFIG, (mean_shift << 8) | 0x44)
        settings = registers.settings()
        tables = registers.tables()
        model = cm.CoreModel(0, tables)
        results = []
        for turn in range(turns):
            a_words, b_words = synthetic_turn(phase_of_turn(turn))
            results.append(model.process_turn(turn, a_words, b_words, settings,
                                              settings, tables))
        return results

    def test_wrap_at_180_degrees(self):
        # Bunches oscillate by 4 degrees about 179 degrees, so half of the
        # samples read as near -180. The deviations must stay near 4 degrees.
        amplitude = 4 / 180 * math.pi

        def phases(turn):
            return [math.radians(179) + amplitude * math.sin(0.5 * turn + b)
                    for b in range(16)]

        results = self.run_turns(phases, 40)
        crossed = any(r.phase[b] < 0 for r in results for b in range(16))
        self.assertTrue(crossed)
        limit = 2 * amplitude * UNITS_PER_RADIAN + 40
        for result in results:
            for b in range(16):
                self.assertLessEqual(abs(result.deviation[b]), limit)

    def test_constant_phase_gives_no_deviation(self):
        results = self.run_turns(lambda turn: [0.2 * b for b in range(16)], 20)
        self.assertEqual(results[0].deviation, [0] * 16)
        for result in results:
            self.assertEqual(result.acc, [(0, 0)] * 16)

    def test_flagged_bucket(self):
        registers = cm.Registers()
        settings = registers.settings()
        tables = registers.tables()
        model = cm.CoreModel(0, tables)
        a_words, b_words = synthetic_turn([0.0] * 16)
        model.process_turn(0, a_words, b_words, settings, settings, tables)
        mean_before = list(model.mean)
        a_words, b_words = synthetic_turn([0.1] * 16)
        a_words[16 * 3 + 5] |= 1 << 14
        result = model.process_turn(1, a_words, b_words, settings, settings, tables)
        self.assertTrue(result.flagged[3])
        self.assertEqual(result.deviation[3], 0)
        self.assertEqual(model.mean[3], mean_before[3])
        self.assertNotEqual(result.deviation[4], 0)
        self.assertEqual(model.overrange_count, 1)


class KickRuleTest(unittest.TestCase):

    def test_first_active_kick(self):
        registers = cm.Registers()
        registers.write(cm.CTRL, 0x1)
        registers.write(cm.GAIN + 4 * 2, 0x1000)
        settings = registers.settings()
        tables = registers.tables()
        relock = 3
        model = cm.CoreModel(relock, tables)
        active = []
        for turn in range(relock, relock + 20):
            phases = [0.05 * math.sin(0.9 * turn + 2 * math.pi * 2 * b / 16)
                      for b in range(16)]
            a_words, b_words = synthetic_turn(phases)
            result = model.process_turn(turn, a_words, b_words, settings, settings, tables)
            if result.kick_active:
                active.append(result.kick_turn)
            else:
                self.assertEqual(result.samples, [0] * 256)
        self.assertEqual(active[0], relock + 16)

    def test_schedule_copy_timing(self):
        schedule = cm.Schedule([(cm.CTRL, 0x1)], [(256 * 5 + 128, cm.CTRL, 0x3)])
        self.assertEqual(schedule.settings_at(256 * 5 + 7).ctrl, 0x1)
        self.assertEqual(schedule.settings_at(256 * 6 + 7).ctrl, 0x3)


class TurnOffsetTest(unittest.TestCase):

    def test_bucket_boundaries(self):
        # Overrange bits on the last sample of bunch 15 of turn 11 and on the
        # first sample of bunch 0 of turn 12, with turns starting at count 37.
        offset = 37
        schedule = cm.Schedule([(cm.TURN_OFFSET, offset)])
        length = 256 * 14
        adca = []
        adcb = []
        for n in range(length):
            adca.append(cm.round_away(6000 * math.cos(2 * math.pi * n / 16 + 0.5)) & 0x3FFF)
            adcb.append(cm.round_away(7000 * math.cos(2 * math.pi * n / 16)) & 0x3FFF)
        adca[256 * 12 + offset - 1] |= 1 << 14
        adca[256 * 12 + offset] |= 1 << 14
        _, results, model = cm.run(adca, adcb, schedule, 10, 12)
        self.assertEqual(model.overrange_count, 2)
        self.assertEqual([b for b in range(16) if results[1].flagged[b]], [15])
        self.assertEqual([b for b in range(16) if results[2].flagged[b]], [0])
        self.assertEqual(results[0].phase[0], results[0].phase[7])


class LmsTest(unittest.TestCase):

    def test_estimate_converges(self):
        # Feed accumulators that answer the pilot with a set transfer h and
        # check that each mode's estimate reaches it. With DWELL 1 the halves
        # of the modes take turns every 32 turns. The accumulators of modes 0
        # and 8 are real and hold both rotations.
        registers = cm.Registers()
        registers.write(cm.CTRL, 0x7)
        registers.write(cm.PILOT_AMP, 12000)
        registers.write(cm.PILOT_FREQ, 5 * 1024)
        registers.write(cm.LMS_CONFIG, 0xA10)
        settings = registers.settings()
        model = cm.CoreModel(0, registers.tables())
        transfer = complex(0.3, -0.2)
        model.previous_kick_active = True
        model.previous_kick_pilot = True
        for turn in range(16 * 40):
            point, phasors = model.pilot_phasors(turn, settings)
            model.previous_pilot = phasors
            model.previous_point = point
            acc = []
            for m in range(16):
                response = transfer * complex(*phasors[m])
                if m % 8 == 0:
                    response = 2 * response.real
                acc.append((int(round(response.real)), int(round(response.imag))))
            model.correlate(turn + 1, acc, settings)
        for m in range(16):
            estimate = complex(*model.transfer[m]) / 16384
            self.assertLess(abs(estimate - transfer), 0.002)

    def test_resonator_plant(self):
        # Modes 3 and 13 answer the kicks as resonators near the pilot, and
        # each estimate must come within the specification's bound of the
        # answer to its own mode's pilot term at turn 400, which lies in the
        # first window of both halves.
        registers = cm.Registers()
        registers.write(cm.CTRL, 0x7)
        registers.write(cm.PILOT_AMP, 14189)
        registers.write(cm.PILOT_FREQ, 5 * 1024)
        registers.write(cm.LMS_CONFIG, 0xA40)
        settings = registers.settings()
        tables = registers.tables()
        model = cm.CoreModel(0, tables)
        model.previous_kick_active = True
        model.previous_kick_pilot = True
        poles = {3: 0.95 * cmath.exp(2j * math.pi * 0.0768),
                 13: 0.95 * cmath.exp(2j * math.pi * 0.0715)}
        couplings = {3: 0.5 + 0.35j, 13: 0.45 - 0.4j}
        state = {3: 0j, 13: 0j}
        content = {3: 0j, 13: 0j}
        for turn in range(400):
            acc = [(0, 0)] * 16
            for m in (3, 13):
                answer = (state[m] + state[16 - m].conjugate()) / 2
                acc[m] = (cm.round_away(answer.real), cm.round_away(answer.imag))
            point, phasors = model.pilot_phasors(turn, settings)
            model.correlate(turn, acc, settings)
            model.previous_pilot = phasors
            model.previous_point = point

            # Kick of turn+1, which the beam answers from turn+2 on
            _, samples = model.inverse_transform(phasors, tables)
            means = [sum(samples[16 * b:16 * b + 16]) / 16 for b in range(16)]
            for m in (3, 13):
                state[m] = poles[m] * state[m] + couplings[m] * content[m]
                content[m] = sum(means[b] * cmath.exp(-2j * math.pi * m * b / 16)
                                 for b in range(16)) / 16

        # A mode's output reaches its kick content as u/32 times the shape gain,
        # and the accumulator holds half of the answer
        rotation = cmath.exp(2j * math.pi * 5 / 64)
        scale = 0x4000 / 65536 / 64
        for m in (3, 13):
            mirror = 16 - m
            transfer = scale * (couplings[m] / (rotation - poles[m])
                                + couplings[mirror].conjugate()
                                / (rotation - poles[mirror].conjugate()))
            estimate = complex(*model.transfer[m]) / 16384
            with self.subTest(mode=m):
                self.assertLessEqual(abs(estimate - transfer), 0.02 * abs(transfer) + 16 / 16384,
                                "estimate %s, transfer %s" % (estimate, transfer))

    def test_adaptive_gain(self):
        registers = cm.Registers()
        registers.write(cm.CTRL, 0xF)
        registers.write(cm.GAIN_SCALE, 0x2000)
        settings = registers.settings()
        model = cm.CoreModel(0, registers.tables())
        model.previous_kick_active = True
        model.previous_kick_pilot = True
        model.previous_pilot = [(0, 0)] * 16
        model.previous_point = 1
        model.transfer[4] = (1000, -600)
        model.correlate(4, [(0, 0)] * 16, settings)
        self.assertEqual(model.lms_gain[4], (-500, -300))


# Plain resonator plant

class Resonator:
    """One beam mode's answer to the kicks, z(T) = pole z(T-1) + tap x(T-1).

    x(K) is the mode's content of kick turn K (the mean DAC code of each
    bucket, transformed like the accumulators), and the bunch phases carry
    Re(z(T) e^(2 pi j m b / 16)) in angle units.
    """

    def __init__(self, mode, tune, radius, tap):
        self.mode = mode
        self.pole = radius * cmath.exp(2j * math.pi * tune)
        self.tap = tap
        self.state = 0j

    def answer(self, omega, scale):
        rotation = cmath.exp(-1j * omega)
        return self.tap * scale * rotation / (1 - self.pole * rotation)


def resonator_plants():
    # Modes 3 and 13 both resonant, mode 5 without its mirror, and the two
    # modes that are their own mirrors
    return [Resonator(3, 0.08, 0.95, 1.0), Resonator(13, 0.08, 0.95, 1.0),
            Resonator(5, 0.075, 0.9, 0.8j), Resonator(0, 0.085, 0.93, 0.7),
            Resonator(8, 0.07, 0.95, -0.6 + 0.3j)]


def plant_transfer(plants, mode, omega, scale):
    """acc_T(mode) / p_(T-1)(mode) for a pilot turning by omega a turn.

    Accumulator m holds z_m / 2 and the conjugate of z_(16-m) / 2, and kick
    content (16-m) is the conjugate of content m.
    """
    total = 0j
    for plant in plants:
        if plant.mode == mode:
            total += plant.answer(omega, scale) / 2
        if plant.mode == (16 - mode) % 16:
            total += plant.answer(-omega, scale).conjugate() / 2
    return total


def run_resonators(plants, turns, registers, seed=41):
    """Close the loop of the model through the plants from relock turn 0.

    Returns each turn's LMS_H estimates, in Q1.14 units.
    """
    rng = random.Random(seed)
    settings = registers.settings()
    tables = registers.tables()
    model = cm.CoreModel(0, tables)
    content = {}
    estimates = []
    for turn in range(turns):
        for plant in plants:
            previous = content.get((plant.mode, turn - 1), 0j)
            plant.state = plant.pole * plant.state + plant.tap * previous
        phases = [0.0] * 16
        for plant in plants:
            for b in range(16):
                phases[b] += (plant.state * cmath.exp(2j * math.pi * plant.mode * b / 16)).real
        a_words = []
        b_words = []
        for n in range(256):
            angle = 2 * math.pi * n / 16 + 0.3
            bunch_phase = phases[n // 16] / UNITS_PER_RADIAN
            a_words.append(cm.round_away(6000 * math.cos(angle + bunch_phase)
                                         + rng.gauss(0, 1.5)) & 0x3FFF)
            b_words.append(cm.round_away(7000 * math.cos(angle)) & 0x3FFF)
        result = model.process_turn(turn, a_words, b_words, settings, settings, tables)
        means = [sum(result.samples[16 * b:16 * b + 16]) / 16 for b in range(16)]
        for plant in plants:
            content[(plant.mode, result.kick_turn)] = sum(
                means[b] * cmath.exp(-2j * math.pi * plant.mode * b / 16) for b in range(16)) / 16
        estimates.append([complex(*h) for h in model.transfer])
    return estimates


def estimate_errors(plants, mu_shift=0, pilot_freq=5120, cycles=1):
    """Worst |LMS_H - H| of each mode in the last of some 512-turn cycles,
    over the turns where the specification bounds it (from 128 turns into
    the mode's half to the end of the half after it), with |H|, both in LSB
    of Q1.14."""
    registers = cm.Registers()
    registers.write(cm.CTRL, 0x7)
    registers.write(cm.PILOT_AMP, 14189)
    registers.write(cm.PILOT_FREQ, pilot_freq)
    registers.write(cm.LMS_CONFIG, 0xA40 | mu_shift)
    scale = sum(registers.tables().shape) / 16 / 65536 / 32
    omega = 2 * math.pi * pilot_freq / 65536
    turns = 512 * cycles
    estimates = run_resonators(plants, turns, registers)
    errors = {}
    for m in range(16):
        transfer = 16384 * plant_transfer(plants, m, omega, scale)
        start = turns - 512 + 128 + 256 * (m // 8)
        worst = max(abs(estimates[turn][m] - transfer) for turn in range(start, min(start + 384, turns)))
        errors[m] = (worst, abs(transfer))
    return errors


class PilotEstimateTest(unittest.TestCase):

    def test_halves(self):
        registers = cm.Registers()
        registers.write(cm.CTRL, 0x2)
        registers.write(cm.PILOT_AMP, 10000)
        registers.write(cm.LMS_CONFIG, 0xA41)
        settings = registers.settings()
        model = cm.CoreModel(5, registers.tables())
        driven = []
        for turn in range(5, 5 + 1024):
            _, phasors = model.pilot_phasors(turn, settings)
            driven.append([m for m in range(16) if phasors[m] != (0, 0)])
        self.assertEqual(driven[0], list(range(8)))
        self.assertEqual(driven[255], list(range(8)))
        self.assertEqual(driven[256], list(range(8, 16)))
        self.assertEqual(driven[511], list(range(8, 16)))
        self.assertEqual(driven[512], list(range(8)))

    def test_plain_resonators(self):
        # The accuracy that the specification states for a plain resonator
        # plant: within 2% of |H| plus 16 LSB
        for m, (error, size) in estimate_errors(resonator_plants()).items():
            with self.subTest(mode=m):
                self.assertLessEqual(error, 0.02 * size + 16)


if __name__ == "__main__":
    unittest.main()
