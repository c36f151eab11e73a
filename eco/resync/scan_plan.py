#!/usr/bin/env python3
# ============================================================================
# scan_plan.py   Release 1.4 chain plan and report from release 1.3's
# ============================================================================
"""Usage: scan_plan.py --tcl BASE.tcl --report BASE.rpt --out-tcl OUT.tcl
                      --out-report OUT.rpt

The ECO stitches its three new registers into the chain that holds the
start synchronizer, right after its second stage, in the order below. The
plan gets them in that place, and the report counts them on that chain."""

import argparse
import re
import sys

AFTER = "u_bist.u_start_sync.q$_DFF_PP0_"
ADDED = ["u_bist.start_late$_DFF_PP0_", "u_bist.u_tap_sync.meta$_DFF_PP0_",
         "u_bist.u_tap_sync.q$_DFF_PP0_"]


def fail(message):
    sys.stderr.write("scan_plan.py: %s\n" % message)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-report", required=True)
    args = parser.parse_args()

    # Plan: one line a chain
    anchor = "{register {%s} {-}}" % AFTER
    inserted = anchor + "".join(" {register {%s} {-}}" % name for name in ADDED)
    lines = open(args.tcl).read().split("\n")
    chain = None
    for number, line in enumerate(lines):
        if anchor in line:
            if chain is not None or line.count(anchor) != 1:
                fail("%s is on more than one chain" % AFTER)
            match = re.match(r"\s*\{scan_in\[(\d+)\] ", line)
            if not match:
                fail("the chain of %s has no scan_in" % AFTER)
            chain = int(match.group(1))
            lines[number] = line.replace(anchor, inserted)
    if chain is None:
        fail("%s is on no chain of %s" % (AFTER, args.tcl))
    for name in ADDED:
        if sum(line.count("{%s}" % name) for line in lines) != 1:
            fail("%s is in the plan other than once" % name)
    open(args.out_tcl, "w").write("\n".join(lines))

    # Report: the chain's count, the total and the spread
    report = open(args.report).read().split("\n")
    summary = re.match(r"chains (\d+), registers (\d+), lengths (\d+) to (\d+) \(spread (\d+), limit (\d+)\)(.*)$",
                       report[0])
    if not summary:
        fail("first line of %s is not the chain summary" % args.report)
    header = next((index for index, line in enumerate(report) if line.startswith("chain ")), None)
    if header is None:
        fail("no chain table in %s" % args.report)
    lengths = {}
    for index in range(header + 1, len(report)):
        words = report[index].split()
        if not words or not words[0].isdigit():
            break
        length = int(words[1])
        if int(words[0]) == chain:
            length += len(ADDED)
            old = re.match(r"(\s*\d+\s+)(\d+)", report[index])
            report[index] = old.group(1) + ("%*d" % (len(old.group(2)), length)) + report[index][old.end():]
        lengths[int(words[0])] = length
    if chain not in lengths or len(lengths) != int(summary.group(1)):
        fail("the chain table of %s does not hold every chain" % args.report)
    shortest, longest = min(lengths.values()), max(lengths.values())
    report[0] = "chains %s, registers %d, lengths %d to %d (spread %d, limit %s)%s" % (
        summary.group(1), sum(lengths.values()), shortest, longest, longest - shortest,
        summary.group(6), summary.group(7))
    report.insert(1, "release 1.4: %s added to chain %d after %s; wire columns as stitched"
                  % (", ".join(ADDED), chain, AFTER))
    open(args.out_report, "w").write("\n".join(report))
    print(report[0])
    print(report[1])


if __name__ == "__main__":
    main()
