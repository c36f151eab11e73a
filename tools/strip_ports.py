#!/usr/bin/env python3
# ============================================================================
# strip_ports.py   Turns output ports of a netlist into inner wires
# ============================================================================
"""Usage: strip_ports.py NETLIST TOP PORT... > OUT

Copies a structural netlist with the named outputs of module TOP made into
wires, so that their drivers stay and the port is gone. Exits 1 if TOP or a
port is not found (seen with 'strip_ports.py net.v rhone_ldpc no_port').
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.stderr.write(__doc__)
        return 2
    netlist, top, ports = argv[1], argv[2], argv[3:]
    text = open(netlist).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.stderr.write("strip_ports.py: module %s not found\n" % top)
        return 1
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.stderr.write("strip_ports.py: port %s not in %s\n" % (port, top))
            return 1
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.stderr.write("strip_ports.py: no output declaration of %s\n" % port)
            return 1

    new_header = text[header.start():header.start(1)] + ", ".join(names) + text[header.end(1):header.end()]
    sys.stdout.write(text[:header.start()] + new_header + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
