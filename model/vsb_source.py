# ============================================================================
# vsb_source.py                8-VSB complex baseband stimulus source
# ============================================================================

import numpy as np

SYMBOL_RATE = 10.762e6
SAMPLE_RATE = 25.0e6
ROLL_OFF = 0.1152
VESTIGE_HZ = 0.31e6
PILOT = 1.25
LSB_PER_UNIT = 32
SEGMENT = 832
SYNC = (5, -5, -5, 5)
LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])

# ROLL_OFF spreads the upper edge over 1.24 MHz, twice the 0.62 MHz of A/53,
# and is kept because the bench vectors were made with it. A53_ROLL_OFF gives
# both edges the 0.62 MHz of the standard.
A53_ROLL_OFF = 2 * VESTIGE_HZ / SYMBOL_RATE

PULSE_SPAN = 48
PULSE_STEPS = 256

_pulse_tables = {}


def _build_pulse(roll_off):
    # Raised-cosine spectrum times the vestigial edge around the pilot. The
    # edge sums to one across zero frequency, so the in-phase pulse stays a
    # plain raised cosine and only the quadrature pulse sees the edge.
    symbol_time = 1.0
    f_edge = (1 + roll_off) / 2
    f_vestige = VESTIGE_HZ / SYMBOL_RATE
    freqs = np.linspace(-f_vestige, f_edge, 4097)
    step = freqs[1] - freqs[0]
    magnitude = np.abs(freqs)
    spectrum = np.where(magnitude <= (1 - roll_off) / 2, 1.0, 0.0)
    roll = (magnitude > (1 - roll_off) / 2) & (magnitude <= f_edge)
    spectrum[roll] = 0.5 * (1 + np.cos(np.pi / roll_off * (magnitude[roll] - (1 - roll_off) / 2)))
    vestige = np.where(freqs >= f_vestige, 1.0,
                       0.5 * (1 + np.sin(np.pi * freqs / (2 * f_vestige))))
    vestige[freqs <= -f_vestige] = 0.0
    weights = 2 * spectrum * vestige * step
    weights[0] *= 0.5
    weights[-1] *= 0.5
    times = np.arange(-PULSE_SPAN * PULSE_STEPS, PULSE_SPAN * PULSE_STEPS + 1) / PULSE_STEPS * symbol_time
    table = np.empty(times.size, dtype=complex)
    for start in range(0, times.size, 2048):
        chunk = times[start:start + 2048]
        table[start:start + 2048] = np.exp(2j * np.pi * np.outer(chunk, freqs)) @ weights
    return table


def pulse(offsets, roll_off=ROLL_OFF):
    """Complex pulse at offsets in symbols (linear interpolation in the table)."""
    if roll_off not in _pulse_tables:
        _pulse_tables[roll_off] = _build_pulse(roll_off)
    table = _pulse_tables[roll_off]
    position = (np.asarray(offsets) + PULSE_SPAN) * PULSE_STEPS
    inside = (position >= 0) & (position < 2 * PULSE_SPAN * PULSE_STEPS)
    position = np.clip(position, 0, 2 * PULSE_SPAN * PULSE_STEPS - 1)
    index = np.floor(position).astype(int)
    fraction = position - index
    value = table[index] * (1 - fraction) + table[index + 1] * fraction
    return np.where(inside, value, 0)


def symbol_stream(count, rng, start_offset):
    """Random 8-level data with a segment sync every 832 symbols."""
    symbols = rng.choice(LEVELS, size=count)
    index = (np.arange(count) + start_offset) % SEGMENT
    for k, level in enumerate(SYNC):
        symbols[index == k] = level
    return symbols


def channel_samples(samples, carrier_hz=0.0, phase_deg=0.0, ppm=0.0, level=1.0,
                    snr_db=25.0, seed=1, start_offset=None, jumps=(), silent_until=0,
                    noise_only_rms=None, timing_offset=None, noisy_until=0, noisy_snr_db=None,
                    slips=(), roll_off=ROLL_OFF):
    """Return (i, q, info) for one channel: 10-bit integer arrays at 25 Msample/s.

    jumps: list of (sample index, degrees) carrier phase steps.
    slips: list of (sample index, symbols) steps of the symbol timing.
    silent_until: samples before this index carry noise only.
    noisy_until: samples before this index carry noise at noisy_snr_db.
    """
    rng = np.random.default_rng(seed)
    symbol_time = 1.0 / (SYMBOL_RATE * (1 + ppm * 1e-6))
    if timing_offset is None:
        timing_offset = rng.uniform(0, 1)
    if start_offset is None:
        start_offset = int(rng.integers(0, SEGMENT))
    times = np.arange(samples) / SAMPLE_RATE
    symbol_count = int(times[-1] / symbol_time) + 2 * PULSE_SPAN + 4
    symbols = symbol_stream(symbol_count, rng, start_offset)
    first_symbol = -PULSE_SPAN
    signal = np.zeros(samples, dtype=complex)
    position = times / symbol_time - timing_offset
    for at, symbols_slipped in slips:
        position[at:] -= symbols_slipped
    for k in range(symbol_count):
        center = first_symbol + k
        low = np.searchsorted(position, center - PULSE_SPAN)
        high = np.searchsorted(position, center + PULSE_SPAN)
        if high > low:
            signal[low:high] += symbols[k] * pulse(position[low:high] - center, roll_off)
    signal += PILOT
    power = np.mean(np.abs(signal) ** 2)
    noise_rms = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    phase = 2 * np.pi * carrier_hz * times + np.deg2rad(phase_deg)
    for at, degrees in jumps:
        phase[at:] += np.deg2rad(degrees)
    signal = signal * np.exp(1j * phase)
    if silent_until:
        signal[:silent_until] = 0
    noise = rng.normal(0, noise_rms, samples) + 1j * rng.normal(0, noise_rms, samples)
    if noise_only_rms is not None and silent_until:
        noise[:silent_until] *= noise_only_rms / noise_rms
    if noisy_until and noisy_snr_db is not None:
        noise[:noisy_until] *= 10 ** ((snr_db - noisy_snr_db) / 20)
    total = (signal + noise) * level * LSB_PER_UNIT
    i = np.clip(np.round(total.real), -512, 511).astype(int)
    q = np.clip(np.round(total.imag), -512, 511).astype(int)
    info = dict(symbols=symbols, first_symbol=first_symbol, symbol_time=symbol_time,
                timing_offset=timing_offset, start_offset=start_offset)
    return i, q, info
