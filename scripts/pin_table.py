#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py   Port table of the integration notes
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "flow"))
from def_geometry import Unreadable, read_pins, sections  # noqa: E402
from floorplan import interface_order  # noqa: E402
from router_session import SessionFailed, run_all  # noqa: E402
from rst_table import banner, paragraph, table  # noqa: E402

SCRIPT = HERE / "port_budgets.tcl"


class Failed(Exception):
    """A finding that fails the table."""


# ---------------------------------------------------------------------------
# Written constraints
# ---------------------------------------------------------------------------

PORT_DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*) "
                        r"(\[get_ports \{\S+\}\]|\[list .*\])$")
PORT_BOUND = re.compile(r"^set_max_delay (?:-\w+ )*-from (\[get_ports \{\S+\}\]|\[list .*\]) (\S+)$")
PORTS = re.compile(r"\[get_ports \{(\S+)\}\]")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)( -waveform \{[^}]*\})? \[get_ports \{(\S+)\}\]$")


def statements(path):
    """Commands of a written SDC, continued lines joined."""
    joined, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(" ".join((pending + line).split()))
        pending = ""
    return joined


def budgets(path):
    """{port: {"clock", "in"/"out" max and min, "bound"}} and {clock port: period}."""
    ports, clocks = {}, {}
    for statement in statements(path):
        delay = PORT_DELAY.match(statement)
        bound = PORT_BOUND.match(statement)
        clock = CLOCK.match(statement)
        if delay:
            kind, value, clock_name, flags, objects = delay.groups()
            for port in PORTS.findall(objects):
                entry = ports.setdefault(port, {})
                if entry.get("clock", clock_name) != clock_name or "-clock_fall" in flags:
                    raise Failed(f"{path}: {port} has a delay on a second clock or a falling edge")
                entry["clock"] = clock_name
                for side in ("max", "min"):
                    if f"-{side}" in flags or ("-max" not in flags and "-min" not in flags):
                        key = f"{kind}_{side}"
                        entry[key] = max(entry.get(key, float("-inf")), float(value))
        elif bound and " -to " not in statement:
            objects, value = bound.groups()
            for port in PORTS.findall(objects):
                ports.setdefault(port, {})["bound"] = float(value)
        elif statement.startswith(("set_input_delay", "set_output_delay")):
            raise Failed(f"{path}: unread statement: {statement[:100]}")
        elif clock:
            name, period, _, port = clock.groups()
            clocks[port] = (name, float(period))
    if not clocks:
        raise Failed(f"{path}: no clock read")
    return ports, clocks


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def budget_text(port, ports, clocks):
    if port in clocks:
        return f"period {clocks[port][1]:.2f}"
    entry = ports.get(port)
    if not entry:
        return None
    words = [f"{label} {entry[f'{kind}_max']:.3f}" for kind, label in (("input", "in"), ("output", "out"))
             if f"{kind}_max" in entry]
    if "bound" in entry:
        words.append(f"bound {entry['bound']:.3f}")
    return ", ".join(words) if words else None


def clock_text(port, modes):
    names = []
    for ports, clocks in modes.values():
        name = clocks[port][0] if port in clocks else ports.get(port, {}).get("clock", "async")
        if name not in names:
            names.append(name)
    return ", ".join(names)



def ordered_pins(pins, order):
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing, extra = set(order) - set(signal), set(signal) - set(order)
    if missing or extra:
        raise Failed(f"ports without a pin: {sorted(missing)}; pins without a port: {sorted(extra)}")
    for name, pin in signal.items():
        if len(pin["edges"]) != 1:
            raise Failed(f"pin {name} lies on {pin['edges'] or 'no die edge'}")
    west = [name for name in order if signal[name]["edges"] == ["west"]]
    placed = sorted(west, key=lambda name: -signal[name]["centre"][1])
    if placed != west:
        first = next(a for a, b in zip(west, placed) if a != b)
        raise Failed(f"west pins out of the interface's order, first at {first}")
    others = sorted((name for name in signal if signal[name]["edges"] != ["west"]),
                    key=lambda name: (signal[name]["edges"][0], signal[name]["centre"][0],
                                      -signal[name]["centre"][1]))
    return west + others, signal


def write_table(path, names, pins, modes, run):
    first = next(iter(modes))
    rows = []
    for name in names:
        pin = pins[name]
        edge = pin["edges"][0]
        along = pin["centre"][1] if edge in ("west", "east") else pin["centre"][0]
        row = [f"``{name}``", "in" if pin["direction"] == "INPUT" else "out", edge, pin["layer"],
               f"{along:.2f}", clock_text(name, modes)]
        for mode, (ports, clocks) in modes.items():
            text = budget_text(name, ports, clocks)
            if text is None and mode == first:
                raise Failed(f"{name} has no delay or bound in the {mode} mode")
            row.append(text or "none")
        rows.append(row)
    minimums = sorted({entry.get(key) for ports, _ in modes.values() for entry in ports.values()
                       for key in ("input_min", "output_min") if key in entry})
    size = {tuple(round(v, 3) for v in (pins[n]["box"][2] - pins[n]["box"][0],
                                         pins[n]["box"][3] - pins[n]["box"][1])) for n in names}
    lines = banner("scripts/pin_table.py") + paragraph(
             f"The pins below are those of the final layout of {run}. Each pin is "
             + " or ".join(f"{w:.2f} by {h:.2f} um" for w, h in sorted(size))
             + ", at the die edge, and its place is its centre along the edge (y on the west "
             + "edge, x on the south edge). Delays are in ns, the largest input (in) or output "
             + "(out) delay of each mode, or the bound (bound) of set_max_delay from an "
             + "asynchronous input. Every smallest delay is "
             + " or ".join(f"{value:.2f}" for value in minimums) + " ns.")
    header = ["Port", "Dir", "Edge", "Layer", "Place (um)", "Clock"] + [f"{mode} (ns)" for mode in modes]
    lines += table(header, rows)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar="NAME SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this build")
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = {}
    for mode, *sdc in args.mode:
        if not sdc:
            print(f"pin_table: the mode {mode} names no constraints")
            return 1
        sessions[mode] = ({"BUDGET_DEF": Path(args.def_file).resolve(),
                           "BUDGET_SDC": " ".join(str(Path(file).resolve()) for file in sdc),
                           "BUDGET_REPORT": (work / f"{mode}.sdc").resolve()},
                          work / f"{mode}.log", work / f"{mode}.sdc")
    try:
        header, found = sections(args.def_file, ["PINS"])
        pins = read_pins(header, found["PINS"])
        names, signal = ordered_pins(pins, interface_order(args.interface))
        reports = run_all(args.tool, SCRIPT, sessions, args.parallel)
        modes = {mode: budgets(report) for mode, report in reports.items()}
        write_table(args.out, names, signal, modes, args.run)
    except (Unreadable, Failed, SessionFailed, OSError) as error:
        print(f"pin_table: {error}")
        return 1
    west = sum(1 for name in names if signal[name]["edges"] == ["west"])
    print(f"pin_table: {len(names)} pins, {west} on the west edge in the interface's order; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
