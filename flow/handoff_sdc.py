#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py   Stand-alone constraints of one mode
# ---------------------------------------------------------------------------
"""Usage: handoff_sdc.py --mode NAME --trace TRACE.jsonl --out OUT.sdc SDC...

Writes the mode's constraint files as one file that needs neither the
sign-off's helper nor Tcl of its own. Each constraint command is written as
the router evaluated it on the final layout (flow/handoff_sdc.tcl), with
numbers in place of variables and expressions and objects by name, in place
of the statement that made it, and the comments are kept. The clock
arrival helper's result becomes a reference pin, whose mean arrival at
each corner is given in a comment.

A statement that the trace does not account for is an error (exit 1): a
constraint command that the router did not record, a call inside a
statement that cannot make one, or a trace that ends early.
Seen to fail: on a trace of the func mode without its set_load calls ("no
record of 'set_load 0.020 [all_outputs]'").
"""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

# Statements that only compute, and leave no constraint of their own
STRUCTURE = {"set", "lappend", "unset", "proc", "foreach", "if", "global"}
COMPOUND = {"foreach", "if"}
HELPER = "/opt/signoff/sdc.tcl"
GETTERS = {"Port": "get_ports", "Pin": "get_pins", "Instance": "get_cells",
           "Net": "get_nets", "Clock": "get_clocks", "LibertyCell": "get_lib_cells"}
NUMBER = re.compile(r"^-?\d+\.\d+$")
PLAIN = re.compile(r"^[-\w.*/]+$")
RULE = re.compile(r"^# ?[-=]{20,}$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def read_trace(path):
    calls, ports, clocks, ended = {}, {}, {}, False
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        try:
            record = json.loads(line)
        except json.JSONDecodeError:
            fail(f"{path}:{line_number}: not a record: {line[:80]}")
        kind = record.get("type")
        if kind == "call":
            key = (record["file"], record["line"])
            calls.setdefault(key, []).append(record)
        elif kind == "port":
            ports[record["name"]] = record["direction"]
        elif kind == "clock":
            clocks[record["name"]] = record["mean"]
        elif kind == "end":
            ended = True
        else:
            fail(f"{path}:{line_number}: unknown record {kind}")
    if not ended:
        fail(f"{path}: the trace ends early")
    if not ports or not clocks:
        fail(f"{path}: no ports or no clocks")
    return calls, ports, clocks


# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(text):
    value = float(text)
    return f"{value:.6f}".rstrip("0").rstrip(".") or "0"


def text_word(text):
    if NUMBER.match(text):
        return number(text)
    if text and PLAIN.match(text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        fail(f"cannot quote the word '{text}'")
    return "{" + text + "}"


def port_names(names, ports):
    """Whole buses as NAME[*], other ports by name."""
    buses = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    chosen, covered = [], set()
    wanted = set(names)
    for bus, bits in sorted(buses.items()):
        if bits <= wanted:
            chosen.append(f"{bus}[*]")
            covered |= bits
    chosen += [name for name in names if name not in covered]
    return sorted(chosen, key=natural)


def object_word(kind, names, ports, clocks):
    if kind not in GETTERS:
        fail(f"no command finds a {kind}")
    names = list(dict.fromkeys(names))
    if kind == "Port":
        inputs = {name for name, way in ports.items() if way == "input"}
        outputs = {name for name, way in ports.items() if way == "output"}
        if set(names) == inputs:
            return "[all_inputs]"
        if set(names) == outputs:
            return "[all_outputs]"
        names = port_names(names, ports)
    elif kind == "Clock":
        if set(names) == set(clocks) and len(names) > 1:
            return "[all_clocks]"
    elif kind == "LibertyCell":
        names = sorted({f"*/{name}" for name in names}, key=natural)
    else:
        names = sorted(names, key=natural)
    for name in names:
        if not name or any(mark in name for mark in "{}\\ \t"):
            fail(f"cannot quote the name '{name}'")
    getter = GETTERS[kind]
    if len(names) == 1 and PLAIN.match(names[0]):
        return f"[{getter} {names[0]}]"
    if len(names) == 1:
        return f"[{getter} {{{names[0]}}}]"
    if len(names) <= 3 and sum(len(name) for name in names) < 48:
        return f"[{getter} {{{' '.join(names)}}}]"
    lines = "\n".join(f"    {name}" for name in names)
    return f"[{getter} {{\n{lines}\n}}]"


def command_text(record, ports, clocks):
    words = [record["command"]]
    for word in record["words"]:
        if "kind" in word:
            words.append(object_word(word["kind"], word["names"], ports, clocks))
        else:
            words.append(text_word(word["text"]))
    return " ".join(words)


# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------

def statements(lines):
    """(first line, last line, text) of each top-level statement or comment."""
    found = []
    start, depth, text = None, 0, []
    for line_number, line in enumerate(lines, 1):
        stripped = line.strip()
        if start is None:
            if not stripped:
                found.append((line_number, line_number, ""))
                continue
            if stripped.startswith("#"):
                found.append((line_number, line_number, stripped))
                continue
            start, depth, text = line_number, 0, []
        text.append(line)
        body = re.sub(r"\\.", "", line)
        depth += body.count("{") + body.count("[") - body.count("}") - body.count("]")
        if depth < 0:
            fail(f"line {line_number}: unbalanced '{stripped}'")
        if depth == 0 and not line.rstrip().endswith("\\"):
            found.append((start, line_number, "\n".join(text)))
            start = None
    if start is not None:
        fail(f"line {start}: statement without end")
    return found


def first_word(text):
    return text.split(None, 1)[0] if text.split() else ""


class Writer:
    def __init__(self, ports, clocks):
        self.ports = ports
        self.clocks = clocks
        self.blocks = []
        self.pending = []

    def comment(self, text):
        self.pending.append(text)

    def blank(self):
        self.flush_comments()
        self.blocks.append(("blank", ""))

    def flush_comments(self):
        for text in self.pending:
            self.blocks.append(("rule" if RULE.match(text) else "comment", text))
        self.pending = []

    def drop_comments(self):
        self.pending = []

    def command(self, text):
        self.flush_comments()
        self.blocks.append(("command", text))

    def calls(self, records):
        for record in records:
            self.command(command_text(record, self.ports, self.clocks))


def write_file(path, lines, calls, writer, after_clocks):
    """Expand one constraint file into the writer's blocks."""
    used = set()
    items = statements(lines)

    # The file's own banner is left out: the output has one of its own.
    index = 0
    if (len(items) >= 3 and RULE.match(items[0][2]) and items[1][2].startswith("#")
            and RULE.match(items[2][2])):
        index = 3

    last_clock = max((line for (file, line), records in calls.items()
                      if file == path and records[0]["command"] == "create_clock"), default=None)

    for first, last, text in items[index:]:
        if not text:
            writer.blank()
            continue
        if text.startswith("#"):
            writer.comment(text)
            continue
        word = first_word(text)
        inside = [line for (file, line) in calls if file == path and first <= line <= last]
        used.update(inside)
        if word in COMPOUND:
            if not inside:
                writer.drop_comments()
                continue
            inner = []
            for line_number in range(first + 1, last):
                stripped = lines[line_number - 1].strip()
                if stripped.startswith("#"):
                    inner.append(stripped)
                elif not stripped:
                    inner = []
                    writer.blank()
                elif (path, line_number) in calls:
                    for comment in inner:
                        writer.comment(comment)
                    inner = []
                    writer.calls(calls[(path, line_number)])
                elif stripped:
                    inner = []
            continue
        if inside and inside != [first]:
            fail(f"{path}:{first}: calls inside a '{word}' statement")
        if inside:
            writer.calls(calls[(path, first)])
            if first == last_clock and after_clocks:
                writer.blank()
                for comment in after_clocks:
                    writer.comment(comment)
                writer.command("set_propagated_clock [all_clocks]")
            continue
        if word == "source":
            if HELPER not in text:
                fail(f"{path}:{first}: a file other than the helper is sourced")
            writer.comment(text_for_helper(writer.clocks))
            writer.flush_comments()
            continue
        if word == "proc" or word in COMPOUND:
            writer.drop_comments()
            continue
        if word in STRUCTURE:
            writer.flush_comments()
            continue
        fail(f"{path}:{first}: no record of '{text.splitlines()[0]}'")

    missing = sorted(line for (file, line) in calls if file == path and line not in used)
    if missing:
        fail(f"{path}: calls on lines {missing} outside any statement")


def text_for_helper(clocks):
    corners = list(next(iter(clocks.values())))
    lines = ["# On the final layout that mean lies at the following times. Each budget",
             "# counts from the register nearest it, named as its reference pin.",
             "# " + "Clock".ljust(12) + "".join(corner.rjust(10) for corner in corners) + "   (ns)"]
    for name, means in clocks.items():
        lines.append("# " + name.ljust(12) + "".join(
            number(str(means[corner])).rjust(10) for corner in corners))
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def render(blocks):
    """Blocks to text, without sections that hold no command."""
    sections, current, index = [], [], 0
    while index < len(blocks):
        kinds = [kind for kind, _ in blocks[index:index + 3]]
        if kinds == ["rule", "comment", "rule"]:
            sections.append(current)
            current = blocks[index:index + 3]
            index += 3
            continue
        current.append(blocks[index])
        index += 1
    sections.append(current)

    lines = []
    for section in sections:
        if section and section[0][0] == "rule" and not any(kind == "command" for kind, _ in section):
            continue
        for position, (kind, text) in enumerate(section):
            if kind == "blank" and position == 3 and section[0][0] == "rule":
                continue
            lines.extend(text.splitlines() or [""])
    out = []
    for line in lines:
        if not line and (not out or not out[-1]):
            continue
        out.append(line)
    while out and not out[-1]:
        out.pop()
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    calls, ports, clocks = read_trace(args.trace)
    writer = Writer(ports, clocks)
    after_clocks = ["# The clock trees are built, so every clock is propagated."]
    for sdc in args.sdc:
        path = str(Path(sdc).resolve())
        lines = Path(sdc).read_text().splitlines()
        write_file(path, lines, calls, writer, after_clocks)
        writer.blank()
    known = {str(Path(sdc).resolve()) for sdc in args.sdc}
    stray = sorted({file for file, _ in calls if file not in known})
    if stray:
        fail(f"calls recorded from other files: {stray}")

    name = Path(args.out).name
    rule = "# " + "=" * 76
    note = textwrap.wrap("Generated by make handoff (flow/handoff_sdc.py) from " + " and ".join(args.sdc)
                         + ", as the router applies them on the final layout; do not edit.", 74)
    header = [rule, f"# {name}   Stand-alone constraints of the {args.mode} mode", rule]
    header += [f"# {line}" for line in note] + [""]
    text = "\n".join(header) + "\n" + render(writer.blocks)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
