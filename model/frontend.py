# ============================================================================
# frontend.py   Error energy, variance, impulse flags and LLRs
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------------------

POINTS = {
    0: np.array([(181, 181), (-181, 181), (-181, -181), (181, -181)], dtype=np.int64),
    1: np.array([(256, 0), (181, 181), (0, 256), (-181, 181), (-256, 0), (-181, -181), (0, -256),
                 (181, -181)], dtype=np.int64),
}
BITS_PER_SYMBOL = {0: 2, 1: 3}
SYMBOLS_PER_CODEWORD = {0: 768, 1: 512}
ENERGY_MAX = 4095
VARIANCE_MAX = 65535
LLR_MAX = 31
RECIP = [0] + [(2 * 65536 + c) // (2 * c) for c in range(1, 130)]


def label(k):
    return k ^ (k >> 1)


def point_of_label(mod_8psk):
    table = {}
    for k in range(len(POINTS[mod_8psk])):
        table[label(k)] = k
    return table


# ----------------------------------------------------------------------------
# Configuration word
# ----------------------------------------------------------------------------

FIELDS = (
    ("window", 0, 6),
    ("iter_limit", 6, 4),
    ("early_term", 10, 1),
    ("impulse_k", 11, 6),
    ("erase_shift", 17, 2),
    ("llr_shift", 19, 2),
    ("offset", 21, 2),
)
DEFAULTS = dict(window=63, iter_limit=8, early_term=0, impulse_k=36, erase_shift=0, llr_shift=0, offset=1)


def pack_config(**fields):
    values = dict(DEFAULTS)
    values.update(fields)
    word = 0
    for name, low, width in FIELDS:
        value = int(values[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack_config(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


# ----------------------------------------------------------------------------
# Per-symbol arithmetic
# ----------------------------------------------------------------------------

def correlations(mod_8psk, i, q):
    points = POINTS[mod_8psk]
    return points[:, 0][None, :] * np.asarray(i, dtype=np.int64)[:, None] \
        + points[:, 1][None, :] * np.asarray(q, dtype=np.int64)[:, None]


def energies(mod_8psk, i, q):
    d = correlations(mod_8psk, i, q)
    nearest = np.argmax(d, axis=1)
    points = POINTS[mod_8psk]
    d_i = np.asarray(i, dtype=np.int64) - points[nearest, 0]
    d_q = np.asarray(q, dtype=np.int64) - points[nearest, 1]
    return np.minimum(ENERGY_MAX, (d_i * d_i + d_q * d_q) >> 6)


def window_sums(energy, half_width):
    length = len(energy)
    prefix = np.concatenate([[0], np.cumsum(energy, dtype=np.int64)])
    n = np.arange(length)
    low = np.maximum(0, n - half_width)
    high = np.minimum(length - 1, n + half_width)
    return prefix[high + 1] - prefix[low], high - low + 1


def variances(energy, half_width):
    total, count = window_sums(energy, half_width)
    recip = np.array(RECIP, dtype=np.int64)[count]
    return np.minimum(VARIANCE_MAX, (total * recip) >> 12)


def metrics(mod_8psk, i, q):
    d = correlations(mod_8psk, i, q)
    bits = BITS_PER_SYMBOL[mod_8psk]
    labels = np.array([label(k) for k in range(len(POINTS[mod_8psk]))])
    result = []
    for j in range(bits):
        zero = (labels >> j) & 1 == 0
        result.append(d[:, zero].max(axis=1) - d[:, ~zero].max(axis=1))
    return np.stack(result, axis=1)


def scale(metric, variance, llr_shift):
    v = max(int(variance), 1)
    p = v.bit_length() - 1
    f = ((v << (15 - p)) >> 9) & 63
    r = (1 << 20) // (64 + f)
    t = int(metric) * r
    value = t >> (p + 15 + llr_shift)
    return min(LLR_MAX, max(-LLR_MAX, value))


def erase(llr, erase_shift):
    if erase_shift == 0:
        return 0
    magnitude = abs(llr) >> erase_shift
    return -magnitude if llr < 0 else magnitude


# ----------------------------------------------------------------------------
# One burst
# ----------------------------------------------------------------------------

def process_burst(mod_8psk, i, q, config):
    """LLRs (symbols x 3, zero above the modulation's bits) and impulse flags of a burst's symbols."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    half_width = config["window"] + 1
    energy = energies(mod_8psk, i, q)
    variance = variances(energy, half_width)
    metric = metrics(mod_8psk, i, q)
    impulse_k = config["impulse_k"]
    flags = (impulse_k != 0) & (64 * energy > impulse_k * variance)
    llrs = np.zeros((len(i), 3), dtype=np.int64)
    for n in range(len(i)):
        for j in range(metric.shape[1]):
            value = scale(metric[n, j], variance[n], config["llr_shift"])
            if flags[n]:
                value = erase(value, config["erase_shift"])
            llrs[n, j] = value
    return dict(energy=energy, variance=variance, flags=flags, llrs=llrs)
