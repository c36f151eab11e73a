#!/usr/bin/env python3
# ============================================================================
# frontend_latency.py   Front-end LLR, variance, word and latency check
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import frontend
import gen_cases
import rhone_model

SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SOURCES = [
    ROOT / "rtl/rhone_pkg.sv",
    ROOT / "rtl/clock_gate.sv",
    ROOT / "rtl/mbist_collar.sv",
    ROOT / "rtl/sram_2p_256x32.sv",
    ROOT / "rtl/sram_2p_256x16.sv",
    ROOT / "rtl/fe_correlator.sv",
    ROOT / "rtl/fe_energy.sv",
    ROOT / "rtl/fe_window.sv",
    ROOT / "rtl/sym_input.sv",
    ROOT / "rtl/var_tracker.sv",
    ROOT / "rtl/llr_unit.sv",
    ROOT / "rtl/llr_dispatch.sv",
    SRAM / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    CELLS / "sg13g2_stdcell.v",
    CELLS / "sg13g2_udp.v",
    ROOT / "tests/unit/frontend_tb.sv",
]
WINDOW_CASES = ("fe_w1", "fe_w16", "fe_w64")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_hex(path):
    """Values of a vector file up to its all-F terminator."""
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if set(line) == {"F"}:
            return values
        values.append(int(line, 16))
    raise ValueError(f"{path}: no terminator line")


def read_configs(path):
    """Configuration word of each burst; bursts past the last line keep it."""
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    if not words:
        raise ValueError(f"{path}: no configuration line")
    return words


def config_of(configs):
    return lambda k: configs[min(k, len(configs) - 1)]


def symbols_of(words):
    return [rhone_model.Symbol(((w >> 10) & 0x3FF) - ((w >> 10) & 0x200) * 2,
                               (w & 0x3FF) - (w & 0x200) * 2,
                               first=bool((w >> 37) & 1), last=bool((w >> 36) & 1),
                               desc=(w >> 20) & 0xFFFF, gap=(w >> 40) & 0xFF) for w in words]


def model_lines(symbols, configs):
    """LLR lines and {energy, variance} lines of every taken symbol."""
    llr_lines = []
    variance_lines = []
    for burst in rhone_model.frame(symbols, config_of(configs)):
        front = frontend.process_burst(burst.mod_8psk, burst.i, burst.q, burst.config)
        for n in range(len(burst.i)):
            llr = front["llrs"][n]
            llr_lines.append((int(front["flags"][n]) << 18) | ((int(llr[2]) & 63) << 12)
                             | ((int(llr[1]) & 63) << 6) | (int(llr[0]) & 63))
            variance_lines.append((int(front["energy"][n]) << 16) | int(front["variance"][n]))
    return llr_lines, variance_lines


def write_hex(path, values, digits):
    Path(path).write_text("\n".join([f"{v:0{digits}X}" for v in values] + ["F" * digits]) + "\n")


# ----------------------------------------------------------------------------
# Framing streams made here
# ----------------------------------------------------------------------------

def framing_stream(stream):
    stream.stray(5, gap=3)
    stream.burst(1, 0, 2, 50, stop=700)
    stream.burst(0, 1, 1, 60, extra=9)
    stream.burst(1, 1, 1, 50, stop=30)
    stream.burst(0, 0, 1, 60, stop=300, last=False)
    stream.burst(1, 0, 1, 45)
    stream.burst(1, 1, 1, 45, last=False)
    stream.burst(0, 1, 1, 45, stop=1)
    stream.burst(1, 0, 1, 45, stop=512)


def waiting_stream(stream):
    # A short burst ended by sym_first while the burst before it still flushes
    stream.burst(1, 0, 1, 50, stop=200)
    stream.burst(0, 0, 1, 60, stop=10, last=False)
    stream.burst(1, 1, 1, 50, stop=1, last=False)
    stream.burst(1, 0, 1, 50, stop=100)
    # Count reached, then the extra symbols and sym_last long after the flush
    stream.burst(1, 1, 1, 50, extra=3)
    stream.symbols[-3].gap = 250
    stream.symbols[-2].gap = 250
    stream.burst(0, 0, 1, 60, stop=70)


def boundary_stream(stream):
    stream.burst(1, 0, 3, 50, stop=1024)
    stream.burst(0, 1, 2, 60, stop=768, last=False)
    stream.burst(1, 1, 1, 50, stop=64)
    stream.burst(0, 0, 1, 60, stop=63)
    stream.burst(1, 0, 1, 50, stop=65)


def back_to_back_stream(stream):
    for k in range(4):
        stream.burst(k & 1, (k >> 1) & 1, 1, 50)


# ----------------------------------------------------------------------------
# Window changed between gapless bursts
# ----------------------------------------------------------------------------
# Each burst is (W, mod, code, codewords, stop, last, impulses). A burst under
# 64 symbols holds the input for its flush, so that case is not at full rate.

WINDOW_CHANGES = (
    ("wc_w32_w8_long", [(32, 1, 0, 1, None, True, 3), (8, 0, 1, 1, None, True, 2)]),
    ("wc_w32_w8_short", [(32, 1, 0, 1, 64, True, 1), (8, 0, 0, 1, 12, True, 0)]),
    ("wc_w32_w8_cut", [(32, 0, 0, 2, 900, False, 2), (8, 1, 1, 1, None, True, 2)]),
    ("wc_w64_w1_long", [(64, 0, 1, 1, None, True, 3), (1, 1, 0, 1, None, True, 2)]),
    ("wc_w64_w1_short", [(64, 1, 1, 1, 100, True, 1), (1, 0, 0, 1, 2, True, 0)]),
    ("wc_w16_w1_long", [(16, 1, 0, 1, None, True, 2), (1, 0, 1, 2, None, True, 3)]),
    ("wc_w16_w1_short", [(16, 0, 0, 1, 30, True, 1), (1, 1, 0, 1, 2, True, 0)]),
    ("wc_w1_w64_long", [(1, 0, 0, 1, None, True, 2), (64, 1, 1, 1, None, True, 3)]),
    ("wc_w1_w64_short", [(1, 1, 0, 1, 64, True, 1), (64, 0, 1, 1, 100, True, 1)]),
    ("wc_w8_w32_long", [(8, 1, 1, 1, None, True, 2), (32, 0, 0, 1, None, True, 2)]),
    ("wc_w8_w32_short", [(8, 0, 1, 1, 70, True, 1), (32, 1, 0, 1, 40, True, 1)]),
    ("wc_w32_w8_w64", [(32, 1, 0, 1, None, True, 2), (8, 0, 0, 1, 200, True, 2), (64, 1, 1, 1, None, True, 2)]),
    ("wc_w64_w63_w62", [(64, 1, 0, 1, None, True, 2), (63, 1, 1, 1, 300, True, 1), (62, 0, 1, 1, None, True, 2)]),
    ("wc_w64_w1_w32", [(64, 1, 0, 1, 300, True, 2), (1, 1, 0, 1, 300, True, 4), (32, 1, 0, 1, None, True, 4)]),
    ("wc_w8_w1_w32", [(8, 1, 0, 1, 300, True, 2), (1, 1, 0, 1, 300, True, 4), (32, 1, 0, 1, None, True, 4)]),
    ("wc_w64_w1_w16", [(64, 1, 0, 1, 300, True, 2), (1, 1, 0, 1, 300, True, 4), (16, 1, 0, 1, None, True, 4)]),
    ("wc_w32_w8_w1", [(32, 1, 0, 1, 300, True, 2), (8, 1, 0, 1, 300, True, 4), (1, 1, 0, 1, None, True, 4)]),
    ("wc_w64_w1_w1", [(64, 1, 0, 1, 300, True, 2), (1, 1, 0, 1, 300, True, 4), (1, 1, 0, 1, None, True, 4)]),
    ("wc_w64_w8_w32", [(64, 1, 0, 1, 300, True, 2), (8, 1, 0, 1, 300, True, 4), (32, 1, 0, 1, None, True, 4)]),
    ("wc_w64_w1_w32_w8", [(64, 0, 1, 1, None, True, 2), (1, 1, 0, 1, 300, True, 4), (32, 1, 0, 1, 300, True, 4),
                          (8, 1, 0, 1, None, True, 2)]),
    ("wc_w1_w64_w1_w32", [(1, 1, 0, 1, 300, True, 2), (64, 1, 0, 1, 300, True, 2), (1, 0, 1, 1, None, True, 4),
                          (32, 1, 0, 1, None, True, 2)]),
)


def window_change_cases(folder):
    """Gapless bursts with a different W each, written to the build folder."""
    folder.mkdir(parents=True, exist_ok=True)
    cases = []
    for number, (name, bursts) in enumerate(WINDOW_CHANGES):
        seed = 601 + number
        stream = gen_cases.Stream(seed)
        configs = []
        for half_width, mod, code, codewords, stop, last, impulses in bursts:
            stream.burst(mod, code, codewords, 55, stop=stop, last=last, impulses=impulses)
            configs.append(frontend.pack_config(window=half_width - 1, erase_shift=len(configs) % 2))
        gen_cases.write_symbols(folder / f"{name}.sym", name, seed, stream.symbols)
        gen_cases.write(folder / f"{name}.cfg", [gen_cases.banner(name, seed)] + [f"{c:06X}" for c in configs])
        cases.append(folder / f"{name}.sym")
    return cases


def expected_accesses(symbols, configs):
    """History reads and writes, variance reads and writes of a whole case,
    by the schedule of the specification."""
    history_reads = 0
    taken = 0
    for burst in rhone_model.frame(symbols, config_of(configs)):
        length = len(burst.i)
        width = burst.config["window"] + 1
        taken += length
        history_reads += length + max(0, min(length + 2 * width, length + 63) - 2 * width)
    return history_reads, taken, taken, taken


def full_history_slots(symbols, configs):
    """Slots in which the history takes one write and three reads, by the
    schedule of the specification, for a stream accepted at full rate."""
    bursts = rhone_model.frame(symbols, config_of(configs))
    starts = [k for k, symbol in enumerate(symbols) if symbol.first]
    if len(starts) != len(bursts) or any(len(b.i) < 64 for b in bursts[:-1]):
        return None
    count = 0
    for t in range(len(symbols) + 64):
        reads = 0
        llr = False
        for start, burst in zip(starts, bursts):
            m = t - start
            length = len(burst.i)
            width = burst.config["window"] + 1
            if not 0 <= m <= length + 63:
                continue
            if 0 <= m - 2 * width - 1 <= length - 1:
                reads += 1
            llr |= 64 <= m <= length + 63
        reads += int(llr)
        if t < len(symbols) and reads == 3:
            count += 1
    return count


def stress_cases(folder):
    """Seeded streams of the framing cases, written to the build folder."""
    folder.mkdir(parents=True, exist_ok=True)
    plan = []
    for window in (1, 16, 64):
        plan.append((f"framing_w{window}", 301 + window, dict(window=window - 1, impulse_k=20,
                                                              erase_shift=window % 4), framing_stream))
        plan.append((f"boundary_w{window}", 401 + window, dict(window=window - 1, llr_shift=window % 4),
                     boundary_stream))
    plan.append(("waiting_w63", 501, dict(window=62), waiting_stream))
    plan.append(("back_to_back_w64", 502, dict(window=63), back_to_back_stream))
    cases = []
    for name, seed, fields, build_stream in plan:
        stream = gen_cases.Stream(seed)
        build_stream(stream)
        gen_cases.write_symbols(folder / f"{name}.sym", name, seed, stream.symbols)
        gen_cases.write_config(folder / f"{name}.cfg", name, seed, frontend.pack_config(**fields))
        cases.append(folder / f"{name}.sym")
    return cases


# ----------------------------------------------------------------------------
# Expected engine loads
# ----------------------------------------------------------------------------

def context_word(erasures, tag, index, burst_end, overrun, short, mod, code, fields):
    """The codeword context as packed in rhone_pkg::ctx_t."""
    value = min(127, erasures)
    value = (value << 10) | tag
    value = (value << 4) | index
    value = (value << 1) | int(burst_end)
    value = (value << 1) | int(overrun)
    value = (value << 1) | int(short)
    value = (value << 1) | mod
    value = (value << 1) | code
    value = (value << 2) | fields["offset"]
    value = (value << 1) | fields["early_term"]
    value = (value << 4) | fields["iter_limit"]
    return value


def expected_loads(symbols, configs, llr_lines, engines):
    """Per engine, the transfers (column, last, data, context) in order."""
    loads = [[] for _ in range(engines)]
    next_line = 0
    codeword_number = 0
    for burst in rhone_model.frame(symbols, config_of(configs)):
        fields = burst.config
        mod = burst.mod_8psk
        per_codeword = frontend.SYMBOLS_PER_CODEWORD[mod]
        bits = frontend.BITS_PER_SYMBOL[mod]
        taken = len(burst.i)
        lines = llr_lines[next_line:next_line + taken]
        next_line += taken
        produced = -(-taken // per_codeword)
        for index in range(produced):
            start = index * per_codeword
            stop = min(taken, start + per_codeword)
            lanes = [0] * 1536
            flagged = 0
            for s in range(stop - start):
                line = lines[start + s]
                flagged += (line >> 18) & 1
                for j in range(bits):
                    lanes[bits * s + j] = (line >> (6 * j)) & 63
            padded = per_codeword - (stop - start)
            last_of_burst = index == produced - 1
            context = context_word(flagged + padded, burst.tag, index, last_of_burst,
                                   burst.overrun and last_of_burst, padded > 0, mod, burst.code_r34, fields)
            engine = codeword_number % engines
            codeword_number += 1
            for column in range(48):
                data = 0
                for r in range(32):
                    data |= lanes[32 * column + r] << (6 * r)
                loads[engine].append((column, int(column == 47), data, context if column == 47 else None))
    return loads


def check_loads(path, expected):
    got = [[] for _ in expected]
    lines = Path(path).read_text().splitlines()
    if "CLEAR" in lines:
        lines = lines[len(lines) - lines[::-1].index("CLEAR"):]
    for line in lines:
        engine, column, last, data, context = line.split()
        got[int(engine)].append((int(column), int(last), int(data, 16), int(context, 16)))
    problems = []
    for engine, (want, have) in enumerate(zip(expected, got)):
        if len(want) != len(have):
            problems.append(f"engine {engine}: {len(have)} words loaded, {len(want)} expected")
        for number, (w, h) in enumerate(zip(want, have)):
            if w[0] != h[0] or w[1] != h[1] or w[2] != h[2] or (w[3] is not None and w[3] != h[3]):
                problems.append(f"engine {engine} word {number}: got column {h[0]} last {h[1]} context {h[3]:09x}, "
                                f"expected column {w[0]} last {w[1]}"
                                + (f" context {w[3]:09x}" if w[3] is not None else "")
                                + ("" if w[2] == h[2] else " (data differs)"))
                if len(problems) > 5:
                    return problems
    return problems


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(folder, engines, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", f"-GNUM_ENGINES={engines}", "--top-module", "frontend_tb",
               "--Mdir", str(folder), "-o", "frontend_tb"] + [str(s) for s in SOURCES]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((folder / "build.log").read_text()[-3000:])
        return None
    return folder / "frontend_tb"


def variants(symbol_count, full_rate):
    """Runs of each case: name and testbench options."""
    return [
        ("ready", ["+stall=0"] + (["+full_rate=1"] if full_rate else [])),
        ("stall", ["+stall=40", "+seed=41"]),
        ("clear", ["+stall=10", f"+hold_at={symbol_count // 2 + 31}", "+hold_length=37",
                   f"+clear_at={symbol_count + 17}"]),
    ]


def run_case(simulator, work, files, variant, options, expected, limit, accesses, history_slots):
    sym, cfg, llr, var = files
    words = work / f"words_{variant}.txt"
    log = work / f"run_{variant}.log"
    command = [str(simulator), f"+sym={sym}", f"+cfg={cfg}", f"+llr={llr}", f"+var={var}",
               f"+words={words}"] + options
    with open(log, "w") as out:
        try:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            return False, None, ["simulation time-out"], ""
    text = log.read_text()
    problems = []
    latency = None
    match = re.search(r"^LATENCY full_rate_max (\d+) any_max (\d+) full_rate_symbols (\d+)", text, re.M)
    if match is None:
        problems.append("no latency line")
    else:
        latency = int(match.group(1))
        if int(match.group(3)) == 0:
            problems.append("no symbol at full rate")
        if latency > limit:
            problems.append(f"latency {latency} cycles over the limit of {limit}")
    if not re.search(r"^VARIANCE [1-9]\d* compared, 0 mismatches", text, re.M):
        problems.append("no clean variance line")
    counts = re.search(r"^ACCESSES history_reads (\d+) history_writes (\d+) variance_reads (\d+) "
                       r"variance_writes (\d+)$", text, re.M)
    if counts is None:
        problems.append("no access line")
    elif tuple(int(c) for c in counts.groups()) != accesses:
        problems.append("history reads, writes, variance reads, writes {} at the macros, {} by the schedule"
                        .format(", ".join(counts.groups()), ", ".join(str(a) for a in accesses)))
    ports = re.search(r"^PORTS .*full_history_slots (\d+) .*errors 0$", text, re.M)
    if ports is None:
        problems.append("no clean port line")
    elif history_slots is not None and int(ports.group(1)) != history_slots:
        problems.append(f"{ports.group(1)} slots with one history write and three reads, "
                        f"{history_slots} by the schedule")
    if not re.search(r"^FRONTEND PASS", text, re.M):
        problems += [line for line in text.splitlines() if "Error" in line or "FAIL" in line][:6] or ["no pass line"]
    if words.exists():
        problems += check_loads(words, expected)
    else:
        problems.append("no load record")
    cover = re.search(r"^COVER (.*)$", text, re.M)
    shown = [cover.group(1) if cover else ""] + [line for line in text.splitlines()
                                                 if line.startswith(("PORTS", "THROTTLE", "ACCESSES"))]
    return not problems, latency, problems, "\n      ".join(shown)


def main():
    parser = argparse.ArgumentParser(description="Front-end LLRs, variances, engine loads and latency against the model")
    parser.add_argument("cases", nargs="*", help="symbol files (default: tests/cases/*.sym and the generated streams)")
    parser.add_argument("--limit", type=int, default=144, help="largest latency allowed, in cycles")
    parser.add_argument("--engines", default="2,1", help="engine counts to build, comma-separated")
    parser.add_argument("--build", default=str(ROOT / "build/frontend/latency"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--verbose", action="store_true", help="show the coverage lines of each run")
    parser.add_argument("--select", default="", help="run only the cases whose name contains this text")
    args = parser.parse_args()

    build_root = Path(args.build)
    cases = [Path(c) for c in args.cases]
    if not cases:
        cases = sorted((ROOT / "tests/cases").glob("*.sym")) + stress_cases(build_root / "streams") \
            + window_change_cases(build_root / "streams")
    cases = [c for c in cases if args.select in c.stem]
    full_rate_names = {name for name, _ in WINDOW_CHANGES}
    failed = 0
    passed = 0
    if not args.cases and not args.select:
        names = {c.stem for c in cases}
        for name in WINDOW_CASES:
            if name not in names:
                print(f"FAIL  {name}: no vectors in tests/cases")
                failed += 1
    if not cases:
        print("0 passed, 1 failed")
        return 1

    for engines in [int(e) for e in args.engines.split(",")]:
        simulator = build(build_root / f"engines{engines}", engines, args.threads)
        if simulator is None:
            print(f"FAIL  build with {engines} engines")
            failed += 1
            continue
        for sym in cases:
            name = sym.stem
            work = build_root / f"engines{engines}" / name
            work.mkdir(parents=True, exist_ok=True)
            cfg = sym.with_suffix(".cfg")
            llr = sym.with_suffix(".llr")
            var = work / "model.var"
            try:
                configs = read_configs(cfg)
                symbols = symbols_of(read_hex(sym))
                model_llrs, variance_lines = model_lines(symbols, configs)
                if llr.exists():
                    llr_lines = read_hex(llr)
                else:
                    llr_lines = model_llrs
                    llr = work / "model.llr"
                    write_hex(llr, llr_lines, 5)
                write_hex(var, variance_lines, 7)
                expected = expected_loads(symbols, configs, llr_lines, engines)
            except (OSError, ValueError) as error:
                print(f"FAIL  {name}: {error}")
                failed += 1
                continue
            # One engine halves the sustained rate, so a codeword start may
            # wait for a buffer there.
            history_slots = None
            if engines == 2 and name in full_rate_names:
                history_slots = full_history_slots(symbols, configs)
            for variant, options in variants(len(symbols), history_slots is not None):
                ok, latency, problems, cover = run_case(simulator, work, (sym, cfg, llr, var), variant, options,
                                                        expected, args.limit, expected_accesses(symbols, configs),
                                                        history_slots if variant == "ready" else None)
                label = f"{name} engines {engines} {variant}"
                shown = "none" if latency is None else str(latency)
                if ok:
                    passed += 1
                    print(f"ok    {label}: latency {shown} cycles")
                    if args.verbose:
                        print(f"      {cover}")
                else:
                    failed += 1
                    print(f"FAIL  {label}: latency {shown} cycles")
                    for problem in problems:
                        print(f"      {problem}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
