#!/usr/bin/env python3
# ============================================================================
# report_stalls.py   Hazard-check stall cycles of each code
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldpc

ROOT = Path(__file__).resolve().parent.parent
ENGINE = ROOT / "rtl" / "ldpc_engine.sv"
TABLE_ITERATIONS = (1, 2, 3, 8, 15)


def engine_timing():
    """Read-to-write and write-to-read cycles from the engine's localparams, if present."""
    if not ENGINE.exists():
        return None
    text = ENGINE.read_text()
    values = {}
    for name in ("READ_TO_WRITE", "WRITE_TO_READ"):
        match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
        if match:
            values[name] = int(match.group(1))
    if len(values) != 2:
        return None
    return values["READ_TO_WRITE"], values["WRITE_TO_READ"]


def stall_figures(code, read_to_write, write_to_read, iterations=8):
    per_iteration = code.stalls(read_to_write, write_to_read, iterations)
    return dict(first=per_iteration[0], steady=max(per_iteration[1:]), total=sum(per_iteration))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--read-to-write", type=int,
                        help="cycles from a layer's last read to its first write")
    parser.add_argument("--write-to-read", type=int,
                        help="cycles from a write to the first read that sees it")
    parser.add_argument("--iterations", type=int, default=8)
    parser.add_argument("--limit", type=int, default=24, help="stall cycles allowed per iteration")
    parser.add_argument("--sweep", action="store_true", help="also print a range of read-to-write values")
    args = parser.parse_args()

    source = "command line"
    read_to_write, write_to_read = args.read_to_write, args.write_to_read
    if read_to_write is None or write_to_read is None:
        timing = engine_timing()
        if timing is not None:
            source = "rtl/ldpc_engine.sv"
            read_to_write = timing[0] if read_to_write is None else read_to_write
            write_to_read = timing[1] if write_to_read is None else write_to_read
        else:
            source = "defaults"
            read_to_write = 10 if read_to_write is None else read_to_write
            write_to_read = 1 if write_to_read is None else write_to_read

    codes = ldpc.load_codes()
    print(f"read-to-write {read_to_write}, write-to-read {write_to_read} ({source}), "
          f"{args.iterations} iterations")
    print(f"{'code':6s} {'circulants':>10s} {'iteration 1':>12s} {'later':>6s} {'total':>6s}")
    over = False
    for name, code in codes.items():
        figures = stall_figures(code, read_to_write, write_to_read, args.iterations)
        print(f"{name:6s} {code.circulants:10d} {figures['first']:12d} {figures['steady']:6d} {figures['total']:6d}")
        if figures["steady"] > args.limit or figures["first"] > args.limit:
            over = True

    print()
    print("engine cycles per codeword, early termination off")
    print(f"{'code':6s} " + " ".join(f"{n:>6d}" for n in TABLE_ITERATIONS))
    for name, code in codes.items():
        row = [code.engine_cycles(read_to_write, write_to_read, n) for n in TABLE_ITERATIONS]
        print(f"{name:6s} " + " ".join(f"{v:6d}" for v in row))

    if args.sweep:
        print()
        print("later-iteration stalls against read-to-write")
        print(f"{'rtw':>4s} " + " ".join(f"{name:>5s}" for name in codes))
        for value in range(4, 25, 2):
            row = [stall_figures(code, value, write_to_read, 3)["steady"] for code in codes.values()]
            print(f"{value:4d} " + " ".join(f"{v:5d}" for v in row))

    if over:
        print(f"FAIL: more than {args.limit} stall cycles in an iteration")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
