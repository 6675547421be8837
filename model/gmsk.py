# ============================================================================
# gmsk.py  GMSK BT 0.25 modulator at two samples a symbol
# ============================================================================

import math

import numpy as np

BT = 0.25
PULSE_SYMBOLS = 4
AMPLITUDE = 384.0
SAMPLE_BITS = 10

_GAUSS_SCALE = 2.0 * math.pi * BT / math.sqrt(math.log(2.0))
_erfc = np.vectorize(math.erfc, otypes=[float])


def _q_function(x):
    return 0.5 * _erfc(np.asarray(x, dtype=float) / math.sqrt(2.0))


def _q_integral(x):
    # Antiderivative of Q(a*x): x*Q(a*x) - pdf(a*x)/a
    a = _GAUSS_SCALE
    x = np.asarray(x, dtype=float)
    pdf = np.exp(-0.5 * (a * x) ** 2) / math.sqrt(2.0 * math.pi)
    return x * _q_function(a * x) - pdf / a


def _pulse_area(t):
    # Integral of the untruncated frequency pulse centred on 0, from -L/2 to t
    t = np.asarray(t, dtype=float)
    half = PULSE_SYMBOLS / 2.0
    def area(u):
        return 0.5 * ((_q_integral(u - 0.5) - _q_integral(u + 0.5)) - (_q_integral(-half - 0.5) - _q_integral(-half + 0.5)))
    return area(t)


_PULSE_TOTAL = float(_pulse_area(PULSE_SYMBOLS / 2.0))


def phase_pulse(t):
    """Phase pulse q(t), t in symbols, 0 before 0 and 1/2 from L on.

    The Gaussian frequency pulse is truncated to L symbols and scaled so that
    every symbol advances the phase by exactly a quarter turn.
    """
    t = np.clip(np.asarray(t, dtype=float), 0.0, float(PULSE_SYMBOLS))
    return 0.5 * _pulse_area(t - PULSE_SYMBOLS / 2.0) / _PULSE_TOTAL


def frequency_pulse(t):
    """Truncated, scaled frequency pulse g(t) = q'(t), t in symbols."""
    t = np.asarray(t, dtype=float)
    u = t - PULSE_SYMBOLS / 2.0
    a = _GAUSS_SCALE
    g = 0.5 * (_q_function(a * (u - 0.5)) - _q_function(a * (u + 0.5)))
    inside = (t >= 0.0) & (t <= PULSE_SYMBOLS)
    return np.where(inside, 0.5 * g / _PULSE_TOTAL, 0.0)


def encode(bits):
    """Symbols (+1/-1) whose pseudo-symbols d[n] carry the bits (bit 0 = +1).

    With a0[n] = j * alpha[n] * a0[n-1], d[n] = (-j)**n * a0[n] obeys
    d[n] = alpha[n] * d[n-1], so alpha[n] = D(bit[n]) * D(bit[n-1]).
    """
    previous = 1
    symbols = []
    for bit in bits:
        current = -1 if bit else 1
        symbols.append(current * previous)
        previous = current
    return symbols


def phase(symbols, times):
    """Modulation phase in radians at the given times (symbols from 0)."""
    alpha = np.asarray(symbols, dtype=float)
    times = np.asarray(times, dtype=float)
    count = len(alpha)
    settled = np.concatenate(([0.0], np.cumsum(alpha)))
    whole = np.floor(times).astype(np.int64)
    result = np.zeros_like(times)

    # Symbols whose pulse has ended contribute a quarter turn each
    done = np.clip(whole - PULSE_SYMBOLS + 1, 0, count)
    result += 0.5 * settled[done]

    # Symbols still inside their pulse
    for lag in range(PULSE_SYMBOLS):
        index = whole - lag
        valid = (index >= 0) & (index < count)
        safe = np.clip(index, 0, count - 1)
        result += np.where(valid, alpha[safe] * phase_pulse(times - safe), 0.0)

    return math.pi * result


def baseband(symbols, delay=0.0, carrier_phase=0.0, frequency=0.0, clock_offset=0.0, samples=None):
    """Noise-free complex envelope of unit amplitude at two samples a symbol.

    Sample k is taken at time k * (1 + clock_offset) / 2 - delay symbols.
    frequency is in cycles a symbol and carrier_phase in radians.
    """
    if samples is None:
        samples = 2 * len(symbols)
    times = np.arange(samples) * (1.0 + clock_offset) / 2.0 - delay
    angle = phase(symbols, times) + carrier_phase + 2.0 * math.pi * frequency * times
    return np.exp(1j * angle)


def modulate(symbols, delay=0.0, carrier_phase=0.0, frequency=0.0, clock_offset=0.0,
             ebn0_db=None, amplitude=AMPLITUDE, samples=None, rng=None):
    """Quantized I and Q sample lists (10-bit two's complement values).

    ebn0_db sets complex Gaussian noise relative to the envelope, None for
    none. Rounding is to nearest with ties up, then saturation.
    """
    signal = amplitude * baseband(symbols, delay, carrier_phase, frequency, clock_offset, samples)
    if ebn0_db is not None:
        if rng is None:
            rng = np.random.default_rng()
        # Two samples a symbol, so the noise power per sample is 2 * Es / (Es/N0)
        variance = 2.0 * amplitude ** 2 / (10.0 ** (ebn0_db / 10.0))
        sigma = math.sqrt(variance / 2.0)
        signal = signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    top = 2 ** (SAMPLE_BITS - 1) - 1
    bottom = -(2 ** (SAMPLE_BITS - 1))
    in_phase = np.clip(np.floor(signal.real + 0.5), bottom, top).astype(np.int64)
    quadrature = np.clip(np.floor(signal.imag + 0.5), bottom, top).astype(np.int64)
    return [int(v) for v in in_phase], [int(v) for v in quadrature]


def pack_beats(in_phase, quadrature):
    """40-bit stream beats (I0, Q0, I1, Q1 from bit 0), two samples a beat."""
    mask = (1 << SAMPLE_BITS) - 1
    beats = []
    for k in range(0, len(in_phase) - 1, 2):
        word = in_phase[k] & mask
        word |= (quadrature[k] & mask) << 10
        word |= (in_phase[k + 1] & mask) << 20
        word |= (quadrature[k + 1] & mask) << 30
        beats.append(word)
    return beats
