"""Bit-exact turn-level model of the Malachite-CBFB processing."""

import math

BUNCHES = 16
MODES = 16
SAMPLES_PER_BUCKET = 16
SAMPLES_PER_TURN = 256
HISTORY_TURNS = 16
PILOT_POINTS = 16


def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat14(value):
    return saturate(value, 14)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_complex(word):
    return (wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16))


# Fixed tables

DEMOD_C = [round_away(2047 * math.cos(2 * math.pi * i / 16)) for i in range(16)]
DEMOD_S = [round_away(-2047 * math.sin(2 * math.pi * i / 16)) for i in range(16)]
TWIDDLE = [(round_away(16384 * math.cos(2 * math.pi * k / 16)),
            round_away(-16384 * math.sin(2 * math.pi * k / 16))) for k in range(16)]
PILOT_PHASOR = [(round_away(16384 * math.cos(2 * math.pi * j / 64)),
                 round_away(16384 * math.sin(2 * math.pi * j / 64))) for j in range(64)]
CORDIC_ANGLE = [round_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(12)]


# Phase detector

def cordic_vector(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    x = wrap(x, 21)
    y = wrap(y, 21)
    for i in range(12):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLE[i]
        x = wrap(x, 21)
        y = wrap(y, 21)
    return z & 0xFFFF


def demodulate(samples):
    in_phase = sum(s * c for s, c in zip(samples, DEMOD_C))
    quadrature = sum(s * c for s, c in zip(samples, DEMOD_S))
    return in_phase >> 12, quadrature >> 12


def bucket_phase(beam, reference):
    beam_angle = cordic_vector(*demodulate(beam))
    reference_angle = cordic_vector(*demodulate(reference))
    return wrap(beam_angle - reference_angle, 16)


def split_word(word):
    return wrap(word & 0x3FFF, 14), (word >> 14) & 1


# Registers

CTRL = 0x0000
DAC_OFFSET = 0x0004
TURN_OFFSET = 0x0008
LMS_CONFIG = 0x000C
PILOT_AMP = 0x0010
PILOT_FREQ = 0x0014
PILOT_STEP = 0x0018
GAIN_SCALE = 0x001C
LANE_ENABLE = 0x0020
FIR_TAP = 0x0040
GAIN = 0x0080
SHAPE = 0x00C0

SCALAR_MASK = {
    CTRL: 0xF,
    DAC_OFFSET: 0x3FF,
    TURN_OFFSET: 0xFF,
    LMS_CONFIG: 0xFFF,
    PILOT_AMP: 0xFFFF,
    PILOT_FREQ: 0xFFFF,
    PILOT_STEP: 0xFFFF,
    GAIN_SCALE: 0xFFFF,
    LANE_ENABLE: 0x7,
}

SCALAR_RESET = {
    CTRL: 0,
    DAC_OFFSET: 64,
    TURN_OFFSET: 0,
    LMS_CONFIG: 0xA44,
    PILOT_AMP: 0,
    PILOT_FREQ: 0,
    PILOT_STEP: 0,
    GAIN_SCALE: 0,
    LANE_ENABLE: 0x7,
}

TABLE_ADDRESSES = [FIR_TAP + 4 * k for k in range(16)] + \
    [GAIN + 4 * m for m in range(16)] + [SHAPE + 4 * i for i in range(16)]


class Settings:
    """One copy of the scalar settings, as the core takes it at a turn start."""

    def __init__(self, values):
        self.ctrl = values[CTRL]
        self.dac_offset = values[DAC_OFFSET]
        self.turn_offset = values[TURN_OFFSET]
        config = values[LMS_CONFIG]
        self.mu_shift = config & 0xF
        self.dwell = (config >> 4) & 0xF
        self.mean_shift = min(12, (config >> 8) & 0xF)
        self.pilot_amp = wrap(values[PILOT_AMP], 16)
        self.pilot_freq = values[PILOT_FREQ]
        self.pilot_step = values[PILOT_STEP]
        self.gain_scale = wrap(values[GAIN_SCALE], 16)

    @property
    def feedback(self):
        return bool(self.ctrl & 1)

    @property
    def pilot(self):
        return bool(self.ctrl & 2)

    @property
    def lms(self):
        return bool(self.ctrl & 4)

    @property
    def adaptive(self):
        return bool(self.ctrl & 8)


class Tables:
    def __init__(self, values):
        self.fir_tap = [unpack_complex(values[FIR_TAP + 4 * k]) for k in range(16)]
        self.gain = [unpack_complex(values[GAIN + 4 * m]) for m in range(16)]
        self.shape = [wrap(values[SHAPE + 4 * i], 16) for i in range(16)]


class Registers:
    def __init__(self):
        self.values = dict(SCALAR_RESET)
        for k in range(16):
            self.values[FIR_TAP + 4 * k] = {0: 0x4000, 1: 0xC000}.get(k, 0)
        for m in range(16):
            self.values[GAIN + 4 * m] = 0
        for i in range(16):
            self.values[SHAPE + 4 * i] = 0x4000

    def write(self, address, data):
        if address in SCALAR_MASK:
            self.values[address] = data & SCALAR_MASK[address]
        elif address in TABLE_ADDRESSES:
            mask = 0xFFFF if address >= SHAPE else 0xFFFFFFFF
            self.values[address] = data & mask
        else:
            raise ValueError("not a read-write register: 0x%04X" % address)

    def settings(self):
        return Settings(self.values)

    def tables(self):
        return Tables(self.values)


class Schedule:
    """Register writes before traffic and at given ADC A sample counts.

    A write at count c is seen by a use at count n when c < n. Every use the
    model makes is at a turn's first pair, and the cases place writes mid-turn.
    """

    def __init__(self, setup, timed=()):
        self.setup = list(setup)
        self.timed = sorted(timed, key=lambda item: item[0])

    def registers_at(self, count):
        registers = Registers()
        for address, data in self.setup:
            registers.write(address, data)
        for write_count, address, data in self.timed:
            if write_count < count:
                registers.write(address, data)
        return registers

    def settings_at(self, count):
        return self.registers_at(count).settings()

    def tables_at(self, count):
        return self.registers_at(count).tables()


# Processing

class TurnResult:
    def __init__(self, turn):
        self.turn = turn
        self.phase = [0] * BUNCHES
        self.deviation = [0] * BUNCHES
        self.flagged = [False] * BUNCHES
        self.acc = [(0, 0)] * MODES
        self.filtered = [(0, 0)] * MODES
        self.output = [(0, 0)] * MODES
        self.pilot = [(0, 0)] * MODES
        self.kick_turn = turn + 1
        self.kick_active = False
        self.kick = [0] * BUNCHES
        self.samples = [0] * SAMPLES_PER_TURN


class CoreModel:
    """State of the core from a relock at turn R on.

    Call process_turn for turns R, R+1, ... in order with each core turn's
    256 ADC words, the settings copy taken at its start, and the copy and the
    tables that its tail uses.
    """

    def __init__(self, relock_turn, tables_at_relock):
        self.relock_turn = relock_turn
        self.mean = [0] * BUNCHES
        self.history = {}
        self.pilot_phase = 0
        self.transfer = [(0, 0)] * MODES
        self.lms_gain = list(tables_at_relock.gain)
        self.corr = [[(0, 0)] * PILOT_POINTS for _ in range(MODES)]
        self.overrange_count = 0
        self.previous_pilot = [(0, 0)] * MODES
        self.previous_point = 0
        self.previous_kick_active = False
        self.previous_kick_pilot = False
        self.last_turn = None

    # Deviation and mean phase

    def deviations(self, turn, a_words, b_words, settings, result):
        for b in range(BUNCHES):
            window = slice(16 * b, 16 * b + 16)
            a_split = [split_word(w) for w in a_words[window]]
            b_split = [split_word(w) for w in b_words[window]]
            beam = [s for s, _ in a_split]
            reference = [s for s, _ in b_split]
            flagged = any(o for _, o in a_split) or any(o for _, o in b_split)
            phase = bucket_phase(beam, reference)
            result.phase[b] = phase
            result.flagged[b] = flagged
            if flagged:
                self.overrange_count += 1

            # The relock rule is applied to flagged buckets too, so that no
            # mean phase from before the relock survives it.
            if turn == self.relock_turn:
                self.mean[b] = (phase << 12) & 0xFFFFFFF
                deviation = 0
            elif flagged:
                deviation = 0
            else:
                deviation = wrap(phase - (self.mean[b] >> 12), 16)
                step = deviation << (12 - settings.mean_shift)
                self.mean[b] = (self.mean[b] + step) & 0xFFFFFFF
            result.deviation[b] = deviation

    def mode_transform(self, deviation):
        acc = []
        for m in range(MODES):
            re = 0
            im = 0
            for b in range(BUNCHES):
                twiddle = TWIDDLE[(m * b) % 16]
                re += (deviation[b] * twiddle[0]) >> 18
                im += (deviation[b] * twiddle[1]) >> 18
            acc.append((wrap(re, 16), wrap(im, 16)))
        return acc

    def fir(self, turn, tables):
        out = []
        for m in range(MODES):
            re = 0
            im = 0
            for k in range(HISTORY_TURNS):
                past = turn - k
                if past < self.relock_turn:
                    continue
                product = cmul(tables.fir_tap[k], self.history[past][m])
                re += product[0]
                im += product[1]
            out.append((sat16(re >> 14), sat16(im >> 14)))
        return out

    def pilot_phasors(self, turn, settings):
        sweep = (turn - self.relock_turn) >> settings.dwell
        point = sweep % PILOT_POINTS
        half = (sweep // PILOT_POINTS) % 2
        phasors = []
        for m in range(MODES):
            if not settings.pilot or m // 8 != half:
                phasors.append((0, 0))
                continue
            index = ((self.pilot_phase + 4096 * m * m) & 0xFFFF) >> 10
            unit = PILOT_PHASOR[index]
            phasors.append(((settings.pilot_amp * unit[0]) >> 14,
                            (settings.pilot_amp * unit[1]) >> 14))
        step = settings.pilot_freq + (point - 8) * settings.pilot_step
        self.pilot_phase = (self.pilot_phase + step) & 0xFFFF
        return point, phasors

    def inverse_transform(self, output, tables):
        kick = []
        for b in range(BUNCHES):
            total = 0
            for m in range(MODES):
                twiddle = TWIDDLE[(-m * b) % 16]
                total += output[m][0] * twiddle[0] - output[m][1] * twiddle[1]
            kick.append(sat16(total >> 18))
        samples = []
        for b in range(BUNCHES):
            for i in range(SAMPLES_PER_BUCKET):
                samples.append(sat14((kick[b] * tables.shape[i]) >> 16))
        return kick, samples

    # LMS and correlation of the kick that turn T saw

    def correlate(self, turn, acc, settings):
        if not (self.previous_kick_active and self.previous_kick_pilot):
            return
        point = self.previous_point
        for m in range(MODES):
            product = cmul(acc[m], conj(self.previous_pilot[m]))
            old = self.corr[m][point]
            self.corr[m][point] = (wrap(old[0] + (product[0] >> 14), 32),
                                   wrap(old[1] + (product[1] >> 14), 32))

        # The beam is still settling in the first dwell of a sweep, after the
        # jump back to point 0 and the pilot's start in the half just driven.
        if not settings.lms or point == 0:
            return
        mode = turn % 16
        pilot = self.previous_pilot[mode]
        estimate = self.transfer[mode]
        predicted = cmul(estimate, pilot)
        shift = 14 + settings.mu_shift

        # Modes 0 and 8 are their own mirrors and their accumulators are
        # real, so the prediction is 2 Re(H p) and the step is halved.
        if mode % 8 == 0:
            predicted = (sat16(predicted[0] >> 13), 0)
            shift += 1
        else:
            predicted = (sat16(predicted[0] >> 14), sat16(predicted[1] >> 14))
        error = (acc[mode][0] - predicted[0], acc[mode][1] - predicted[1])
        update = cmul(error, conj(pilot))
        estimate = (sat16(estimate[0] + (update[0] >> shift)),
                    sat16(estimate[1] + (update[1] >> shift)))
        self.transfer[mode] = estimate
        if settings.adaptive:
            scaled = cmul((-settings.gain_scale, 0), conj(estimate))
            self.lms_gain[mode] = (sat16(scaled[0] >> 14), sat16(scaled[1] >> 14))

    def process_turn(self, turn, a_words, b_words, settings_now, settings_tail,
                     tables_tail):
        if self.last_turn is not None and turn != self.last_turn + 1:
            raise ValueError("turns must be processed in order")
        if self.last_turn is None and turn != self.relock_turn:
            raise ValueError("the first turn processed is the relock turn")
        self.last_turn = turn
        result = TurnResult(turn)

        # Turn body
        self.deviations(turn, a_words, b_words, settings_now, result)
        result.acc = self.mode_transform(result.deviation)
        self.history[turn] = result.acc
        self.history.pop(turn - HISTORY_TURNS, None)

        # Tail: filter, gain and pilot
        result.filtered = self.fir(turn, tables_tail)
        gains = self.lms_gain if settings_tail.adaptive else tables_tail.gain
        point, phasors = self.pilot_phasors(turn, settings_tail)
        result.pilot = phasors
        output = []
        for m in range(MODES):
            product = cmul(gains[m], result.filtered[m])
            output.append((sat16((product[0] >> 12) + phasors[m][0]),
                           sat16((product[1] >> 12) + phasors[m][1])))
        result.output = output

        # Tail: kick of turn T+1
        active = turn >= self.relock_turn + 15 and settings_tail.feedback
        result.kick_active = active
        if active:
            result.kick, result.samples = self.inverse_transform(output, tables_tail)

        # Tail: correlation and LMS for the kick this turn saw
        self.correlate(turn, result.acc, settings_tail)

        self.previous_pilot = phasors
        self.previous_point = point
        self.previous_kick_active = active
        self.previous_kick_pilot = settings_tail.pilot
        return result

    # Readback

    def lms_words(self):
        words = []
        for m in range(MODES):
            words.append(pack_complex(self.transfer[m]))
            words.append(pack_complex(self.lms_gain[m]))
        return words

    def corr_words(self):
        words = []
        for m in range(MODES):
            for q in range(PILOT_POINTS):
                words.append(self.corr[m][q][0] & 0xFFFFFFFF)
                words.append(self.corr[m][q][1] & 0xFFFFFFFF)
        return words


class Runner:
    """Steps a CoreModel through the turns of a schedule.

    A table write takes effect in the tail of the first turn whose tail starts
    after it, or table_delay turns later, which the interface also allows.
    """

    def __init__(self, schedule, relock_turn, table_delay=0):
        self.schedule = schedule
        self.relock_turn = relock_turn
        self.table_delay = table_delay
        relock_count = SAMPLES_PER_TURN * relock_turn
        self.turn_offset = schedule.settings_at(relock_count).turn_offset
        self.model = CoreModel(relock_turn, schedule.tables_at(relock_count))
        self.next_turn = relock_turn

    def turn_start(self, turn):
        return SAMPLES_PER_TURN * turn + self.turn_offset

    def step(self, adca, adcb):
        turn = self.next_turn
        self.next_turn += 1
        start = self.turn_start(turn)
        next_start = start + SAMPLES_PER_TURN
        table_count = next_start - SAMPLES_PER_TURN * self.table_delay
        return self.model.process_turn(
            turn,
            adca[start:next_start],
            adcb[start:next_start],
            self.schedule.settings_at(start),
            self.schedule.settings_at(next_start),
            self.schedule.tables_at(table_count))


def run(adca, adcb, schedule, relock_turn, last_turn, table_delay=0):
    """Run the model over whole streams of ADC words (ADC A counts from 0).

    Returns the kick samples of kick turns 0 .. last_turn+1, 256 a turn, the
    per-turn results and the final model.
    """
    runner = Runner(schedule, relock_turn, table_delay)
    kicks = [0] * (SAMPLES_PER_TURN * (last_turn + 2))
    results = []
    for _ in range(relock_turn, last_turn + 1):
        result = runner.step(adca, adcb)
        base = SAMPLES_PER_TURN * result.kick_turn
        kicks[base:base + SAMPLES_PER_TURN] = result.samples
        results.append(result)
    return kicks, results, runner.model
