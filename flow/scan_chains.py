#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py   Scan chain regions, order, lockups and ports
# ---------------------------------------------------------------------------

import argparse
import itertools
import json
import math
import multiprocessing
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy

VERTICAL_PITCH = 0.48


def fail(message):
    sys.exit(f"scan_chains: {message}")


class Register:
    def __init__(self, words):
        self.name = words[1]
        self.x = float(words[2])
        self.y = float(words[3])
        self.domain = words[4]
        self.first_stage = words[5] == "1"
        self.source = words[6] if words[6] != "-" else None
        # The register and the sinks of its output and of that output's
        # buffers, where a scan connection can branch off a net that is
        # already there, with the cell that drives each of those nets
        self.reach = [(self.x, self.y)]
        self.feeds = ["-"]
        for index in range(7, len(words), 3):
            self.reach.append((float(words[index]), float(words[index + 1])))
            self.feeds.append(words[index + 2])

    def feed(self, target):
        """Driver of the net that reaches the target point first."""
        best = min(range(len(self.reach)), key=lambda i: (distance(self.reach[i], target), i))
        return self.feeds[best]


class Place:
    def __init__(self, x, y):
        self.x = x
        self.y = y
        self.name = "port"
        self.reach = [(x, y)]
        self.feeds = ["-"]


class Node:
    """Registers that stay together in a chain, in their order."""

    # Nodes are numbered as they are made, so that sets of them iterate in
    # the same order in every run, unlike sets of object addresses.
    serials = itertools.count()

    def __init__(self, registers):
        self.registers = registers
        self.serial = next(Node.serials)

    @property
    def head(self):
        return self.registers[0]

    @property
    def tail(self):
        return self.registers[-1]


def key(node):
    return node.serial


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def point(register):
    return (register.x, register.y)


def link_cost(a, b):
    """Wire that a scan connection from node a to node b adds."""
    target = point(b.head)
    return min(distance(place, target) for place in a.tail.reach)


# ---------------------------------------------------------------------------
# Shift paths
# ---------------------------------------------------------------------------

def shift_paths(registers, longest_hop):
    """Segments that follow the functional shift paths, in shift order.

    A register whose data input is another register's output on the same clock
    takes its scan input from that same net, which adds no wire. Where one
    output feeds several registers, the nearest continues the segment.

    A segment is cut where its next register stands farther than longest_hop
    away. The chain has to come back from a segment's end to the next start,
    and a far link, such as the one from a lane's subtractor to its Q FIFO,
    leaves the two ends so far apart that the way back costs more than the
    shared nets save.
    """
    by_name = {register.name: register for register in registers}
    followers = defaultdict(list)
    for register in registers:
        source = by_name.get(register.source)
        if source is None or source is register or source.domain != register.domain:
            continue
        if distance(point(source), point(register)) <= longest_hop:
            followers[source.name].append(register)
    successor = {}
    for name, candidates in followers.items():
        source = by_name[name]
        successor[name] = min(candidates, key=lambda r: (distance(point(source), point(r)), r.name))
    continued = {register.name for register in successor.values()}

    segments = []
    taken = set()

    def follow(register):
        segment = []
        while register is not None and register.name not in taken:
            taken.add(register.name)
            segment.append(register)
            register = successor.get(register.name)
        return segment

    for register in sorted(registers, key=lambda r: r.name):
        if register.name not in continued:
            segments.append(follow(register))
    # Rings of registers have no head, so each is cut at its first name.
    for register in sorted(registers, key=lambda r: r.name):
        if register.name not in taken:
            segments.append(follow(register))
    return segments


# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

def balanced_cut(items, left_count, count):
    """Cuts sorted items where the weight on the left is left_count / count."""
    target = sum(item[1] for item in items) * left_count / count
    running = 0
    best = (math.inf, 0)
    for index, item in enumerate(items):
        running += item[1]
        best = min(best, (abs(running - target), index + 1))
    cut = best[1]
    left, right = items[:cut], items[cut:]

    # A segment counts as many registers as it holds, so the cut can land a
    # few registers off. Single registers next to the cut move across to
    # even it out.
    excess = sum(item[1] for item in left) - target
    while excess >= 1:
        index = max(i for i, item in enumerate(left) if item[1] == 1)
        right.insert(0, left.pop(index))
        excess -= 1
    while excess <= -1:
        index = min(i for i, item in enumerate(right) if item[1] == 1)
        left.append(right.pop(index))
        excess += 1
    return left, right


def split(items, count, mouths):
    """Cuts items (register or node, weight, x, y) into count regions of equal
    weight, each with the mouth on the south edge where its chain leaves.

    The cuts run north-south into columns of two chains, and each column
    goes to its nearest mouth. A column is then cut into two sectors by the
    angle seen from its mouth, so that both chains start and end among
    their own registers and neither crosses the column with an empty leg.
    """
    if count == 2:
        weight = sum(item[1] for item in items)
        x = sum(item[2] * item[1] for item in items) / weight
        mouth = min(mouths, key=lambda place: abs(place - x))
        items = sorted(items, key=lambda item: (math.atan2(item[3], item[2] - mouth), item[2]))
        low, high = balanced_cut(items, 1, 2)
        return [(low, mouth), (high, mouth)]
    if count == 1:
        weight = sum(item[1] for item in items)
        x = sum(item[2] * item[1] for item in items) / weight
        return [(items, min(mouths, key=lambda place: abs(place - x)))]
    items = sorted(items, key=lambda item: (item[2], item[3]))
    left_count = count // 2
    left, right = balanced_cut(items, left_count, count)
    return split(left, left_count, mouths) + split(right, count - left_count, mouths)


# ---------------------------------------------------------------------------
# Order within a region
# ---------------------------------------------------------------------------

BUCKET = 20.0


def bucket(place):
    return (int(place[0] // BUCKET), int(place[1] // BUCKET))


class Tour:
    """A chain as a linked list of nodes between two fixed ends."""

    def __init__(self, nodes, port):
        self.start = Node([Place(*port)])
        self.end = Node([Place(*port)])
        self.nodes = nodes
        self.heads = defaultdict(list)       # bucket -> nodes whose head lies there
        self.reaches = defaultdict(list)     # bucket -> nodes whose tail reaches there
        for node in nodes:
            self.heads[bucket(point(node.head))].append(node)
            for place in node.tail.reach:
                self.reaches[bucket(place)].append(node)
        self.next = {}
        self.previous = {}

    def near_heads(self, node, radius):
        found = set()
        for place in node.tail.reach:
            bx, by = bucket(place)
            for dx in range(-radius, radius + 1):
                for dy in range(-radius, radius + 1):
                    found.update(key(n) for n in self.heads.get((bx + dx, by + dy), ()))
        return found

    def build(self):
        """Nearest-neighbour order: each step takes the cheapest register left."""
        by_id = {key(node): node for node in self.nodes}
        left = set(by_id)
        current = self.start
        order = []
        while left:
            best = None
            radius = 1
            while best is None:
                candidates = self.near_heads(current, radius) & left
                if candidates:
                    best = min(candidates, key=lambda i: (link_cost(current, by_id[i]), by_id[i].head.name))
                elif radius > 64:
                    best = min(left, key=lambda i: (link_cost(current, by_id[i]), by_id[i].head.name))
                else:
                    radius *= 2
            left.discard(best)
            current = by_id[best]
            order.append(current)
        chain = [self.start] + order + [self.end]
        for a, b in zip(chain, chain[1:]):
            self.next[key(a)] = b
            self.previous[key(b)] = a

    def relocate(self, passes=8):
        """Moves each run of one to three nodes to the link where it adds least."""
        by_id = {key(node): node for node in self.nodes}
        for _ in range(passes):
            gained = 0.0
            for first in self.nodes:
                for length in (1, 2, 3):
                    run = [first]
                    while len(run) < length and self.next[key(run[-1])] is not self.end:
                        run.append(self.next[key(run[-1])])
                    if len(run) < length:
                        break
                    last = run[-1]
                    before, after = self.previous[key(first)], self.next[key(last)]
                    saving = link_cost(before, first) + link_cost(last, after) - link_cost(before, after)
                    if saving <= 1e-6:
                        continue
                    inside = {key(n) for n in run}
                    # Links (x, y) where x reaches near the run's head or y
                    # lies near what the run's tail reaches
                    candidates = set()
                    bx, by = bucket(point(first.head))
                    for dx in (-1, 0, 1):
                        for dy in (-1, 0, 1):
                            candidates.update(key(n) for n in self.reaches.get((bx + dx, by + dy), ()))
                    for identity in self.near_heads(last, 1):
                        previous = self.previous.get(identity)
                        if previous is not None:
                            candidates.add(key(previous))
                    best = (saving - 1e-6, None)
                    for identity in candidates:
                        if identity in inside or identity == key(before):
                            continue
                        x = by_id.get(identity, None)
                        if x is None:
                            continue
                        y = self.next[identity]
                        cost = link_cost(x, first) + link_cost(last, y) - link_cost(x, y)
                        if cost < best[0]:
                            best = (cost, x)
                    if best[1] is None:
                        continue
                    x = best[1]
                    y = self.next[key(x)]
                    self.next[key(before)] = after
                    self.previous[key(after)] = before
                    self.next[key(x)] = first
                    self.previous[key(first)] = x
                    self.next[key(last)] = y
                    self.previous[key(y)] = last
                    gained += saving - best[0]
                    break
            if gained < 1.0:
                break

    def reverse(self, passes=4, reach=100):
        """Two-opt: reverses a stretch when its two new end links save more than
        the stretch's own links lose by running backwards."""
        sequence = [self.start] + self.order() + [self.end]
        for _ in range(passes):
            position = {key(node): index for index, node in enumerate(sequence)}
            gained = 0.0
            for i in range(len(sequence) - 2):
                a, b = sequence[i], sequence[i + 1]
                for identity in self.near_heads(a, 1):
                    j = position[identity]
                    if not i + 1 < j <= i + reach or j >= len(sequence) - 1:
                        continue
                    stretch = sequence[i + 1:j + 1]
                    if any(len(node.registers) > 1 for node in stretch):
                        continue
                    c, d = sequence[j], sequence[j + 1]
                    old = link_cost(a, b) + link_cost(c, d)
                    new = link_cost(a, c) + link_cost(b, d)
                    if new >= old:
                        continue
                    for k in range(len(stretch) - 1):
                        old += link_cost(stretch[k], stretch[k + 1])
                        new += link_cost(stretch[k + 1], stretch[k])
                    if new < old - 1e-6:
                        sequence[i + 1:j + 1] = stretch[::-1]
                        for index in range(i + 1, j + 1):
                            position[key(sequence[index])] = index
                        gained += old - new
                        b = sequence[i + 1]
            if gained < 1.0:
                break
        for a, b in zip(sequence, sequence[1:]):
            self.next[key(a)] = b
            self.previous[key(b)] = a

    def order(self):
        result = []
        node = self.next[key(self.start)]
        while node is not self.end:
            result.append(node)
            node = self.next[key(node)]
        return result


def tour(nodes, port):
    chain = Tour(nodes, port)
    chain.build()
    for _ in range(3):
        chain.reverse()
        chain.relocate()
    return polish(chain.order(), port)


def polish(order, port):
    """Moves runs of up to eight nodes to the link anywhere in the chain where
    they add least, with the cost of every link known."""
    ends = Node([Place(*port)])
    sequence = [ends] + order + [ends]
    count = len(sequence)
    heads = numpy.array([point(node.head) for node in sequence])
    cost = numpy.empty((count, count))
    for index, node in enumerate(sequence):
        reach = numpy.array(node.tail.reach)
        cost[index] = numpy.abs(reach[:, None, :] - heads[None, :, :]).sum(axis=2).min(axis=0)
    chain = numpy.arange(count)
    for _ in range(10):
        gained = 0.0
        for length in (1, 2, 3, 5, 8):
            index = 1
            while index < len(chain) - 1 - length:
                first, last = chain[index], chain[index + length - 1]
                before, after = chain[index - 1], chain[index + length]
                saving = cost[before, first] + cost[last, after] - cost[before, after]
                rest = numpy.concatenate((chain[:index], chain[index + length:]))
                added = cost[rest[:-1], first] + cost[last, rest[1:]] - cost[rest[:-1], rest[1:]]
                best = int(numpy.argmin(added))
                if added[best] < saving - 1e-6:
                    chain = numpy.concatenate((rest[:best + 1], chain[index:index + length],
                                               rest[best + 1:]))
                    gained += saving - added[best]
                index += 1
        if gained < 1.0:
            break
    return [sequence[i] for i in chain[1:-1]]


# ---------------------------------------------------------------------------
# Refinement on single registers
# ---------------------------------------------------------------------------

NEIGHBOURS = 12


def link_costs(sequence):
    """Cost of every link between the nodes of a sequence."""
    heads = numpy.array([point(node.head) for node in sequence])
    cost = numpy.empty((len(sequence), len(sequence)))
    for index, node in enumerate(sequence):
        reach = numpy.array(node.tail.reach)
        cost[index] = numpy.abs(reach[:, None, :] - heads[None, :, :]).sum(axis=2).min(axis=0)
    numpy.fill_diagonal(cost, numpy.inf)
    return cost


def reverse_stretches(chain, cost, fixed, successors):
    """Two-opt on the asymmetric link costs: reverses a stretch where the two
    new end links and the stretch's links run backwards cost less. A node
    of several registers never runs backwards."""
    count = len(chain)
    gained = 0.0

    # The ends' links never lie inside a stretch, so their barred reverse
    # costs count as zero in the running sums.
    finite = numpy.where(numpy.isfinite(cost), cost, 0.0)

    def sums():
        order = numpy.array(chain)
        forward = numpy.concatenate(([0.0], numpy.cumsum(finite[order[:-1], order[1:]])))
        backward = numpy.concatenate(([0.0], numpy.cumsum(finite[order[1:], order[:-1]])))
        held = numpy.concatenate(([0], numpy.cumsum(fixed[order])))
        return forward, backward, held

    position = {node: index for index, node in enumerate(chain)}
    forward, backward, held = sums()
    for i in range(count - 2):
        a, b = chain[i], chain[i + 1]
        best = (-1e-6, None)
        for c in successors[a]:
            j = position[c]
            if j <= i + 1 or j >= count - 1 or held[j + 1] - held[i + 1] > 0:
                continue
            d = chain[j + 1]
            change = (cost[a, c] + cost[b, d] - cost[a, b] - cost[c, d]
                      + backward[j] - backward[i + 1] - forward[j] + forward[i + 1])
            if change < best[0]:
                best = (change, j)
        if best[1] is not None:
            j = best[1]
            chain[i + 1:j + 1] = chain[i + 1:j + 1][::-1]
            for index in range(i + 1, j + 1):
                position[chain[index]] = index
            forward, backward, held = sums()
            gained -= best[0]
    return gained


def move_runs(chain, cost, fixed, successors, predecessors):
    """Or-opt: moves runs of one to three nodes, either way round, next to
    their cheapest neighbours."""
    gained = 0.0
    for length in (1, 2, 3):
        i = 1
        while i + length < len(chain):
            run = chain[i:i + length]
            before, after = chain[i - 1], chain[i + length]
            saving = cost[before, run[0]] + cost[run[-1], after] - cost[before, after]
            position = {node: index for index, node in enumerate(chain)}
            places = {position[p] for p in predecessors[run[0]]}
            places |= {position[q] - 1 for q in successors[run[-1]] if position[q] > 0}
            turnable = length > 1 and not any(fixed[node] for node in run)
            best = (saving - 1e-6, None, False)
            for p in sorted(places):
                if i - 1 <= p <= i + length - 1 or p >= len(chain) - 1:
                    continue
                x, y = chain[p], chain[p + 1]
                added = cost[x, run[0]] + cost[run[-1], y] - cost[x, y]
                if added < best[0]:
                    best = (added, p, False)
                if turnable:
                    added = cost[x, run[-1]] + cost[run[0], y] - cost[x, y]
                    for k in range(length - 1):
                        added += cost[run[k + 1], run[k]] - cost[run[k], run[k + 1]]
                    if added < best[0]:
                        best = (added, p, True)
            if best[1] is not None:
                piece = run[::-1] if best[2] else run
                rest = chain[:i] + chain[i + length:]
                place = best[1] if best[1] < i else best[1] - length
                chain[:] = rest[:place + 1] + piece + rest[place + 1:]
                gained += saving - best[0]
            i += 1
    return gained


def refine(order, port):
    """Improves a chain one register at a time. Shift-path runs then stay
    together only where that is shorter, since their links cost nothing
    anyway. Another clock's segment stays whole."""
    start = Node([Place(*port)])
    end = Node([Place(*port)])
    sequence = [start] + order + [end]
    count = len(sequence)
    cost = link_costs(sequence)
    cost[:, 0] = numpy.inf
    cost[count - 1, :] = numpy.inf
    cost[0, count - 1] = numpy.inf
    fixed = numpy.array([len(node.registers) > 1 for node in sequence])
    fixed[0] = fixed[count - 1] = True
    ranked = numpy.argsort(cost, axis=1, kind="stable")[:, :NEIGHBOURS]
    successors = [[int(j) for j in row if numpy.isfinite(cost[i, j])] for i, row in enumerate(ranked)]
    ranked = numpy.argsort(cost, axis=0, kind="stable")[:NEIGHBOURS, :]
    predecessors = [[int(i) for i in ranked[:, j] if numpy.isfinite(cost[i, j])] for j in range(count)]
    chain = list(range(count))
    for _ in range(10):
        gained = reverse_stretches(chain, cost, fixed, successors)
        gained += move_runs(chain, cost, fixed, successors, predecessors)
        if gained < 1.0:
            break
    return [sequence[index] for index in chain[1:-1]]


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def build_chain(region, port, main_domain):
    nodes = [Node([item[0]]) if isinstance(item[0], Register) else item[0] for item in region]
    order = tour(nodes, port)
    singles = []
    for node in order:
        if node.head.domain == main_domain:
            singles += [Node([register]) for register in node.registers]
        else:
            singles.append(node)
    order = refine(singles, port)

    # The scan ports are timed by the core clock, so another clock's segment
    # never starts or ends a chain.
    def core_single(node):
        return len(node.registers) == 1 and node.head.domain == main_domain

    if len(order) > 2 and order[0].head.domain != main_domain:
        order.insert(1, order.pop(0))
    if len(order) > 2 and order[-1].tail.domain != main_domain:
        last = order.pop()
        order.insert(len(order) - 1, last)

    # A chain must not end on a synchronizer's first stage.
    if order and order[-1].tail.first_stage:
        for index in range(len(order) - 2, -1, -1):
            if core_single(order[index]) and not order[index].head.first_stage:
                order.append(order.pop(index))
                break
        else:
            fail("every register near a chain's end is a synchronizer's first stage")
    return [register for node in order for register in node.registers]


def build_chain_numbered(index, region, port, main_domain):
    Node.serials = itertools.count(1_000_000 * (index + 1))
    return build_chain(region, port, main_domain)


def scan_wire(chain, port_in, port_out):
    """Wire the chain adds by kind, and the links that cost next to nothing."""
    wire = Counter()
    wire["legs"] = distance(port_in, point(chain[0])) + distance(point(chain[-1]), port_out)
    shared = 0
    for previous, register in zip(chain, chain[1:]):
        cost = link_cost(Node([previous]), Node([register]))
        kind = "runs" if register.source == previous.name else "links"
        wire[kind] += cost
        if cost < 5.0:
            shared += 1
    return wire, shared


def mouths(plan):
    """Places on the south edge where chains leave: the channel mouths and the corner."""
    core = plan["core"]
    south = sorted((m for m in plan["macros"]
                    if m["shape"] == "upright" and abs(m["box"][1] - core[1]) < 1e-3),
                   key=lambda m: m["box"][0])
    places = [(core[0] + plan["engine_row_x"]) / 2]
    places += [(a["box"][2] + b["box"][0]) / 2 for a, b in zip(south[0::2], south[1::2])]
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    scan = settings["scan"]
    plan = json.loads(Path(args.plan).read_text())
    registers = [Register(line.split()) for line in Path(args.registers).read_text().splitlines()
                 if line.startswith("register ")]
    if not registers:
        fail("no scan registers")

    # The core clock's registers are chained freely. Each other clock's
    # registers form one segment, with a lockup latch where the chain enters
    # and leaves it.
    domains = Counter(r.domain for r in registers)
    main_domain = domains.most_common(1)[0][0]
    for domain in domains:
        if not domain.endswith(":rise"):
            fail(f"registers on the falling edge of {domain} are not handled")
    segments = shift_paths(registers, scan["longest_hop"])
    items = []
    for domain in domains:
        nodes = [Node(segment) for segment in segments if segment[0].domain == domain]
        members = [r for node in nodes for r in node.registers]
        if domain == main_domain:
            for node in nodes:
                if len(node.registers) == 1:
                    items.append((node.head, 1, node.head.x, node.head.y))
                else:
                    x = sum(r.x for r in node.registers) / len(node.registers)
                    y = sum(r.y for r in node.registers) / len(node.registers)
                    items.append((node, len(node.registers), x, y))
        else:
            start = min(members, key=lambda r: (r.x + r.y, r.name))
            ordered = tour(nodes, point(start))
            segment = Node([r for node in ordered for r in node.registers])
            x = sum(r.x for r in members) / len(members)
            y = sum(r.y for r in members) / len(members)
            items.append((segment, len(members), x, y))

    places = mouths(plan)
    regions = split(items, scan["chains"], places)
    pin_layer = settings["pins"]["south_layer"]
    pitch = settings["pins"]["south_pitch"]
    chains = []
    for region, mouth in regions:
        weight = sum(item[1] for item in region)
        x = sum(item[2] * item[1] for item in region) / weight
        chains.append({"region": region, "mouth": mouth, "x": x})
    chains.sort(key=lambda chain: (chain["mouth"], chain["x"]))

    # Two pins a chain, side by side at its mouth
    by_mouth = defaultdict(list)
    for index, chain in enumerate(chains):
        by_mouth[chain["mouth"]].append(index)
    for mouth, indices in by_mouth.items():
        first = mouth - (2 * len(indices) - 1) * pitch / 2
        for slot, index in enumerate(indices):
            chains[index]["pin_in"] = round(round((first + 2 * slot * pitch) / VERTICAL_PITCH)
                                            * VERTICAL_PITCH, 3)
            chains[index]["pin_out"] = round(round((first + (2 * slot + 1) * pitch) / VERTICAL_PITCH)
                                             * VERTICAL_PITCH, 3)

    lines = ["# Written by flow/scan_chains.py", "",
             f"set scan_lockup {scan['lockup']}",
             f"set scan_port_layer {pin_layer}", "", "set scan_chains {"]
    report = []
    port_plan = []
    total_wire = Counter()
    lengths = []
    # Chains are built side by side. Each numbers its nodes from its own
    # base, so that the result does not depend on which worker builds it.
    tasks = [(index, chain["region"], (chain["pin_in"], plan["die"][1]), main_domain)
             for index, chain in enumerate(chains)]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        built = pool.starmap(build_chain_numbered, tasks)
    for index, chain in enumerate(chains):
        port_in = (chain["pin_in"], plan["die"][1])
        port_out = (chain["pin_out"], plan["die"][1])
        ordered = built[index]
        members = []
        lockups = 0
        for position, register in enumerate(ordered):
            feed = "-"
            if position and register.domain != ordered[position - 1].domain:
                members.append("{lockup -}")
                lockups += 1
            elif position:
                feed = ordered[position - 1].feed(point(register))
            members.append(f"{{register {{{register.name}}} {{{feed}}}}}")
        lines.append(f"    {{scan_in[{index}] scan_out[{index}] {{" + " ".join(members) + "}}")
        port_plan += [f"scan_in[{index}] {chain['pin_in']}", f"scan_out[{index}] {chain['pin_out']}"]
        kinds, shared = scan_wire(ordered, port_in, port_out)
        wire = sum(kinds.values())
        total_wire += kinds
        lengths.append(len(ordered))
        xs = [r.x for r in ordered]
        ys = [r.y for r in ordered]
        report.append(f"{index:>5}  {len(ordered):>9}  {lockups:>7}  {shared:>12}  {wire / 1000:>9.2f}  "
                      f"{min(xs):>7.0f} {min(ys):>7.0f} {max(xs):>7.0f} {max(ys):>7.0f}  "
                      f"{chain['pin_in']:>8.2f}")
    lines.append("}")
    lines.append("")
    lines.append("set scan_port_plan {")
    lines += [f"    {entry}" for entry in port_plan]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    spread = max(lengths) - min(lengths)
    header = ["chain  registers  lockups  shared_links   wire_mm  region_um (x0 y0 x1 y1)"
              "           port_x_um"]
    joined = [segment for segment in segments if len(segment) > 1]
    summary = [f"chains {len(chains)}, registers {sum(lengths)}, lengths {min(lengths)} to "
               f"{max(lengths)} (spread {spread}, limit {scan['max_spread']})",
               f"shift paths {len(joined)}, holding {sum(len(s) for s in joined)} registers",
               f"scan wire estimate {sum(total_wire.values()) / 1000:.2f} mm: legs "
               f"{total_wire['legs'] / 1000:.2f} mm, links inside shift-path runs "
               f"{total_wire['runs'] / 1000:.2f} mm, links between runs and single registers "
               f"{total_wire['links'] / 1000:.2f} mm"]
    Path(args.report).write_text("\n".join(summary + [""] + header + report) + "\n")
    print("scan: " + "; ".join(summary))
    if spread > scan["max_spread"]:
        fail(f"chain lengths spread by {spread}, more than {scan['max_spread']}")


if __name__ == "__main__":
    main()
