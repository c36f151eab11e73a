#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_shape.py   Bad input of the fill frozen check: one wire moved
# ---------------------------------------------------------------------------
"""Usage: move_shape.py IN.gds OUT.gds --top NAME

Copies the GDS with the first Metal2 drawing shape (10/0) of the top cell
moved by one track (0.48 um in x); everything else, fill included, is kept.
compare_gds.py must then fail.
"""

import argparse
import sys

import klayout.db as db

METAL2 = (10, 0)
TRACK_UM = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    index = layout.find_layer(*METAL2)
    if top is None or index is None or top.shapes(index).is_empty():
        print(f"move_shape: no Metal2 drawing shape in {args.top}", file=sys.stderr)
        return 1
    shape = next(iter(top.shapes(index).each()))
    before = str(shape)
    shape.transform(db.Trans(int(round(TRACK_UM / layout.dbu)), 0))
    layout.write(args.gds_out)
    print(f"move_shape: moved {before} to {shape}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
