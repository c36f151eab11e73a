#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fill_shapes.py   Metal fill for the final layout
# ---------------------------------------------------------------------------
"""Usage: fill_shapes.py --def FINAL.def --tech PLATFORM.lyt --lef LEF... --cells GDS...
                      --top NAME --settings fill/fill.toml --boxes OUT.txt --report OUT.json
                      [--workers N] [--only LAYER...] [--remnant]

Reads the final layout as the GDS stream does (the DEF through the layer
map, with the kit's cell and macro layouts), with each routed shape carrying
its net's name. Finds by query the shapes that fill keeps away from: every
shape on the layer, clock nets (USE CLOCK in the DEF), macros (cells named
RM_IHPSG13_*), the kit's cells with transistors (sg13g2_* but fill) and the die edge. Then places square
fill shapes on a fixed grid, in passes from the widest keep-out and the
largest square down, until each layer reaches its target density. A last
remnant pass, off in the settings and taken only in a trial (--remnant),
cuts free rectangles out of what the grid passes left.

Writes one box a line, 'LAYER X1 Y1 X2 Y2' in database units (the
report's "dbu", in um), sorted, and a JSON report of each layer's area
before and after, per pass and per tile.
"""

import argparse
import json
import math
import multiprocessing
import os
import re
import sys
import time
import tomllib

import klayout.db as db

# GDS layer numbers of the metals (the kit's layer map, drawing datatype 0)
METAL_GDS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
             "TopMetal1": 126, "TopMetal2": 134}
TRANS_GDS = 26
# Manufacturing grid, in um
GRID_UM = 0.005
MACRO_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
# Cells without transistors: Metal1 fill may lie over them
FILLER_CELL = re.compile(r"sg13g2_fill_\d+")

# The worker processes share these through fork
LAYOUT = None
SETTINGS = None
CONTEXT = {}


def read_layout(args):
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(name) for name in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(name) for name in args.cells]
    if lefdef.map_file:
        lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)
    lefdef.net_property_name = "net"
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def clock_nets(def_file):
    """Names of the nets that the DEF marks USE CLOCK."""
    names = set()
    statement = []
    in_nets = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and ("+ USE CLOCK" in text):
                names.add(statement[0].split()[1])
            if text.endswith(";"):
                statement = []
    return names


def layer_indices(layout, number):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number]


def region_of(layout, top, number, box=None):
    region = db.Region()
    for index in layer_indices(layout, number):
        if box is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(top.begin_shapes_rec_touching(index, box))
    return region


def prepare(args, settings):
    """Everything the tiles need that is not cut from the layout per tile."""
    layout = LAYOUT
    top = layout.cell(args.top)
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))  # noqa: E731
    die = top.bbox()
    clocks = clock_nets(args.def_file)
    keep = settings["keepout"]

    # Clock net shapes, routed in the top cell
    clock_region = {}
    for name in settings["layers"]:
        region = db.Region()
        for index in layer_indices(layout, METAL_GDS[name]):
            for shape in top.shapes(index).each():
                if shape.prop_id and layout.properties(shape.prop_id):
                    net = dict(layout.properties(shape.prop_id)).get("net")
                    if net in clocks:
                        region.insert(shape.polygon)
        clock_region[name] = region

    # Macros' outlines and the outlines of cells with transistors
    macros = db.Region()
    cells = db.Region()
    counts = {"macros": 0, "cells": 0, "fillers": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith(MACRO_PREFIX):
            macros.insert(box)
            counts["macros"] += 1
        elif FILLER_CELL.fullmatch(name):
            counts["fillers"] += 1
        elif name.startswith(CELL_PREFIX):
            cells.insert(box)
            counts["cells"] += 1
    inside = db.Region(die).sized(-um(keep["edge"]))
    return {
        "dbu": dbu,
        "die": die,
        "inside": inside,
        "clock": clock_region,
        "macros": macros.merged(),
        "macro_keep": macros.sized(um(keep["macro"])).merged(),
        "cells": cells.sized(um(keep["cell"])).merged(),
        "trans": region_of(layout, top, TRANS_GDS).sized(um(keep["trans"])),
        "counts": counts,
        "clock_nets": len(clocks),
        "top": args.top,
    }


def tiles_of(die, size):
    tiles = []
    for x in range(die.left, die.right, size):
        for y in range(die.bottom, die.top, size):
            tiles.append(db.Box(x, y, min(x + size, die.right), min(y + size, die.top)))
    return tiles


def grid_offsets(width, height, space, step):
    """Offsets of the candidate grid: up to six across a bar's pitch and two
    along it (two each way for a square), so that a free strip takes a bar
    wherever it lies. On the 5 nm manufacturing grid."""
    def values(extent, count):
        pitch = extent + space
        count = max(1, min(count, pitch // step))
        return [int(round(index * pitch / count / 5.0)) * 5 for index in range(count)]
    if width < height:
        xs, ys = values(width, 6), values(height, 2)
    elif height < width:
        xs, ys = values(width, 2), values(height, 6)
    else:
        xs, ys = values(width, 2), values(height, 2)
    return [(x, y) for y in ys for x in xs]


def split_span(low, high, largest, space, grid):
    """Cuts [low, high] into equal pieces of at most largest, with space
    between them, each on the manufacturing grid: a list of (low, high)."""
    count = max(1, -(-(high - low + space) // (largest + space)))
    size = (high - low - (count - 1) * space) // count
    spans = []
    for index in range(count):
        start = low + index * (size + space)
        first = -(-start // grid) * grid
        last = ((start + size) // grid) * grid
        spans.append((first, last))
    return spans


def remnant_boxes(free, vertical, smallest, largest, space, grid):
    """Rectangles for what the grid passes left: the free region, without
    parts narrower than the smallest fill, is cut into strips along the
    routing direction (a trapezoid decomposition whose cuts run across it);
    each strip is cut into pieces of at most the largest fill with the fill
    spacing between them, pieces under the smallest fill are dropped, and
    the rest are taken largest first, each only if it keeps the fill
    spacing from every piece taken before. Every piece lies inside the free
    region, on the manufacturing grid."""
    half = smallest // 2 - 1
    opened = free.sized(-half).sized(half) & free
    # The decomposition cuts along x; for a vertical layer the region is
    # mirrored at the diagonal first, so that the strips run vertically.
    flip = db.Trans(db.Trans.M45)
    if vertical:
        opened = opened.transformed(flip)
    candidates = []
    for strip in opened.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if vertical:
            strip = strip.transformed(flip)
        if not strip.is_box():
            continue
        box = strip.bbox()
        for x1, x2 in split_span(box.left, box.right, largest, space, grid):
            for y1, y2 in split_span(box.bottom, box.top, largest, space, grid):
                if x2 - x1 >= smallest and y2 - y1 >= smallest:
                    candidates.append((x1, y1, x2, y2))
    candidates.sort(key=lambda b: (-(b[2] - b[0]) * (b[3] - b[1]), b))
    bucket = 10 * largest
    taken, grid_of = [], {}
    for box in candidates:
        keys = [(i, j) for i in range((box[0] - space) // bucket, (box[2] + space) // bucket + 1)
                for j in range((box[1] - space) // bucket, (box[3] + space) // bucket + 1)]
        clash = False
        for key in keys:
            for other in grid_of.get(key, ()):
                if (max(other[0] - box[2], box[0] - other[2]) < space
                        and max(other[1] - box[3], box[1] - other[3]) < space):
                    clash = True
                    break
            if clash:
                break
        if clash:
            continue
        taken.append(box)
        for key in keys:
            grid_of.setdefault(key, []).append(box)
    # Every piece must lie inside the free region
    region = db.Region()
    for box in taken:
        region.insert(db.Box(*box))
    if not (region - free).is_empty():
        raise RuntimeError("a remnant piece leaves the free region")
    return sorted(taken)


def fill_tile(job):
    """Every pass on one tile of one layer, from the widest keep-out and the
    largest square down. Squares lie on a grid fixed to the die's origin and
    keep half the fill spacing inside the tile's edges, so that squares of
    neighbouring tiles keep the whole spacing between them."""
    name, tile = job
    dbu = CONTEXT["dbu"]
    um = lambda value: int(round(value / dbu))  # noqa: E731
    space = um(SETTINGS["shape"]["space"])
    keepouts = [um(value) for value in SETTINGS["keepout"]["signal"]]
    clock_keep = um(SETTINGS["keepout"]["clock"])
    margin = max(keepouts + [clock_keep]) + um(1.0)
    window = tile.enlarged(margin, margin)
    top = LAYOUT.cell(CONTEXT["top"])

    # What fill may not come near, found once for all passes
    obstacles = region_of(LAYOUT, top, METAL_GDS[name], window)
    existing = (obstacles & db.Region(tile)).merged().area()
    allowed = CONTEXT["inside"] & db.Region(tile.enlarged(-(space // 2), -(space // 2)))
    allowed -= (CONTEXT["clock"][name] & db.Region(window)).sized(clock_keep)
    allowed -= CONTEXT["trans"] & db.Region(window)
    if name != "Metal5":
        allowed -= CONTEXT["macro_keep"] & db.Region(window)
    if name == "Metal1":
        allowed -= CONTEXT["cells"] & db.Region(window)
    die = CONTEXT["die"]
    placed = db.Region()
    passes = []
    vertical = SETTINGS["direction"][name] == "vertical"
    # Shapes wider than the technology LEF's wide-wire width keep its wider
    # spacing from fill as well
    wide_half = um(SETTINGS["keepout"]["wide_width"]) // 2
    wide = obstacles.sized(-wide_half).sized(wide_half).sized(um(SETTINGS["keepout"]["wide"]))
    allowed -= wide
    for keep in keepouts:
        free = (allowed - obstacles.sized(keep) - placed.sized(space)).merged()
        for shape in SETTINGS["shape"]["rectangles"]:
            along, across = um(shape[0]), um(shape[1])
            width, height = (across, along) if vertical else (along, across)
            chosen = []
            for dx, dy in grid_offsets(width, height, space, um(SETTINGS["shape"]["offset_step"])):
                if free.is_empty():
                    break
                pitch_x, pitch_y = width + space, height + space
                bounds = free.bbox()
                origin_x, origin_y = die.left + dx, die.bottom + dy
                first_x = origin_x + max(0, (bounds.left - origin_x) // pitch_x) * pitch_x
                first_y = origin_y + max(0, (bounds.bottom - origin_y) // pitch_y) * pitch_y
                candidates = db.Region()
                for x in range(first_x, bounds.right, pitch_x):
                    for y in range(first_y, bounds.top, pitch_y):
                        candidates.insert(db.Box(x, y, x + width, y + height))
                found = candidates.inside(free)
                chosen.extend((p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top)
                              for p in found.each())
                placed.insert(found)
                if not found.is_empty():
                    free = (free - found.sized(space)).merged()
            passes.append(sorted(chosen))
    # Last, what the grid passes left at the narrowest keep-out
    if SETTINGS["shape"].get("remnant", False):
        free = (allowed - obstacles.sized(keepouts[-1]) - placed.sized(space)).merged()
        rectangles = SETTINGS["shape"]["rectangles"]
        smallest = um(min(min(shape) for shape in rectangles))
        largest = um(max(max(shape) for shape in rectangles))
        passes.append(remnant_boxes(free, vertical, smallest, largest, space, um(GRID_UM)))
    return name, (tile.left, tile.bottom), existing, passes


def main():
    global LAYOUT, SETTINGS, CONTEXT
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--only", nargs="+", help="a trial: fill these layers alone")
    parser.add_argument("--remnant", action="store_true",
                        help="a trial: add the remnant pass, which the settings leave out")
    args = parser.parse_args()

    start = time.monotonic()
    with open(args.settings, "rb") as handle:
        SETTINGS = tomllib.load(handle)
    if args.only:
        SETTINGS["layers"] = args.only
    if args.remnant:
        SETTINGS["shape"]["remnant"] = True
    for name in SETTINGS["layers"]:
        if name not in METAL_GDS or name.startswith("Top"):
            print(f"fill_shapes: no fill rule for layer {name}", file=sys.stderr)
            return 2

    LAYOUT = read_layout(args)
    if LAYOUT.cell(args.top) is None:
        print(f"fill_shapes: no top cell {args.top}", file=sys.stderr)
        return 2
    CONTEXT = prepare(args, SETTINGS)
    dbu = CONTEXT["dbu"]
    die = CONTEXT["die"]
    die_area = die.area()
    if CONTEXT["clock_nets"] == 0 or CONTEXT["counts"]["macros"] == 0:
        print("fill_shapes: found no clock net or no macro; the query failed", file=sys.stderr)
        return 1
    print(f"fill_shapes: read in {time.monotonic() - start:.0f} s; {CONTEXT['clock_nets']} clock nets, "
          f"{CONTEXT['counts']['macros']} macros, {CONTEXT['counts']['cells']} cells, "
          f"{CONTEXT['counts']['fillers']} filler cells", flush=True)

    tile_size = int(round(SETTINGS["tiles"]["size"] / dbu))
    tiles = tiles_of(die, tile_size)
    context = multiprocessing.get_context("fork")
    report = {"die_um2": die_area * dbu * dbu, "dbu": dbu, "settings": SETTINGS, "layers": {},
              "counts": CONTEXT["counts"], "clock_nets": CONTEXT["clock_nets"]}
    all_boxes = []
    with context.Pool(args.workers) as pool:
        before = {}
        results = {}
        for name, corner, existing, passes in pool.imap_unordered(
                fill_tile, [(n, t) for n in SETTINGS["layers"] for t in tiles], chunksize=1):
            results.setdefault(name, {})[corner] = passes
            before.setdefault(name, {})[corner] = existing
        print(f"fill_shapes: tiles filled ({time.monotonic() - start:.0f} s)", flush=True)
        steps = [(keep, tuple(shape)) for keep in SETTINGS["keepout"]["signal"]
                 for shape in SETTINGS["shape"]["rectangles"]]
        if SETTINGS["shape"].get("remnant", False):
            steps.append((SETTINGS["keepout"]["signal"][-1], "remnant"))
        for name in SETTINGS["layers"]:
            area = sum(before[name].values())
            target = SETTINGS["target"] * die_area
            layer_report = {"before_pct": 100.0 * area / die_area, "passes": []}
            placed = []
            # Passes are taken in order, each over the whole die, until the
            # layer reaches its target
            for index, (keep_um, shape_um) in enumerate(steps):
                if area >= target:
                    break
                found = [box for corner in sorted(results[name]) for box in results[name][corner][index]]
                added = sum((b[2] - b[0]) * (b[3] - b[1]) for b in found)
                placed.extend(found)
                area += added
                layer_report["passes"].append({
                    "keepout_um": keep_um, "shape_um": shape_um, "shapes": len(found),
                    "added_um2": added * dbu * dbu, "after_pct": 100.0 * area / die_area})
                shape_text = shape_um if shape_um == "remnant" else f"{shape_um[0]} x {shape_um[1]}"
                print(f"fill_shapes: {name} keep-out {keep_um} shape {shape_text}: {len(found)} shapes, "
                      f"{100.0 * area / die_area:.2f}%", flush=True)
            layer_report["after_pct"] = 100.0 * area / die_area
            layer_report["shapes"] = len(placed)
            layer_report["fill_um2"] = sum((b[2] - b[0]) * (b[3] - b[1]) for b in placed) * dbu * dbu
            layer_report["tile_fill_um2"] = {}
            for box in placed:
                key = f"{(box[0] - die.left) // tile_size},{(box[1] - die.bottom) // tile_size}"
                layer_report["tile_fill_um2"][key] = layer_report["tile_fill_um2"].get(key, 0.0) + \
                    (box[2] - box[0]) * (box[3] - box[1]) * dbu * dbu
            layer_report["tile_before_um2"] = {
                f"{(c[0] - die.left) // tile_size},{(c[1] - die.bottom) // tile_size}": a * dbu * dbu
                for c, a in before[name].items()}
            report["layers"][name] = layer_report
            all_boxes.extend((name,) + box for box in placed)

    with open(args.boxes, "w") as handle:
        for box in sorted(all_boxes):
            handle.write("%s %d %d %d %d\n" % box)
    report["seconds"] = time.monotonic() - start
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    for name, layer_report in report["layers"].items():
        print(f"fill_shapes: {name} {layer_report['before_pct']:.2f}% -> {layer_report['after_pct']:.2f}%, "
              f"{layer_report['shapes']} shapes")
    short = [name for name, r in report["layers"].items() if r["after_pct"] < 100.0 * SETTINGS["target"]]
    if short:
        print(f"fill_shapes: under the target of {100 * SETTINGS['target']:.1f}%: {', '.join(short)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
