#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc_check.py   Stand-alone constraints against the mode's own
# ---------------------------------------------------------------------------
"""Usage: handoff_sdc_check.py --log CHECK.log --check STEM --reference STEM

Judges the timer's reading of a stand-alone constraint file alone on the
final layout (flow/handoff_sdc_check.tcl) against the mode's own files read
with the sign-off's helper (flow/handoff_sdc.tcl):

- reading the file gives no warning or error, such as an unknown command or
  a name that matches nothing;
- check_setup -verbose reports exactly what it reports for the mode's own
  files;
- the worst path of every path group, setup and hold, at the slow corner is
  the same, with the same slack, and the report holds no warning.

Any difference fails (exit 1), as does a missing report or marker.
Seen to fail: on a copy of the func mode's file with sym_last misspelled in
its budgets, where reading warns that the port is not found and
check_setup names sym_last as an input without a delay.
"""

import argparse
import re
import sys
from pathlib import Path

PROBLEM = re.compile(r"\[(WARNING|ERROR)|^(Error|Warning)\b|invalid command|not found", re.I)


def fail(message):
    sys.exit(f"handoff_sdc_check: {message}")


def text(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    return Path(path).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()
    faults = []

    # Reading
    lines = text(args.log).splitlines()
    try:
        begin = lines.index("handoff: read_sdc begins")
        end = lines.index("handoff: read_sdc ends")
    except ValueError:
        fail(f"{args.log}: the reading of the file is not in the log")
    faults += [f"reading: {line}" for line in lines[begin + 1:end] if PROBLEM.search(line)]

    # Setup check
    setup = text(args.check + ".setup").strip()
    reference = text(args.reference + ".setup").strip()
    if setup != reference:
        faults.append(f"check_setup differs:\n--- mode's own files\n{reference}\n--- stand-alone\n{setup}")

    # Worst paths at the slow corner
    own = text(args.check + ".checks")
    reference = text(args.reference + ".checks")
    faults += [f"report: {line}" for line in own.splitlines() if PROBLEM.search(line)]
    if not own.strip():
        faults.append("the report of the worst paths is empty")
    elif own != reference:
        faults.append(f"worst paths differ:\n--- mode's own files\n{reference}\n--- stand-alone\n{own}")

    if faults:
        print("\n".join(faults))
        sys.exit(1)
    summary = " ".join(setup.split()) or "clean"
    print(f"stand-alone constraints agree: {len(own.splitlines())} report lines, check_setup: {summary}")


if __name__ == "__main__":
    main()
