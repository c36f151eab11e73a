#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_route.py   Hold a detailed-routed stage to its completion rules
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Supply pins of the standard cells and of the SRAMs, by net
SUPPLY_PINS = {"VDD": {"VDD", "VDD!", "VDDARRAY!"}, "VSS": {"VSS", "VSS!"}}

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    sys.exit(f"check_route: {message}")


def pending_keys(path):
    if not Path(path).is_file():
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()}


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"no {name} section in the DEF")
    return int(match.group(1)), match.group(2)


def statements(body):
    """DEF statements of a section, each from '-' up to its ';'."""
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        yield chunk.rsplit(";", 1)[0]


def check_nets(text):
    count, body = section(text, "NETS")
    seen = 0
    unrouted = []
    for statement in statements(body):
        seen += 1
        name = statement.split(None, 1)[0]
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(connections) >= 2 and "ROUTED" not in statement:
            unrouted.append(name)
    if seen != count:
        stop(f"NETS announces {count} nets, {seen} read")
    print(f"nets: {count}, {len(unrouted)} with two or more connections and no wire")
    if unrouted:
        fail(f"{len(unrouted)} unrouted nets, first {' '.join(unrouted[:5])}")


def check_supplies(text):
    """Cells join the supplies either by name or by the nets' wildcard pins."""
    _, components = section(text, "COMPONENTS")
    cells = set()
    for statement in statements(components):
        cells.add(statement.split(None, 1)[0])
    _, special = section(text, "SPECIALNETS")
    fed = {}
    wildcard = {}
    for statement in statements(special):
        name = statement.split(None, 1)[0]
        head = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "*":
                wildcard.setdefault(name, set()).add(pin)
            else:
                fed.setdefault(inst, set()).add(name)
    for net, pins in sorted(SUPPLY_PINS.items()):
        missing = pins - wildcard.get(net, set())
        print(f"supplies: {net} joins every {' '.join(sorted(wildcard.get(net, set())))} pin")
        if missing and not all(net in fed.get(cell, set()) for cell in cells):
            fail(f"{net} does not join every {' '.join(sorted(missing))} pin")


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def check_drc(path, pending):
    violations = len(re.findall(r"^violation type", Path(path).read_text(), re.M))
    print(f"router violations: {violations}")
    if violations:
        if "router_drc" in pending:
            print("router violations: listed as pending (router_drc)")
        else:
            fail(f"{violations} router violations in {path}")


def check_corners(path, pending):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["corner", "setup_wns", "setup_tns", "hold_wns"]:
        stop(f"{path} has no corners table")
    corners = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields or fields[0] == "corner":
            break
        try:
            corners[fields[0]] = (float(fields[1]), float(fields[3]))
        except (IndexError, ValueError):
            stop(f"unread line in {path}: {line}")
    if set(corners) != {"slow", "fast"}:
        stop(f"{path} gives corners {sorted(corners)}, not slow and fast")
    for corner, (setup, hold) in sorted(corners.items()):
        print(f"slack {corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                if f"{kind}_slack" in pending:
                    print(f"slack {corner}: {kind} listed as pending ({kind}_slack)")
                else:
                    fail(f"{kind} slack {slack:+.3f} ns at the {corner} corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    for path in (args.def_file, args.drc, args.corners):
        if not Path(path).is_file():
            stop(f"missing input {path}")
    pending = pending_keys(args.pending)
    text = Path(args.def_file).read_text()

    check_nets(text)
    check_supplies(text)
    check_drc(args.drc, pending)
    check_corners(args.corners, pending)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
