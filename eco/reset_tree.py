#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_tree.py   Balanced buffer tree over placed reset sinks
# ---------------------------------------------------------------------------

import argparse
import math
import sys


class Node:
    def __init__(self, name, x, y, cap, kind):
        self.name = name
        self.x = x
        self.y = y
        self.cap = cap
        self.kind = kind
        self.children = []
        self.level = 0


def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


def centroid(nodes):
    return (sum(node.x for node in nodes) / len(nodes), sum(node.y for node in nodes) / len(nodes))


def net_load(x, y, nodes, wire_cap):
    """Pin and wire capacitance of a net driven from (x, y), in fF."""
    xs = [x] + [node.x for node in nodes]
    ys = [y] + [node.y for node in nodes]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    # Steiner length over the half perimeter for a few pins
    pins = len(nodes) + 1
    factor = 1.0 if pins <= 3 else 1.0 + 0.08 * (pins - 3)
    return sum(node.cap for node in nodes) + wire_cap * factor * half_perimeter


def fits(nodes, limits):
    if len(nodes) == 1:
        return True
    if len(nodes) > limits.fanout:
        return False
    x, y = centroid(nodes)
    reach = max(abs(node.x - x) + abs(node.y - y) for node in nodes)
    return reach <= limits.reach and net_load(x, y, nodes, limits.wire_cap) <= limits.max_cap


def bisect(nodes, limits, bounded):
    """Groups of at most fanout nodes, cut along the longer side of their box."""
    if len(nodes) == 1 or (len(nodes) <= limits.fanout and (not bounded or fits(nodes, limits))):
        return [nodes]
    width = max(node.x for node in nodes) - min(node.x for node in nodes)
    height = max(node.y for node in nodes) - min(node.y for node in nodes)
    ordered = sorted(nodes, key=(lambda node: node.x) if width >= height else (lambda node: node.y))
    count = len(ordered)
    cut = count // 2
    if count > 2 * limits.fanout:
        # Full groups on the first side keep the group count near count / fanout.
        cut = limits.fanout * math.ceil(count / (2 * limits.fanout))
    else:
        # Two groups where some cut gives two that fit, the most even such cut
        cuts = [index for index in range(max(1, count - limits.fanout), min(count - 1, limits.fanout) + 1)
                if not bounded or (fits(ordered[:index], limits) and fits(ordered[index:], limits))]
        if cuts:
            cut = min(cuts, key=lambda index: abs(2 * index - count))
    return bisect(ordered[:cut], limits, bounded) + bisect(ordered[cut:], limits, bounded)


# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

def first_hops_fit(parent, count, limits):
    """Whether a parent's net meets the bounds with count repeaters on each edge."""
    share = 1.0 / (count + 1)
    hops = [Node(None, parent.x + (child.x - parent.x) * share, parent.y + (child.y - parent.y) * share,
                 limits.buffer_cap if count else child.cap, "repeater") for child in parent.children]
    if len(hops) == 1 and count:
        return True
    reach = max(distance(parent, hop) for hop in hops)
    return reach <= limits.reach and net_load(parent.x, parent.y, hops, limits.wire_cap) <= limits.max_cap


def build(driver, sinks, limits, tag):
    """Levels of buffers from the sinks up to one buffer beside the driver."""
    nodes = sinks
    levels = []
    bounded = True
    while len(nodes) > 1 or not levels:
        groups = bisect(nodes, limits, bounded) if bounded else []
        # Where the bounds leave most nodes alone, the few far groups left are
        # joined by count and their long edges get repeaters below.
        if not bounded or 2 * len(groups) > len(nodes):
            bounded = False
            groups = bisect(nodes, limits, False)
        level = []
        for group in groups:
            x, y = centroid(group)
            node = Node(None, x, y, limits.buffer_cap, "cluster")
            node.children = group
            level.append(node)
        if len(level) >= len(nodes) and levels:
            raise SystemExit(f"reset_tree.py: {tag} level {len(levels) + 1} joins none of {len(nodes)} nodes")
        levels.append((level, bounded))
        nodes = level

    # Repeaters, the same number on every edge of a level, so that every sink
    # stays at the same depth
    depth_levels = []
    for level, bounded in levels:
        longest = max(distance(parent, child) for parent in level for child in parent.children)
        count = max(0, math.ceil(longest / limits.reach) - 1)
        # More repeaters where the first hops of a parent's net still load it
        # over the bound
        while not all(first_hops_fit(parent, count, limits) for parent in level):
            count += 1
            if count > limits.max_levels:
                raise SystemExit(f"reset_tree.py: {tag} nets stay over the load bound however many repeaters")
        repeaters = [[] for step in range(count)]
        for parent in level:
            chained = []
            for child in parent.children:
                previous = child
                for step in range(count, 0, -1):
                    share = step / (count + 1)
                    node = Node(None, parent.x + (child.x - parent.x) * share,
                                parent.y + (child.y - parent.y) * share, limits.buffer_cap, "repeater")
                    node.children = [previous]
                    repeaters[count - step].append(node)
                    previous = node
                chained.append(previous)
            parent.children = chained
        # Repeater rows run from the child side up to the parent.
        depth_levels.append(repeaters + [level])

    top = levels[-1][0][0]
    trunk = []
    span = distance(driver, top)
    count = max(0, math.ceil(span / limits.reach) - 1)
    previous = top
    for step in range(count, 0, -1):
        share = step / (count + 1)
        node = Node(None, driver.x + (top.x - driver.x) * share, driver.y + (top.y - driver.y) * share,
                    limits.buffer_cap, "repeater")
        node.children = [previous]
        trunk.append([node])
        previous = node
    root = Node(None, driver.x, driver.y, limits.buffer_cap, "root")
    root.children = [previous]

    rows = [row for group in depth_levels for row in group] + trunk + [[root]]
    for number, row in enumerate(rows, start=1):
        for index, node in enumerate(row):
            node.level = number
            node.name = f"{tag}_tree_{number}_{index}"
    return rows, root


def check(rows, sinks, limits):
    """Every sink once, at the full depth, and every net within fanout."""
    depth = len(rows)
    seen = {}

    def walk(node, level):
        if node.kind == "sink":
            if node.name in seen:
                raise SystemExit(f"reset_tree.py: sink {node.name} reached twice")
            seen[node.name] = level
            return
        if not 1 <= len(node.children) <= limits.fanout:
            raise SystemExit(f"reset_tree.py: {node.name} drives {len(node.children)} loads")
        for child in node.children:
            walk(child, level + 1)

    walk(rows[-1][0], 0)
    if len(seen) != len(sinks):
        raise SystemExit(f"reset_tree.py: {len(seen)} of {len(sinks)} sinks reached")
    depths = set(seen.values())
    if depths != {depth}:
        raise SystemExit(f"reset_tree.py: sinks at depths {sorted(depths)}, not all at {depth}")


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def read_sinks(path):
    driver = None
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "driver" and len(words) == 3:
                    driver = Node("driver", float(words[1]), float(words[2]), 0.0, "driver")
                    continue
                if words[0] == "sink" and len(words) == 5:
                    sinks.append(Node(words[1], float(words[2]), float(words[3]), float(words[4]), "sink"))
                    continue
            except ValueError:
                pass
            raise SystemExit(f"reset_tree.py: {path} line {number} unread: {line.strip()}")
    if driver is None or not sinks:
        raise SystemExit(f"reset_tree.py: {path} gives no driver or no sinks")
    return driver, sinks


def write_plan(path, rows, limits):
    with open(path, "w") as handle:
        handle.write(f"levels {len(rows)}\n")
        for row in rows:
            for node in row:
                x, y = node.x, node.y
                reach = max(distance(node, child) for child in node.children)
                load = net_load(x, y, node.children, limits.wire_cap)
                handle.write(f"buffer {node.name} {node.level} {node.kind} {x:.3f} {y:.3f} "
                             f"{reach:.1f} {load:.1f}\n")
                for child in node.children:
                    handle.write(f"load {node.name} {child.name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--reach", type=float, required=True, help="um from a buffer to its farthest load")
    parser.add_argument("--max-cap", type=float, required=True, help="fF of pins and wire on one net")
    parser.add_argument("--wire-cap", type=float, required=True, help="fF per um")
    parser.add_argument("--buffer-cap", type=float, required=True, help="fF at a tree buffer's input")
    parser.add_argument("--max-levels", type=int, required=True)
    limits = parser.parse_args()
    if limits.fanout < 2 or limits.reach <= 0 or limits.max_cap <= 0:
        parser.error("the fanout must be 2 or more, and reach and load above 0")

    driver, sinks = read_sinks(limits.sinks)
    rows, root = build(driver, sinks, limits, limits.tag)
    check(rows, sinks, limits)
    if len(rows) > limits.max_levels:
        raise SystemExit(f"reset_tree.py: {limits.tag} needs {len(rows)} levels, over {limits.max_levels}")
    write_plan(limits.plan, rows, limits)
    buffers = sum(len(row) for row in rows)
    print(f"reset_tree.py: {limits.tag} sinks {len(sinks)} levels {len(rows)} buffers {buffers}")


if __name__ == "__main__":
    sys.exit(main())
