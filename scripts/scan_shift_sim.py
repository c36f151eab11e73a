#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py   Scan shift simulation of every chain
# ---------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 16

# Exit codes: 1 when a chain differs from the report, 2 when the check could
# not run at all
MISMATCH = 1
BROKEN = 2

# Shortest stretch of the random stream that a measured length must match
MIN_OVERLAP = 64


class Broken(Exception):
    """An input or run that leaves the check unable to judge."""


def broken(message):
    raise Broken(message)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_report(path):
    """Chain index -> (registers, lockups) from the flow's chain report."""
    if not path.is_file():
        broken(f"no chain report {path}")
    lines = path.read_text().splitlines()
    summary = re.match(r"chains (\d+), registers (\d+),", lines[0]) if lines else None
    if summary is None:
        broken(f"{path}: first line is not the chain summary")
    header = next((index for index, line in enumerate(lines) if line.startswith("chain ")), None)
    if header is None or lines[header].split()[:3] != ["chain", "registers", "lockups"]:
        broken(f"{path}: no table with columns chain, registers and lockups")
    chains = {}
    for line in lines[header + 1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not all(word.isdigit() for word in words[:3]):
            broken(f"{path}: unread line '{line}'")
        if int(words[0]) in chains:
            broken(f"{path}: chain {words[0]} is listed twice")
        chains[int(words[0])] = (int(words[1]), int(words[2]))
    if sorted(chains) != list(range(CHAINS)) or int(summary.group(1)) != CHAINS:
        broken(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    total = sum(registers for registers, _ in chains.values())
    if total != int(summary.group(2)):
        broken(f"{path}: the table holds {total} registers, the summary {summary.group(2)}")
    return chains


def clock_periods(path, mode):
    """Clock periods of one mode from the sign-off limits."""
    if not path.is_file():
        broken(f"no limits file {path}")
    limits = tomllib.loads(path.read_text())
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", []):
            for name in clock["name"]:
                periods[name] = float(clock["period_ns"])
    for name in ("clk", "ring_clk", "tck"):
        if name not in periods:
            broken(f"{path}: no {mode}-mode period for {name}")
    return periods


def model_files(netlist, pdk_root):
    cells = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    srams = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    files += [srams / f"{macro}.v" for macro in macros]
    files.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for file in files:
        if not file.is_file():
            broken(f"missing model {file}")
    return files


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def measure(samples, stream):
    """Shifts at which the output repeats the input stream, bit for bit.

    samples[n - 1] is scan_out after rising edge n, and stream[k] is the bit
    presented before rising edge k + 1, so a chain of length d gives
    samples[n - 1] == stream[n - d] for every n from d to the end.
    """
    bits = len(stream)
    found = [shift for shift in range(1, bits - MIN_OVERLAP + 2)
             if samples[shift - 1:] == stream[:bits - shift + 1]]
    return found


def nearest(samples, stream):
    """The shift with the smallest share of differing bits, for a chain that
    matches nowhere."""
    bits = len(stream)
    best = (2.0, None, 0)
    for shift in range(1, bits - MIN_OVERLAP + 2):
        overlap = bits - shift + 1
        misses = sum(a != b for a, b in zip(samples[shift - 1:], stream))
        best = min(best, (misses / overlap, shift, overlap))
    return best


def diagnose(outputs, stream, streams, chain):
    inverted = measure(outputs, stream.translate(str.maketrans("01", "10")))
    if inverted:
        return f"FAIL inverted, length {inverted[0]}"
    for other in range(CHAINS):
        if other != chain:
            found = measure(outputs, "".join(streams[other]))
            if found:
                return f"FAIL repeats scan_in[{other}] after {found[0]}"
    share, shift, overlap = nearest(outputs, stream)
    return f"FAIL no match, nearest length {shift} with {share:.0%} of {overlap} bits wrong"


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(simulator, file_list, top, threads, plusargs, log, timeout, work):
    """Runs a bench through the simulator hook, and returns the wall time."""
    command = [str(Path(simulator).resolve()), str(file_list), top, str(threads)] + plusargs
    start = time.monotonic()
    try:
        with log.open("w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        broken(f"simulation passed its {timeout} s limit, see {log}")
    if result.returncode != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")
        broken(f"simulation exited with {result.returncode}, see {log}")
    return time.monotonic() - start


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--limits", default=ROOT / "signoff" / "rhone_ldpc.limits.toml", type=Path)
    parser.add_argument("--simulator", default=ROOT / "tools" / "netlist_sim.sh", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--timeout", default=1800, type=int)
    args = parser.parse_args()

    if not args.netlist.is_file():
        broken(f"no netlist {args.netlist}")
    chains = read_report(args.report)
    periods = clock_periods(args.limits, "shift")
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # Random stream, long enough that every register of the longest chain is
    # overwritten and then seen at the output
    longest = max(registers for registers, _ in chains.values())
    bits = 2 * longest + MIN_OVERLAP
    generator = random.Random(args.seed)
    streams = [[str(generator.getrandbits(1)) for _ in range(bits)] for _ in range(CHAINS)]
    pattern = args.work / "pattern.mem"
    with pattern.open("w") as out:
        for k in range(bits):
            out.write("".join(streams[chain][k] for chain in reversed(range(CHAINS))) + "\n")

    file_list = args.work / "files.f"
    files = model_files(args.netlist, pdk_root) + [args.netlist.resolve(), BENCH]
    file_list.write_text("".join(f"{file}\n" for file in files))

    plusargs = [f"+pattern={pattern}", f"+bits={bits}", f"+clk_ns={periods['clk']}",
                f"+ring_ns={periods['ring_clk']}", f"+tck_ns={periods['tck']}"]
    log = args.work / "sim.log"
    print(f"scan shift: {args.netlist}, {bits} cycles at clk {periods['clk']} ns, "
          f"ring_clk {periods['ring_clk']} ns, tck {periods['tck']} ns")
    elapsed = simulate(args.simulator, file_list, "scan_shift_tb", args.threads, plusargs, log,
                       args.timeout, args.work)

    # Samples from the bench
    samples = [None] * (bits + 1)
    done = False
    for line in log.read_text().splitlines():
        sample = re.match(r"SCAN (\d+) ([01xzXZ]{%d})$" % CHAINS, line)
        if sample:
            samples[int(sample.group(1))] = sample.group(2).lower()
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN ERROR"):
            broken(line)
    if not done or any(sample is None for sample in samples[1:]):
        broken(f"the bench did not report every cycle, see {log}")

    # Lengths against the report
    print(f"simulated in {elapsed:.1f} s")
    print()
    print("chain  report  lockups  measured  result")
    failures = 0
    for chain in range(CHAINS):
        registers, lockups = chains[chain]
        outputs = "".join(sample[CHAINS - 1 - chain] for sample in samples[1:])
        stream = "".join(streams[chain])
        found = measure(outputs, stream)
        if len(found) == 1 and found[0] == registers:
            verdict = "ok"
        elif len(found) == 1:
            verdict = f"FAIL length {found[0]}, report {registers}"
        elif found:
            verdict = f"FAIL stream repeats at {found}"
        else:
            verdict = diagnose(outputs, stream, streams, chain)
        measured = str(found[0]) if len(found) == 1 else "-"
        if verdict != "ok":
            failures += 1
        print(f"{chain:>5}  {registers:>6}  {lockups:>7}  {measured:>8}  {verdict}")
    print()
    print(f"{CHAINS - failures} passed, {failures} failed")
    sys.exit(MISMATCH if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"scan shift: {error}")
        sys.exit(BROKEN)
    except Exception:
        # A crash must not read as a finding, which exits with 1.
        traceback.print_exc()
        sys.exit(BROKEN)
