#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_gds.py   The release 1.3 GDS is release 1.2's plus fill
# ---------------------------------------------------------------------------
"""Usage: compare_gds.py START.gds FILLED.gds --boxes BOXES.txt --top NAME

The metal fill lies in the GDS alone, so the sign-off's frozen check, which
reads the database, cannot see a change that the GDS makes beside it. This
check holds the filled GDS to release 1.2's: it fails unless

1. the start GDS holds no shape on a filler datatype (22),
2. the filled GDS holds filler shapes only in the top cell,
3. and only on the metal layers that take fill,
4. those shapes are exactly the fill stage's boxes, and
5. with them taken out, both GDS files are equal: the same cells, each with
   the same instances and the same shapes on every layer (KLayout's
   LayoutDiff, no tolerance).

Ends with 'N passed, M failed'.
"""

import argparse
import sys
import time

import klayout.db as db

FILLER = 22
METAL_GDS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def filler_shapes(layout):
    """{(layer, cell name): [box tuples]} of every shape on a filler datatype."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            found[(info.layer, cell.name)] = sorted(
                (s.bbox().left, s.bbox().bottom, s.bbox().right, s.bbox().top, s.is_box())
                for s in shapes.each())
    return found


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in METAL_GDS:
                raise SystemExit(f"compare_gds: {path}:{number}: unreadable line: {line.rstrip()}")
            boxes.setdefault(METAL_GDS[fields[0]], []).append(
                tuple(int(value) for value in fields[1:]) + (True,))
    return {layer: sorted(values) for layer, values in boxes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("filled")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    began = time.time()

    start = db.Layout()
    start.read(args.start)
    filled = db.Layout()
    filled.read(args.filled)
    boxes = read_boxes(args.boxes)
    results = []

    start_fill = filler_shapes(start)
    results.append(("start GDS without filler shapes", not start_fill,
                     f"{sum(len(v) for v in start_fill.values())} filler shapes in the start"))

    fill = filler_shapes(filled)
    outside = sorted(cell for (_, cell) in fill if cell != args.top)
    results.append(("filler shapes in the top cell only", not outside,
                    f"filler shapes in {', '.join(outside[:5])}"))
    layers = sorted({layer for (layer, _) in fill} - set(METAL_GDS.values()))
    results.append(("filler shapes on the metals that take fill only", not layers,
                    f"filler shapes on layers {layers}"))
    top_fill = {layer: shapes for (layer, cell), shapes in fill.items() if cell == args.top}
    same = top_fill == boxes
    detail = "; ".join(f"layer {layer}: {len(top_fill.get(layer, []))} shapes, {len(boxes.get(layer, []))} boxes"
                       for layer in sorted(set(top_fill) | set(boxes))
                       if top_fill.get(layer, []) != boxes.get(layer, []))
    results.append(("filler shapes are the fill stage's boxes", same, detail))
    print("compare_gds: fill shapes per layer: "
          + ", ".join(f"{layer}/{FILLER} {len(shapes)}" for layer, shapes in sorted(top_fill.items())))

    # Take the filler layers out of the filled copy and compare the rest
    for index in list(filled.layer_indexes()):
        if filled.get_info(index).datatype == FILLER:
            filled.delete_layer(index)
    differences = []
    current = {}
    diff = db.LayoutDiff()

    def note(text):
        differences.append(text)

    # Handlers join KLayout's events by +=; shape events come only with
    # the Verbose flag
    diff.on_cell_in_a_only += lambda cell: note(f"cell {cell.name} only in the start")
    diff.on_cell_in_b_only += lambda cell: note(f"cell {cell.name} only in the filled GDS")
    diff.on_layer_in_a_only += lambda info: note(f"layer {info} only in the start")
    diff.on_layer_in_b_only += lambda info: note(f"layer {info} only in the filled GDS")
    diff.on_begin_cell += lambda a, b: current.update(cell=a.name if a else b.name)
    diff.on_begin_layer += lambda info, a, b: current.update(layer=str(info))

    def shape_handler(what, side):
        return lambda shape, prop: note(
            f"{what} {shape} on {current.get('layer')} in {current.get('cell')} only in {side}")

    for what in ("box", "polygon", "path", "text", "edge"):
        for side, name in (("a", "the start"), ("b", "the filled GDS")):
            event = getattr(diff, f"on_{what}_in_{side}_only")
            event += shape_handler(what, name)
    diff.on_instance_in_a_only += lambda inst, prop: note(
        f"an instance in {current.get('cell')} only in the start")
    diff.on_instance_in_b_only += lambda inst, prop: note(
        f"an instance in {current.get('cell')} only in the filled GDS")
    equal = diff.compare(start, filled, db.LayoutDiff.Verbose)
    if not equal and not differences:
        differences.append("LayoutDiff reports a difference that no event named")
    results.append(("every other shape, cell and instance equal", equal and not differences,
                    f"{len(differences)} differences; first: {differences[0] if differences else ''}"))

    failed = 0
    for name, ok, why in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}" + ("" if ok else f": {why}"))
        failed += 0 if ok else 1
    print(f"compare_gds: {time.time() - began:.0f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
