#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_split.py   One layer's density inside and outside the SRAMs' outlines
# ---------------------------------------------------------------------------
"""Usage: macro_split.py GDS --top NAME --json OUT.json [--layer Metal2] [--tile UM]

Counts the layer as fill/density_table.py does (drawing and filler
datatypes, less slits, merged) and splits the die at the outlines of the
SRAM instances (cells named RM_IHPSG13_*) placed in the top cell: the
outlines' share of the die, the layer's density inside them and outside
them, and the density of the square tiles of the given size, on a grid from
the die's lower left corner, that lie wholly outside every outline. Those
tiles are told apart as edge tiles, which lie within a tile's size of the
die's edge, and inner tiles; for each kind it gives the count, the least, the quartiles and the
greatest.

This is a measurement for the records (specification, section 13.2): it
says why fill cannot bring Metal2 to the kit's global minimum. The
sign-off's density check judges the rules. It exits with 1 when the top
cell holds no SRAM instance or no shape of the layer.
"""

import argparse
import json
import sys

import klayout.db as db

# name: (GDS layer, datatypes counted, datatype subtracted), as density_table.py
LAYERS = {
    "Metal1": (8, (0, 22), 24),
    "Metal2": (10, (0, 22), 24),
    "Metal3": (30, (0, 22), 24),
    "Metal4": (50, (0, 22), 24),
    "Metal5": (67, (0, 22), 24),
}
MACRO_PREFIX = "RM_IHPSG13_"


def layer_region(layout, top, number, datatypes):
    result = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in datatypes:
            result += db.Region(top.begin_shapes_rec(index))
    return result


def quartiles(values):
    """Least, quartiles and greatest, by nearest rank."""
    ordered = sorted(values)
    count = len(ordered)

    def rank(fraction):
        return ordered[min(count - 1, max(0, int(round(fraction * (count - 1)))))]
    return {"count": count, "min": ordered[0], "q1": rank(0.25), "median": rank(0.5),
            "q3": rank(0.75), "max": ordered[-1]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--layer", default="Metal2", choices=sorted(LAYERS))
    parser.add_argument("--tile", type=float, default=100.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"macro_split: no cell {args.top} in {args.gds}", file=sys.stderr)
        return 1
    dbu = layout.dbu
    die = top.bbox()

    macros = db.Region()
    count = 0
    for inst in top.each_inst():
        if inst.cell.name.startswith(MACRO_PREFIX):
            macros.insert(inst.bbox())
            count += inst.size() if inst.is_regular_array() else 1
    if count == 0:
        print(f"macro_split: no {MACRO_PREFIX}* instance in {args.top}", file=sys.stderr)
        return 1
    macros.merge()

    number, datatypes, slit = LAYERS[args.layer]
    shapes = layer_region(layout, top, number, datatypes)
    if shapes.is_empty():
        print(f"macro_split: no {args.layer} shape in {args.top}", file=sys.stderr)
        return 1
    slits = layer_region(layout, top, number, (slit,))
    if not slits.is_empty():
        shapes -= slits
    shapes.merge()

    die_area = die.area()
    macro_area = macros.area()
    inside = (shapes & macros).area()
    total = shapes.area()
    result = {
        "gds": args.gds, "layer": args.layer, "macros": count,
        "macro_share_pct": 100.0 * macro_area / die_area,
        "die_pct": 100.0 * total / die_area,
        "inside_pct": 100.0 * inside / macro_area,
        "outside_pct": 100.0 * (total - inside) / (die_area - macro_area),
    }

    size = int(round(args.tile / dbu))
    edge, inner = [], []
    for x in range(die.left, die.right - size + 1, size):
        for y in range(die.bottom, die.top - size + 1, size):
            box = db.Box(x, y, x + size, y + size)
            if not (macros & db.Region(box)).is_empty():
                continue
            density = 100.0 * (shapes & db.Region(box)).area() / box.area()
            touches = (x == die.left or y == die.bottom or x + size + size > die.right
                       or y + size + size > die.top)
            (edge if touches else inner).append(density)
    if not inner:
        print(f"macro_split: no {args.tile} um tile lies wholly outside the macros", file=sys.stderr)
        return 1
    result["tile_um"] = args.tile
    result["inner_tiles"] = quartiles(inner)
    result["edge_tiles"] = quartiles(edge) if edge else None

    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{args.layer} in {args.gds}: {count} SRAMs, {result['macro_share_pct']:.2f}% of the die")
    print(f"  die {result['die_pct']:.2f}%, inside the SRAMs {result['inside_pct']:.2f}%, "
          f"outside {result['outside_pct']:.2f}%")
    for name in ("inner_tiles", "edge_tiles"):
        stats = result[name]
        if stats is None:
            continue
        print(f"  {name.replace('_', ' ')} of {args.tile:g} um outside the SRAMs: {stats['count']}, "
              f"{stats['min']:.2f} / {stats['q1']:.2f} / {stats['median']:.2f} / {stats['q3']:.2f} / "
              f"{stats['max']:.2f}% (least / quartiles / greatest)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
