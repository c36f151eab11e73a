#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state_check.py   Control outputs known after reset
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import traceback
from pathlib import Path

from scan_shift_sim import Broken, broken, clock_periods, model_files, simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state" / "four_state_tb.sv"
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk", "trst_n": "tck"}
OUTPUTS = ("sym_ready", "dec_valid", "dec_last", "ring_sdo", "tdo")

UNKNOWN = 1
BROKEN = 2


def reset_lengths(path):
    """Minimum length of each reset, in cycles of its clock, from the reset
    table of the interface document."""
    if not path.is_file():
        broken(f"no interface document {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        row = re.match(r"``(\w+)``\s+(\d+) cycles of ``(\w+)``", line)
        if row and row.group(1) in RESETS:
            if row.group(3) != RESETS[row.group(1)]:
                broken(f"{path}: {row.group(1)} is counted in {row.group(3)} cycles")
            lengths[row.group(1)] = int(row.group(2))
    missing = sorted(set(RESETS) - set(lengths))
    if missing:
        broken(f"{path}: no minimum length for {', '.join(missing)}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst", type=Path)
    parser.add_argument("--limits", default=ROOT / "signoff" / "rhone_ldpc.limits.toml", type=Path)
    parser.add_argument("--simulator", default=ROOT / "tools" / "netlist_sim.sh", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--cycles", default=4000, type=int, help="clk cycles after the last release")
    parser.add_argument("--hold-off", choices=sorted(RESETS), help="leave this reset unasserted")
    parser.add_argument("--timeout", default=1800, type=int)
    args = parser.parse_args()

    if not args.netlist.is_file():
        broken(f"no netlist {args.netlist}")
    lengths = reset_lengths(args.interface)
    periods = clock_periods(args.limits, "func")
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    file_list = args.work / "files.f"
    files = model_files(args.netlist, pdk_root) + [args.netlist.resolve(), BENCH]
    file_list.write_text("".join(f"{file}\n" for file in files))

    plusargs = [f"+clk_ns={periods['clk']}", f"+ring_ns={periods['ring_clk']}",
                f"+tck_ns={periods['tck']}", f"+rst_cycles={lengths['rst_n']}",
                f"+ring_rst_cycles={lengths['ring_rst_n']}", f"+trst_cycles={lengths['trst_n']}",
                f"+run_cycles={args.cycles}"]
    if args.hold_off:
        plusargs.append(f"+hold_off={args.hold_off}")
    held = f", {args.hold_off} never asserted" if args.hold_off else ""
    print(f"four-state: {args.netlist}, resets of "
          + ", ".join(f"{lengths[name]} {clock} cycles ({name})" for name, clock in RESETS.items())
          + f"{held}, then {args.cycles} clk cycles")
    log = args.work / "sim.log"
    elapsed = simulate(args.simulator, file_list, "four_state_tb", args.threads, plusargs, log,
                       args.timeout, args.work)

    # Verdict of the bench, with the first unknown of each output
    lines = [line for line in log.read_text().splitlines() if line.startswith("FOUR_STATE ")]
    for line in lines:
        print(line[len("FOUR_STATE "):])
    released = {word.split()[2] for word in lines if word.startswith("FOUR_STATE released ")}
    if released != set(RESETS):
        broken(f"the bench did not release every reset, see {log}")
    unknown = [line.split()[2] for line in lines if line.startswith("FOUR_STATE unknown ")]
    passed = "FOUR_STATE PASS" in lines
    failed = any(line.startswith("FOUR_STATE FAIL") for line in lines)
    if passed == failed:
        broken(f"the bench gave no verdict, see {log}")
    if passed and unknown:
        broken(f"the bench passed with unknown outputs, see {log}")
    print(f"simulated in {elapsed:.1f} s")
    print()
    print("output      result")
    for name in OUTPUTS:
        print(f"{name:<10}  {'FAIL unknown after reset' if name in unknown else 'ok'}")
    print()
    print(f"{len(OUTPUTS) - len(unknown)} passed, {len(unknown)} failed")
    if failed and not unknown:
        broken(f"the bench failed without naming an output, see {log}")
    sys.exit(UNKNOWN if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"four-state: {error}")
        sys.exit(BROKEN)
    except Exception:
        # A crash must not read as a finding, which exits with 1.
        traceback.print_exc()
        sys.exit(BROKEN)
