#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py   TAP netlist patch from the resynthesized RTL
# ============================================================================
"""Usage: netlist_patch.py --new SYNTH_1_1.v --old SYNTH_1_0.v --layout FINAL.v
                          --module u_tap --out PATCH.tcl --summary SUMMARY.txt"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]$.']+)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def fail(message):
    sys.stderr.write("netlist_patch.py: %s\n" % message)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if not cells:
        fail("no cells read from %s" % path)
    return cells


def function(master):
    return re.sub(r"_\d+$", "", master)


def pins_by_net(cells):
    nets = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return nets


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                found[net] = (name, pin)
    return found


def source(net, cells, found, depth=8):
    """What a net carries: a port, a register's output, or a gate's function
    of such sources, through buffers. Gates are named afresh by each
    synthesis, so they are matched by structure."""
    seen = set()
    while net in found and net not in seen:
        seen.add(net)
        name, pin = found[net]
        master, pins = cells[name]
        kind = function(master)
        if kind == "sg13g2_buf" and "A" in pins:
            net = pins["A"]
            continue
        if "CLK" in pins or "GATE" in pins or "GATE_N" in pins or depth == 0:
            return ("cell", name, pin)
        inputs = tuple(sorted((input_pin, source(input_net, cells, found, depth - 1))
                              for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS))
        return ("gate", kind, pin, inputs)
    return ("port", net, "")


def tcl(name):
    """A name as the layout's database holds it, with the brackets of
    escaped Verilog names escaped, in Tcl braces"""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    prefix = args.module + "."
    new = read_netlist(args.new)
    old = read_netlist(args.old)
    layout = read_netlist(args.layout)
    old_nets = pins_by_net(old)
    layout_nets = pins_by_net(layout)

    new_cells = {name: cell for name, cell in new.items() if name.startswith(prefix)}
    old_cells = {name: cell for name, cell in layout.items() if name.startswith(prefix)}
    if not new_cells or not old_cells:
        fail("no %s cells in one of the netlists" % args.module)

    # Cells of the same name and function stay where they are.
    kept = {name for name in new_cells
            if name in old_cells and function(old_cells[name][0]) == function(new_cells[name][0])}
    added = sorted(set(new_cells) - kept)
    removed = sorted(set(old_cells) - kept)

    # A net of the module's boundary is found in the layout by its source:
    # the register, gate or port that drives it, through any buffers. Top
    # nets of one synthesis are numbered afresh in the next, so names alone
    # do not match.
    new_drivers = drivers(new)
    old_drivers = drivers(old)
    layout_drivers = drivers(layout)
    old_by_source = {}
    for net in old_nets:
        old_by_source.setdefault(source(net, old, old_drivers), []).append(net)

    loads = {net: len(pins) for net, pins in layout_nets.items()}

    def layout_net(net, name, pin):
        if net.startswith(prefix):
            # A net of the new module takes its synthesis name, unless the
            # layout already has a net of that name.
            return net if net not in layout_nets else net + "_eco"
        key = source(net, new, new_drivers)
        if key[0] == "gate":
            driver = new_drivers[net][0]
            if driver.startswith(prefix):
                fail("boundary net %s is driven by %s inside the module" % (net, driver))
        if key[0] == "cell" and key[1].startswith(prefix):
            # Driven by the module itself: the layout's net at that output
            if key[1] in kept and key[2] in layout[key[1]][1]:
                return layout[key[1]][1][key[2]]
            fail("output %s of a new %s cell has no net in the layout" % (net, args.module))
        if name in kept and pin in layout[name][1] and pin in old[name][1] \
                and source(old[name][1][pin], old, old_drivers) == key:
            return layout[name][1][pin]
        if key[0] == "cell" and key[1] in layout and key[2] in layout[key[1]][1]:
            return layout[key[1]][1][key[2]]
        candidates = set()
        for old_net in old_by_source.get(key, []):
            for old_name, old_pin in old_nets.get(old_net, []):
                if old_name.startswith(prefix) and old_name in layout and old_pin in layout[old_name][1]:
                    found = layout[old_name][1][old_pin]
                    if not found.startswith(prefix):
                        candidates.add(found)
        if candidates:
            # New loads go to the least loaded of the nets that carry it.
            chosen = min(sorted(candidates), key=lambda found: loads.get(found, 0))
            loads[chosen] = loads.get(chosen, 0) + 1
            return chosen
        if key[0] == "port":
            return key[1]
        if key[0] == "cell" and key[1] in layout and key[2] in layout[key[1]][1]:
            return layout[key[1]][1][key[2]]
        if key[0] == "gate":
            # The same function in release 1.0 drives a net that the
            # layout still has, at that gate's output
            for old_net in old_by_source.get(key, []):
                gate, gate_pin = old_drivers[old_net]
                if gate in layout and gate_pin in layout[gate][1]:
                    return layout[gate][1][gate_pin]
        fail("net %s of %s/%s (source %s) has no counterpart in the layout" % (net, name, pin, key))

    lines = ["# Written by eco/netlist_patch.py from the resynthesized RTL", ""]
    lines.append("set patch_removed {")
    lines += ["    %s" % tcl(name) for name in removed]
    lines.append("}")
    lines.append("set patch_added {")
    lines += ["    %s %s" % (tcl(name), new_cells[name][0]) for name in added]
    lines.append("}")
    lines.append("set patch_pins {")
    clock_pins = 0
    for name in sorted(new_cells):
        master, pins = new_cells[name]
        for pin in sorted(pins):
            net = pins[pin]
            if pin == "CLK" and net == "tck":
                # Clock pins of kept registers stay on their tree leaf; new
                # ones get leaves of their own in the stage.
                clock_pins += 1
                if name in kept:
                    continue
                lines.append("    %s %s %s" % (tcl(name), pin, tcl("@tck")))
                continue
            lines.append("    %s %s %s" % (tcl(name), pin, tcl(layout_net(net, name, pin))))
    lines.append("}")
    lines.append("")
    open(args.out, "w").write("\n".join(lines))

    with open(args.summary, "w") as summary:
        summary.write("%s cells: release 1.0 %d, release 1.1 %d, kept %d, added %d, removed %d\n"
                      % (args.module, len(old_cells), len(new_cells), len(kept), len(added), len(removed)))
        summary.write("clock pins %d\n" % clock_pins)
        for name in added:
            summary.write("added   %s %s\n" % (name, new_cells[name][0]))
        for name in removed:
            summary.write("removed %s %s\n" % (name, old_cells[name][0]))


if __name__ == "__main__":
    main()
