#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_fill.py   Add the fill stage's shapes to the release 1.2 GDS
# ---------------------------------------------------------------------------
"""Usage: gds_fill.py --gds START.gds --boxes BOXES.txt --report FILL.json
                   --top NAME --out OUT.gds

The sign-off's extraction leaves fill in the database out (specification,
section 13.3), so the metal fill goes into the GDS alone, in the design's
top cell, on each metal's filler datatype (22). This reads release 1.2's
GDS, adds every box of fill/fill_shapes.py ('LAYER X1 Y1 X2 Y2' in the
database units that its JSON report names) to the top cell, and writes the
release 1.3 GDS. Nothing else is touched.

Fails if the start GDS holds any shape on a filler datatype, if a line of
the boxes file cannot be read or names a layer without fill, if the units
differ, or if the top cell's filler shapes afterwards are not exactly the
boxes given.
"""

import argparse
import json
import sys

import klayout.db as db

FILLER = 22
# GDS layer numbers of the metals that take fill (the kit's layer map)
METAL_GDS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def read_boxes(path):
    boxes = {name: [] for name in METAL_GDS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in METAL_GDS:
                raise SystemExit(f"gds_fill: {path}:{number}: unreadable line: {line.rstrip()}")
            try:
                x1, y1, x2, y2 = (int(value) for value in fields[1:])
            except ValueError:
                raise SystemExit(f"gds_fill: {path}:{number}: unreadable line: {line.rstrip()}")
            if x2 <= x1 or y2 <= y1:
                raise SystemExit(f"gds_fill: {path}:{number}: empty box: {line.rstrip()}")
            boxes[fields[0]].append(db.Box(x1, y1, x2, y2))
    if not any(boxes.values()):
        raise SystemExit(f"gds_fill: no boxes in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        box_dbu = json.load(handle)["dbu"]
    boxes = read_boxes(args.boxes)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_fill: no cell {args.top} in {args.gds}", file=sys.stderr)
        return 1
    if abs(layout.dbu - box_dbu) > 1e-12:
        print(f"gds_fill: the GDS's unit {layout.dbu} um is not the boxes' {box_dbu} um", file=sys.stderr)
        return 1
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILLER:
            for cell in layout.each_cell():
                if not cell.shapes(index).is_empty():
                    print(f"gds_fill: the start GDS holds filler shapes on {info} in {cell.name}",
                          file=sys.stderr)
                    return 1

    counts = {}
    for name, layer_boxes in boxes.items():
        if not layer_boxes:
            continue
        index = layout.layer(METAL_GDS[name], FILLER)
        shapes = top.shapes(index)
        for box in layer_boxes:
            shapes.insert(box)
        # The top cell's filler shapes must be exactly the boxes
        placed = sorted((s.box.left, s.box.bottom, s.box.right, s.box.top)
                        for s in shapes.each() if s.is_box())
        wanted = sorted((b.left, b.bottom, b.right, b.top) for b in layer_boxes)
        if placed != wanted or shapes.size() != len(layer_boxes):
            print(f"gds_fill: {name}'s filler shapes are not the boxes given", file=sys.stderr)
            return 1
        counts[name] = len(layer_boxes)

    layout.write(args.out)
    print(f"gds_fill: {sum(counts.values())} fill shapes added to {args.top}: "
          + ", ".join(f"{name} ({METAL_GDS[name]}/{FILLER}) {count}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
