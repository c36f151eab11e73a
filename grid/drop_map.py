#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_map.py   Picture of one rail's static drop, two layouts side by side
# ---------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from pathlib import Path

EMPTY = (48, 48, 48)
GAP = (255, 255, 255)
MARK = (255, 255, 255)
SCALE_HEIGHT = 12


def fail(message):
    sys.exit(f"drop_map: {message}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Blue at no drop through green and yellow to red at the top of the scale"""
    share = min(1.0, max(0.0, share))
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 190, 80)), (0.67, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def read_drops(path, volts):
    points = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            fail(f"unread header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            try:
                x, y, value = float(fields[-3]), float(fields[-2]), float(fields[-1])
            except (ValueError, IndexError):
                fail(f"unread line in {path}: {line.strip()}")
            points.append((x, y, abs(volts - value) if volts else abs(value)))
    if not points:
        fail(f"no pins in {path}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", nargs="+", required=True, help="one voltage file per panel")
    parser.add_argument("--volts", type=float, required=True, help="the rail's supply, 0 for ground")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale", type=float, required=True, help="drop in mV at the red end")
    parser.add_argument("--step", type=float, default=8.0, help="um per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.step) + 1
    rows = int(args.die[1] / args.step) + 1
    gap = 12
    width = columns * len(args.voltages) + gap * (len(args.voltages) - 1)
    height = rows + gap + SCALE_HEIGHT
    pixels = bytearray(bytes(GAP) * width * height)

    def put(x, y, rgb):
        offset = (y * width + x) * 3
        pixels[offset:offset + 3] = bytes(rgb)

    for panel, path in enumerate(args.voltages):
        worst = {}
        top = (0.0, 0.0, 0.0)
        for x, y, drop in read_drops(path, args.volts):
            cell = (min(columns - 1, int(x / args.step)), min(rows - 1, int(y / args.step)))
            worst[cell] = max(worst.get(cell, 0.0), drop)
            if drop > top[2]:
                top = (x, y, drop)
        left = panel * (columns + gap)
        for row in range(rows):
            for column in range(columns):
                drop = worst.get((column, row))
                rgb = EMPTY if drop is None else colour(drop * 1e3 / args.full_scale)
                put(left + column, rows - 1 - row, rgb)
        # The worst pin, as a cross
        cx, cy = left + int(top[0] / args.step), rows - 1 - int(top[1] / args.step)
        for offset in range(-6, 7):
            for x, y in ((cx + offset, cy), (cx, cy + offset)):
                if left <= x < left + columns and 0 <= y < rows:
                    put(x, y, MARK)
        print(f"drop_map: {path}: worst {top[2] * 1e3:.3f} mV at ({top[0]:.2f}, {top[1]:.2f}) um")

    # Colour scale along the bottom, from no drop to the full scale
    for x in range(width):
        rgb = colour(x / (width - 1))
        for y in range(rows + gap, height):
            put(x, y, rgb)
    write_png(args.png, width, height, pixels)
    print(f"drop_map: wrote {args.png}, {width} x {height}, full scale {args.full_scale:g} mV")


if __name__ == "__main__":
    main()
