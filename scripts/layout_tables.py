#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_tables.py   Outline, top-metal grid and supply tap tables
# ---------------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_geometry import Unreadable, read_supply_wires, sections  # noqa: E402
from rst_table import banner, paragraph, table  # noqa: E402

TOP_LAYERS = ("TopMetal1", "TopMetal2")
RAILS = ("VDD", "VSS")
TAPS_PER_EDGE = 3


class Failed(Exception):
    """A finding that fails the tables."""


# ---------------------------------------------------------------------------
# Grid lines
# ---------------------------------------------------------------------------

def stripes(wires, layer, die):
    """Full lines of a layer: {net: [box]}. Pieces of one line, which gaps
    cut around the tap fingers, count as one line; vias, short pieces and
    the fingers, which end on a die edge, are left out."""
    lines = {}
    for net in RAILS:
        boxes = [box for on, box, shape in wires.get(net, [])
                 if on == layer and shape == "STRIPE" and box[1] != die[1] and box[3] != die[3]]
        if not boxes:
            raise Failed(f"{net} has no {layer} line")
        along = {}
        for box in boxes:
            upright = box[3] - box[1] > box[2] - box[0]
            key = (upright, box[0], box[2]) if upright else (upright, box[1], box[3])
            along.setdefault(key, []).append(box)
        merged = []
        for (upright, low, high), pieces in along.items():
            if upright:
                merged.append([low, min(b[1] for b in pieces), high, max(b[3] for b in pieces)])
            else:
                merged.append([min(b[0] for b in pieces), low, max(b[2] for b in pieces), high])
        longest = max(max(b[2] - b[0], b[3] - b[1]) for b in merged)
        lines[net] = sorted(b for b in merged if max(b[2] - b[0], b[3] - b[1]) > longest / 2)
    return lines


def fingers(wires, net, lines, die):
    """TopMetal2 shapes of a net that end on the south or north die edge"""
    found = []
    for on, box, shape in wires.get(net, []):
        if on == "TopMetal2" and box not in lines and (box[1] == die[1] or box[3] == die[3]):
            found.append(box)
    return found


def spacing(lines, across):
    """Width, pitch of one net, and the narrowest gap between neighbouring lines."""
    low, high = (0, 2) if across == "x" else (1, 3)
    every = sorted((box for boxes in lines.values() for box in boxes), key=lambda b: b[low])
    widths = {round(b[high] - b[low], 3) for b in every}
    gaps = [round(b[low] - a[high], 3) for a, b in zip(every, every[1:])]
    own = sorted(b[low] for b in lines["VDD"])
    pitches = {round(b - a, 3) for a, b in zip(own, own[1:])}
    return widths, pitches, min(gaps), len(every)


# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

def on_line(point, boxes):
    x, y = point
    return next((b for b in boxes if b[0] <= x <= b[2] and b[1] <= y <= b[3]), None)


def tap_rows(config, wires, tm2, die):
    sources = config.get("power", {}).get("sources", {})
    middle = (die[1] + die[3]) / 2
    rows = []
    for net in RAILS:
        other = RAILS[1 - RAILS.index(net)]
        points = sources.get(net)
        if not points:
            raise Failed(f"the sign-off configuration gives no [power] sources for {net}")
        own_fingers = fingers(wires, net, tm2[net], die)
        edges = {"north": 0, "south": 0}
        for layer, x, y in points:
            if layer != "TopMetal2":
                raise Failed(f"the {net} tap at ({x}, {y}) is on {layer}, not on TopMetal2")
            edge = "south" if y < middle else "north"
            edges[edge] += 1
            finger = on_line((x, y), own_fingers)
            if finger is None:
                raise Failed(f"the {net} tap at ({x}, {y}) lies on no TopMetal2 finger of {net}")
            if edge == "south" and finger[1] > die[1] or edge == "north" and finger[3] < die[3]:
                raise Failed(f"the {net} finger at x = {x} does not reach the {edge} edge")
            reach = finger[3] if edge == "south" else finger[1]
            line = next((b for b in tm2[net] if b[1] <= reach <= b[3] and b[0] <= x <= b[2]), None)
            if line is None:
                raise Failed(f"the {net} finger at x = {x} joins no TopMetal2 line of {net}")
            crossed = [b for b in tm2[other] if b[1] >= finger[1] and b[3] <= finger[3]]
            through = "" if not crossed else f", through a gap in the {other} line"
            rows.append({"net": net, "edge": edge, "x": x, "y": y, "line": line,
                         "width": round(finger[2] - finger[0], 3),
                         "access": f"TopMetal2 finger from the {edge} edge to the line{through}"})
        for edge, count in edges.items():
            if count != TAPS_PER_EDGE:
                raise Failed(f"{net} has {count} taps on the {edge} edge, not {TAPS_PER_EDGE}")
    order = {"south": 0, "north": 1}
    return sorted(rows, key=lambda row: (order[row["edge"]], row["net"], row["x"]))


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------


def outline_text(die, core, tm1, tm2, run):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = banner("scripts/layout_tables.py") + paragraph(f"The figures below come from the final layout of {run}.")
    rows = [["Die width", f"{width:.2f} um"], ["Die height", f"{height:.2f} um"],
            ["Die area", f"{width * height / 1e6:.4f} mm2"],
            ["Cell rows, x", f"{core[0]:.2f} to {core[2]:.2f} um"],
            ["Cell rows, y", f"{core[1]:.2f} to {core[3]:.2f} um"]]
    for layer, lines_of, across, direction in (("TopMetal1", tm1, "x", "north-south"),
                                               ("TopMetal2", tm2, "y", "east-west")):
        widths, pitches, gap, count = spacing(lines_of, across)
        every = [b for boxes in lines_of.values() for b in boxes]
        if across == "x":
            first, last = min(b[0] for b in every) - die[0], die[2] - max(b[2] for b in every)
            ends = f"{first:.2f} um from the west edge, {last:.2f} um from the east edge"
        else:
            first, last = min(b[1] for b in every) - die[1], die[3] - max(b[3] for b in every)
            ends = f"{first:.2f} um from the south edge, {last:.2f} um from the north edge"
        rows += [[f"{layer} lines", f"{count}, {direction}, VDD and VSS in turn"]]
        if across == "y":
            # The two lines nearest each edge are that edge's buses.
            ordered = sorted(every, key=lambda b: b[1])
            buses = ordered[:2] + ordered[-2:]
            inner = [b for b in ordered if b not in buses]
            owner = {id(b): net for net, boxes in lines_of.items() for b in boxes}
            widths = {round(b[3] - b[1], 3) for b in inner}
            own = sorted(b[1] for b in inner if owner[id(b)] == "VDD")
            pitches = {round(b - a, 3) for a, b in zip(own, own[1:])}
            rows += [[f"{layer} width", " and ".join(f"{w:.2f} um" for w in sorted(widths))],
                     [f"{layer} pitch of one net", " and ".join(f"{p:.2f} um" for p in sorted(pitches))]]
            for bus in buses:
                edge = "south" if bus[1] < (die[1] + die[3]) / 2 else "north"
                rows.append([f"{layer} {edge} bus, {owner[id(bus)]}",
                             f"y {bus[1]:.2f} to {bus[3]:.2f} um, {bus[3] - bus[1]:.2f} um wide"])
        else:
            rows += [[f"{layer} width", " and ".join(f"{w:.2f} um" for w in sorted(widths))],
                     [f"{layer} pitch of one net", " and ".join(f"{p:.2f} um" for p in sorted(pitches))]]
        rows += [[f"{layer} free space between lines", f"{gap:.2f} um"],
                 [f"{layer} outermost lines", ends]]
    lines += table(["Figure", "Value"], rows)
    return "\n".join(lines) + "\n"


def taps_text(rows, run):
    lines = banner("scripts/layout_tables.py") + paragraph(
        f"The taps below are those of the sign-off configuration, on the final layout of {run}.")
    body = [[row["net"], row["edge"], f"{row['x']:.2f}", f"{row['y']:.2f}", f"{row['width']:.2f}",
             f"{row['line'][1]:.2f} to {row['line'][3]:.2f}", row["access"]] for row in rows]
    lines += table(["Rail", "Edge", "x (um)", "y (um)", "Finger width (um)", "TopMetal2 line, y (um)",
                    "Reached by"], body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--run", default="this build")
    args = parser.parse_args()

    try:
        header, statements = sections(args.def_file, ["SPECIALNETS"])
        wires = read_supply_wires(header, statements["SPECIALNETS"], TOP_LAYERS)
        config = tomllib.loads(Path(args.config).read_text())
        die, core = header["die"], header["core"]
        if core is None:
            raise Failed(f"{args.def_file} holds fewer than two rows of cells")
        tm1, tm2 = stripes(wires, "TopMetal1", die), stripes(wires, "TopMetal2", die)
        rows = tap_rows(config, wires, tm2, die)
    except (Unreadable, Failed, OSError, tomllib.TOMLDecodeError) as error:
        print(f"layout_tables: {error}")
        return 1

    Path(args.outline).write_text(outline_text(die, core, tm1, tm2, args.run))
    Path(args.taps).write_text(taps_text(rows, args.run))
    print(f"layout_tables: die {die[2]:.2f} x {die[3]:.2f} um, {len(rows)} taps on their lines; "
          f"wrote {args.outline} and {args.taps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
