#!/usr/bin/env python3
# ============================================================================
# reset_data_check.py   Asynchronously asserted resets as synchronous data
# ============================================================================
"""Usage: reset_data_check.py --netlist NETLIST.v --liberty CELLS.lib ...
                             [--expect NAME ...]

A reset that is asserted asynchronously may reach the data side of a
register (D, scan data, scan enable, enable) only as the first stage of a
synchronizer: straight from the reset's net, through buffers at most, into a
register whose output goes, again through buffers at most, to the data pins
of registers alone. Any logic between the reset and a data pin, or a first
stage whose output feeds logic, lets registers of one decision see the
reset's fall in different cycles.

A reset is a net on a register's asynchronous clear or preset pin, traced
back through buffers and inverters to its root: a port, a register or a
gate. Each root is one item of the check. Logic that a reset drives is
followed forward to every register, latch, clock gate or macro input that
is not a clock or an asynchronous pin; it stops at the trees of other
resets, which are items of their own.

--expect NAME names a register or pin that must be among the failures, for
the check's bad input.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^)]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    sys.stderr.write("reset_data_check.py: %s\n" % message)
    sys.exit(2)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------------------
# Liberty: pin directions and roles
# ---------------------------------------------------------------------------

def groups(text, start, end):
    """(kind, name, body_start, body_end) of each group directly in text[start:end]"""
    head = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = head.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                fail("unbalanced Liberty group %s" % match.group(2))
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    """cell -> {pin: role}, role one of output, clock, async, data"""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        libraries = list(groups(text, 0, len(text)))
        if not libraries:
            fail("no library group in %s" % path)
        for _, _, lib_start, lib_end in libraries:
            for kind, cell, start, end in groups(text, lib_start, lib_end):
                if kind != "cell":
                    continue
                pins = {}
                functions = {}
                next_state = None
                asynchronous = set()
                clocks = set()
                for sub_kind, sub_name, sub_start, sub_end in groups(text, start, end):
                    body = text[sub_start:sub_end]
                    if sub_kind in ("pin", "bus"):
                        direction = attribute(body, "direction")
                        if direction is None:
                            continue
                        role = "output" if direction in ("output", "inout") else "data"
                        if attribute(body, "clock") == "true" or \
                                attribute(body, "clock_gate_clock_pin") == "true":
                            role = "clock"
                        pins[sub_name] = role
                        if role == "output" and attribute(body, "function"):
                            functions[sub_name] = attribute(body, "function")
                    elif sub_kind in ("ff", "latch"):
                        next_state = attribute(body, "next_state") or attribute(body, "data_in")
                        for key in ("clear", "preset"):
                            value = attribute(body, key)
                            if value:
                                asynchronous.update(re.findall(r"\w+", value))
                        for key in ("clocked_on", "enable"):
                            value = attribute(body, key)
                            if value:
                                clocks.update(re.findall(r"\w+", value))
                for pin in asynchronous:
                    if pins.get(pin) == "data":
                        pins[pin] = "async"
                for pin in clocks:
                    if pins.get(pin) == "data":
                        pins[pin] = "clock"
                sequential = any(role == "clock" for role in pins.values())
                cells[cell] = (pins, sequential, functions, next_state)
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases[plain(left)] = plain(right)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    instances = {}
    unknown = set()
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in library:
            unknown.add(master)
            continue
        pins = {}
        for pin, connection in PIN.findall(body):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                nets = [plain(part) for part in re.findall(r"\\\S+|[^\s,{}]+", connection)]
            else:
                nets = [plain(connection)]
            pins[pin] = [resolve(net) for net in nets if not re.match(r"^\d+'[bhd]", net)]
        instances[plain(name)] = (master, pins)
    if unknown:
        fail("cells without a Liberty view: %s" % ", ".join(sorted(unknown)[:10]))
    if not instances:
        fail("no cells read from %s" % path)
    return instances


def pin_role(library, master, pin):
    pins = library[master][0]
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in pins:
        return pins[base]
    fail("pin %s of %s is not in its Liberty view" % (pin, master))


def evaluate(function, values):
    """A Liberty function of 0/1 inputs"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "values[%r]" % match.group(1), expression)
    return eval(expression, {"values": values}) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--constant", nargs="*", default=[],
                        help="PORT=0|1 held by the mode, such as scan_mode=0")
    parser.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist, library)

    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            role = pin_role(library, master, pin)
            for net in nets:
                if role == "output":
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin, role))

    def sequential(name):
        return library[instances[name][0]][1]

    def inputs_of(name):
        master, pins = instances[name]
        return {pin: nets[0] for pin, nets in pins.items()
                if pin_role(library, master, pin) != "output" and nets}

    def output_nets(name):
        master, pins = instances[name]
        return [net for pin, nets in pins.items() if pin_role(library, master, pin) == "output"
                for net in nets]

    # Constants: the mode's ports, tie cells and gates that they decide
    constant = {}
    for setting in args.constant:
        port, value = setting.split("=")
        if port not in loads:
            print("note  %s drives nothing in this netlist" % port)
        constant[port] = int(value)
    work = [name for name in instances if not sequential(name)
            and (not inputs_of(name) or any(net in constant for net in inputs_of(name).values()))]
    while work:
        name = work.pop()
        master, pins = instances[name]
        functions = library[master][2]
        inputs = inputs_of(name)
        free = [pin for pin, net in inputs.items() if net not in constant]
        if len(free) > 6:
            continue
        for pin, function in functions.items():
            net = pins[pin][0]
            if net in constant:
                continue
            results = set()
            for index in range(1 << len(free)):
                values = {input_pin: constant[net_in] for input_pin, net_in in inputs.items()
                          if net_in in constant}
                values.update({input_pin: (index >> bit) & 1 for bit, input_pin in enumerate(free)})
                results.add(evaluate(function, values))
            if len(results) == 1:
                constant[net] = results.pop()
                work.extend(load for load, _, _ in loads.get(net, []) if not sequential(load))

    def transparent(name, through):
        """A gate that passes the input net through, or its inverse, whatever
        its other inputs, once the constants are applied"""
        if sequential(name):
            return False
        master, pins = instances[name]
        functions = library[master][2]
        if len(functions) != 1:
            return False
        function = list(functions.values())[0]
        inputs = inputs_of(name)
        path = [pin for pin, net in inputs.items() if net == through]
        free = [pin for pin, net in inputs.items() if net not in constant and net != through]
        if not path or through in constant or len(free) > 6:
            return False
        senses = set()
        for index in range(1 << len(free)):
            values = {pin: constant[net] for pin, net in inputs.items() if net in constant}
            values.update({pin: (index >> bit) & 1 for bit, pin in enumerate(free)})
            outputs = []
            for value in (0, 1):
                values.update({pin: value for pin in path})
                outputs.append(evaluate(function, values))
            if outputs[0] == outputs[1]:
                return False
            senses.add(outputs[1])
        return len(senses) == 1

    def sensitive(name, through):
        """The gate's output, or a register's next state, can follow the
        input net, given the constants"""
        master, pins = instances[name]
        functions = library[master][2]
        if sequential(name):
            functions = {"next": library[master][3]} if library[master][3] else {}
        inputs = inputs_of(name)
        if not functions:
            return True
        free = [pin for pin, net in inputs.items() if net not in constant and net != through]
        path = [pin for pin, net in inputs.items() if net == through]
        if len(free) > 8:
            return True
        for function in functions.values():
            for index in range(1 << len(free)):
                values = {pin: constant[net] for pin, net in inputs.items() if net in constant}
                values.update({pin: (index >> bit) & 1 for bit, pin in enumerate(free)})
                outputs = set()
                for value in (0, 1):
                    values.update({pin: value for pin in path})
                    outputs.add(evaluate(function, values))
                if len(outputs) == 2:
                    return True
        return False

    # Reset trees: back from every asynchronous pin through transparent
    # gates to the root, then forward again from the root
    reset_nets = {net for net, entries in loads.items() for _, _, role in entries
                  if role == "async" and net not in constant}
    roots = {}
    for net in reset_nets:
        root = net
        while root in driver and not sequential(driver[root][0]):
            gate = driver[root][0]
            free = [input_net for input_net in inputs_of(gate).values() if input_net not in constant]
            if len(free) != 1 or not transparent(gate, free[0]):
                break
            root = free[0]
        roots[root] = set()

    # Reset synchronizers: registers cleared by a reset whose data is a
    # constant or such a register's output; their outputs are copies of the
    # reset, asserted with it
    def tree_nets(root):
        found = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for name, pin, role in loads.get(net, []):
                if transparent(name, net):
                    stack.extend(output_nets(name))
        return found

    cleared = set()
    for root in roots:
        for net in tree_nets(root):
            for name, pin, role in loads.get(net, []):
                if role == "async" and sequential(name):
                    cleared.add(name)
    stages = set()
    changed = True
    while changed:
        changed = False
        for name in cleared - stages:
            data = inputs_of(name).get("D")
            if data is None:
                continue
            source = data
            while source in driver and len(inputs_of(driver[source][0])) == 1:
                through = list(inputs_of(driver[source][0]).values())[0]
                if not transparent(driver[source][0], through):
                    break
                source = through
            if source in constant or (source in driver and driver[source][0] in stages):
                stages.add(name)
                changed = True
    for name in stages:
        for net in output_nets(name):
            roots.setdefault(net, set())

    tree_of = {}
    for root in sorted(roots):
        roots[root] = tree_nets(root)
        for net in roots[root]:
            tree_of.setdefault(net, root)

    def only_registers_behind(name):
        """The output of a first stage reaches data pins of registers alone"""
        stack = list(output_nets(name))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin, role in loads.get(net, []):
                if transparent(load, net):
                    stack.extend(output_nets(load))
                elif not (sequential(load) and role == "data"):
                    return False
        return True

    passed = 0
    failed = 0
    found = []
    for root in sorted(roots):
        # Forward through logic from the root's tree, up to sequential inputs
        offenders = []
        firsts = []
        seen = set()
        stack = [(net, True) for net in roots[root]]
        while stack:
            net, direct = stack.pop()
            if (net, direct) in seen:
                continue
            seen.add((net, direct))
            for name, pin, role in loads.get(net, []):
                if role in ("clock", "async"):
                    continue
                if sequential(name):
                    if name in stages or not sensitive(name, net):
                        continue
                    stage = "%s/%s" % (name, pin)
                    if direct and pin == "D" and only_registers_behind(name):
                        firsts.append(stage)
                    else:
                        offenders.append(stage)
                    continue
                if not sensitive(name, net):
                    continue
                keeps = direct and transparent(name, net)
                for out in output_nets(name):
                    if out in constant or (out in tree_of and tree_of[out] != root):
                        continue
                    stack.append((out, keeps))
        kind = "port" if root not in driver else "%s/%s" % driver[root]
        if offenders:
            failed += 1
            offenders = sorted(set(offenders))
            found += offenders
            print("fail  reset %s (%s): %d data pins through logic or past a first stage: %s%s"
                  % (root, kind, len(offenders), ", ".join(offenders[:12]),
                     " ..." if len(offenders) > 12 else ""))
        else:
            passed += 1
            firsts = sorted(set(firsts))
            print("pass  reset %s (%s): %d synchronizer first stages%s"
                  % (root, kind, len(firsts), (": " + ", ".join(firsts)) if firsts else ""))

    missing = [name for name in args.expect if not any(name in entry for entry in found)]
    for name in missing:
        print("fail  expected failure not found: %s" % name)
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
