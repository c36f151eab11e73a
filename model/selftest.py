#!/usr/bin/env python3
# ============================================================================
# selftest.py   Self-check of the reference model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import channel
import frontend
import gen_code_pkg
import ldpc
import rhone_model as model

FAULTS = ("crc", "encoder", "turns", "package", "window", "llr", "framing")


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print(f"FAIL: {what}")


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------

def check_crc(check, fault, rng):
    message = b"123456789"
    bits = [(byte >> (7 - k)) & 1 for byte in message for k in range(8)]
    if fault == "crc":
        bits[0] ^= 1
    check.expect(ldpc.crc16(bits) == 0x29B1, "CRC-16 of '123456789' is 0x29B1")
    for _ in range(5):
        payload = rng.integers(0, 2, 752).tolist()
        check.expect(ldpc.crc16(ldpc.append_crc(payload)) == 0, "CRC residual is zero")


# ----------------------------------------------------------------------------
# Codes and encoder
# ----------------------------------------------------------------------------

def check_codes(check, fault, rng, codes):
    for code in codes.values():
        check.expect(code.circulants <= 192, f"{code.name}: at most 192 circulants")
        check.expect(code.column_degrees().min() >= 2, f"{code.name}: every column degree at least 2")
        layers = [{col for col, _ in layer} for layer in code.layers]
        shared = [p for p in range(len(layers)) if layers[p] & layers[(p + 1) % len(layers)]]
        check.expect(not shared, f"{code.name}: consecutive layers share no column")
        h = code.parity_check_matrix().astype(np.int64)
        for _ in range(4):
            codeword = channel.random_codeword(code, rng)
            if fault == "encoder":
                codeword[int(rng.integers(0, ldpc.CODEWORD_BITS))] ^= 1
            check.expect(not (h @ codeword % 2).any(), f"{code.name}: H*c = 0 over 1536 bits")
            check.expect(ldpc.crc16(codeword[:code.info_bits]) == 0, f"{code.name}: CRC of the information part")


def check_decoder(check, rng, codes):
    for code in codes.values():
        codeword = channel.random_codeword(code, rng)
        llr = np.where(codeword == 0, 20, -20)
        bits, iterations, converged = ldpc.decode(code, llr, 8, True, 1)
        check.expect((bits == codeword).all() and iterations == 1 and converged,
                     f"{code.name}: clean word stops after one iteration")
        sigma = 0.6 if code.info_columns == 24 else 0.45
        noisy = (1.0 - 2.0 * codeword) + sigma * rng.standard_normal(ldpc.CODEWORD_BITS)
        llr = np.clip(np.rint(noisy / sigma ** 2), -31, 31).astype(np.int64)
        wrong_in = int(((llr < 0) != (codeword == 1)).sum())
        bits, iterations, converged = ldpc.decode(code, llr, 8, False, 1)
        check.expect(wrong_in > 0 and (bits == codeword).all() and iterations == 8 and not converged,
                     f"{code.name}: noisy word with {wrong_in} wrong signs decodes in eight iterations")


# ----------------------------------------------------------------------------
# Rotated storage against natural order
# ----------------------------------------------------------------------------

def decode_rotated(code, llr, iterations, offset, fault):
    """Decoder that keeps every word in the rotation of its last use, as the engine does."""
    schedule = code.schedule()
    store = [np.array(llr[ldpc.Z * col:ldpc.Z * col + ldpc.Z], dtype=np.int64) for col in range(ldpc.COLUMNS)]
    edges = np.zeros((len(schedule), ldpc.Z), dtype=np.int64)
    lanes = np.arange(ldpc.Z)
    for iteration in range(iterations):
        index = 0
        for layer in code.layers:
            entries = schedule[index:index + len(layer)]
            read = []
            for entry in entries:
                turn = entry["turn_first"] if iteration == 0 else entry["turn_steady"]
                if fault == "turns" and entry["col"] == 3:
                    turn = (turn + 1) % ldpc.Z
                read.append(store[entry["col"]][(lanes + turn) % ldpc.Z])
            read = np.array(read)
            q = ldpc.saturate(read - edges[index:index + len(layer)])
            magnitude = np.abs(q)
            position = np.argmin(magnitude, axis=0)
            min1 = magnitude[position, lanes]
            masked = magnitude.copy()
            masked[position, lanes] = 1 << 10
            min2 = masked.min(axis=0)
            negative = q < 0
            product = np.bitwise_xor.reduce(negative, axis=0)
            chosen = np.where(np.arange(len(layer))[:, None] == position[None, :], min2, min1)
            mag = np.clip(chosen - offset, 0, ldpc.EDGE_MAX)
            r = np.where(product[None, :] ^ negative, -mag, mag)
            edges[index:index + len(layer)] = r
            for j, entry in enumerate(entries):
                store[entry["col"]] = ldpc.saturate(q[j] + r[j])
            index += len(layer)
    turns = code.unload_turns()
    bits = np.concatenate([(store[col][(lanes + turns[col]) % ldpc.Z] < 0) for col in range(ldpc.COLUMNS)])
    return bits.astype(np.uint8)


def check_turns(check, fault, rng, codes):
    for code in codes.values():
        for iterations in (1, 2, 3):
            codeword = channel.random_codeword(code, rng)
            noisy = (1.0 - 2.0 * codeword) + 0.7 * rng.standard_normal(ldpc.CODEWORD_BITS)
            llr = np.clip(np.rint(noisy * 2.0), -31, 31).astype(np.int64)
            expected, _, _ = ldpc.decode(code, llr, iterations, False, 1)
            got = decode_rotated(code, llr, iterations, 1, fault)
            check.expect((got == expected).all(),
                         f"{code.name}: schedule turns match natural order after {iterations} iterations")


def check_package(check, fault, codes):
    path = gen_code_pkg.PACKAGE
    if not path.exists():
        check.expect(False, f"{path} exists")
        return
    text = path.read_text()
    if fault == "package":
        text = text.replace("6'd5 ,", "6'd4 ,", 1)
    check.expect(text == gen_code_pkg.render(codes), "rtl/ldpc_code_pkg.sv matches the code tables")


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def check_frontend(check, fault, rng):
    for mod in (0, 1):
        points = frontend.POINTS[mod]
        k = np.arange(len(points))
        energy = frontend.energies(mod, points[:, 0], points[:, 1])
        check.expect(not energy.any(), f"mod {mod}: zero energy on the constellation points")
        metric = frontend.metrics(mod, points[:, 0], points[:, 1])
        labels = np.array([frontend.label(x) for x in k])
        for j in range(frontend.BITS_PER_SYMBOL[mod]):
            ones = (labels >> j) & 1
            check.expect(((metric[:, j] < 0) == (ones == 1)).all(), f"mod {mod}: metric sign of label bit {j}")

    check.expect(frontend.RECIP[1] == 65536 and frontend.RECIP[3] == 21845 and frontend.RECIP[129] == 508,
                 "RECIP table values")

    energy = rng.integers(0, 4096, size=300)
    for half_width in (1, 16, 64):
        total, count = frontend.window_sums(energy, half_width)
        if fault == "window":
            total = total.copy()
            total[0] += 1
        brute = [int(energy[max(0, n - half_width):min(len(energy), n + half_width + 1)].sum())
                 for n in range(len(energy))]
        check.expect(list(total) == brute, f"window sums at W = {half_width} against a direct sum")
        check.expect(count[0] == half_width + 1 and count[150] == 2 * half_width + 1,
                     f"window counts at W = {half_width} with truncation")

    # worked by hand from the scaling rule
    for metric, variance, shift, expected in ((10, 1, 0, 5), (-3, 1, 0, -2), (300, 3, 1, 24), (-300, 3, 1, -25),
                                              (70000, 1000, 2, 8), (-200000, 40000, 0, -3), (9000, 0, 3, 31)):
        got = frontend.scale(metric, variance, shift)
        if fault == "llr":
            got += 1
        check.expect(got == expected, f"LLR of m = {metric}, var = {variance}, shift {shift} is {expected}")

    for _ in range(200):
        metric = int(rng.integers(-300000, 300000))
        variance = int(rng.integers(1, 65536))
        shift = int(rng.integers(0, 4))
        got = frontend.scale(metric, variance, shift)
        if fault == "llr":
            got += 1
        exact = metric / (2.0 * variance * 2 ** shift)
        check.expect(abs(got - max(-31.0, min(31.0, exact))) <= 1 + abs(exact) / 32,
                     f"LLR scaling near m / (2 var 2^shift) for m = {metric}, var = {variance}")


def check_framing(check, fault):
    codes = ldpc.load_codes()
    symbols = [model.Symbol(0, 0, desc=0)]
    desc = model.descriptor(1, 0, 2, 5)
    for s in range(700):
        symbols.append(model.Symbol(256, 0, first=(s == 0), last=(s == 699), desc=desc))
    desc = model.descriptor(0, 1, 1, 6)
    for s in range(800):
        symbols.append(model.Symbol(181, 181, first=(s == 0), last=(s == 799), desc=desc))
    if fault == "framing":
        symbols[300].first = True
    bursts = model.frame(symbols, lambda k: frontend.pack_config())
    check.expect(len(bursts) == 2, "two bursts framed")
    if len(bursts) != 2:
        return
    check.expect(len(bursts[0].i) == 700 and not bursts[0].overrun, "early sym_last keeps 700 symbols")
    check.expect(len(bursts[1].i) == 768 and bursts[1].overrun, "extra symbols dropped and flagged")
    output, detail = model.run_stream(symbols, lambda k: frontend.pack_config(), codes)
    statuses = [data for last, data in output if last]
    check.expect(len(statuses) == 3, "three status words")
    if len(statuses) == 3:
        short = [(s >> 8) & 1 for s in statuses]
        overrun = [(s >> 9) & 1 for s in statuses]
        burst_end = [(s >> 10) & 1 for s in statuses]
        erasures = [(s >> 25) for s in statuses]
        check.expect(short == [0, 1, 0], "short flag on the padded codeword")
        check.expect(overrun == [0, 0, 1], "overrun flag on the overrun burst")
        check.expect(burst_end == [0, 1, 1], "burst_end on each burst's last codeword")
        check.expect(erasures[1] == 127, "erasures saturate at 127")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, help="break one check's input on purpose")
    args = parser.parse_args()
    rng = np.random.default_rng(7)
    codes = ldpc.load_codes()
    check = Checker()

    check_crc(check, args.fault, rng)
    check_codes(check, args.fault, rng, codes)
    check_decoder(check, rng, codes)
    check_turns(check, args.fault, rng, codes)
    check_package(check, args.fault, codes)
    check_frontend(check, args.fault, rng)
    check_framing(check, args.fault)

    print(f"{check.passes} checks passed, {check.failures} failed")
    if check.failures or check.passes == 0:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
