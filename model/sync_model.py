# ============================================================================
# sync_model.py                Bit-true model of one synchronizer engine
# ============================================================================

import math

from correlator import SegmentCorrelator, SEGMENT_DEFAULT, TIMING_ROTATION

# ----------------------------------------------------------------------------
# Register defaults
# ----------------------------------------------------------------------------

CARRIER_ACQ_DEFAULT  = 0x00C7
CARRIER_TRK_DEFAULT  = 0x0035
TIMING_GAIN_DEFAULT  = 0xAC22
LOCK_DETECT_DEFAULT  = 0x1020
ACQ_TAU_DEFAULT      = 0x0080
UNLOCK_DEFAULT       = 0x8020

# ----------------------------------------------------------------------------
# Fixed constants
# ----------------------------------------------------------------------------

ONE_SAMPLE        = 1 << 24
STEP_NOMINAL      = 19486638        # 2^24 * 25 / (2 * 10.762), samples per interpolant
SEED_SAMPLES      = 152239          # 2^24 * 25 / (10.762 * 256), 1/256 symbol in samples
CONTROL_LIMIT     = (1 << 21) - 1
INTEGRATOR_LIMIT  = (1 << 29) - 1
FREQUENCY_LIMIT   = (1 << 28) - 1
LEVEL_SHIFT       = 10
LEVEL_RESET       = 128 << 10
HISTORY_SHIFT     = 6
FREQUENCY_SHIFT   = 12
LOSS_WEIGHT       = 3
LOSS_RELIEF       = 2
PILOT_WEIGHT      = 4
SETTLE_LIMIT      = 2048            # 2.6 kHz in history entries (2^-24 turn per interpolant)
SETTLE_MAXIMUM    = 7
STEP_PUSHES       = 2
SEED_CARRIER      = 1
SEED_TIMING       = 2


def saturate(value, limit):
    return max(-limit, min(limit, value))


def shift_to_zero(value, shift):
    return value >> shift if value >= 0 else -((-value) >> shift)


def sine_table():
    return [int(math.floor(255 * math.sin((k + 0.5) * math.pi / 512) + 0.5)) for k in range(256)]


SINE = sine_table()


def sine_cosine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 255
    low = SINE[index]
    high = SINE[255 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def saturate10(value):
    return max(-512, min(511, value))


def farrow(taps, mu):
    x0, x1, x2, x3 = taps
    s = x0 - x1 - x2 + x3
    t = 3 * x1 - x0 - x2 - x3
    w = (s * mu + (t << 8)) >> 6
    b = w * mu
    return saturate10((b + (x2 << 11) + 1024) >> 11)


class Config:
    def __init__(self, carrier_acq=None, carrier_trk=None, timing_gain=None,
                 lock_detect=None, acq_tau=None, unlock=None, segment=None):
        self.carrier_acq = CARRIER_ACQ_DEFAULT if carrier_acq is None else carrier_acq
        self.carrier_trk = CARRIER_TRK_DEFAULT if carrier_trk is None else carrier_trk
        self.timing_gain = TIMING_GAIN_DEFAULT if timing_gain is None else timing_gain
        self.lock_detect = LOCK_DETECT_DEFAULT if lock_detect is None else lock_detect
        self.acq_tau = ACQ_TAU_DEFAULT if acq_tau is None else acq_tau
        self.unlock = UNLOCK_DEFAULT if unlock is None else unlock
        self.segment = SEGMENT_DEFAULT if segment is None else segment

    def gains(self, tracking):
        value = self.carrier_trk if tracking else self.carrier_acq
        return value & 15, (value >> 4) & 15


class Channel:
    def __init__(self, config):
        self.config = config

        # timing NCO and interpolator
        self.position = 0
        self.step = STEP_NOMINAL
        self.step_pending = STEP_NOMINAL
        self.seed_pending = 0
        self.wait = 0
        self.due = 0
        self.ontime = 1
        self.taps = [(0, 0)] * 3

        # timing loop
        self.last_ontime = 0
        self.last_mid = 0
        self.timing_integrator = 0

        # carrier loop
        self.phase = 0
        self.frequency = 0
        self.tracking = 0
        self.lock_count = 0
        self.loss_count = 0
        self.error_history = [0, 0]
        self.level = LEVEL_RESET
        self.history = [0] * 8
        self.history_sum = 0
        self.history_count = 0
        self.block_sum = 0
        self.settle_count = 0
        self.carrier_seeded = 0
        self.timing_seeded = 0

    def sample_reset(self):
        self.tracking = 0
        self.lock_count = 0
        self.loss_count = 0
        self.carrier_seeded = 0
        self.timing_seeded = 0

    # ------------------------------------------------------------------------
    # One input sample: returns the interpolant or None
    # ------------------------------------------------------------------------

    def timing_nco(self, sample):
        seed = 0
        if self.due:
            self.step = self.step_pending
            seed = self.seed_pending
        self.due = self.wait
        self.wait = 0

        emit = self.position < ONE_SAMPLE
        result = None
        if emit:
            mu = 0 if self.position < 0 else (self.position >> 16) & 255
            taps = [sample] + self.taps
            i = farrow([t[0] for t in taps], mu)
            q = farrow([t[1] for t in taps], mu)
            result = (self.ontime, i, q)
            if self.ontime:
                self.wait = 1
            self.ontime ^= 1
        self.position = self.position - ONE_SAMPLE + (self.step if emit else 0) + seed
        self.taps = [sample] + self.taps[:2]
        return result

    def derotate(self, i, q):
        sine, cosine = sine_cosine(self.phase)
        out_i = saturate10((i * cosine + q * sine + 128) >> 8)
        out_q = saturate10((q * cosine - i * sine + 128) >> 8)
        return out_i, out_q

    def timing_update(self, ontime, i, seed, tracking, seeded):
        if not ontime:
            self.last_mid = i
            return
        error = self.last_mid * (self.last_ontime - i)
        self.last_ontime = i
        gain = self.config.timing_gain
        proportional_shift = gain & 15
        integral_shift = (gain >> 4) & 15
        tracking_shift = (gain >> 8) & 7
        acquisition_shift = (gain >> 14) & 3

        # T = 0 keeps P in tracking. In acquisition the integrator runs from
        # the carrier seed with the shift A, and not at all with A = 0.
        if tracking and tracking_shift:
            proportional_shift = tracking_shift
        if not tracking:
            integral_shift = acquisition_shift
        integrating = tracking or (seeded and acquisition_shift != 0)
        increment = (error >> integral_shift) if integrating else 0
        proportional = (error << 12) >> proportional_shift
        control = saturate((self.timing_integrator + increment + proportional) >> 8, CONTROL_LIMIT)
        self.timing_integrator = saturate(self.timing_integrator + increment, INTEGRATOR_LIMIT)
        self.step_pending = STEP_NOMINAL + control
        self.seed_pending = seed * SEED_SAMPLES

    def carrier_update(self, ontime, i, q, seed):
        config = self.config

        # stage C3: pilot removal, slicer, phase error
        pilot = (self.level * 5) >> (LEVEL_SHIFT + 4)
        level = self.level >> LEVEL_SHIFT
        data = i - pilot
        magnitude = abs(data)
        if 4 * magnitude < 2 * level:
            index = 1
        elif 4 * magnitude < 4 * level:
            index = 3
        elif 4 * magnitude < 6 * level:
            index = 5
        else:
            index = 7
        decision = index if data >= 0 else -index
        slicer_error = abs(4 * data - decision * level)
        outer = (config.acq_tau & 1023) * level >> 6
        outer_decision = ontime and 4 * magnitude >= outer
        decided = ontime and (self.tracking or outer_decision)
        if not ontime:
            phase_error = 0
        elif self.tracking or (self.carrier_seeded and outer_decision):
            phase_error = q * (decision + PILOT_WEIGHT)
        else:
            phase_error = q * PILOT_WEIGHT

        # stage C4: loop filter, lock detector, next phase
        tracking = self.tracking
        settled = self.settle_count == SETTLE_MAXIMUM
        proportional, integral = config.gains(tracking)
        if not tracking and self.settle_count >= STEP_PUSHES:
            proportional = max(proportional - 1, 0)
            integral = max(integral - 1, 0)
        delayed_error = self.error_history[1] if ontime else 0
        if ontime:
            self.error_history = [phase_error, self.error_history[0]]
        phase = self.phase + (self.frequency >> FREQUENCY_SHIFT) + (delayed_error << proportional)
        if seed['seed_apply']:
            phase += seed['seed_phase'] << 8
        self.phase = phase & 0xFFFFFF
        # With TIMING_GAIN bit 11 set, an integrator that reaches its limit in
        # the pilot stage starts again from 0 instead of resting there.
        frequency = self.frequency + (phase_error << integral)
        restart = (config.timing_gain >> 11) & 1
        if restart and abs(frequency) > FREQUENCY_LIMIT and not tracking and not self.carrier_seeded:
            frequency = 0
        frequency = saturate(frequency, FREQUENCY_LIMIT)

        # seed bits
        if seed['seed_apply'] and seed['seed_kind'] == SEED_CARRIER:
            self.carrier_seeded = 1
        if seed['seed_apply'] and seed['seed_kind'] == SEED_TIMING:
            self.timing_seeded = 1
            self.lock_count = 0
        if not self.tracking and not seed['segment_lock']:
            self.carrier_seeded = 0
            self.timing_seeded = 0

        threshold = config.lock_detect & 255
        needed = max((config.lock_detect >> 8) & 63, 1)
        loss_threshold = config.unlock & 255
        loss_limit = ((config.unlock >> 8) & 255) * LOSS_WEIGHT
        lock_limit = threshold * level >> 6
        loss_threshold_scaled = loss_threshold * level >> 6
        if ontime:
            self.history_count = (self.history_count + 1) & ((1 << HISTORY_SHIFT) - 1)
        history_mean = self.history_sum >> 3
        # With A (TIMING_GAIN bits 15:14) not 0 an entry is the mean of the
        # 64 frequencies of its block, with A = 0 the frequency of its symbol.
        if ontime:
            self.block_sum += frequency >> FREQUENCY_SHIFT
        if ontime and self.history_count == 0:
            if (config.timing_gain >> 14) & 3:
                entry = self.block_sum >> HISTORY_SHIFT
            else:
                entry = frequency >> FREQUENCY_SHIFT
            self.block_sum = 0
            if abs(entry - history_mean) < SETTLE_LIMIT:
                self.settle_count = min(self.settle_count + 1, SETTLE_MAXIMUM)
            else:
                self.settle_count = 0
            self.history_sum = self.history_sum + entry - self.history[7]
            self.history = [entry] + self.history[:7]
        if not self.tracking:
            if decided:
                if slicer_error < lock_limit:
                    self.lock_count += 1
                else:
                    self.lock_count = 0
            if self.lock_count >= needed and decided:
                self.lock_count = 0
                if settled and self.timing_seeded:
                    self.tracking = 1
                    self.loss_count = 0
                    frequency = history_mean << FREQUENCY_SHIFT
        else:
            if decided:
                if slicer_error >= loss_threshold_scaled:
                    self.loss_count += LOSS_WEIGHT
                else:
                    self.loss_count = max(self.loss_count - LOSS_RELIEF, 0)
            if self.loss_count >= loss_limit and decided:
                self.tracking = 0
                self.lock_count = 0
                self.loss_count = 0
        self.frequency = frequency

        if ontime:
            self.level = self.level + (((magnitude << LEVEL_SHIFT) - self.level) >> LEVEL_SHIFT)
        return decided, phase_error, slicer_error


class Engine:
    """Four channels sharing one segment correlator."""

    def __init__(self, config=None, channels=4):
        self.config = config or Config()
        self.channels = [Channel(self.config) for _ in range(channels)]
        self.correlator = SegmentCorrelator(segment=self.config.segment)
        self.trace = [[] for _ in range(channels)]

    def run(self, channel, samples_i, samples_q, trace=False):
        """Feed one channel's samples; return list of (first, q, i) on-time outputs."""
        state = self.channels[channel]
        context = self.correlator.channels[channel]
        outputs = []
        log = self.trace[channel]
        for n in range(len(samples_i)):
            result = state.timing_nco((int(samples_i[n]), int(samples_q[n])))
            if result is None:
                continue
            ontime, raw_i, raw_q = result
            i, q = state.derotate(raw_i, raw_q)
            tracking = state.tracking
            seeded = state.carrier_seeded
            coherent = ((self.config.timing_gain >> 14) & 3) != 0 and state.settle_count == SETTLE_MAXIMUM
            seed = self.correlator.step(channel, ontime, i, q, tracking, coherent)

            # The carrier seed leaves the timing seed pending, the timing seed does not.
            seed['segment_lock'] = int(context.locked)
            seed['seed_kind'] = 0
            if seed['seed_apply'] and not seed['seed_flip']:
                seed['seed_kind'] = SEED_CARRIER if context.timing_due else SEED_TIMING

            # A timing seed is delivered divided by 2^S (TIMING_GAIN bits 13:12),
            # rounded towards 0, with its carrier part following it.
            if seed['seed_kind'] == SEED_TIMING:
                seed['seed_timing'] = shift_to_zero(seed['seed_timing'], (self.config.timing_gain >> 12) & 3)
                seed['seed_phase'] = (seed['seed_timing'] * TIMING_ROTATION) & 0xFFFF

            decided, phase_error, slicer_error = state.carrier_update(ontime, i, q, seed)
            timing_seed = seed['seed_timing'] if seed['seed_apply'] else 0
            state.timing_update(ontime, i, timing_seed, tracking, seeded)
            if ontime:
                outputs.append((seed['first'], q, i))
            if trace:
                log.append((n, ontime, i, q, state.tracking, state.phase, state.frequency,
                            state.step, decided, slicer_error, seed['seed_apply'], seed['first'],
                            seed['seed_kind'] if seed['seed_apply'] else 0,
                            (seed['seed_phase'], seed['seed_timing']) if seed['seed_apply'] else None))
        return outputs

    def sample_reset(self, channel=None):
        self.correlator.sample_reset(channel)
        for number in range(len(self.channels)) if channel is None else [channel]:
            self.channels[number].sample_reset()

    def status(self, channel):
        state = self.channels[channel]
        corr = self.correlator.status(channel)
        return dict(segment_lock=corr['segment_lock'], tracking=state.tracking,
                    flipped=corr['flipped'], position=corr['position'],
                    frequency=(state.frequency >> 13) & 0xFFFF, phase=(state.phase >> 8) & 0xFFFF)
