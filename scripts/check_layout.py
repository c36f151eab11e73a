#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout.py   Hold the routed layout to the physical plan
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

SIGNAL_CUTS = {"Via1", "Via2", "Via3", "Via4"}
HOLD_LIMIT = 0.02
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")
BUFFER_CELL = re.compile(r"_(buf|dlygate4sd\d|inv)_")
WIRE_TOLERANCE = 0.001

# Kit rule TM2.bR
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_LAYER = (134, 0)

fail = floorplan.fail
stop = floorplan.stop
pending = []


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def need(*paths):
    for path in paths:
        if path is not None and not Path(path).is_file():
            stop(f"missing input {path}")


def section_lines(path, name):
    """Declared count and lines of one DEF section, or None where it is missing."""
    lines = []
    declared = None
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(rf"{name} (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith(f"END {name}"):
                return declared, lines
            lines.append(line)
    return None, None


def read_components(path):
    """Instance name and master of every component, read from that section alone."""
    declared, lines = section_lines(path, "COMPONENTS")
    if lines is None:
        stop(f"no COMPONENTS section in {path}")
    components = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1]] = fields[2]
    if len(components) != declared:
        stop(f"{path} declares {declared} components and {len(components)} were read")
    return components


def lef_vias(lef_paths):
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            yield match.group(1), match.group(2)


def def_vias(def_path):
    for entry in "".join(section_lines(def_path, "VIAS")[1] or []).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            yield match.group(1), match.group(2)


def read_vias(def_path, lef_paths):
    """Metal and cut layers of every via, from the LEF files and the DEF's VIAS."""
    vias = {}
    for name, body in lef_vias(lef_paths):
        vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    for name, rest in def_vias(def_path):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        if layers:
            vias[name] = set(layers.groups())
        else:
            vias[name] = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", rest))
    return vias


def read_routing(path, keep=frozenset()):
    """Length of wire on each layer and the vias of every regular net, and
    the segments and via places of the nets in keep."""
    nets = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-":
                current = {"length": defaultdict(float), "vias": set(), "use": "SIGNAL"}
                if fields[1] in keep:
                    current["segments"] = []
                    current["via_places"] = []
                nets[fields[1]] = current
            if "USE" in fields:
                current["use"] = fields[fields.index("USE") + 1]
            start = None
            for index, field in enumerate(fields[:3]):
                if field in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    start = index + 1
                    break
            if start is None or current is None:
                continue
            route_statement(fields[start:], current, line)
    if not inside:
        stop(f"no NETS section in {path}")
    return nets


def route_statement(tokens, net, line):
    layer = tokens[0]
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                net["length"][layer] += abs(x - previous[0]) + abs(y - previous[1])
                if "segments" in net and (x, y) != previous:
                    net["segments"].append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            # A patch counts as a wire of its short side's width, as the
            # router's own wire report counts it.
            x0, y0, x1, y1 = (int(v) for v in tokens[index + 2:index + 6])
            net["length"][layer] += abs(abs(x1 - x0) - abs(y1 - y0))
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            # A virtual point joins without wire.
            x, y = tokens[index + 2], tokens[index + 3]
            previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            index = tokens.index(")", index) + 1
        elif token in ("TAPER", ";", "+"):
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif re.match(r"^[A-Za-z_]", token):
            net["vias"].add(token)
            if "via_places" in net and previous is not None:
                net["via_places"].append((token, previous[0], previous[1]))
            index += 1
        else:
            stop(f"unread routing token {token!r} in: {line.strip()}")


def dbu_of(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    stop(f"no UNITS in {path}")


# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

def hold_share(components, masters):
    cell_area = hold_area = delay_area = 0.0
    hold_cells = delay_cells = 0
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            stop(f"no LEF for {master_name} ({name})")
        if master["block"] or FILL_CELL.match(master_name):
            continue
        area = master["width"] * master["height"]
        cell_area += area
        if HOLD_NAME.match(name):
            hold_cells += 1
            hold_area += area
        elif DELAY_CELL.match(master_name):
            delay_cells += 1
            delay_area += area
    return cell_area, hold_cells, hold_area, delay_cells, delay_area


def check_hold(args):
    need(args.def_file, *args.lef)
    masters = floorplan.read_lef(args.lef)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        need(path)
        stages.append((name, read_components(path)))
    components = read_components(args.def_file)
    stages.append(("final", components))

    print("hold: stage         hold cells   area um2   share of cells")
    for name, stage_components in stages:
        cell_area, cells, area, _, _ = hold_share(stage_components, masters)
        print(f"hold: {name:<12} {cells:>11} {area:>10.1f}   {100 * area / cell_area:6.3f}%")

    cell_area, cells, area, delay_cells, delay_area = hold_share(components, masters)
    share = area / cell_area
    if len(stages) > 1:
        before = {n for n in stages[-2][1] if HOLD_NAME.match(n)}
        added = [n for n in components if HOLD_NAME.match(n) and n not in before]
        added_area = sum(masters[components[n]]["width"] * masters[components[n]]["height"]
                         for n in added)
        print(f"hold: {len(added)} cells ({added_area:.1f} um2) added after {stages[-2][0]}")
    print(f"hold: delay cells outside the hold repair's cells {delay_cells} "
          f"({delay_area:.1f} um2, {100 * delay_area / cell_area:.3f}%), not counted")
    print(f"hold buffers: {cells} cells, {area:.1f} um2, {100 * share:.3f}% of "
          f"{cell_area:.1f} um2 of standard cells (limit {100 * args.limit:.1f}%)")
    if cells == 0 and delay_cells:
        fail("no cell bears the hold repair's names, though the layout has delay cells")
    if share >= args.limit:
        fail(f"hold buffers take {100 * share:.3f}% of the cell area")


# ---------------------------------------------------------------------------
# Scan wire
# ---------------------------------------------------------------------------

def scan_nets(layout, masters, scan):
    """Nets that carry scan data alone, nets of the scan enable and mode
    trees, and the nets that chains share with their scan pins."""
    components = layout["components"]
    scan_masters = set(scan["swap"].values())
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" or inst not in components:
                continue
            pins_of[inst][pin] = net
            master = masters.get(components[inst]["master"])
            if master is None:
                stop(f"no LEF for {components[inst]['master']} ({inst})")
            if master["pins"].get(pin, "INOUT") != "OUTPUT":
                loads[net].append((inst, pin))
    ports_of = defaultdict(list)
    for name, pin in layout["pins"].items():
        ports_of[pin["net"]].append(floorplan.plain(name))

    verdict = {}

    def only_scan(net):
        if net in verdict:
            return verdict[net]
        verdict[net] = False
        ports = ports_of.get(net, [])
        if any(not p.startswith(("scan_in", "scan_out")) for p in ports):
            return False
        sinks = loads.get(net, [])
        if not sinks and not any(p.startswith("scan_out") for p in ports):
            return False
        if not all(is_scan_load(inst, pin) for inst, pin in sinks):
            return False
        verdict[net] = True
        return True

    def is_scan_load(inst, pin):
        master = components[inst]["master"]
        if master in scan_masters and pin == "SCD":
            return True
        if master == scan["lockup"] and pin == "D":
            return True
        if BUFFER_CELL.search(master) and pin == "A":
            output = pins_of[inst].get("Y", pins_of[inst].get("X"))
            return output is not None and only_scan(output)
        return False

    sys.setrecursionlimit(10000)
    chain = {net for net in layout["nets"] if only_scan(net)}

    # On a net that it shares, a chain adds the wire that serves its scan
    # pins alone. The placement gives an estimate of that branch as well: the
    # distance from each scan pin to the nearest other pin.
    dbu = layout["dbu"]

    def centre(inst):
        component = components[inst]
        master = masters[component["master"]]
        return (component["x"] / dbu + master["width"] / 2, component["y"] / dbu + master["height"] / 2)

    port_places = {pin["net"]: (pin["x"], pin["y"]) for pin in layout["pins"].values()
                   if pin["x"] is not None}
    shared = {}
    for net, connections in layout["nets"].items():
        if net in chain:
            continue
        scan_pins = [(inst, pin) for inst, pin in loads.get(net, []) if is_scan_load(inst, pin)]
        if not scan_pins:
            continue
        places = [centre(inst) for inst, pin in connections
                  if inst in components and (inst, pin) not in scan_pins]
        if net in port_places:
            places.append(port_places[net])
        estimate = 0.0
        for inst, _ in scan_pins:
            x, y = centre(inst)
            estimate += min(abs(x - px) + abs(y - py) for px, py in places)
        shared[net] = (scan_pins, estimate)

    # Scan enable and mode trees, printed beside the figure
    control = set()
    for port in ("scan_en", "scan_mode"):
        queue = [pin["net"] for name, pin in layout["pins"].items()
                 if floorplan.plain(name) == port]
        while queue:
            net = queue.pop()
            if net in control:
                continue
            control.add(net)
            for inst, pin in loads.get(net, []):
                if BUFFER_CELL.search(components[inst]["master"]) and pin == "A":
                    output = pins_of[inst].get("Y", pins_of[inst].get("X"))
                    if output is not None:
                        queue.append(output)
    # Kind of each counted net: the legs to and from the scan ports, links
    # inside shift-path runs (the scan pin on the net of its own data
    # input), other links, and the scan-only nets behind hold buffers and
    # lockup latches
    kinds = {}
    legs = set()
    queue = [pin["net"] for name, pin in layout["pins"].items()
             if floorplan.plain(name).startswith("scan_in")]
    while queue:
        net = queue.pop()
        if net in legs or net not in chain:
            continue
        legs.add(net)
        for inst, pin in loads.get(net, []):
            if BUFFER_CELL.search(components[inst]["master"]) and pin == "A":
                queue.append(pins_of[inst].get("Y", pins_of[inst].get("X")))
    def to_port(net):
        if any(p.startswith("scan_out") for p in ports_of.get(net, [])):
            return True
        return any(BUFFER_CELL.search(components[inst]["master"]) and pin == "A"
                   and to_port(pins_of[inst].get("Y", pins_of[inst].get("X")))
                   for inst, pin in loads.get(net, []))

    for net in chain:
        if net in legs or to_port(net):
            kinds[net] = "legs"
        else:
            kinds[net] = "hold buffers and lockups"
    for net, (scan_pins, _) in shared.items():
        inst, pin = scan_pins[0]
        if pin == "A" and to_port(pins_of[inst].get("Y", pins_of[inst].get("X"))):
            kinds[net] = "legs"
        elif pins_of[inst].get("D") == net:
            kinds[net] = "links inside shift-path runs"
        else:
            kinds[net] = "links between runs and single registers"
    return chain, control, shared, kinds


def lef_pin_shapes(paths):
    """Rectangles of every pin of every LEF macro, by layer, in um."""
    shapes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = shapes.setdefault(match.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", match.group(2), re.S | re.M):
                rects = []
                for port in re.finditer(r"^\s*PORT\b(.*?)^\s*END\b", pin.group(2), re.S | re.M):
                    layer = None
                    for line in port.group(1).splitlines():
                        fields = line.replace(";", " ").split()
                        if fields[:1] == ["LAYER"]:
                            layer = fields[1]
                        elif fields[:1] == ["RECT"] and layer:
                            rects.append((layer, *(float(v) for v in fields[1:5])))
                        elif fields[:1] == ["POLYGON"] and layer:
                            xs = [float(v) for v in fields[1::2]]
                            ys = [float(v) for v in fields[2::2]]
                            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
                pins[pin.group(1)] = rects
    return shapes


def placed_rectangle(component, master, rect, dbu):
    """A rectangle of the master in the layout, for the component's orientation, in DEF units."""
    width, height = master["width"], master["height"]
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    orient = component["orient"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orient]
    xs, ys = zip(*(turn(x, y) for x, y in corners))
    return (component["x"] + round(min(xs) * dbu), component["y"] + round(min(ys) * dbu),
            component["x"] + round(max(xs) * dbu), component["y"] + round(max(ys) * dbu))


def exclusive_wire(route, terminals, via_metals):
    """Wire of a routed net that serves only its scan pins, in DEF units, or
    None where a pin that the scan does not use touches no wire."""
    points = defaultdict(set)
    for layer, x0, y0, x1, y1 in route["segments"]:
        points[layer].update({(x0, y0), (x1, y1)})
    joins = []
    for via, x, y in route["via_places"]:
        metals = via_metals.get(via)
        if not metals:
            return None
        for layer in metals:
            points[layer].add((x, y))
        joins.append([(layer, x, y) for layer in metals])

    # Each pin reaches the wire at a point inside one of its shapes, or where
    # a wire crosses one.
    needed = set()
    for scan, rectangles in terminals:
        found = set()
        for layer, x0, y0, x1, y1 in rectangles:
            found |= {(layer, x, y) for x, y in points[layer] if x0 <= x <= x1 and y0 <= y <= y1}
        for layer, x0, y0, x1, y1 in rectangles:
            if found:
                break
            for segment in route["segments"]:
                if segment[0] != layer:
                    continue
                _, sx0, sy0, sx1, sy1 = segment
                if sx0 == sx1 and x0 <= sx0 <= x1 and min(sy0, sy1) <= y1 and max(sy0, sy1) >= y0:
                    point = (sx0, min(max((y0 + y1) // 2, min(sy0, sy1)), max(sy0, sy1)))
                elif sy0 == sy1 and y0 <= sy0 <= y1 and min(sx0, sx1) <= x1 and max(sx0, sx1) >= x0:
                    point = (min(max((x0 + x1) // 2, min(sx0, sx1)), max(sx0, sx1)), sy0)
                else:
                    continue
                points[layer].add(point)
                found = {(layer, *point)}
                break
        if not found and not scan:
            return None
        if not scan:
            needed |= found

    # Segments split at every point on them, and vias as joins of no length
    edges = defaultdict(dict)
    for layer, x0, y0, x1, y1 in route["segments"]:
        if x0 == x1:
            stops = sorted(y for x, y in points[layer] if x == x0 and min(y0, y1) <= y <= max(y0, y1))
            nodes = [(layer, x0, y) for y in stops]
        else:
            stops = sorted(x for x, y in points[layer] if y == y0 and min(x0, x1) <= x <= max(x0, x1))
            nodes = [(layer, x, y0) for x in stops]
        for a, b in zip(nodes, nodes[1:]):
            size = abs(a[1] - b[1]) + abs(a[2] - b[2])
            edges[a][b] = edges[b][a] = size
    for nodes in joins:
        for a, b in zip(nodes, nodes[1:]):
            edges[a][b] = edges[b][a] = 0

    # Leaves that no other pin needs are cut until none is left.
    total = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in route["segments"])
    leaves = [node for node, near in edges.items() if len(near) <= 1 and node not in needed]
    while leaves:
        node = leaves.pop()
        if node not in edges or node in needed:
            continue
        for other in list(edges[node]):
            del edges[other][node]
            if len(edges[other]) <= 1:
                leaves.append(other)
        del edges[node]
    kept = sum(size for near in edges.values() for size in near.values()) // 2
    return max(total - kept, 0)


def check_scan_wire(args):
    need(args.def_file, args.settings, args.wire, *args.lef)
    settings = tomllib.loads(Path(args.settings).read_text())
    masters = floorplan.read_lef(args.lef)
    layout = floorplan.read_def(args.def_file)
    chain, control, shared, kinds = scan_nets(layout, masters, settings["scan"])
    routing = read_routing(args.def_file, keep=set(shared))
    dbu = layout["dbu"]

    missing = set(layout["nets"]) - set(routing)
    if missing:
        stop(f"{len(missing)} nets without routing entries, such as {sorted(missing)[0]}")
    length = {net: sum(r["length"].values()) / dbu for net, r in routing.items()}
    total = sum(length.values())
    if total <= 0:
        stop(f"no routed wire in {args.def_file}")
    unrouted = [net for net, connections in layout["nets"].items()
                if len(connections) > 1 and length[net] == 0 and not routing[net]["vias"]]
    if unrouted:
        fail(f"{len(unrouted)} nets of two or more pins have no wire, such as {unrouted[0]}")

    if args.wire:
        reported = floorplan.read_wire_total(args.wire)
        print(f"scan wire: {total / 1000:.1f} mm of routed wire in the DEF, "
              f"{reported / 1000:.1f} mm in the router's report")
        if abs(total - reported) > WIRE_TOLERANCE * reported:
            fail(f"the routed wire read from the DEF ({total:.0f} um) is not the router's "
                 f"({reported:.0f} um)")

    # Branches of the shared nets on their routed wire
    shapes = lef_pin_shapes(args.lef)
    vias = read_vias(args.def_file, args.lef)
    metals = floorplan.SIGNAL_LAYERS | {"TopMetal1", "TopMetal2"}
    via_metals = {name: sorted(layers & metals) for name, layers in vias.items()}
    components = layout["components"]
    ports = {pin["net"]: pin for pin in layout["pins"].values() if pin["x"] is not None}
    routed = estimated = 0.0
    fallback = []
    by_kind = defaultdict(float)
    for net in chain:
        by_kind[kinds[net]] += length[net]
    for net, (scan_pins, estimate) in shared.items():
        terminals = []
        for inst, pin in layout["nets"][net]:
            scan = (inst, pin) in scan_pins
            if inst == "PIN":
                port = ports.get(net)
                if port is None:
                    continue
                x, y, reach = round(port["x"] * dbu), round(port["y"] * dbu), dbu // 2
                terminals.append((scan, [(port["layer"], x - reach, y - reach, x + reach, y + reach)]))
                continue
            component = components[inst]
            master = masters[component["master"]]
            terminals.append((scan, [(layer, *placed_rectangle(component, master, rect, dbu))
                                     for layer, *rect in shapes.get(component["master"], {}).get(pin, [])]))
        branch = exclusive_wire(routing[net], terminals, via_metals)
        if branch is None:
            fallback.append(net)
            estimated += estimate
            by_kind[kinds[net]] += estimate
        else:
            routed += branch / dbu
            by_kind[kinds[net]] += branch / dbu

    scan_length = sum(length[net] for net in chain)
    control_length = sum(length[net] for net in control)
    clock_length = sum(length[net] for net, r in routing.items() if r["use"] == "CLOCK")
    estimate_all = sum(estimate for _, estimate in shared.values())
    limit = args.limit if args.limit is not None else settings["scan"]["wire_share"]
    print(f"scan wire: {len(chain)} scan-only nets, {scan_length / 1000:.1f} mm routed, "
          f"{100 * scan_length / total:.2f}% of {total / 1000:.1f} mm on {len(routing)} nets")
    print(f"scan wire: {len(shared)} shared nets, scan branches {routed / 1000:.1f} mm routed "
          f"and {estimated / 1000:.1f} mm estimated on {len(fallback)} nets whose pins the "
          f"wire was not traced to")
    print(f"scan wire: all branches estimated from the placement {estimate_all / 1000:.1f} mm, "
          f"not counted")
    share = (scan_length + routed + estimated) / total
    print(f"scan wire: {(scan_length + routed + estimated) / 1000:.1f} mm, {100 * share:.2f}% "
          f"of the routed wire (limit {100 * limit:.0f}%)")
    for kind in ("legs", "links inside shift-path runs", "links between runs and single registers",
                 "hold buffers and lockups"):
        print(f"scan wire: {kind} {by_kind[kind] / 1000:.1f} mm")
    print(f"scan wire: scan_en and scan_mode trees {control_length / 1000:.1f} mm, "
          f"{100 * control_length / total:.2f}% of the routed wire, reported beside the stitching")
    print(f"scan wire: clock nets {clock_length / 1000:.1f} mm")
    if len(fallback) > 0.02 * max(len(shared), 1):
        fail(f"the wire of {len(fallback)} shared scan nets was not traced to their pins, "
             f"such as {fallback[0]}")
    if share > limit:
        listed = Path(args.pending).is_file() and re.search(
            r"^scan_wire_share\s", Path(args.pending).read_text(), re.M)
        if listed:
            print("scan wire: over its limit, listed as pending (scan_wire_share)")
            pending.append("scan_wire_share")
        else:
            fail(f"scan nets take {100 * share:.2f}% of the routed wire")


# ---------------------------------------------------------------------------
# TopMetal2 spacing
# ---------------------------------------------------------------------------

def topmetal2_from_gds(path, db):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TM2_LAYER), 0, db.LayerInfo(*TM2_LAYER))
    options.create_other_layers = False
    # Shapes with properties would merge only with their own kind.
    options.properties_enabled = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(db.LayerInfo(*TM2_LAYER))
    if index is None:
        stop(f"no TopMetal2 layer in {path}")
    # Copied, since a region made from the iterator reads the layout lazily
    region = db.Region()
    region.insert(tops[0].begin_shapes_rec(index))
    return region, layout.dbu


def via_rectangles(def_path, lef_paths, layer):
    """Rectangles of each via on one layer, about the via's origin, in DEF units."""
    dbu = dbu_of(def_path)
    shapes = {}
    for name, body in lef_vias(lef_paths):
        shapes[name] = []
        for part in re.split(r"^\s*LAYER\s+", body, flags=re.M)[1:]:
            if part.split()[0] == layer:
                shapes[name] += [[round(float(v) * dbu) for v in rect] for rect in re.findall(
                    r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", part)]

    def numbers(rest, key, default):
        match = re.search(rf"\+\s+{key}((?:\s+-?\d+)+)", rest)
        return [int(v) for v in match.group(1).split()] if match else default

    for name, rest in def_vias(def_path):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        if not layers:
            shapes[name] = [[int(v) for v in rect] for rect in re.findall(
                rf"\+\s+RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
            continue
        shapes[name] = []
        if layer not in (layers.group(1), layers.group(3)):
            continue
        cut_x, cut_y = numbers(rest, "CUTSIZE", None)
        space_x, space_y = numbers(rest, "CUTSPACING", None)
        enclosure = numbers(rest, "ENCLOSURE", None)
        rows, columns = numbers(rest, "ROWCOL", [1, 1])
        offset = numbers(rest, "OFFSET", [0, 0, 0, 0])
        origin = numbers(rest, "ORIGIN", [0, 0])
        top = 2 if layer == layers.group(3) else 0
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure[top]
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[top + 1]
        x, y = origin[0] + offset[top], origin[1] + offset[top + 1]
        shapes[name] = [[x - half_x, y - half_y, x + half_x, y + half_y]]
    return shapes, dbu


def topmetal2_from_def(def_path, lef_paths, db):
    via_shapes, dbu = via_rectangles(def_path, lef_paths, "TopMetal2")
    _, lines = section_lines(def_path, "SPECIALNETS")
    if lines is None:
        stop(f"no SPECIALNETS section in {def_path}")
    text = "".join(lines)
    region = db.Region()
    if re.search(r"\+\s+POLYGON\s+TopMetal2\b", text):
        stop("a TopMetal2 polygon in the special nets, which this script does not read")
    for rect in re.findall(r"\+\s+RECT\s+TopMetal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        x0, y0, x1, y1 = (int(v) for v in rect)
        region.insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    for wire in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
        fields = wire.replace(";", " ; ").split()
        layer, width = fields[0], int(fields[1])
        points = []
        index = 2
        while index < len(fields) and fields[index] not in (";", "-"):
            field = fields[index]
            if field == "(":
                x = points[-1][0] if fields[index + 1] == "*" else int(fields[index + 1])
                y = points[-1][1] if fields[index + 2] == "*" else int(fields[index + 2])
                points.append((x, y))
                index = fields.index(")", index) + 1
            elif field in ("SHAPE", "STYLE", "MASK"):
                index += 2
            elif field == "+":
                index += 1
            elif field in ("RECT", "POLYGON"):
                break
            elif field in via_shapes:
                x, y = points[-1]
                for rect in via_shapes[field]:
                    region.insert(db.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
                index += 1
            else:
                stop(f"unread special wiring token {field!r} on {layer}")
        if layer != "TopMetal2":
            continue
        # Special wires end flush at their points.
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                region.insert(db.Box(x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
            elif y0 == y1:
                region.insert(db.Box(min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
            else:
                stop(f"a diagonal TopMetal2 wire at ({x0}, {y0})")
    return region, 1.0 / dbu


def check_topmetal2(args):
    import klayout.db as db

    need(args.gds, args.def_file, args.settings, *(args.lef or []))
    settings = tomllib.loads(Path(args.settings).read_text())
    space = settings["grid"]["min_tm2_space"]
    if args.gds:
        region, dbu = topmetal2_from_gds(args.gds, db)
        source = args.gds
    else:
        if not args.lef:
            stop("the DEF needs the technology LEF for its vias")
        region, dbu = topmetal2_from_def(args.def_file, args.lef, db)
        source = args.def_file
    region.merge()
    if region.is_empty():
        fail(f"no TopMetal2 shape in {source}")
        return
    half = round(TM2_WIDE / 2 / dbu)
    wide = region.sized(-half).sized(half) & region
    limits = (round(space / dbu), False, db.Metrics.Projection, None, round(TM2_RUN / dbu) + 1, None)

    # Wide lines against each other, and narrow shapes against wide lines. A
    # separation check of the whole layer against its wide part would miss
    # the first, because it skips shapes that overlap.
    markers = wide.space_check(*limits)
    markers += (region - wide).separation_check(wide, *limits)

    across = sorted({min(box.width(), box.height()) * dbu for box in
                     (polygon.bbox() for polygon in region.each())})
    print(f"topmetal2: {region.count()} merged shapes, boxes {across[0]:.2f} to "
          f"{across[-1]:.2f} um across, {wide.count()} parts wider than {TM2_WIDE:.0f} um")
    print(f"topmetal2: {markers.count()} places closer than {space:.1f} um beside a wide line "
          f"over more than {TM2_RUN:.0f} um")
    for pair in list(markers.each())[:10]:
        box = pair.bbox()
        fail(f"TopMetal2 lines {pair.distance() * dbu:.2f} um apart at "
             f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
             f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
    if markers.count() > 10:
        fail(f"{markers.count() - 10} more TopMetal2 spacing markers")


# ---------------------------------------------------------------------------
# Final layout: pins, macros, layers
# ---------------------------------------------------------------------------

def check_final(args):
    need(args.def_file, args.settings, args.interface, *args.lef)
    settings = tomllib.loads(Path(args.settings).read_text())
    masters = floorplan.read_lef(args.lef)
    layout = floorplan.read_def(args.def_file)
    die = layout["die"]
    margin_x, margin_y = settings["outline"]["margin"]
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]

    floorplan.check_pins(layout, args.interface)

    # Placement of the macros, without the channels' placement density
    floorplan.check_macros(layout, masters, settings, core, judge_channels=False)
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["block"]:
            continue
        kind, _ = floorplan.role_of(name, settings["match"])
        if kind in settings["west"]:
            wanted = settings["west"][kind]["pins"]
            side = floorplan.pin_side(component)
            if side != wanted:
                fail(f"{kind} macro {name} has its pins on the {side}, not the {wanted}")
    print("macros: pins of the history, variance and output macros toward "
          + ", ".join(f"the {settings['west'][kind]['pins']}" for kind in ("history", "variance", "output")))

    # Layers of every wire and via of the regular nets
    vias = read_vias(args.def_file, args.lef)
    routing = read_routing(args.def_file)
    allowed = floorplan.SIGNAL_LAYERS | SIGNAL_CUTS
    wires = defaultdict(int)
    high = defaultdict(set)
    for net, route in routing.items():
        for layer in route["length"]:
            wires[layer] += 1
            if layer not in floorplan.SIGNAL_LAYERS:
                high[layer].add(net)
        for via in route["vias"]:
            if via not in vias:
                stop(f"no definition of the via {via} of net {net}")
            for layer in vias[via] - allowed:
                high[layer].add(net)
    for layer, nets in sorted(high.items()):
        fail(f"{len(nets)} regular nets use {layer}, such as {sorted(nets)[0]}")
    used = sorted(wires, key=lambda layer: (len(layer), layer))
    kinds = {via for route in routing.values() for via in route["vias"]}
    print(f"layers: wires of {len(routing)} regular nets on {', '.join(used)}, "
          f"{len(kinds)} kinds of via")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)

    hold = checks.add_parser("hold")
    hold.add_argument("--def", dest="def_file", required=True)
    hold.add_argument("--lef", nargs="+", required=True)
    hold.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier stage")
    hold.add_argument("--limit", type=float, default=HOLD_LIMIT)

    scan = checks.add_parser("scan-wire")
    scan.add_argument("--def", dest="def_file", required=True)
    scan.add_argument("--lef", nargs="+", required=True)
    scan.add_argument("--settings", default="flow/floorplan.toml")
    scan.add_argument("--wire", help="the router's wire length report")
    scan.add_argument("--pending", default="signoff/pending")
    scan.add_argument("--limit", type=float)

    topmetal2 = checks.add_parser("topmetal2")
    source = topmetal2.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    topmetal2.add_argument("--lef", nargs="+")
    topmetal2.add_argument("--settings", default="flow/floorplan.toml")

    final = checks.add_parser("final")
    final.add_argument("--def", dest="def_file", required=True)
    final.add_argument("--lef", nargs="+", required=True)
    final.add_argument("--settings", default="flow/floorplan.toml")
    final.add_argument("--interface", default="doc/interface.rst")

    args = parser.parse_args()
    start = time.monotonic()
    {"hold": check_hold, "scan-wire": check_scan_wire, "topmetal2": check_topmetal2,
     "final": check_final}[args.check](args)

    for message in floorplan.failures:
        print(f"FAIL {message}")
    print(f"check_layout {args.check}: {time.monotonic() - start:.1f} s")
    if floorplan.failures:
        sys.exit(1)
    if pending:
        print(f"check_layout {args.check}: pass, with {', '.join(pending)} pending")
    else:
        print(f"check_layout {args.check}: pass")


if __name__ == "__main__":
    main()
