#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py   Merge the final layout with the kit's cell layouts
# ---------------------------------------------------------------------------
"""Usage: gds.py --def FINAL.def --tech PLATFORM.lyt --lef LEF... --cells GDS... --top NAME
              [--allow-empty REGEX] --out FINAL.gds

Streams the DEF through the technology's layer map, takes every standard
cell and macro from the kit's GDS files, and fails when a cell of the design
has no layout or the result has more than the one top cell.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_layout(args):
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options

    # The LEF and map paths are absolute, because the technology would look for them
    # beside the DEF and stream the wires without their vias.
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(name) for name in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(name) for name in args.cells]
    if lefdef.map_file:
        lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def check_layout(layout, top, allow_empty):
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append("top cells %s, expected only %s" % (", ".join(tops), top))

    allowed = re.compile(allow_empty) if allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.name == top or cell.child_cells() > 0:
            continue
        if cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        faults.append("cells without layout: %s" % ", ".join(sorted(empty)))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(args)
    faults = check_layout(layout, args.top, args.allow_empty)
    for fault in faults:
        print("gds.py: %s" % fault, file=sys.stderr)
    if faults:
        return 1

    layout.write(args.out)
    top = layout.cell(args.top)
    print("gds.py: wrote %s, %d cells, %d instances in %s" % (
        args.out, layout.cells(), top.child_instances(), args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
