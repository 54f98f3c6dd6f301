# ============================================================================
# correlator.py              Segment correlator, bit-true model
# ============================================================================

import math

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SEGMENT_LENGTH     = 832
CHANNELS           = 4
SEED_DELAY         = 6
AVERAGE_SEGMENTS   = 8
POLARITY_SEGMENTS  = 3
SETTLE_SEGMENTS    = 18
PEAK_SHIFTS        = (9, 4, 1)
MAGNITUDE_LIMIT    = 4095
ACCUMULATOR_LIMIT  = 65520
CORDIC_ITERATIONS  = 8
CORDIC_PRESHIFT    = 2
TIMING_GAIN_SHIFT  = 11
TIMING_LIMIT       = 127
TIMING_ROTATION    = 64
HALF_TURN          = 0x8000
SEGMENT_DEFAULT    = 0x4308

ATAN_TABLE = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536))
              for i in range(CORDIC_ITERATIONS)]

# seed states
IDLE    = 0
EARLY   = 1
CENTER  = 2
LATE    = 3
DELIVER = 4


def segment_fields(segment):
    threshold = segment & 0xFF
    wins      = max((segment >> 8) & 0xF, 1)
    misses    = max((segment >> 12) & 0xF, 1)
    return threshold, wins, misses


def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return min(large + (small >> 2) + (small >> 3), MAGNITUDE_LIMIT)


def leaky_update(value, m):
    total = value - (value >> 4) + min(m, MAGNITUDE_LIMIT)
    return min(total, ACCUMULATOR_LIMIT)


def vector_angle(x, y):
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN
    x <<= CORDIC_PRESHIFT
    y <<= CORDIC_PRESHIFT
    for k in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
    return z & 0xFFFF


def timing_balance(early, late):
    difference = abs(late - early)
    if difference == 0:
        return 0
    quotient = min((difference << TIMING_GAIN_SHIFT) // (late + early), TIMING_LIMIT)
    return quotient if late > early else -quotient


# ----------------------------------------------------------------------------
# Channel context
# ----------------------------------------------------------------------------

class _Channel:

    def __init__(self):
        self.ontime_history = [(0, 0)] * 3
        self.mid_history    = [(0, 0)] * 3
        self.position       = 0
        self.clearing       = False
        self.best_value     = 0
        self.best_position  = 0
        self.segment_sum    = 0
        self.candidate      = 0
        self.settling       = 0
        self.wins           = 0
        self.locked         = False
        self.peak           = 0
        self.first_position = 0
        self.misses         = 0
        self.negatives      = 0
        self.flipped        = False
        self.seed_state     = IDLE
        self.countdown      = 0
        self.seed_flip      = False
        self.seed_phase     = 0
        self.seed_timing    = 0
        self.early_sum      = 0
        self.late_sum       = 0
        self.averaged       = 0
        self.carrier_due    = False
        self.timing_due     = False
        self.center         = (0, 0)
        self.accumulators   = np.zeros(SEGMENT_LENGTH, dtype=np.int64)


def _correlate(history, i, q):
    h1, h2, h3 = history
    ci = i - h1[0] - h2[0] + h3[0]
    cq = q - h1[1] - h2[1] + h3[1]
    return ci, cq


# ----------------------------------------------------------------------------
# Segment correlator
# ----------------------------------------------------------------------------

class SegmentCorrelator:

    def __init__(self, segment=None):
        self.segment  = SEGMENT_DEFAULT if segment is None else segment
        self.channels = [_Channel() for _ in range(CHANNELS)]

    def status(self, channel):
        context = self.channels[channel]
        return dict(segment_lock=int(context.locked),
                    position=context.first_position,
                    flipped=int(context.flipped))

    def accumulators(self, channel):
        return self.channels[channel].accumulators.astype(np.uint16)

    def sample_reset(self, channel=None):
        selected = range(CHANNELS) if channel is None else [channel]
        for number in selected:
            context = self.channels[number]
            context.position      = 0
            context.clearing      = True
            context.settling      = 0
            context.locked        = False
            context.wins          = 0
            context.misses        = 0
            context.negatives     = 0
            context.seed_state    = IDLE
            context.countdown     = 0
            context.best_value    = 0
            context.best_position = 0
            context.segment_sum   = 0
            context.accumulators[:] = 0

    def step(self, channel, ontime, i, q, tracking, coherent=False):
        context = self.channels[channel]
        out = dict(first=0, seed_apply=0, seed_phase=0, seed_timing=0,
                   seed_flip=0, update=None)
        if ontime:
            self._ontime(context, i, q, tracking, out, coherent)
        else:
            self._mid(context, i, q)
        return out

    # mid-symbol interpolant
    def _mid(self, context, i, q):
        mi, mq = _correlate(context.mid_history, i, q)
        context.mid_history = [(i, q)] + context.mid_history[:2]
        level = magnitude(mi, mq)

        if context.seed_state == EARLY and context.position == context.peak:
            context.early_sum  = level if context.averaged == 0 else context.early_sum + level
            context.seed_state = CENTER
        elif context.seed_state == LATE:
            context.late_sum = level if context.averaged == 0 else context.late_sum + level
            context.averaged += 1
            if context.carrier_due:
                ci, cq = context.center
                context.carrier_due = False
                context.seed_phase  = vector_angle(ci, cq) if abs(ci) > abs(cq) else 0
                context.seed_timing = 0
            elif context.averaged == AVERAGE_SEGMENTS:
                context.timing_due  = False
                context.seed_timing = timing_balance(context.early_sum >> 3, context.late_sum >> 3)
                context.seed_phase  = (context.seed_timing * TIMING_ROTATION) & 0xFFFF
            else:
                context.seed_state = EARLY
                return
            context.seed_flip  = False
            context.seed_state = DELIVER
            context.countdown  = SEED_DELAY

    # on-time symbol
    def _ontime(self, context, i, q, tracking, out, coherent):
        threshold, wins_needed, misses_allowed = segment_fields(self.segment)
        position = context.position

        # marker and seed delivery
        if context.locked and position == context.first_position:
            out["first"] = 1
        if context.countdown == 1 and context.seed_state == DELIVER:
            if context.seed_flip or not tracking:
                out["seed_apply"]  = 1
                out["seed_phase"]  = context.seed_phase
                out["seed_timing"] = context.seed_timing
                out["seed_flip"]   = int(context.seed_flip)
            context.seed_state = EARLY if context.timing_due else IDLE
        if context.countdown:
            context.countdown -= 1

        # correlation
        ci, cq = _correlate(context.ontime_history, i, q)
        context.ontime_history = [(i, q)] + context.ontime_history[:2]
        # A coherent channel (its pilot loop settled, TIMING_GAIN field A not
        # 0) accumulates the in-phase correlation alone, whose peak is one
        # symbol wide; the magnitude of the one-sided VSB correlation hardly
        # falls one symbol beside the sync.
        level = min(abs(ci), MAGNITUDE_LIMIT) if coherent else magnitude(ci, cq)

        # segment evaluation
        if position == 0:
            self._evaluate(context, threshold, wins_needed, misses_allowed)

        # seed capture and polarity
        at_peak = context.locked and position == context.peak
        if at_peak and context.seed_state == CENTER:
            context.center     = (ci, cq)
            context.seed_state = LATE
        elif at_peak and context.seed_state == IDLE:
            if ci < 0 and -ci > abs(cq):
                context.negatives += 1
            else:
                context.negatives = 0
            if context.negatives == POLARITY_SEGMENTS:
                context.negatives   = 0
                context.flipped     = True
                context.seed_phase  = HALF_TURN
                context.seed_timing = 0
                context.seed_flip   = True
                context.seed_state  = DELIVER
                context.countdown   = SEED_DELAY

        # accumulator update and peak search
        if not context.clearing:
            value = leaky_update(int(context.accumulators[position]), level)
            context.accumulators[position] = value
            out["update"] = (position, level)
            context.segment_sum += value
            if value > context.best_value:
                context.best_value    = value
                context.best_position = position
        elif position == SEGMENT_LENGTH - 1:
            context.clearing = False

        context.position = (position + 1) % SEGMENT_LENGTH

    @staticmethod
    def _count_win(context, winner):
        if winner == context.candidate:
            context.wins = min(context.wins + 1, 15)
        else:
            context.candidate = winner
            context.wins      = 1

    def _evaluate(self, context, threshold, wins_needed, misses_allowed):
        winner = context.best_position
        above  = (context.best_value >> 8) > threshold
        scaled = sum(context.best_value << shift for shift in PEAK_SHIFTS)
        counts = above and scaled > context.segment_sum
        context.best_value    = 0
        context.best_position = 0
        context.segment_sum   = 0

        if context.locked:
            before = (context.peak - 1) % SEGMENT_LENGTH
            after  = (context.peak + 1) % SEGMENT_LENGTH
            if counts and winner == context.peak:
                context.misses = 0
                context.wins   = 0
            elif counts and winner in (before, after):
                context.misses = 0
                self._count_win(context, winner)
                if context.wins >= wins_needed:
                    context.wins           = 0
                    context.peak           = winner
                    context.first_position = (winner - 3) % SEGMENT_LENGTH
            else:
                context.misses = min(context.misses + 1, 15)
                context.wins   = 0
                if context.misses >= misses_allowed:
                    context.locked     = False
                    context.misses     = 0
                    context.negatives  = 0
                    context.seed_state = IDLE
                    context.clearing   = True
                    context.settling   = 0
                    context.accumulators[:] = 0
            return

        # The settling count follows the threshold alone and so gives the age
        # of the bank. The largest noise value stands well above the mean
        # until the bank has averaged SETTLE_SEGMENTS segments, so wins wait
        # for that age. Noise ahead of the signal has passed it already.
        if not above:
            context.settling = 0
            context.wins     = 0
        elif context.settling < SETTLE_SEGMENTS:
            context.settling += 1
            context.wins      = 0
        elif counts:
            self._count_win(context, winner)
        else:
            context.wins = 0
        if counts and context.wins >= wins_needed:
            context.wins           = 0
            context.locked         = True
            context.peak           = winner
            context.first_position = (winner - 3) % SEGMENT_LENGTH
            context.misses         = 0
            context.negatives      = 0
            context.flipped        = False
            context.seed_state     = EARLY
            context.averaged       = 0
            context.carrier_due    = True
            context.timing_due     = True
