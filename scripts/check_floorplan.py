#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Layout against the floorplan and scan plan
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UPRIGHT = {"W", "E", "FW", "FE"}
FLAT = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WEST_PREFIXES = ("clk", "rst_n", "sym_", "dec_")

failures = []


# A chain's region runs the core's height, so its bounding box says nothing
# of locality; the 50 um bins that its registers occupy do.
CHAIN_BIN = 50.0

def fail(message):
    failures.append(message)


def stop(message):
    sys.exit(f"check_floorplan: {message}")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                stop(f"no SIZE for {name} in {path}")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "pins": pins, "block": block}
    if not masters:
        stop("no MACRO read from the LEF files")
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"no {name} section in the DEF")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        stop("no UNITS in the DEF")
    dbu = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not die:
        stop("no DIEAREA in the DEF")
    layout = {"dbu": dbu, "die": [int(v) / dbu for v in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        stop("no ROW in the DEF")
    xs0 = min(int(r[0]) for r in rows)
    ys0 = min(int(r[1]) for r in rows)
    xs1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    ys1 = max(int(r[1]) for r in rows)
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {"master": master,
                            "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) if place else 0,
                            "y": int(place.group(3)) if place else 0,
                            "orient": place.group(4) if place else "N"}
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) / dbu if place else None,
                      "y": int(place.group(2)) / dbu if place else None,
                      "use": use.group(1) if use else "SIGNAL"}
    layout["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                blockages.append([int(v) / dbu for v in rect.groups()])
    layout["blockages"] = blockages

    nets = {}
    wire_layers = defaultdict(set)
    for entry in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            wire_layers[name].add(layer)
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers
    layout["core_rows"] = [xs0 / dbu, ys0 / dbu, xs1 / dbu, ys1 / dbu]
    return layout


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def macro_box(component, master, dbu):
    x, y = component["x"] / dbu, component["y"] / dbu
    if component["orient"] in UPRIGHT:
        return [x, y, x + master["height"], y + master["width"]]
    return [x, y, x + master["width"], y + master["height"]]


def pin_side(component):
    """Edge of the placed macro that holds its pins (the master's south edge)."""
    return {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FW": "west", "E": "west", "FE": "east"}[component["orient"]]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_utilization(layout, masters, netlist, settings):
    area = 0.0
    macro_area = 0.0
    counted = 0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M):
        if master in masters:
            size = masters[master]["width"] * masters[master]["height"]
            if masters[master]["block"]:
                macro_area += size
            else:
                area += size
            counted += 1
    if counted == 0:
        stop(f"no cell of the LEF found in {netlist}")
    die = layout["die"]
    margin_x, margin_y = settings["outline"]["margin"]
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (area + macro_area) / core_area
    target = settings["outline"]["utilization"]
    tolerance = settings["outline"]["tolerance"]
    placed = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                 for c in layout["components"].values()
                 if c["master"] in masters and not c["master"].startswith("sg13g2_fill"))
    print(f"utilization: starting {100 * start:.2f}% (plan {100 * target:.0f} +- "
          f"{100 * tolerance:.0f}), placed {100 * placed / core_area:.2f}%")
    if abs(start - target) > tolerance:
        fail(f"starting utilization {100 * start:.2f}% is off {100 * target:.0f}%")
    height = core[3] - core[1]
    width = core[2] - core[0]
    if abs(height / width - settings["outline"]["aspect"]) > 0.01:
        fail(f"core aspect {height / width:.3f} is not {settings['outline']['aspect']}")
    return core


def role_of(name, match):
    engine = re.search(match["engine"], name)
    if engine:
        return ("engine", int(engine.group(1)))
    for kind in ("history", "variance", "output"):
        if re.search(match[kind], name):
            return (kind, None)
    return (None, None)


def check_macros(layout, masters, settings, core, judge_channels=True):
    dbu = layout["dbu"]
    grid = 5  # manufacturing grid of 0.005 um, in DEF units of 1/1000 um
    boxes = {}
    engines = settings["engines"]
    halo = settings["halo"]
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["block"]:
            continue
        box = macro_box(component, master, dbu)
        boxes[name] = (box, component)
        component["name"] = name
        kind, engine = role_of(name, settings["match"])
        if kind is None:
            fail(f"macro {name} has no role")
            continue
        if component["status"] not in ("FIXED", "FIRM"):
            fail(f"macro {name} is {component['status']}, not fixed")
        if component["x"] % grid or component["y"] % grid:
            fail(f"macro {name} is off the manufacturing grid")
        if not contains(core, box):
            fail(f"macro {name} leaves the core")
        if kind == "engine":
            if component["orient"] not in UPRIGHT:
                fail(f"engine macro {name} is not upright ({component['orient']})")
            north = engine == engines["north"]
            edge = box[3] if north else box[1]
            if abs(edge - (core[3] if north else core[1])) > 1e-3:
                fail(f"engine macro {name} is not in the {'north' if north else 'south'} row")
        elif component["orient"] not in FLAT:
            fail(f"{kind} macro {name} is not flat ({component['orient']})")

        # Keep-out: the box widened by the halo, within the core
        grow = {side: halo["outer"] for side in ("west", "east", "south", "north")}
        grow[pin_side(component)] = halo["pin_side"]
        wanted = [max(core[0], box[0] - grow["west"]), max(core[1], box[1] - grow["south"]),
                  min(core[2], box[2] + grow["east"]), min(core[3], box[3] + grow["north"])]
        if not any(contains(blockage, wanted) for blockage in layout["blockages"]):
            fail(f"macro {name} has no keep-out of its halo")

    names = sorted(boxes)
    for index, a in enumerate(names):
        for b in names[index + 1:]:
            if overlaps(boxes[a][0], boxes[b][0]):
                fail(f"macros {a} and {b} overlap")

    # Pairs: every upright macro faces another across one channel
    upright = [(box, c) for box, c in boxes.values() if c["orient"] in UPRIGHT]
    channels = []
    for box, component in upright:
        side = pin_side(component)
        partner = None
        for other_box, other in upright:
            if other is component or abs(other_box[1] - box[1]) > 1e-3:
                continue
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            if abs(gap - engines["channel"]) < 0.5 and pin_side(other) != side:
                partner = other
        if partner is None:
            fail(f"an upright macro at x = {box[0]:.2f} um faces no macro across a "
                 f"{engines['channel']} um channel")
        elif side == "east":
            channels.append([box[2] + halo["pin_side"], box[1],
                             boxes[partner["name"]][0][0] - halo["pin_side"], box[3]])
    check_channels(layout, masters, channels, engines["density"], judge_channels)
    engine_count = sum(1 for name in boxes if role_of(name, settings["match"])[0] == "engine")
    print(f"macros: {len(boxes)}, {engine_count} upright in pairs, keep-outs "
          f"{len(layout['blockages'])}")
    return [[box[0] - halo["pin_side"], box[1], box[2] + halo["pin_side"], box[3]]
            for box in channels]


def check_overflow(channels, path, pending):
    """Global-route overflow from the router's congestion report, none allowed in a channel."""
    text = Path(path).read_text()
    boxes = [[float(v) for v in m] for m in re.findall(
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]
    if len(boxes) != len(re.findall(r"^violation type", text, re.M)):
        stop(f"unread congestion entries in {path}")
    inside = [box for box in boxes if any(overlaps(box, channel) for channel in channels)]
    print(f"overflow: {len(boxes)} gcells over capacity, {len(inside)} in the channels")
    if inside:
        listed = Path(pending).is_file() and re.search(
            r"^channel_overflow\s", Path(pending).read_text(), re.M)
        if listed:
            print("overflow: in the channels, listed as pending (channel_overflow)")
        else:
            fail(f"{len(inside)} overflowing gcells in the channels, first at "
                 f"({inside[0][0]:.1f}, {inside[0][1]:.1f}) um")


def check_channels(layout, masters, channels, density, judge=True):
    """Cell density in each channel, which global placement holds to the plan's limit."""
    dbu = layout["dbu"]
    used = [0.0] * len(channels)
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["master"].startswith("sg13g2_fill"):
            continue
        x = component["x"] / dbu + master["width"] / 2
        y = component["y"] / dbu + master["height"] / 2
        for index, box in enumerate(channels):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                used[index] += master["width"] * master["height"]
                break
    shares = [area / ((box[2] - box[0]) * (box[3] - box[1])) for area, box in zip(used, channels)]
    if not shares:
        fail("no channel found between the macro pairs")
        return
    print(f"channels: {len(channels)}, cell density {100 * min(shares):.0f}% to "
          f"{100 * max(shares):.0f}% (limit {density}%{'' if judge else ', not judged'})")
    if not judge:
        return
    for box, share in zip(channels, shares):
        if share > density / 100:
            fail(f"the channel at x = {box[0]:.2f} um, y = {box[1]:.2f} um is {100 * share:.0f}% "
                 f"full, over its limit of {density}%")


def interface_order(path):
    text = Path(path).read_text()
    section_text = re.search(r"^1\. Ports\n=+\n(.*?)^2\. ", text, re.S | re.M)
    if not section_text:
        stop(f"no section 1 in {path}")
    order = []
    for line in section_text.group(1).splitlines():
        row = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if row:
            width = int(row.group(3))
            order += [row.group(1)] if width == 1 else [f"{row.group(1)}[{b}]" for b in range(width)]
    if not order:
        stop(f"no ports read from {path}")
    return order


def plain(name):
    return name.replace("\\", "")


def check_pins(layout, interface):
    order = interface_order(interface)
    pins = {plain(name): pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    missing = set(order) - set(pins)
    if missing:
        fail(f"ports without a pin: {sorted(missing)}")
    die = layout["die"]
    west = []
    for name in order:
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}")
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        on_west = abs(pin["x"] - die[0]) < 1.0
        on_south = abs(pin["y"] - die[1]) < 1.0
        if name.startswith(WEST_PREFIXES):
            if not on_west:
                fail(f"pin {name} is not on the west edge")
            west.append((name, pin["y"]))
        elif not on_south:
            fail(f"pin {name} is not on the south edge")
    for (name_a, y_a), (name_b, y_b) in zip(west, west[1:]):
        if not y_a > y_b:
            fail(f"west pins {name_a} and {name_b} are out of the interface's order")
    print(f"pins: {len(west)} on the west edge in order, {len(order) - len(west)} on the south edge")


def check_layers(layout, guide):
    for net, layers in layout["wire_layers"].items():
        high = layers - SIGNAL_LAYERS
        if high:
            fail(f"net {net} is routed on {sorted(high)}")
    if guide:
        text = Path(guide).read_text()
        high = set(re.findall(r"^-?\d+ -?\d+ -?\d+ -?\d+ (\S+)", text, re.M)) - SIGNAL_LAYERS
        if high:
            fail(f"global routes use {sorted(high)}")
        print("layers: signal wires and global routes on Metal1 to Metal5")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def check_scan(layout, masters, settings, core):
    scan = settings["scan"]
    scan_masters = set(scan["swap"].values())
    components = layout["components"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins_of[inst][pin] = net
            master = masters.get(components.get(inst, {}).get("master"))
            if master is None:
                continue
            direction = master["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_nets = {plain(name): pin["net"] for name, pin in layout["pins"].items()}
    port_of_net = defaultdict(list)
    for name, net in port_nets.items():
        port_of_net[net].append(name)

    def clock_of(inst):
        net = pins_of[inst].get("CLK")
        polarity = "rise"
        for _ in range(64):
            if net is None:
                return None
            for port in port_of_net.get(net, []):
                if port in ("clk", "ring_clk", "tck"):
                    return f"{port}:{polarity}"
            driver = drivers.get(net)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            if re.search(r"_(s?lgcp)_", master):
                net = pins_of[driver[0]].get("CLK")
            elif re.search(r"_(buf|dlygate4sd\d)_", master):
                net = pins_of[driver[0]].get("A")
            elif re.search(r"_inv_", master):
                net = pins_of[driver[0]].get("A")
                polarity = "fall" if polarity == "rise" else "rise"
            else:
                return None
        return None

    def next_members(net, seen):
        """Scan elements that a net reaches, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if master in scan_masters and pin == "SCD":
                found.append(("register", inst))
            elif master == scan["lockup"] and pin == "D":
                found.append(("lockup", inst))
            elif re.search(r"_(buf|dlygate4sd\d|inv)_", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = pins_of[inst].get("Y", pins_of[inst].get("X"))
                found += next_members(output, seen)
        for port in port_of_net.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port))
        return found

    registers = {name for name, c in components.items() if c["master"] in scan_masters}
    on_chain = set()
    lengths = []
    region_limit = 2 * (core[2] - core[0]) * (core[3] - core[1]) / scan["chains"]
    largest = 0.0
    dbu = layout["dbu"]
    for index in range(scan["chains"]):
        net = port_nets.get(f"scan_in[{index}]")
        if net is None:
            fail(f"no port scan_in[{index}]")
            continue
        members = []
        end = None
        seen = set()
        while True:
            following = next_members(net, seen)
            if len(following) != 1:
                fail(f"chain {index} branches or breaks after {len(members)} elements")
                break
            kind, name = following[0]
            if kind == "port":
                end = name
                break
            members.append((kind, name))
            if name in on_chain:
                fail(f"chain {index} meets {name} twice")
                break
            on_chain.add(name)
            net = pins_of[name].get("Q")
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}, not scan_out[{index}]")
        chain = [name for kind, name in members if kind == "register"]
        lengths.append(len(chain))
        if not chain:
            continue

        # Lockups at clock crossings, and no lockup without one
        previous = None
        latch = False
        for kind, name in members:
            if kind == "lockup":
                latch = True
                continue
            clock = clock_of(name)
            if clock is None:
                fail(f"register {name} has no traceable clock")
            elif previous is not None and clock != previous and not latch:
                fail(f"chain {index} crosses from {previous} to {clock} at {name} without a lockup")
            previous = clock
            latch = False

        # The last register is no synchronizer's first stage
        last = chain[-1]
        source = drivers.get(pins_of[last].get("D"))
        if source is not None:
            source_master = components[source[0]]["master"]
            if re.search(r"_tie(hi|lo)$", source_master) or (
                    source[0] in registers and clock_of(source[0]) != clock_of(last)):
                fail(f"chain {index} ends on the synchronizer stage {last}")

        bins = {(components[n]["x"] // (CHAIN_BIN * dbu), components[n]["y"] // (CHAIN_BIN * dbu))
                for n in chain}
        occupied = len(bins) * CHAIN_BIN ** 2
        largest = max(largest, occupied)
        if occupied > region_limit:
            fail(f"chain {index} occupies {occupied / 1e6:.2f} mm2 of {CHAIN_BIN:.0f} um bins, "
                 f"more than two regions' share ({region_limit / 1e6:.2f} mm2)")

    scan_wire = measure_scan_wire(layout, masters, scan, components, pins_of, loads, port_of_net)

    left = registers - on_chain
    if left:
        fail(f"{len(left)} scan registers are on no chain, such as {sorted(left)[0]}")
    if lengths and max(lengths) - min(lengths) > scan["max_spread"]:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} spread more than {scan['max_spread']}")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
              f"occupying at most {largest / 1e6:.2f} mm2 (limit {region_limit / 1e6:.2f} mm2)")
    return scan_wire


def measure_scan_wire(layout, masters, scan, components, pins_of, loads, port_of_net):
    """Wire that the chains add: whole nets that carry only scan data, and on
    nets they share, a branch from the nearest other pin to each scan pin."""
    dbu = layout["dbu"]
    scan_masters = set(scan["swap"].values())

    def centre(inst):
        component = components[inst]
        master = masters[component["master"]]
        return (component["x"] / dbu + master["width"] / 2, component["y"] / dbu + master["height"] / 2)

    port_places = {plain(name): (pin["x"], pin["y"]) for name, pin in layout["pins"].items()
                   if pin["x"] is not None}

    scan_side = {}

    def is_scan_load(inst, pin):
        master = components[inst]["master"]
        if master in scan_masters and pin == "SCD":
            return True
        if master == scan["lockup"] and pin == "D":
            return True
        if re.search(r"_(buf|dlygate4sd\d|inv)_", master) and pin == "A":
            if inst not in scan_side:
                scan_side[inst] = False
                output = pins_of[inst].get("Y", pins_of[inst].get("X"))
                scan_side[inst] = output is not None and only_scan(output)
            return scan_side[inst]
        return False

    def only_scan(net):
        ports = [p for p in port_of_net.get(net, []) if not p.startswith("scan_out")]
        if ports:
            return False
        sinks = loads.get(net, [])
        return all(is_scan_load(inst, pin) for inst, pin in sinks) and \
            (sinks or port_of_net.get(net))

    total = 0.0
    for net, connections in layout["nets"].items():
        ports = port_of_net.get(net, [])
        scan_pins = [centre(inst) for inst, pin in loads.get(net, []) if is_scan_load(inst, pin)]
        scan_pins += [port_places[p] for p in ports if p.startswith("scan_out") and p in port_places]
        if not scan_pins:
            continue
        pins = [centre(inst) for inst, pin in connections if inst in components]
        pins += [port_places[p] for p in ports if p in port_places]
        other_pins = list(pins)
        for place in scan_pins:
            other_pins.remove(place)
        functional = [(inst, pin) for inst, pin in loads.get(net, []) if not is_scan_load(inst, pin)]
        functional += [p for p in ports if not p.startswith("scan_")]
        if not functional:
            # The whole net carries scan data only
            total += spanning_length(pins)
        else:
            for place in scan_pins:
                total += min(abs(place[0] - o[0]) + abs(place[1] - o[1]) for o in other_pins)
    return total


def spanning_length(places):
    """Rectilinear minimum spanning tree of a net's pins."""
    left = list(places[1:])
    tree = [places[0]]
    length = 0.0
    reach = [abs(p[0] - places[0][0]) + abs(p[1] - places[0][1]) for p in left]
    while left:
        index = min(range(len(left)), key=reach.__getitem__)
        length += reach[index]
        added = left.pop(index)
        reach.pop(index)
        reach = [min(r, abs(p[0] - added[0]) + abs(p[1] - added[1])) for r, p in zip(reach, left)]
    return length


def read_wire_total(path):
    """Total of the router's wire length report, in um."""
    total = 0.0
    for match in re.finditer(r"^Metal\d+\s+([\d.]+)um", Path(path).read_text(), re.M):
        total += float(match.group(1))
    if total <= 0:
        stop(f"no wire length read from {path}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--guide")
    parser.add_argument("--wire", help="the router's wire length report")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed", action="store_true",
                        help="print the channels' density without judging it")
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, args.settings, args.interface] + args.lef + \
            ([args.guide] if args.guide else []):
        if not Path(path).is_file():
            stop(f"missing input {path}")
    settings = tomllib.loads(Path(args.settings).read_text())
    masters = read_lef(args.lef)
    layout = read_def(args.def_file)

    core = check_utilization(layout, masters, args.netlist, settings)
    channels = check_macros(layout, masters, settings, core, judge_channels=not args.routed)
    if args.congestion:
        check_overflow(channels, args.congestion, args.pending)
    check_pins(layout, args.interface)
    check_layers(layout, args.guide)
    scan_wire = check_scan(layout, masters, settings, core)
    if args.wire:
        share = scan_wire / read_wire_total(args.wire)
        limit = settings["scan"]["wire_share"]
        print(f"scan wire: {scan_wire / 1000:.1f} mm, {100 * share:.2f}% of the routed wire "
              f"(limit {100 * limit:.0f}%)")
        if share > limit:
            listed = Path(args.pending).is_file() and re.search(
                r"^scan_wire_share\s", Path(args.pending).read_text(), re.M)
            if listed:
                print("scan wire: over its limit, listed as pending (scan_wire_share)")
            else:
                fail(f"scan nets take {100 * share:.2f}% of the routed wire")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
