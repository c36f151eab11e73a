#!/usr/bin/env python3
# ============================================================================
# unit_cells.py   Cell counts of a flat netlist by top-level unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# Flat instance names carry their unit's path (u_unit.u_sub._12_)
def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top level)"


def kind_of(cell):
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_(s?dfr|sdfbb|dl)", cell):
        return "registers"
    if re.match(r"sg13g2_(buf|inv|tie)", cell):
        return "buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rhone_ldpc")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.stderr.write("unit_cells.py: no module %s\n" % args.top)
        return 1
    body = text[start.end():text.find("endmodule", start.end())]

    counts = {}
    for line in body.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        unit = unit_of(match.group(2))
        counts.setdefault(unit, Counter())[kind_of(match.group(1))] += 1
    if not counts:
        sys.stderr.write("unit_cells.py: no cells in %s\n" % args.netlist)
        return 1

    columns = ["registers", "logic", "buffers", "macros"]
    print("%-28s %9s %9s %9s %9s %9s" % ("unit", "cells", *columns))
    total = Counter()
    for unit in sorted(counts):
        row = counts[unit]
        total.update(row)
        print("%-28s %9d %9d %9d %9d %9d" % (unit, sum(row.values()), *[row[c] for c in columns]))
    print("%-28s %9d %9d %9d %9d %9d" % ("total", sum(total.values()), *[total[c] for c in columns]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
