#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_share.py   Static drop split into the parts of the supply path
# ---------------------------------------------------------------------------

# The network is the one that the drop solver writes for a supply net, with
# the workload's currents and the feed points. With the solution d for the
# currents and u for a unit current drawn at one point k, each resistor
# carries the share (d_i - d_j)(u_i - u_j)/R of the drop at k, and the shares
# add up to the drop there exactly (Tellegen's theorem). Each resistor is
# named by its layers and by the TopMetal2 shape or macro that holds it.

import argparse
import re
import sys

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import splu

PARTS = [
    "finger",
    "edge line",
    "other TopMetal2",
    "TopVia2",
    "TopMetal1",
    "TopVia1",
    "stacks Metal1 to Metal5",
    "macro straps and pins",
    "Metal1 rails",
    "cell pins",
]

NODE = re.compile(r"^(?:ITermNode|Node|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")


def stop(message):
    print(f"drop share: {message}", file=sys.stderr)
    sys.exit(1)


def read_shapes(path):
    shapes = {"tm2": [], "macro": [], "die": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                shapes["die"] = tuple(int(value) for value in fields[1:5])
            elif fields[0] == "tm2":
                shapes["tm2"].append((fields[1], *(int(value) for value in fields[2:6])))
            elif fields[0] == "macro":
                shapes["macro"].append(tuple(int(value) for value in fields[2:6]))
            else:
                stop(f"unknown line in {path}: {line.strip()}")
    if shapes["die"] is None or not shapes["tm2"]:
        stop(f"{path} gives no die or no TopMetal2")
    return shapes


def edge_shapes(shapes, net):
    """Fingers of the net and the lines that they join, at both edges"""
    fingers = [box[1:] for box in shapes["tm2"] if box[0] == net and box[4] - box[2] > box[3] - box[1]]
    lines = [box[1:] for box in shapes["tm2"] if box[0] == net and box[3] - box[1] >= box[4] - box[2]]
    if not fingers:
        stop(f"no {net} finger among the TopMetal2 shapes")
    joined = []
    for finger in fingers:
        for line in lines:
            if line[1] <= finger[3] and finger[1] <= line[3] and line[0] <= finger[2] and finger[0] <= line[2]:
                joined.append(line[1])
    edge_rows = set(joined)
    edge_lines = [line for line in lines if line[1] in edge_rows]
    if not edge_lines:
        stop(f"no {net} line joins a finger")
    return fingers, edge_lines


def inside(box, x, y):
    return (box[0] <= x) & (x <= box[2]) & (box[1] <= y) & (y <= box[3])


def read_network(path):
    names = {}
    ends_a, ends_b, ohms = [], [], []
    sinks = {}
    feeds = []

    def node(name):
        index = names.get(name)
        if index is None:
            index = names[name] = len(names)
        return index

    with open(path) as handle:
        for line in handle:
            if not line.strip() or line[0] in "*.":
                continue
            fields = line.split()
            kind = fields[0][0]
            if kind == "R":
                if not fields[3].startswith("R="):
                    stop(f"unread resistor: {line.strip()}")
                ends_a.append(node(fields[1]))
                ends_b.append(node(fields[2]))
                ohms.append(float(fields[3][2:]))
            elif kind == "I":
                sinks[node(fields[1])] = sinks.get(node(fields[1]), 0.0) + abs(float(fields[4]))
            elif kind == "V":
                feeds.append(node(fields[1]))
            else:
                stop(f"unread line: {line.strip()}")
    if not ohms or not sinks or not feeds:
        stop(f"{path} lacks resistors, sinks or sources")
    return names, np.array(ends_a), np.array(ends_b), np.array(ohms), sinks, feeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--network", required=True, help="the solver's netlist of one net")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--point", action="append", default=[],
                        help="LABEL=INSTANCE or LABEL=worst or LABEL=worst:Y0:Y1 (um)")
    parser.add_argument("--voltages", required=True, help="the solver's voltage file, to compare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shapes = read_shapes(args.shapes)
    fingers, edge_lines = edge_shapes(shapes, args.net)
    names, ends_a, ends_b, ohms, sinks, feeds = read_network(args.network)
    if np.any(ohms <= 0):
        stop("a resistor of zero or negative value")

    layer = np.empty(len(names), dtype=object)
    x = np.zeros(len(names))
    y = np.zeros(len(names))
    pin = np.zeros(len(names), dtype=bool)
    for name, index in names.items():
        match = NODE.match(name)
        if not match:
            stop(f"unread node name {name}")
        layer[index] = match.group(1)
        x[index] = int(match.group(2))
        y[index] = int(match.group(3))
        pin[index] = name.startswith("ITermNode")

    # Drops against the feed points, which hold the supply
    count = len(names)
    fixed = np.zeros(count, dtype=bool)
    fixed[feeds] = True
    free = np.flatnonzero(~fixed)
    position = -np.ones(count, dtype=np.int64)
    position[free] = np.arange(len(free))
    conductance = 1.0 / ohms
    rows, cols, values = [], [], []
    for a, b in ((ends_a, ends_b), (ends_b, ends_a)):
        keep = ~fixed[a]
        rows.append(position[a[keep]])
        cols.append(position[a[keep]])
        values.append(conductance[keep])
        both = keep & ~fixed[b]
        rows.append(position[a[both]])
        cols.append(position[b[both]])
        values.append(-conductance[both])
    matrix = coo_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(cols))),
                        shape=(len(free), len(free))).tocsc()
    factor = splu(matrix, permc_spec="COLAMD")

    current = np.zeros(len(free))
    for index, amps in sinks.items():
        if fixed[index]:
            stop("a sink on a feed point")
        current[position[index]] += amps
    drop = np.zeros(count)
    drop[free] = factor.solve(current)
    residual = np.abs(matrix @ drop[free] - current).max()

    # The solver's own worst drop at the cells' pins, to compare with
    worst_file = 0.0
    with open(args.voltages) as handle:
        header = handle.readline().strip().split(",")
        if header[-1] != "Voltage":
            stop(f"unread header in {args.voltages}")
        for line in handle:
            value = float(line.rsplit(",", 1)[1])
            worst_file = max(worst_file, abs(args.volts - value) if args.volts else abs(value))
    pins = np.flatnonzero(pin)
    worst_here = drop[pins].max()

    # Part of each resistor
    la, lb = layer[ends_a], layer[ends_b]
    xa, ya, xb, yb = x[ends_a], y[ends_a], x[ends_b], y[ends_b]
    part = np.full(len(ohms), "", dtype=object)
    in_macro = np.zeros(len(ohms), dtype=bool)
    for box in shapes["macro"]:
        in_macro |= inside(box, xa, ya) & inside(box, xb, yb)
    same = la == lb
    is_pin = pin[ends_a] | pin[ends_b]
    part[is_pin & (np.isin(la, ["Metal4"]) | np.isin(lb, ["Metal4"]))] = "macro straps and pins"
    part[is_pin & (part == "")] = "cell pins"
    tm2 = same & (la == "TopMetal2") & ~is_pin
    on_finger = np.zeros(len(ohms), dtype=bool)
    for box in fingers:
        on_finger |= inside(box, xa, ya) & inside(box, xb, yb)
    on_edge = np.zeros(len(ohms), dtype=bool)
    for box in edge_lines:
        on_edge |= inside(box, xa, ya) & inside(box, xb, yb)
    part[tm2 & on_finger] = "finger"
    part[tm2 & ~on_finger & on_edge] = "edge line"
    part[tm2 & ~on_finger & ~on_edge] = "other TopMetal2"
    pair = {frozenset(("TopMetal1", "TopMetal2")): "TopVia2", frozenset(("Metal5", "TopMetal1")): "TopVia1"}
    for index in np.flatnonzero(~same & ~is_pin):
        part[index] = pair.get(frozenset((la[index], lb[index])), "")
    part[same & (la == "TopMetal1") & ~is_pin] = "TopMetal1"
    part[same & (la == "Metal1") & ~is_pin] = "Metal1 rails"
    low = (part == "") & ~is_pin
    part[low & in_macro] = "macro straps and pins"
    part[low & ~in_macro] = "stacks Metal1 to Metal5"
    if np.any(part == ""):
        stop("a resistor of no part")

    # Points to split
    points = []
    instance_of = {}
    with open(args.voltages) as handle:
        handle.readline()
        for line in handle:
            fields = line.strip().split(",")
            instance_of.setdefault(fields[0], []).append(
                (round(float(fields[3]) * 1000), round(float(fields[4]) * 1000)))
    pin_at = {(int(x[index]), int(y[index])): index for index in pins}
    for entry in args.point:
        label, _, what = entry.partition("=")
        if what.startswith("worst"):
            bounds = what.split(":")[1:]
            chosen = pins
            if bounds:
                low_y, high_y = (float(value) * 1000 for value in bounds)
                chosen = pins[(y[pins] >= low_y) & (y[pins] <= high_y)]
            if not len(chosen):
                stop(f"no pin for point {entry}")
            points.append((label, int(chosen[np.argmax(drop[chosen])])))
        else:
            places = instance_of.get(what)
            if not places:
                stop(f"instance {what} not in {args.voltages}")
            found = [pin_at[place] for place in places if place in pin_at]
            if not found:
                stop(f"no network node at the pin of {what}")
            points.append((label, max(found, key=lambda index: drop[index])))

    with open(args.out, "w") as report:
        report.write(f"net {args.net}: {len(ohms)} resistors, {count} nodes, "
                     f"{sum(sinks.values()) * 1e3:.2f} mA, {len(feeds)} feed nodes\n")
        report.write(f"worst drop at a cell pin: {worst_here * 1e3:.3f} mV here, "
                     f"{worst_file * 1e3:.3f} mV in the solver's voltage file\n")
        report.write(f"largest current residual: {residual:.2e} A\n")
        if abs(worst_here - worst_file) > 0.01 * worst_file:
            report.write("MISMATCH: the network's solution differs from the solver's by over 1%\n")

        # Current into each feed point: the drops of its neighbours over
        # their resistors
        inflow = np.zeros(count)
        np.add.at(inflow, ends_a, np.where(fixed[ends_a], drop[ends_b] * conductance, 0.0))
        np.add.at(inflow, ends_b, np.where(fixed[ends_b], drop[ends_a] * conductance, 0.0))
        # A tap's feed square can hold several of the solver's nodes: they
        # count as one tap, named by its centre line and edge.
        middle = (shapes["die"][1] + shapes["die"][3]) / 2
        taps = {}
        for index in feeds:
            key = (y[index] > middle, x[index])
            taps.setdefault(key, []).append(index)
        report.write(f"\n  {'tap (um)':<26}{'mA':>9}\n")
        for (north, tap_x), nodes in sorted(taps.items()):
            edge_y = shapes["die"][3] if north else shapes["die"][1]
            report.write(f"  ({tap_x / 1000:8.2f}, {edge_y / 1000:8.2f}){'':5}{inflow[nodes].sum() * 1e3:9.2f}\n")
        report.write(f"  {'total':<26}{inflow[feeds].sum() * 1e3:9.2f}\n")
        for label, index in points:
            unit = np.zeros(len(free))
            unit[position[index]] = 1.0
            response = np.zeros(count)
            response[free] = factor.solve(unit)
            share = (drop[ends_a] - drop[ends_b]) * (response[ends_a] - response[ends_b]) * conductance
            total = share.sum()
            report.write(f"\npoint {label}: ({x[index] / 1000:.2f}, {y[index] / 1000:.2f}) um, "
                         f"drop {drop[index] * 1e3:.3f} mV ({100 * drop[index] / 1.2:.3f}% of 1.2 V), "
                         f"shares add to {total * 1e3:.3f} mV\n")
            report.write(f"  {'part':<26}{'mV':>9}{'share':>9}\n")
            for name in PARTS:
                value = share[part == name].sum()
                report.write(f"  {name:<26}{value * 1e3:9.3f}{100 * value / total:8.1f}%\n")
    print(open(args.out).read())
    if abs(worst_here - worst_file) > 0.01 * worst_file:
        stop("the network's solution differs from the solver's")


if __name__ == "__main__":
    main()
