# ============================================================================
# rhone_model.py   Bit-exact model from symbol stream to output words
# ============================================================================

import numpy as np

import frontend
import ldpc

CODE_NAMES = {0: "r12", 1: "r34"}
ERASURES_MAX = 127


# ----------------------------------------------------------------------------
# Symbol records
# ----------------------------------------------------------------------------

class Symbol:
    __slots__ = ("i", "q", "first", "last", "desc", "gap")

    def __init__(self, i, q, first=False, last=False, desc=0, gap=0):
        self.i = int(i)
        self.q = int(q)
        self.first = bool(first)
        self.last = bool(last)
        self.desc = int(desc)
        self.gap = int(gap)

    def word(self):
        return ((self.gap & 0xFF) << 40) | (int(self.first) << 37) | (int(self.last) << 36) \
            | ((self.desc & 0xFFFF) << 20) | ((self.i & 0x3FF) << 10) | (self.q & 0x3FF)


def descriptor(mod_8psk, code_r34, codewords, tag):
    if not 1 <= codewords <= 16:
        raise ValueError("a burst carries 1 to 16 codewords")
    return (mod_8psk & 1) | ((code_r34 & 1) << 1) | ((codewords - 1) << 2) | ((tag & 0x3FF) << 6)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

class Burst:
    def __init__(self, desc, config):
        self.mod_8psk = desc & 1
        self.code_r34 = (desc >> 1) & 1
        self.codewords = ((desc >> 2) & 15) + 1
        self.tag = (desc >> 6) & 0x3FF
        self.config = config
        self.i = []
        self.q = []
        self.overrun = False

    @property
    def capacity(self):
        return self.codewords * frontend.SYMBOLS_PER_CODEWORD[self.mod_8psk]


def frame(symbols, config_of_burst):
    """Bursts in stream order; config_of_burst(k) gives burst k's configuration word."""
    bursts = []
    current = None
    for symbol in symbols:
        if symbol.first:
            if current is not None:
                bursts.append(current)
            current = Burst(symbol.desc, frontend.unpack_config(config_of_burst(len(bursts))))
        elif current is None:
            continue
        if len(current.i) < current.capacity:
            current.i.append(symbol.i)
            current.q.append(symbol.q)
        else:
            current.overrun = True
        if symbol.last:
            bursts.append(current)
            current = None
    if current is not None:
        bursts.append(current)
    return bursts


# ----------------------------------------------------------------------------
# Codewords of a burst
# ----------------------------------------------------------------------------

def burst_codewords(burst):
    """Each produced codeword's LLRs, erasure count, short flag and per-symbol front-end output."""
    mod = burst.mod_8psk
    per_codeword = frontend.SYMBOLS_PER_CODEWORD[mod]
    bits = frontend.BITS_PER_SYMBOL[mod]
    taken = len(burst.i)
    front = frontend.process_burst(mod, burst.i, burst.q, burst.config)
    produced = -(-taken // per_codeword)
    result = []
    for index in range(produced):
        start = index * per_codeword
        stop = min(taken, start + per_codeword)
        llr = np.zeros(ldpc.CODEWORD_BITS, dtype=np.int64)
        for s in range(stop - start):
            llr[bits * s:bits * s + bits] = front["llrs"][start + s, :bits]
        padded = per_codeword - (stop - start)
        erasures = int(front["flags"][start:stop].sum()) + padded
        result.append(dict(index=index, llr=llr, short=padded > 0, erasures=erasures))
    return result, front


def status_word(code_r34, mod_8psk, short, overrun, burst_end, index, tag, erasures,
                crc_ok, converged, iterations):
    return (int(crc_ok) | (int(converged) << 1) | ((iterations & 15) << 2) | (code_r34 << 6)
            | (mod_8psk << 7) | (int(short) << 8) | (int(overrun) << 9) | (int(burst_end) << 10)
            | ((index & 15) << 11) | ((tag & 0x3FF) << 15) | (min(ERASURES_MAX, erasures) << 25))


def decode_codeword(code, llr, config):
    bits, iterations, converged = ldpc.decode(code, llr, max(1, config["iter_limit"]),
                                              bool(config["early_term"]), config["offset"])
    info = bits[:code.info_bits]
    words = [int(sum(int(b) << r for r, b in enumerate(info[32 * c:32 * c + 32])))
             for c in range(code.info_columns)]
    crc_ok = ldpc.crc16(info) == 0
    return words, crc_ok, converged, iterations


# ----------------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------------

def run_stream(symbols, config_of_burst, codes=None):
    """Output words as (last, data) pairs, plus per-burst detail for reports."""
    codes = codes or ldpc.load_codes()
    output = []
    detail = []
    for burst in frame(symbols, config_of_burst):
        code = codes[CODE_NAMES[burst.code_r34]]
        codewords, front = burst_codewords(burst)
        results = []
        for number, codeword in enumerate(codewords):
            words, crc_ok, converged, iterations = decode_codeword(code, codeword["llr"], burst.config)
            last_of_burst = number == len(codewords) - 1
            status = status_word(burst.code_r34, burst.mod_8psk, codeword["short"],
                                 burst.overrun and last_of_burst, last_of_burst, codeword["index"],
                                 burst.tag, codeword["erasures"], crc_ok, converged, iterations)
            output += [(0, w) for w in words] + [(1, status)]
            results.append(dict(crc_ok=crc_ok, converged=converged, iterations=iterations,
                                erasures=codeword["erasures"], words=words))
        detail.append(dict(burst=burst, front=front, codewords=results))
    return output, detail
