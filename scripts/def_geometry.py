# ---------------------------------------------------------------------------
# def_geometry.py   Die, pins and supply wires read from a DEF
# ---------------------------------------------------------------------------

import re
from pathlib import Path


class Unreadable(Exception):
    """A DEF that lacks a section or holds a statement that is not understood."""


# ---------------------------------------------------------------------------
# Sections
# ---------------------------------------------------------------------------

def sections(path, wanted):
    """Header figures and the statements of the wanted sections, in one pass."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no DEF {path}")
    found = {"units": None, "die": None, "rows": []}
    statements = {name: [] for name in wanted}
    inside = None
    pending = []
    with path.open() as handle:
        for line in handle:
            if inside is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    found["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: a DIEAREA of other than two points: {line.strip()}")
                    found["die"] = [int(value) for value in numbers]
                elif words[:1] == ["ROW"] and len(words) >= 12 and words[10] == "STEP":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    found["rows"].append((x, y, x + count * step))
                elif words and words[0] in wanted:
                    inside = words[0]
                continue
            if line.startswith(f"END {inside}"):
                if pending:
                    raise Unreadable(f"{path}: {inside} ends inside a statement")
                inside = None
                continue
            pending.append(line.strip())
            if line.rstrip().endswith(";"):
                statements[inside].append(" ".join(pending))
                pending = []
    if found["units"] is None or found["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    for name, entries in statements.items():
        if not entries:
            raise Unreadable(f"{path}: no {name} section, or an empty one")
    scale = found["units"]
    found["die"] = [value / scale for value in found["die"]]
    found["core"] = None
    heights = sorted({y for _, y, _ in found["rows"]})
    if len(heights) > 1:
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        found["core"] = [min(r[0] for r in found["rows"]) / scale, heights[0] / scale,
                         max(r[2] for r in found["rows"]) / scale, (heights[-1] + pitch) / scale]
    return found, statements


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

PIN = re.compile(r"^- (\S+) \+ NET (\S+)")
RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
USE = re.compile(r"\+ USE (\w+)")


def read_pins(header, statements):
    """Each pin's net, direction, use, layer and box in um, with the die edge it lies on."""
    scale = header["units"]
    die = header["die"]
    pins = {}
    for statement in statements:
        head = PIN.match(statement)
        if not head:
            raise Unreadable(f"unread pin statement: {statement[:80]}")
        name = head.group(1).replace("\\", "")
        rects = RECT.findall(statement)
        place = PLACE.search(statement)
        direction = DIRECTION.search(statement)
        use = USE.search(statement)
        if len(rects) != 1 or not place or not direction:
            raise Unreadable(f"pin {name} has not exactly one shape, a place and a direction")
        layer, *offsets = rects[0]
        x0, y0, x1, y1 = (int(value) / scale for value in offsets)
        x, y, orient = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
        if orient != "N":
            raise Unreadable(f"pin {name} has the orientation {orient}, which is not read here")
        box = [round(x + x0, 3), round(y + y0, 3), round(x + x1, 3), round(y + y1, 3)]
        edges = [edge for edge, touches in (("west", box[0] <= die[0] + 1e-6),
                                            ("south", box[1] <= die[1] + 1e-6),
                                            ("east", box[2] >= die[2] - 1e-6),
                                            ("north", box[3] >= die[3] - 1e-6)) if touches]
        pins[name] = {"net": head.group(2), "direction": direction.group(1),
                      "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": box,
                      "centre": [round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)],
                      "edges": edges}
    return pins


# ---------------------------------------------------------------------------
# Supply wires
# ---------------------------------------------------------------------------

NET = re.compile(r"^- (\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) (\S+)")


def read_supply_wires(header, statements, layers):
    """Rectangles of the special nets on the given layers: {net: [(layer, box um, shape)]}."""
    scale = header["units"]
    wires = {}
    for statement in statements:
        head = NET.match(statement)
        if not head:
            raise Unreadable(f"unread special net statement: {statement[:80]}")
        net = head.group(1)
        boxes = wires.setdefault(net, [])
        for layer, width, shape, *ends in SEGMENT.findall(statement):
            if layer not in layers:
                continue
            x0, y0, x1, y1 = ends
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
            # Special wires end flush with their points, unlike regular ones.
            half = int(width) / scale / 2
            if y0 == y1:
                box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
            elif x0 == x1:
                box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
            else:
                raise Unreadable(f"{net}: a diagonal {layer} segment")
            boxes.append((layer, [round(value, 3) for value in box], shape))
    return wires
