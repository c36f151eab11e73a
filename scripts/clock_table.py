#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_table.py   Clock insertion delays of the routed trees
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from router_session import SessionFailed, run_all  # noqa: E402
from rst_table import banner, paragraph, table  # noqa: E402

SCRIPT = HERE / "clock_insertion.tcl"
CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk", "ring_clk", "tck")


class Failed(Exception):
    """A finding that fails the table."""


def read_report(path):
    found = {"liberty": [], "ports": {}, "sinks": {}, "slack": {}, "missing": [],
             "missing_parasitics": [], "unannotated": None, "unannotated_clock": None, "end": False}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or found["end"]:
            raise Failed(f"{path}: unread line '{line}'")
        key = words[0]
        try:
            if key == "liberty" and len(words) == 2:
                found["liberty"].append(words[1])
            elif key == "unannotated" and len(words) == 4 and words[2] == "clock":
                found["unannotated"] = int(words[1])
                found["unannotated_clock"] = int(words[3])
            elif key == "unannotated_clock" and len(words) == 2:
                found["missing_parasitics"].append(words[1])
            elif key == "port" and len(words) == 3:
                found["ports"][words[1]] = None if words[2] == "none" else float(words[2])
            elif key == "sinks" and len(words) == 9:
                clock, kind, count, low, mean, high, first, last = words[1:]
                found["sinks"][(clock, kind)] = {"count": int(count), "min": float(low),
                                                 "mean": float(mean), "max": float(high),
                                                 "first": first, "last": last}
            elif key == "missing" and len(words) == 3:
                found["missing"].append(words[2])
            elif key == "slack" and len(words) == 5:
                found["slack"][(words[1], words[2], words[3])] = \
                    None if words[4] == "none" else float(words[4])
            elif key == "end" and len(words) == 1:
                found["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise Failed(f"{path}: unread line '{line}'")
    if not found["end"]:
        raise Failed(f"{path}: the report stops before its end line")
    return found


def judge(found, where, crossings):
    if found["unannotated_clock"] is None:
        raise Failed(f"{where}: the report gives no count of nets without parasitics")
    if found["unannotated_clock"]:
        raise Failed(f"{where}: {found['unannotated_clock']} clock nets without parasitics, "
                     f"first driven by {found['missing_parasitics'][0]}")
    if found["missing"]:
        raise Failed(f"{where}: no arrival at {len(found['missing'])} sinks, first {found['missing'][0]}")
    for clock in CLOCKS:
        if found["ports"].get(clock) is None:
            raise Failed(f"{where}: no arrival at the port of {clock}")
        if (clock, "registers") not in found["sinks"]:
            raise Failed(f"{where}: {clock} reaches no register")
    if ("clk", "macros") not in found["sinks"]:
        raise Failed(f"{where}: clk reaches no macro clock pin")
    if crossings:
        for key in (("clk", "ring_clk"), ("ring_clk", "clk")):
            for check in ("setup", "hold"):
                if found["slack"].get((*key, check)) is None:
                    raise Failed(f"{where}: no {check} path from {key[0]} to {key[1]}")



def write_tables(path, func, shift, run):
    corners = [corner for corner in CORNERS if corner in func]
    lines = banner("scripts/clock_table.py") + paragraph(
        f"The arrivals below come from the final layout of {run}, timed with the functional "
        "constraints and one corner loaded at a time, in ns from the clock's edge at its "
        "port as minimum, mean and maximum.")
    rows = []
    for clock in CLOCKS:
        for kind in ("registers", "macros"):
            if (clock, kind) not in func[corners[0]]["sinks"]:
                continue
            count = func[corners[0]]["sinks"][(clock, kind)]["count"]
            label = "registers" if kind == "registers" else "macro clock pins"
            row = [f"``{clock}``", f"{label} ({count})"]
            for corner in corners:
                sinks = func[corner]["sinks"][(clock, kind)]
                port = func[corner]["ports"][clock]
                row.append(" / ".join(f"{sinks[side] - port:.3f}" for side in ("min", "mean", "max")))
            rows.append(row)
    lines += table(["Clock", "Sinks"] + corners, rows)
    lines += [""] + paragraph(
        "The worst slack of the paths between ``clk`` and ``ring_clk`` in scan shift, "
        "and the skew between their ports that it allows, in ns, is given in the following table.")
    rows = []
    for source, target in (("clk", "ring_clk"), ("ring_clk", "clk")):
        for check in ("setup", "hold"):
            rows.append([f"``{source}`` to ``{target}``", check] +
                        [f"{shift[corner]['slack'][(source, target, check)]:+.3f}" for corner in corners])
    # A lag of ring_clk at its port adds to the setup slack from clk and takes
    # from the hold slack, and the other way round for the paths from ring_clk.
    for words, (first, second) in (("``ring_clk`` late by at most", (("clk", "ring_clk", "hold"),
                                                                    ("ring_clk", "clk", "setup"))),
                                   ("``ring_clk`` early by at most", (("clk", "ring_clk", "setup"),
                                                                     ("ring_clk", "clk", "hold")))):
        rows.append([words, "skew"] + [f"{min(shift[corner]['slack'][first], shift[corner]['slack'][second]):.3f}"
                                       for corner in corners])
    lines += table(["Path", "Check"] + corners, rows)
    Path(path).write_text("\n".join(lines) + "\n")


def corner_files(pairs):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise Failed(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not '{pair}'")
        files[corner] = Path(path).resolve()
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--func", nargs="+", required=True)
    parser.add_argument("--shift", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this build")
    parser.add_argument("--parallel", type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        spef = corner_files(args.spef)
        for path in [Path(args.def_file), *spef.values(), *map(Path, args.func + args.shift)]:
            if not path.is_file():
                raise Failed(f"no file {path}")
        sessions = {}
        for mode, sdc in (("func", args.func), ("shift", args.shift)):
            for corner, parasitics in spef.items():
                stem = work / f"{mode}_{corner}"
                sessions[(mode, corner)] = (
                    {"CLOCK_CORNER": corner, "CLOCK_DEF": Path(args.def_file).resolve(),
                     "CLOCK_SPEF": parasitics, "CLOCK_SDC": " ".join(str(Path(f).resolve()) for f in sdc),
                     "CLOCK_REPORT": stem.with_suffix(".rpt").resolve(),
                     "CLOCK_CROSSINGS": int(mode == "shift")},
                    stem.with_suffix(".log"), stem.with_suffix(".rpt"))
        reports = run_all(args.tool, SCRIPT, sessions, args.parallel)
        found = {key: read_report(path) for key, path in reports.items()}
        for (mode, corner), result in found.items():
            judge(result, f"{mode} at {corner}", mode == "shift")
        func = {corner: result for (mode, corner), result in found.items() if mode == "func"}
        shift = {corner: result for (mode, corner), result in found.items() if mode == "shift"}
        write_tables(args.out, func, shift, args.run)
    except (Failed, SessionFailed, OSError) as error:
        print(f"clock_table: {error}")
        return 1
    for corner in CORNERS:
        if corner in func:
            sinks = func[corner]["sinks"][("clk", "registers")]
            print(f"clock_table: {corner}: clk registers {sinks['min']:.3f} to {sinks['max']:.3f} ns")
    print(f"clock_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
