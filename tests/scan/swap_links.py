#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_links.py   Netlist copy with two scan links swapped
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(", re.M)
SCAN_DATA = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"swap_links: {args.netlist} has fewer than two scan flops")

    # The first scan flop in the file and the one halfway down trade their
    # scan inputs, which lengthens one chain and shortens another, or cuts
    # a loop out of one chain.
    picks = [flops[0], flops[len(flops) // 2]]
    spans = []
    for flop in picks:
        end = text.index(");", flop.end())
        found = SCAN_DATA.search(text, flop.end(), end)
        if found is None:
            sys.exit(f"swap_links: {flop.group(1)} has no scan input")
        spans.append(found)

    first, second = spans
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(swapped)
    for flop, found, other in ((picks[0], first, second), (picks[1], second, first)):
        print(f"swap_links: {flop.group(1).strip()} SCD {found.group(1)} -> {other.group(1)}")


if __name__ == "__main__":
    main()
