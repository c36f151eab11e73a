# ============================================================================
# channel.py   Encoder front, mapping and noisy samples
# ============================================================================

import numpy as np

import frontend
import ldpc

SAMPLE_MIN = -512
SAMPLE_MAX = 511


def random_codeword(code, rng):
    payload = rng.integers(0, 2, code.info_bits - 16).tolist()
    info = ldpc.append_crc(payload)
    return code.encode(info)


def map_symbols(codeword, mod_8psk):
    bits = frontend.BITS_PER_SYMBOL[mod_8psk]
    table = frontend.point_of_label(mod_8psk)
    groups = np.asarray(codeword, dtype=np.int64).reshape(-1, bits)
    labels = sum(groups[:, j] << j for j in range(bits))
    return np.array([table[int(g)] for g in labels])


def samples(points, mod_8psk, sigma, rng, impulses=()):
    """Noisy (I, Q) for point indices; impulses is a list of (symbol, di, dq) added on top."""
    constellation = frontend.POINTS[mod_8psk]
    ideal = constellation[points].astype(float)
    noisy = ideal + sigma * rng.standard_normal(ideal.shape)
    for symbol, d_i, d_q in impulses:
        noisy[symbol, 0] += d_i
        noisy[symbol, 1] += d_q
    values = np.clip(np.rint(noisy), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return values[:, 0], values[:, 1]


def llr_words(llr):
    """48 posterior words of 192 bits, lane r of word c = bit 32*c + r."""
    words = []
    for col in range(ldpc.COLUMNS):
        value = 0
        for lane in range(ldpc.Z):
            value |= (int(llr[32 * col + lane]) & 63) << (6 * lane)
        words.append(value)
    return words
