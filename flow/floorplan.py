#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py   Outline, macro, keep-out, pin and grid geometry
# ---------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MANUFACTURING_GRID = 0.005
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48       # Metal2 and Metal4 tracks, x
HORIZONTAL_PITCH = 0.42     # Metal1, Metal3 and Metal5 tracks, y


def fail(message):
    sys.exit(f"floorplan: {message}")


def on_grid(value, step=MANUFACTURING_GRID):
    return round(round(value / step) * step, 3)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_summary(path):
    summary = {"area": None, "macros": [], "ports": {}, "bars": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "area":
            summary["area"] = float(words[1])
        elif words[0] == "macro":
            summary["macros"].append({"name": words[1], "master": words[2],
                                      "width": float(words[3]), "height": float(words[4])})
        elif words[0] == "port":
            summary["ports"][words[1]] = words[2]
        elif words[0] == "bar":
            summary["bars"].append({"master": words[1], "net": words[2],
                                    "box": [float(v) for v in words[3:7]]})
        else:
            fail(f"unknown line in {path}: {line}")
    if summary["area"] is None or not summary["macros"] or not summary["ports"]:
        fail(f"{path} lacks the cell area, macros or ports")
    return summary


def interface_order(path):
    """Ports in the order of the port table, buses expanded from bit 0."""
    text = Path(path).read_text()
    section = re.search(r"^1\. Ports\n=+\n(.*?)^2\. ", text, re.S | re.M)
    if not section:
        fail(f"no section 1 in {path}")
    order = []
    for line in section.group(1).splitlines():
        row = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if not row:
            continue
        name, width = row.group(1), int(row.group(3))
        if width == 1:
            order.append(name)
        else:
            order.extend(f"{name}[{bit}]" for bit in range(width))
    if not order:
        fail(f"no ports read from {path}")
    return order


# ---------------------------------------------------------------------------
# Macro roles
# ---------------------------------------------------------------------------

def classify(macros, match):
    roles = {}
    for macro in macros:
        name = macro["name"]
        engine = re.search(match["engine"], name)
        if engine:
            for kind in ("posterior", "edge"):
                slice_match = re.search(match[kind], name)
                if slice_match:
                    role = (kind, int(engine.group(1)), int(slice_match.group(1)))
                    break
            else:
                fail(f"engine macro {name} is neither posterior nor edge")
        else:
            kinds = [kind for kind in ("history", "variance", "output")
                     if re.search(match[kind], name)]
            if len(kinds) != 1:
                fail(f"macro {name} matches {kinds or 'no role'}")
            role = (kinds[0],)
        if role in roles:
            fail(f"macros {roles[role]['name']} and {name} share the role {role}")
        roles[role] = macro
    return roles


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def outline(summary, settings):
    macro_area = sum(m["width"] * m["height"] for m in summary["macros"])
    core_area = (summary["area"] + macro_area) / settings["utilization"]
    width = math.sqrt(core_area / settings["aspect"])
    height = settings["aspect"] * width
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    if "core" in settings:
        width, height = settings["core"]
    margin_x, margin_y = settings["margin"]
    core = [margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3)]
    die = [0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3)]
    utilization = (summary["area"] + macro_area) / (width * height)
    return die, core, macro_area, utilization


# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

# Orientation that puts a macro's pin edge (its south edge unrotated) on a side
PIN_SIDE = {"east": "R90", "west": "R270", "south": "R0", "north": "MX"}


def west_pin_edge(x, settings):
    """The nearest x at or west of x whose offset past a vertical track is the plan's."""
    pitch = settings["track_pitch"]
    return on_grid(x - (x - settings["pin_track_offset"]) % pitch)


def place_engines(roles, settings, core):
    placements = []
    sample = next(m for role, m in roles.items() if role[0] in ("posterior", "edge"))
    upright_width, upright_height = sample["height"], sample["width"]
    channel = settings["channel"]
    pair_width = 2 * upright_width + channel
    pair_pitch = pair_width + settings["back_gap"]
    row_width = len(settings["pairs"]) * pair_pitch - settings["back_gap"]
    x_start = on_grid(core[2] - row_width)
    engines = sorted({role[1] for role in roles if role[0] in ("posterior", "edge")})
    for engine in engines:
        north = engine == settings["north"]
        y = on_grid(core[3] - upright_height) if north else core[1]
        for index, (kind_a, slice_a, kind_b, slice_b) in enumerate(settings["pairs"]):
            x = on_grid(x_start + index * pair_pitch)
            for kind, slice_index, x_macro, pin_side in (
                    (kind_a, slice_a, x, "east"),
                    (kind_b, slice_b, west_pin_edge(x + upright_width + channel, settings),
                     "west")):
                macro = roles.get((kind, engine, slice_index))
                if macro is None:
                    fail(f"no macro for {kind} {slice_index} of engine {engine}")
                placements.append({"name": macro["name"], "master": macro["master"],
                                   "role": f"{kind}{slice_index}_engine{engine}",
                                   "shape": "upright", "pins": pin_side,
                                   "orient": PIN_SIDE[pin_side],
                                   "box": [x_macro, y, on_grid(x_macro + upright_width),
                                           on_grid(y + upright_height)]})
    return placements, x_start, upright_height


def place_west(roles, settings, core, row_height):
    placements = []
    band_top = core[3] - row_height
    band_bottom = core[1] + row_height
    for kind in ("history", "variance", "output"):
        macro = roles.get((kind,))
        if macro is None:
            fail(f"no {kind} macro")
        x = on_grid(core[0] + settings["x_offset"])
        top = on_grid(band_top - settings[kind]["top"])
        y = on_grid(top - macro["height"])
        if y < band_bottom:
            fail(f"the {kind} macro does not fit in the middle band")
        pin_side = settings[kind]["pins"]
        placements.append({"name": macro["name"], "master": macro["master"], "role": kind,
                           "shape": "flat", "pins": pin_side, "orient": PIN_SIDE[pin_side],
                           "box": [x, y, on_grid(x + macro["width"]), top]})
    return placements, band_bottom, band_top


def keep_outs(placements, halo, core):
    """One keep-out for each macro: its box widened by the halo, inside the core.

    The strip between a flat macro and the west edge is kept free of cells as
    well, because it carries the wires that pass the macro's end.
    """
    boxes = []
    for macro in placements:
        x0, y0, x1, y1 = macro["box"]
        grow = {side: halo["outer"] for side in ("west", "east", "south", "north")}
        grow[macro["pins"]] = halo["pin_side"]
        if macro["shape"] == "flat":
            grow["west"] = x0 - core[0]
        boxes.append({"macro": macro["name"], "density": 0,
                      "box": [max(core[0], on_grid(x0 - grow["west"])),
                              max(core[1], on_grid(y0 - grow["south"])),
                              min(core[2], on_grid(x1 + grow["east"])),
                              min(core[3], on_grid(y1 + grow["north"]))]})
    return boxes


def channels(engines, halo):
    """The channels between the facing pin edges of each pair, inside the halos."""
    boxes = []
    for left in engines:
        if left["pins"] != "east":
            continue
        right = next(m for m in engines if m["pins"] == "west"
                     and abs(m["box"][1] - left["box"][1]) < 1e-6 and m["box"][0] > left["box"][2]
                     and all(not (left["box"][2] < o["box"][0] < m["box"][0]) for o in engines))
        boxes.append([on_grid(left["box"][2] + halo["pin_side"]), left["box"][1],
                      on_grid(right["box"][0] - halo["pin_side"]), left["box"][3]])
    return boxes


def density_limits(channel_boxes, settings):
    """Density limits for global placement in the channels.

    The channels hold only the read registers and BIST collars at the pins,
    so the rotator and lane logic stays in the band and its wires need not
    pass the channel mouths twice.
    """
    return [{"box": box, "density": settings["engines"]["density"]}
            for box in channel_boxes]


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def place_west_pins(order, pins, west, die):
    by_role = {m["role"]: m for m in west}
    placed = []
    used = set()
    for prefixes, zone_macro in zip(pins["west_groups"], pins["west_zones"]):
        group = [name for name in order
                 if any(name == p or (p.endswith("_") and name.startswith(p)) for p in prefixes)]
        if not group:
            fail(f"no ports for the west group {prefixes}")
        roles = ["history", "variance", "output"]
        upper = by_role[zone_macro]["box"][1]
        lower = by_role[roles[roles.index(zone_macro) + 1]]["box"][3]
        span = (len(group) - 1) * pins["west_pitch"]
        if span > upper - lower:
            fail(f"west group {prefixes} needs {span} um, its zone has {upper - lower:.1f}")
        y = down((upper + lower + span) / 2, HORIZONTAL_PITCH)
        for name in group:
            placed.append({"name": name, "edge": "west", "layer": pins["west_layer"],
                           "x": die[0], "y": round(y, 3)})
            used.add(name)
            y -= pins["west_pitch"]
    return placed, used


def south_slots(centre, count, pitch):
    first = centre - (count - 1) * pitch / 2
    return [down(first + index * pitch, VERTICAL_PITCH) for index in range(count)]


def place_south_pins(order, pins, core, x_start, die, used, engine_boxes):
    placed = []
    corner = [name for name in order if name in pins["south_ring"]]
    for name, x in zip(corner, south_slots((core[0] + x_start) / 2, len(corner),
                                           pins["south_pitch"])):
        placed.append({"name": name, "edge": "south", "layer": pins["south_layer"],
                       "x": x, "y": die[1]})
        used.add(name)

    # Scan ports start at the south channel mouths and move to their chains
    # when these are stitched.
    scan = [name for name in order if name not in used and name.startswith("scan_")]
    south_row = sorted((m for m in engine_boxes if m["box"][1] <= core[1] + 1e-6),
                       key=lambda m: m["box"][0])
    mouths = [(a["box"][2] + b["box"][0]) / 2
              for a, b in zip(south_row[0::2], south_row[1::2])]
    if not mouths:
        fail("no channel mouths on the south edge")
    per_mouth = math.ceil(len(scan) / len(mouths))
    for index, mouth in enumerate(mouths):
        names = scan[index * per_mouth:(index + 1) * per_mouth]
        for name, x in zip(names, south_slots(mouth, len(names), pins["south_pitch"])):
            placed.append({"name": name, "edge": "south", "layer": pins["south_layer"],
                           "x": x, "y": die[1]})
            used.add(name)
    return placed


# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

def transform(box, macro, master_width, master_height):
    """Box of the unrotated master, in die coordinates of the placed macro."""
    x0, y0, x1, y1 = box
    mx, my = macro["box"][0], macro["box"][1]
    orient = macro["orient"]
    if orient == "R0":
        points = [(x0, y0), (x1, y1)]
    elif orient == "MX":
        points = [(x0, master_height - y0), (x1, master_height - y1)]
    elif orient == "R90":
        points = [(master_height - y0, x0), (master_height - y1, x1)]
    elif orient == "R270":
        points = [(y0, master_width - x0), (y1, master_width - x1)]
    else:
        fail(f"orientation {orient} is not handled")
    xs = sorted(p[0] + mx for p in points)
    ys = sorted(p[1] + my for p in points)
    return [round(xs[0], 3), round(ys[0], 3), round(xs[1], 3), round(ys[1], 3)]


def macro_straps(placements, summary, grid):
    """Metal5 straps over each upright macro's supply bars, chosen by their place."""
    sizes = {m["master"]: (m["width"], m["height"]) for m in summary["macros"]}
    straps = {}
    for macro in placements:
        width, height = sizes[macro["master"]]
        bars = {"VDD": [], "VSS": []}
        for bar in summary["bars"]:
            if bar["master"] != macro["master"]:
                continue
            net = "VSS" if bar["net"].startswith("VSS") else "VDD"
            box = transform(bar["box"], macro, width, height)
            if box not in bars[net]:
                bars[net].append(box)
        if not bars["VDD"] or not bars["VSS"]:
            fail(f"no supply bars read for {macro['master']}")
        chosen = []
        if macro["shape"] == "upright":
            # Bars run east-west here, so each strap lies on one bar; only the
            # full-width bars are used, every strap_every-th pair of them.
            full = {net: sorted((b for b in boxes if b[3] - b[1] >= grid["strap_width"]),
                                key=lambda b: b[1]) for net, boxes in bars.items()}
            for net, boxes in full.items():
                for box in boxes[grid["strap_every"] // 2::grid["strap_every"]]:
                    chosen.append({"net": net, "y": round((box[1] + box[3]) / 2, 3),
                                   "width": grid["strap_width"]})
        else:
            # Bars run north-south, so the straps cross all of them.
            x0, y0, x1, y1 = macro["box"]
            count = max(1, int((y1 - y0) // grid["flat_pitch"]))
            step = (y1 - y0) / count
            for index in range(count):
                centre = y0 + step * (index + 0.5)
                for net, offset in (("VDD", -step / 4), ("VSS", step / 4)):
                    chosen.append({"net": net,
                                   "y": down(centre + offset, HORIZONTAL_PITCH),
                                   "width": grid["flat_width"]})
        straps[macro["name"]] = sorted(chosen, key=lambda s: s["y"])
    return straps


def taps(grid, core):
    """Feed points on the outermost TopMetal2 line of each rail, north and south."""
    pitch, offset = grid["tm2_pitch"], grid["tm2_offset"]
    lines = []
    y = core[1] + offset
    index = 0
    while y + grid["tm2_width"] / 2 <= core[3]:
        lines.append(("VDD" if index % 2 == 0 else "VSS", round(y, 3)))
        y += pitch / 2
        index += 1
    if grid["tm2_pitch"] / 2 - grid["tm2_width"] < grid["min_tm2_space"]:
        fail("TopMetal2 lines closer than the kit's wide-metal spacing")
    sources = {"VDD": [], "VSS": []}
    width = core[2] - core[0]
    for net in ("VDD", "VSS"):
        own = [y for n, y in lines if n == net]
        for y in (own[0], own[-1]):
            for fraction in grid["taps"]:
                x = on_grid(core[0] + fraction * width)
                sources[net].append(["TopMetal2", x, y])
    return sources


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_tcl(path, die, core, macros, blockages, limits, pins, straps, grid, scan, sources):
    lines = ["# Written by flow/floorplan.py from flow/floorplan.toml", ""]
    lines.append(f"set die_area  {{{' '.join(map(str, die))}}}")
    lines.append(f"set core_area {{{' '.join(map(str, core))}}}")
    lines.append("")
    lines.append("set macro_plan {")
    for macro in macros:
        lines.append(f"    {{{macro['name']}}} {macro['box'][0]} {macro['box'][1]} {macro['orient']}")
    lines.append("}")
    lines.append("")
    lines.append("set keep_outs {")
    for blockage in blockages:
        lines.append(f"    {{{' '.join(map(str, blockage['box']))}}} {blockage['density']}")
    lines.append("}")
    lines.append("")
    lines.append("set density_limits {")
    for limit in limits:
        lines.append(f"    {{{' '.join(map(str, limit['box']))}}} {limit['density']}")
    lines.append("}")
    lines.append("")
    lines.append("set pin_plan {")
    for pin in pins:
        lines.append(f"    {{{pin['name']}}} {pin['layer']} {pin['x']} {pin['y']}")
    lines.append("}")
    lines.append("")
    lines.append("array set grid {")
    for key in ("rail_width", "tm1_width", "tm1_pitch", "tm1_offset",
                "tm2_width", "tm2_pitch", "tm2_offset"):
        lines.append(f"    {key:<12} {grid[key]}")
    lines.append("}")
    lines.append("")
    lines.append("set macro_straps {")
    for name, chosen in straps.items():
        entries = " ".join(f"{{{s['net']} {s['y']} {s['width']}}}" for s in chosen)
        lines.append(f"    {{{name}}} {{{entries}}}")
    lines.append("}")
    lines.append("")
    lines.append("set supply_taps {")
    for net, points in sources.items():
        lines.append(f"    {net} {{" + " ".join(f"{{{p[1]} {p[2]}}}" for p in points) + "}")
    lines.append("}")
    lines.append("")
    lines.append("set scan_swap {")
    for old, new in scan["swap"].items():
        lines.append(f"    {old:<16} {new}")
    lines.append("}")
    lines.append(f"set scan_exclude {{{scan['exclude']}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    summary = read_summary(args.summary)
    order = interface_order(args.interface)
    missing = set(order) ^ set(summary["ports"])
    if missing:
        fail(f"ports differ between the netlist and the interface: {sorted(missing)}")

    die, core, macro_area, utilization = outline(summary, settings["outline"])
    roles = classify(summary["macros"], settings["match"])
    engines, x_start, row_height = place_engines(roles, settings["engines"], core)
    if x_start - core[0] < 2 * settings["halo"]["outer"]:
        fail(f"the engine rows leave {x_start - core[0]:.1f} um at the west end")
    west, band_bottom, band_top = place_west(roles, settings["west"], core, row_height)
    macros = engines + west
    blockages = keep_outs(macros, settings["halo"], core)
    channel_boxes = channels(engines, settings["halo"])

    west_pins, used = place_west_pins(order, settings["pins"], west, die)
    south_pins = place_south_pins(order, settings["pins"], core, x_start,
                                  die, used, engines)
    pins = west_pins + south_pins
    left = set(order) - {p["name"] for p in pins}
    if left:
        fail(f"ports without a place: {sorted(left)}")

    straps = macro_straps(macros, summary, settings["grid"])
    sources = taps(settings["grid"], core)

    limits = density_limits(channel_boxes, settings)
    write_tcl(args.tcl, die, core, macros, blockages, limits, pins, straps, settings["grid"],
              settings["scan"], sources)
    plan = {"die": die, "core": core, "cell_area": summary["area"], "macro_area": macro_area,
            "utilization": utilization, "engine_row_x": x_start,
            "band": [band_bottom, band_top], "macros": macros, "keep_outs": blockages,
            "channels": channel_boxes,
            "pins": pins}
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.sources).write_text(json.dumps(sources, indent=1) + "\n")
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {100 * utilization:.2f}%, "
          f"engine rows from x = {x_start:.2f} um, band {band_bottom:.2f} to {band_top:.2f} um")


if __name__ == "__main__":
    main()
