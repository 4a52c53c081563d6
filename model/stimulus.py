"""SOQPSK-TG modulator and two-branch multipath channel for the Jeddah-EQ scenarios."""

import numpy as np

OVERSAMPLE = 16  # fine grid, points per bit
PULSE_BITS = 8  # TG frequency pulse length


def tg_frequency_pulse(oversample=OVERSAMPLE):
    # IRIG 106 SOQPSK-TG: rho = 0.7, B = 1.25, T1 = 1.5, T2 = 0.5, normalized to an area of 1/2
    rho, bandwidth, t1, t2 = 0.7, 1.25, 1.5, 0.5
    t = (np.arange(PULSE_BITS * oversample) + 0.5) / oversample - PULSE_BITS / 2
    u = t / 2.0
    x = np.pi * bandwidth * u
    sinc = np.sin(x) / x
    c = rho * bandwidth * u
    shaping = np.cos(np.pi * c) / (1.0 - 4.0 * c * c)
    window = np.where(np.abs(u) < t1, 1.0,
                      np.where(np.abs(u) <= t1 + t2,
                               0.5 * (1.0 + np.cos(np.pi / t2 * (np.abs(u) - t1))), 0.0))
    pulse = shaping * sinc * window
    return pulse / (pulse.sum() / oversample) * 0.5


def precode(bits):
    # ternary precoding, alpha_n = (-1)^(n+1) a_(n-1) (a_n - a_(n-2)) / 2
    a = np.where(np.asarray(bits) > 0, 1, -1)
    padded = np.concatenate([[1, 1], a])
    n = np.arange(len(a))
    sign = np.where(n % 2 == 0, -1, 1)
    return sign * padded[1:-1] * (padded[2:] - padded[:-2]) // 2


def modulate(bits, oversample=OVERSAMPLE):
    """Complex baseband on the fine grid. Bit n's frequency pulse is centred at fine index (n + 4) * oversample."""
    alpha = precode(bits)
    pulse = tg_frequency_pulse(oversample)
    freq = np.zeros(len(alpha) * oversample + len(pulse))
    for n, value in enumerate(alpha):
        if value:
            freq[n * oversample:n * oversample + len(pulse)] += value * pulse
    phase = np.pi * np.cumsum(freq) / oversample + np.pi / 4
    return np.exp(1j * phase)


def channel(signal, paths, bits, noise_rms, seed, oversample=OVERSAMPLE):
    """Two samples per bit of one branch.

    paths: list of (delay in bits, gain, phase in rad, rotation in cycles per bit).
    Even sample of bit m lies 1/16 bit after the centre of bit m's frequency pulse, since the cumulative
    phase at fine index (m + 4) * oversample includes the fine step after the centre.
    """
    rng = np.random.default_rng(seed)
    count = 2 * bits
    fine = np.arange(count) * (oversample // 2) + PULSE_BITS // 2 * oversample
    out = np.zeros(count, dtype=complex)
    time_bits = np.arange(count) / 2.0
    for delay, gain, phase, rotation in paths:
        shift = int(round(delay * oversample))
        index = fine - shift
        valid = index >= 0
        piece = np.zeros(count, dtype=complex)
        piece[valid] = signal[index[valid]]
        out += gain * np.exp(1j * (phase + 2 * np.pi * rotation * time_bits)) * piece
    out += noise_rms * np.sqrt(0.5) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return out


def quantize(samples):
    i = np.clip(np.round(samples.real * 2048), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(samples.imag * 2048), -2048, 2047).astype(np.int64)
    return i, q


def make_beats(bits, rhcp_paths, lhcp_paths, noise_rms, seed):
    """Returns the 48-bit beats and the per-beat integer samples (rhcp_i, rhcp_q, lhcp_i, lhcp_q)."""
    signal = modulate(bits)
    count = len(bits)
    rhcp = channel(signal, rhcp_paths, count, noise_rms, seed)
    lhcp = channel(signal, lhcp_paths, count, noise_rms, seed + 1)
    ri, rq = quantize(rhcp)
    li, lq = quantize(lhcp)
    beats = ((ri & 0xFFF) | ((rq & 0xFFF) << 12) | ((li & 0xFFF) << 24) | ((lq & 0xFFF) << 36))
    return [int(b) for b in beats]
