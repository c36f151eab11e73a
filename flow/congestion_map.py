#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py   Picture of the global route's congested gcells
# ---------------------------------------------------------------------------

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (0, 0, 0)
CORE = (40, 40, 48)
MACRO = (110, 150, 90)
CHANNEL = (70, 70, 110)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def heat(excess):
    """Yellow for one track over the adjusted capacity, red from eight."""
    share = min(1.0, (excess - 1) / 7)
    return (255, int(230 * (1 - share)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    text = Path(args.report).read_text()
    spots = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = "
                       r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.strip() and not spots:
        fail(f"no congested gcell read from {args.report}")

    die = plan["die"]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int(box[0] / args.scale))
        x1 = min(width - 1, int(box[2] / args.scale))
        y0 = max(0, int(box[1] / args.scale))
        y1 = min(height - 1, int(box[3] / args.scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    fill(plan["core"], CORE)
    for box in plan.get("channels", []):
        fill(box, CHANNEL)
    for macro in plan["macros"]:
        fill(macro["box"], MACRO)

    # Several reported edges can share a pixel: the largest excess is drawn.
    worst = {}
    for capacity, usage, excess, x0, y0, x1, y1 in spots:
        key = (float(x0), float(y0), float(x1), float(y1))
        worst[key] = max(worst.get(key, 0), int(excess))
    for box, excess in sorted(worst.items(), key=lambda item: item[1]):
        fill(box, heat(excess))

    write_png(args.png, width, height, pixels)
    print(f"congestion_map: {len(spots)} gcell edges over the adjusted capacity, "
          f"{sum(int(s[2]) for s in spots)} tracks in all, drawn in {args.png}")


if __name__ == "__main__":
    main()
