#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clock_slew.py   Clock tree slew of the final layout
# ---------------------------------------------------------------------------

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_slew.tcl"
CORNERS = ("slow", "typical", "fast")
ENVIRONMENT = ("FLOW_DIR", "PLATFORM_DIR", "SRAM_DIR")
SHOWN = 10

# Exit codes: 1 when a slew is over its limit, 2 when the check could not
# judge
OVER = 1
BROKEN = 2


class Broken(Exception):
    """An input or run that leaves the check unable to judge."""


def broken(message):
    raise Broken(message)


# ---------------------------------------------------------------------------
# Report of one run
# ---------------------------------------------------------------------------

def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        broken(f"{path}: no number in '{line}'")


def read_report(path):
    """Clocks, limits, tree pins and annotation counts of one corner and mode."""
    if not path.is_file():
        broken(f"no report {path}")
    report = {"liberty": [], "unlinked": [], "limits": [], "clocks": {}, "pins": [],
              "unannotated": [], "drivers": None, "end": False}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or report["end"]:
            broken(f"{path}: unread line '{line}'")
        key = words[0]
        if key == "liberty" and len(words) == 2:
            report["liberty"].append(words[1])
        elif key == "unlinked" and len(words) == 2:
            report["unlinked"].append(words[1])
        elif key == "limit" and len(words) == 6 and words[2] in ("clock", "data", "both") \
                and words[3] in ("rise", "fall", "both") and words[4] in ("clock", "design", "other"):
            report["limits"].append({"value": number(words[1], path, line), "path": words[2],
                                     "object": words[4], "name": words[5]})
        elif key == "clock" and len(words) == 3:
            report["clocks"][words[1]] = number(words[2], path, line)
        elif key == "pin" and len(words) == 7 and words[4] in ("input", "output", "bidirect"):
            report["pins"].append({"name": words[1], "cell": words[2], "port": words[3],
                                   "slew": number(words[5], path, line),
                                   "clocks": words[6].split(",")})
        elif key == "unannotated" and len(words) == 2:
            report["unannotated"].append(words[1])
        elif key == "drivers" and len(words) == 4 and words[2] == "unannotated" \
                and words[1].isdigit() and words[3].isdigit():
            report["drivers"] = int(words[1])
        elif key == "end" and len(words) == 1:
            report["end"] = True
        else:
            broken(f"{path}: unread line '{line}'")
    if not report["end"]:
        broken(f"{path}: the report stops before its end line")
    return report


def clock_limits(report, mode):
    """Clock name -> the tightest limit on its clock tree, and limits left aside."""
    design = [limit["value"] for limit in report["limits"] if limit["object"] == "design"]
    aside = [limit for limit in report["limits"] if limit["object"] == "other"]
    limits = {}
    for clock in report["clocks"]:
        values = design + [limit["value"] for limit in report["limits"]
                           if limit["object"] == "clock" and limit["name"] == clock
                           and limit["path"] in ("clock", "both")]
        if not values:
            broken(f"mode {mode}: no slew limit on the clock tree of {clock}")
        limits[clock] = min(values)
    return limits, aside


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run(tool, layout, spef, sdc, corner, mode, work):
    stem = work / f"{mode}_{corner}"
    report = stem.with_suffix(".rpt")
    log = stem.with_suffix(".log")
    report.unlink(missing_ok=True)
    environment = dict(os.environ, SLEW_CORNER=corner, SLEW_REPORT=str(report),
                       SLEW_DEF=str(layout), SLEW_SPEF=str(spef),
                       SLEW_SDC=" ".join(str(path) for path in sdc))
    with log.open("w") as handle:
        status = subprocess.run(shlex.split(tool) + [str(SCRIPT)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-15:])
        broken(f"{mode} at {corner}: the tool exited with {status}, see {log}\n{tail}")
    return read_report(report)


def judge(report, corner, mode):
    """The worst pin and every pin over its limit; raises where it cannot judge."""
    where = f"{mode} at {corner}"
    if report["unlinked"]:
        broken(f"{where}: no timing view for {', '.join(report['unlinked'])}")
    if not report["clocks"]:
        broken(f"{where}: the constraints define no clock")
    if not report["pins"]:
        broken(f"{where}: no clock reaches any pin")
    if report["drivers"] is None:
        broken(f"{where}: the report gives no count of tree drivers")
    if report["unannotated"]:
        broken(f"{where}: the SPEF annotates no parasitics on {len(report['unannotated'])} "
               f"clock tree nets, first {report['unannotated'][0]}")
    limits, aside = clock_limits(report, mode)
    over = []
    for pin in report["pins"]:
        unknown = [clock for clock in pin["clocks"] if clock not in limits]
        if unknown:
            broken(f"{where}: {pin['name']} carries {', '.join(unknown)}, which the mode does not define")
        pin["limit"] = min(limits[clock] for clock in pin["clocks"])
        if pin["slew"] > pin["limit"]:
            over.append(pin)
    worst = max(report["pins"], key=lambda pin: pin["slew"] - pin["limit"])
    return worst, over, limits, aside


def worst_by_cell(report):
    worst = {}
    for pin in report["pins"]:
        key = f"{pin['cell']}/{pin['port']}"
        if key not in worst or pin["slew"] > worst[key]["slew"]:
            worst[key] = pin
    return sorted(worst.items(), key=lambda item: -item[1]["slew"])


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def corner_files(pairs):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            broken(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not '{pair}'")
        files[corner] = Path(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="the layout tool's command and flags")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar="NAME SDC")
    parser.add_argument("--work", default="build/checks/clock_slew")
    args = parser.parse_args()
    start = time.monotonic()

    missing = [name for name in ENVIRONMENT if not os.environ.get(name)]
    if missing:
        broken(f"{', '.join(missing)} not set")
    spefs = corner_files(args.spef)
    modes = {}
    for words in args.mode:
        if len(words) < 2:
            broken(f"--mode {' '.join(words)} names no constraint file")
        modes[words[0]] = [Path(path).resolve() for path in words[1:]]
    layout = Path(args.def_file).resolve()
    inputs = [layout, SCRIPT, *spefs.values(), *(path for sdc in modes.values() for path in sdc)]
    for path in inputs:
        if not path.is_file():
            broken(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    print(f"{'mode':<8} {'corner':<8} {'pins':>6} {'worst_ns':>9} {'limit_ns':>9} {'over':>5}  worst pin")
    results = []
    reports = {}
    for mode, sdc in modes.items():
        counts = set()
        for corner in [corner for corner in CORNERS if corner in spefs]:
            report = run(args.tool, layout, spefs[corner].resolve(), sdc, corner, mode, work)
            worst, over, limits, aside = judge(report, corner, mode)
            counts.add(len(report["pins"]))
            reports[mode, corner] = report
            results.append((mode, corner, over))
            print(f"{mode:<8} {corner:<8} {len(report['pins']):>6} {worst['slew']:>9.4f} "
                  f"{worst['limit']:>9.3f} {len(over):>5}  {worst['name']} ({worst['cell']})")
            for limit in aside:
                print(f"  {mode}: a limit off the clock trees, {limit['value']} on {limit['name']}")
        if len(counts) > 1:
            broken(f"mode {mode}: the corners reach {', '.join(map(str, sorted(counts)))} tree pins")

    mode = next(iter(modes))
    corner = next(corner for corner in CORNERS if corner in spefs)
    print(f"\nworst slew by cell pin, {mode} at {corner}")
    for key, pin in worst_by_cell(reports[mode, corner]):
        print(f"  {key:<44} {pin['slew']:>8.4f}  {pin['name']}")

    failures = 0
    for mode, corner, over in results:
        if not over:
            continue
        failures += 1
        over.sort(key=lambda pin: pin["limit"] - pin["slew"])
        for pin in over[:SHOWN]:
            print(f"FAIL {mode} at {corner}: {pin['name']} ({pin['cell']}) "
                  f"{pin['slew']:.4f} ns over {pin['limit']:.3f} ns")
        if len(over) > SHOWN:
            print(f"FAIL {mode} at {corner}: {len(over) - SHOWN} more pins over the limit")
    print(f"check_clock_slew: {time.monotonic() - start:.1f} s")
    print(f"{len(results) - failures} passed, {failures} failed")
    sys.exit(OVER if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"check_clock_slew: {error}")
        sys.exit(BROKEN)
