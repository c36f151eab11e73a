#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains_report.py   Scan chain file traced from the final DEF
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk", "ring_clk", "tck")

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"scan_chains_report: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            stop(f"missing LEF {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            directions[name] = pins
    if not directions:
        stop("no MACRO in the LEF files")
    return directions


def entries(lines, section):
    """Statements of one DEF section, each joined onto one line."""
    header = re.compile(rf"^{section} \d+ ;")
    for line in lines:
        if header.match(line):
            break
    else:
        stop(f"no {section} section in the DEF")
    statement = []
    for line in lines:
        if line.startswith(f"END {section}"):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    stop(f"{section} section of the DEF is not closed")


def read_def(path):
    if not Path(path).is_file():
        stop(f"missing DEF {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)

    with open(path) as stream:
        lines = iter(stream)
        masters = {}
        for entry in entries(lines, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                stop(f"unread component '{entry[:80]}'")
            masters[match.group(1)] = match.group(2)

        ports = {}
        for entry in entries(lines, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                stop(f"unread pin '{entry[:80]}'")
            ports[plain(match.group(1))] = match.group(2)

        connections = {}
        for entry in entries(lines, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", entry)
            if not match:
                stop(f"unread net '{entry[:80]}'")
            head = match.group(2).split(" + ")[0]
            connections[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    if not masters or not ports or not connections:
        stop(f"{path} holds no components, pins or nets")
    return masters, ports, connections, digest.hexdigest()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, masters, ports, connections, directions, settings):
        self.masters = masters
        self.directions = directions
        self.scan_masters = set(settings["scan"]["swap"].values())
        self.lockup_master = settings["scan"]["lockup"]
        self.net_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of_net = defaultdict(list)
        for port, net in ports.items():
            self.port_of_net[net].append(port)
        self.port_net = ports
        for net, pins in connections.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                if inst not in masters:
                    stop(f"net {net} names the missing component {inst}")
                self.net_of[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.clock_cache = {}

    def direction(self, inst, pin):
        master = self.masters[inst]
        if master not in self.directions:
            stop(f"no LEF for {master} of {inst}")
        if pin not in self.directions[master]:
            stop(f"{master} has no pin {pin} ({inst})")
        return self.directions[master][pin]

    def kind(self, inst):
        master = self.masters[inst]
        if master in self.scan_masters:
            return "register"
        if master == self.lockup_master:
            return "lockup"
        if re.match(r"sg13g2_(buf|dlygate4sd\d)_", master):
            return "buffer"
        if re.match(r"sg13g2_inv_", master):
            return "inverter"
        return "other"

    def scan_registers(self):
        return {inst for inst in self.masters if self.kind(inst) == "register"}

    def successors(self, net, inverted, seen):
        """Scan elements that a net reaches through buffers and inverters,
        each with the inversion on the way from the chain's last state."""
        found = []
        for inst, pin in self.loads.get(net, []):
            kind = self.kind(inst)
            if kind == "register" and pin == "SCD":
                found.append(("register", inst, inverted))
            elif kind == "lockup" and pin == "D":
                found.append(("lockup", inst, inverted))
            elif kind in ("buffer", "inverter") and pin == "A" and inst not in seen:
                seen.add(inst)
                output = self.net_of[inst].get("X" if kind == "buffer" else "Y")
                if output is not None:
                    found += self.successors(output, inverted ^ (kind == "inverter"), seen)
        for port in self.port_of_net.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inverted))
        return found

    def clock(self, inst, pin):
        """Clock port and edge that reach a clock pin, through the tree's
        buffers, inverters and clock gates."""
        net = self.net_of[inst].get(pin)
        inverted = False
        path = []
        while net is not None:
            if net in self.clock_cache:
                port, edge = self.clock_cache[net]
                break
            path.append((net, inverted))
            port = next((p for p in self.port_of_net.get(net, []) if p in CLOCK_PORTS), None)
            if port is not None:
                edge = "rise"
                break
            source = self.driver.get(net)
            if source is None:
                return None
            kind = self.kind(source[0])
            if re.match(r"sg13g2_s?lgcp_", self.masters[source[0]]):
                net = self.net_of[source[0]].get("CLK")
            elif kind in ("buffer", "inverter"):
                net = self.net_of[source[0]].get("A")
                inverted ^= kind == "inverter"
            else:
                return None
        else:
            return None
        for visited, flipped in path:
            own = edge if flipped == inverted else ("fall" if edge == "rise" else "rise")
            self.clock_cache[visited] = (port, own)
        if inverted:
            edge = "fall" if edge == "rise" else "rise"
        return port, edge


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def trace(netlist, index, on_chain):
    """Follows chain index from scan_in to scan_out. Returns its registers
    as (instance, clock, edge, inversion from scan_in) and its lockups as
    (instance, registers before it, clock, edge), or None where it fails."""
    name = f"scan_in[{index}]"
    net = netlist.port_net.get(name)
    if net is None:
        fail(f"no port {name}")
        return None
    registers = []
    lockups = []
    inversion = False
    while True:
        following = netlist.successors(net, inversion, set())
        if len(following) != 1:
            where = f"after {plain(registers[-1][0])}" if registers else f"at {name}"
            fail(f"chain {index} {'branches' if following else 'breaks'} {where} "
                 f"({len(registers)} registers traced)")
            return None
        kind, inst, inversion = following[0]
        if kind == "port":
            if inst != f"scan_out[{index}]":
                fail(f"chain {index} ends at {inst}, not scan_out[{index}]")
                return None
            return registers, lockups, inversion
        if inst in on_chain:
            fail(f"chain {index} meets {plain(inst)} twice, or after chain {on_chain[inst]}")
            return None
        on_chain[inst] = index
        if kind == "lockup":
            clock = netlist.clock(inst, "GATE_N")
            if clock is None:
                fail(f"lockup {inst} of chain {index} has no traceable clock")
                return None
            lockups.append((inst, len(registers), *clock))
            net = netlist.net_of[inst].get("Q")
            continue
        clock = netlist.clock(inst, "CLK")
        if clock is None:
            fail(f"register {plain(inst)} of chain {index} has no traceable clock")
            return None
        registers.append((inst, *clock, inversion))
        net = netlist.net_of[inst].get("Q")
        if net is None:
            fail(f"register {plain(inst)} of chain {index} drives nothing from Q")
            return None


def segments(registers):
    """Runs of registers on one clock and edge, as (clock, edge, first, last)
    with positions counted from 1 at scan_in."""
    runs = []
    for position, (_, clock, edge, _) in enumerate(registers, 1):
        if runs and tuple(runs[-1][:2]) == (clock, edge):
            runs[-1][3] = position
        else:
            runs.append([clock, edge, position, position])
    return runs


def check_lockups(index, registers, lockups):
    """A lockup stands at each change of clock, clocked by the launching
    register's clock, and nowhere else."""
    after = {count: (inst, clock, edge) for inst, count, clock, edge in lockups}
    for position in range(1, len(registers)):
        before, behind = registers[position - 1], registers[position]
        crossing = before[1:3] != behind[1:3]
        if crossing and position not in after:
            fail(f"chain {index} crosses from {before[1]} to {behind[1]} after position "
                 f"{position} without a lockup latch")
        if position in after:
            inst, clock, edge = after[position]
            if not crossing:
                fail(f"chain {index} has the lockup {inst} after position {position}, "
                     f"where it does not cross clocks")
            if (clock, edge) != before[1:3]:
                fail(f"lockup {inst} of chain {index} is clocked by {clock}:{edge}, "
                     f"not by the launching {before[1]}:{before[2]}")
    for inst, count, _, _ in lockups:
        if count == 0 or count == len(registers):
            fail(f"chain {index} has the lockup {inst} next to a port")


def read_stitched(path):
    """Chain index -> list of register names and lockup marks from the scan
    stage's chain file."""
    if not Path(path).is_file():
        stop(f"missing chain file {path}")
    chains = {}
    pattern = re.compile(r"^\s*\{scan_in\[(\d+)\] scan_out\[(\d+)\] \{(.*)\}\}$", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        members = re.findall(r"\{(register) \{([^}]*)\}|\{(lockup) -\}", match.group(3))
        chains[int(match.group(1))] = [name if kind else "lockup" for kind, name, _ in members]
    if not chains:
        stop(f"no chains in {path}")
    return chains


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def polarity(inverted):
    return "-" if inverted else "+"


def write_chains(path, chains, source):
    total = sum(len(chain["registers"]) for chain in chains)
    lines = [
        f"# {Path(path).name}   Scan chains of rhone_ldpc in shift order",
        f"# Written by scripts/scan_chains_report.py from {source}",
        "#",
        "# Positions count from 1 at scan_in. At each rising shift edge position 1",
        "# takes scan_in and position p takes position p - 1. The last position",
        "# drives scan_out, so the bit at position p leaves after length - p edges.",
        "# A lockup latch adds no position. The columns in and out give the inversion",
        "# from scan_in to the register and from the register to scan_out (+ none).",
        "",
        f"chains     {len(chains)}",
        f"registers  {total}",
        f"lockups    {sum(len(chain['lockups']) for chain in chains)}",
    ]
    for chain in chains:
        registers = chain["registers"]
        lines += ["", f"chain {chain['index']}",
                  f"  scan_in    scan_in[{chain['index']}]",
                  f"  scan_out   scan_out[{chain['index']}]",
                  f"  length     {len(registers)}",
                  f"  inversion  {polarity(chain['inversion'])}"]
        for clock, edge, first, last in segments(registers):
            lines.append(f"  segment    {clock:<9} {edge:<5} {first:>5} to {last:>5}")
        for inst, count, clock, edge in chain["lockups"]:
            lines.append(f"  lockup     {plain(inst):<15} between {count:>5} and {count + 1:>5}, "
                         f"open while {clock} is {'low' if edge == 'rise' else 'high'}")
        lines.append("  position  clock     edge   in  out  instance")
        for position, (inst, clock, edge, inverted) in enumerate(registers, 1):
            out = inverted != chain["inversion"]
            lines.append(f"  {position:>8}  {clock:<9} {edge:<5} {polarity(inverted):>3}  "
                         f"{polarity(out):>3}  {plain(inst)}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, chains, source):
    rows = []
    for chain in chains:
        runs = segments(chain["registers"])
        if len(runs) == 1:
            clocks = runs[0][0]
        else:
            clocks = ", ".join(f"{clock} {first}-{last}" for clock, _, first, last in runs)
        lockups = ", ".join(str(count) for _, count, _, _ in chain["lockups"]) or "none"
        rows.append((str(chain["index"]), f"``scan_in[{chain['index']}]``",
                     f"``scan_out[{chain['index']}]``", str(len(chain["registers"])), clocks, lockups))
    header = ("Chain", "Input", "Output", "Length", "Clocks by position", "Lockup after")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    text = [f".. Generated by scripts/scan_chains_report.py (make scan-chain-file "
            f"SCAN_CHAIN_TABLE=doc/scan_chains.inc) from {source}; do not edit.",
            "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]
    Path(path).write_text("\n".join(text))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitched", help="the scan stage's chain file")
    parser.add_argument("--table", help="RST table of the chains")
    parser.add_argument("--settings", default="flow/floorplan.toml")
    args = parser.parse_args()

    if not Path(args.settings).is_file():
        stop(f"missing settings {args.settings}")
    settings = tomllib.loads(Path(args.settings).read_text())
    count = settings["scan"]["chains"]
    directions = read_directions(args.lef)
    masters, ports, connections, digest = read_def(args.def_file)
    netlist = Netlist(masters, ports, connections, directions, settings)

    on_chain = {}
    chains = []
    for index in range(count):
        traced = trace(netlist, index, on_chain)
        if traced is None:
            continue
        registers, lockups, inversion = traced
        if not registers:
            fail(f"chain {index} holds no register")
            continue
        check_lockups(index, registers, lockups)
        chains.append({"index": index, "registers": registers, "lockups": lockups,
                       "inversion": inversion})

    left = netlist.scan_registers() - set(on_chain)
    if left:
        fail(f"{len(left)} scan registers are on no chain, such as {plain(sorted(left)[0])}")
    stray = {inst for inst in masters if netlist.kind(inst) == "lockup"} - set(on_chain)
    if stray:
        fail(f"{len(stray)} lockup latches are on no chain, such as {sorted(stray)[0]}")

    if args.stitched:
        stitched = read_stitched(args.stitched)
        for chain in chains:
            traced = [inst for inst, _, _, _ in chain["registers"]]
            for inst, count_before, _, _ in reversed(chain["lockups"]):
                traced.insert(count_before, "lockup")
            planned = stitched.get(chain["index"])
            if planned != traced:
                first = next((k for k, (a, b) in enumerate(zip(traced, planned or [])) if a != b),
                             min(len(traced), len(planned or [])))
                fail(f"chain {chain['index']} differs from the stitched order at element {first + 1}")

    lengths = [len(chain["registers"]) for chain in chains]
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)

    source = f"{Path(args.def_file).name} (sha256 {digest[:12]})"
    write_chains(args.out, chains, source)
    if args.table:
        write_table(args.table, chains, source)
    print(f"scan_chains_report: {len(chains)} chains of {min(lengths)} to {max(lengths)} registers, "
          f"{sum(lengths)} in all, {sum(len(c['lockups']) for c in chains)} lockup latches, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
