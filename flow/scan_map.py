#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_map.py   Picture of the scan chains over the floorplan
# ---------------------------------------------------------------------------

import argparse
import colorsys
import json
import re
import sys
from pathlib import Path

from congestion_map import BACKGROUND, CHANNEL, CORE, MACRO, write_png

PORT = (255, 255, 255)


def fail(message):
    sys.exit(f"scan_map: {message}")


def chain_colour(index, count):
    red, green, blue = colorsys.hsv_to_rgb(index / count, 0.85, 1.0)
    return (int(255 * red), int(255 * green), int(255 * blue))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register places of the scan stage")
    parser.add_argument("--chains", required=True, help="chain order of the scan stage")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    places = {}
    for line in Path(args.registers).read_text().splitlines():
        words = line.split()
        if words[:1] == ["register"]:
            places[words[1]] = (float(words[2]), float(words[3]))
    text = Path(args.chains).read_text()
    chains = []
    for match in re.finditer(r"^\s*\{scan_in\[(\d+)\] scan_out\[\d+\] \{(.*)\}\}$", text, re.M):
        names = re.findall(r"\{register \{([^}]*)\}", match.group(2))
        chains.append((int(match.group(1)), names))
    ports = {name: float(x) for name, x in re.findall(r"^\s*(scan_\w+\[\d+\]) ([\d.]+)$", text, re.M)}
    if not places or not chains:
        fail(f"no registers in {args.registers} or no chains in {args.chains}")
    missing = [name for _, names in chains for name in names if name not in places]
    if missing:
        fail(f"{len(missing)} chain members have no place, such as {missing[0]}")

    die = plan["die"]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def dot(x, y, colour):
        column = int(x / args.scale)
        row = height - 1 - int(y / args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(colour)

    def fill(box, colour):
        for y in range(int(box[1] / args.scale), int(box[3] / args.scale) + 1):
            for x in range(int(box[0] / args.scale), int(box[2] / args.scale) + 1):
                dot(x * args.scale, y * args.scale, colour)

    # Links are drawn as two straight legs, along x and then along y.
    def link(a, b, colour):
        steps = int((abs(b[0] - a[0]) + abs(b[1] - a[1])) / (args.scale / 2)) + 1
        corner = (b[0], a[1])
        for start, end in ((a, corner), (corner, b)):
            for step in range(steps + 1):
                share = step / steps
                dot(start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]), colour)

    fill(plan["core"], CORE)
    for box in plan.get("channels", []):
        fill(box, CHANNEL)
    for macro in plan["macros"]:
        fill(macro["box"], MACRO)

    for index, names in chains:
        colour = chain_colour(index, len(chains))
        route = [(ports[f"scan_in[{index}]"], die[1])] + [places[name] for name in names]
        route.append((ports[f"scan_out[{index}]"], die[1]))
        for a, b in zip(route, route[1:]):
            link(a, b, colour)
    for x in ports.values():
        for dx in range(-2, 3):
            for dy in range(0, 4):
                dot(x + dx * args.scale, die[1] + dy * args.scale, PORT)

    write_png(args.png, width, height, pixels)
    print(f"scan_map: {len(chains)} chains of {sum(len(n) for _, n in chains)} registers "
          f"drawn in {args.png}")


if __name__ == "__main__":
    main()
