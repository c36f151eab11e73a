#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py   Workload power and drop share by corner
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from router_session import SessionFailed, run_all  # noqa: E402
from rst_table import banner, paragraph, table  # noqa: E402

SCRIPT = HERE / "corner_power.tcl"
CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
RAILS = ("VDD", "VSS")
SCALE = 1.25

# Metal resistance against the 300 K at which the kit states it. At the slow
# corner's 125 C it takes TopMetal2's TC1 of 3,800 ppm/K, the highest of the
# layers; the cold fast corner is given no credit.
TC1 = 3800e-6
METAL = {"slow": 1 + TC1 * (398.15 - 300.0), "typical": 1.0, "fast": 1.0}
AGREEMENT = 0.01
ANNOTATED = 0.95
PORT_COMMANDS = ("set_driving_cell", "set_load", "set_input_transition")


class Failed(Exception):
    """A finding that fails the table."""


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def port_lines(paths, out):
    """The drivers and loads of the constraints, in a file of their own."""
    kept = []
    for path in paths:
        pending = ""
        for line in Path(path).read_text().splitlines():
            line = pending + line
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            if line.strip().startswith(PORT_COMMANDS):
                kept.append(line.strip())
    if not any(line.startswith("set_driving_cell") for line in kept) or \
            not any(line.startswith("set_load") for line in kept):
        raise Failed("the constraints set no driving cell or no load")
    out.write_text("\n".join(kept) + "\n")
    return out


def nominal_voltage(liberty):
    text = Path(liberty).read_text(errors="replace")[:200000]
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", text)
    if not match:
        raise Failed(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def read_report(path):
    found = {"liberty": [], "groups": {}, "pins": None, "unset": None, "end": False}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or found["end"]:
            raise Failed(f"{path}: unread line '{line}'")
        try:
            if words[0] == "liberty" and len(words) == 2:
                found["liberty"].append(words[1])
            elif words[0] == "pins" and len(words) == 4 and words[2] == "unset":
                found["pins"], found["unset"] = int(words[1]), int(words[3])
            elif words[0] == "group" and len(words) == 6:
                found["groups"][words[1]] = [float(value) for value in words[2:]]
            elif words == ["end"]:
                found["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise Failed(f"{path}: unread line '{line}'")
    if not found["end"] or "Total" not in found["groups"] or found["pins"] is None:
        raise Failed(f"{path}: the report lacks its total, its pin count or its end line")
    return found


def signoff_figures(folder):
    """The sign-off's power, its corner and each rail's drop in % of the supply."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Failed(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    power = report.get("figures", {}).get("power_mw")
    items = {item["name"]: item for item in checks.get("power", {}).get("items", [])}
    total = items.get("total", {})
    corner = re.search(r"corner (\S+)$", total.get("text", ""))
    if power is None or not corner or total.get("status") != "pass":
        raise Failed(f"{path}: the power check gave no passing total with its corner")
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        rail = item["name"].removeprefix("drop/")
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        if rail in RAILS and value and item.get("status") == "pass":
            drops[rail] = float(value.group(1))
    if set(drops) != set(RAILS):
        raise Failed(f"{path}: the ir check gave no passing drop for {sorted(set(RAILS) - set(drops))}")
    named = {name: corner for corner, name in SIGNOFF_CORNER.items()}
    if corner.group(1) not in named:
        raise Failed(f"{path}: the power corner {corner.group(1)} is none of {sorted(named)}")
    return {"power_mw": float(power), "corner": named[corner.group(1)], "drops": drops,
            "verdict": report.get("verdict"), "not_run": report.get("not_run")}


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------


def write_tables(path, corners, signoff, limit, run, feeds):
    measured = signoff["corner"]
    base = corners[measured]
    base_current = base["watts"] / base["volts"]
    lines = banner("scripts/power_table.py") + paragraph(
             f"The power below is OpenROAD's report on the final layout of {run}, with the "
             f"sign-off's workload activity, the corner's Liberty and extracted wires, and "
             f"the ports' drivers and loads, as the sign-off measures it. At the {measured} corner the sign-off measured "
             f"{signoff['power_mw']:.1f} mW, and this report gives "
             f"{base['watts'] * 1e3:.1f} mW.")
    rows = []
    for name, corner in corners.items():
        groups = corner["groups"]
        rows.append([name, f"{corner['volts']:.2f}", f"{corner['watts'] * 1e3:.1f}",
                     f"{groups['Macro'][3] * 1e3:.1f}" if "Macro" in groups else "0.0",
                     f"{groups['Total'][2] * 1e3:.2f}",
                     f"{SCALE * corner['watts'] * 1e3:.1f}",
                     f"{SCALE * corner['watts'] / corner['volts'] * 1e3:.0f}"])
    lines += table(["Corner", "Supply (V)", "Power (mW)", "Macros (mW)", "Leakage (mW)",
                    f"x{SCALE:g} (mW)", f"x{SCALE:g} current (mA)"], rows)
    lines += [""] + paragraph(f"Each rail's static drop at {SCALE:g} times the workload's power is given in the "
              f"following table, in mV and in % of the corner's supply, with what is left of the "
              f"{limit:g}% limit for the chip's grid up to the taps. The {measured} figures are the "
              f"sign-off's measurement scaled by {SCALE:g}. The others are also scaled by the ratio "
              f"of the corner's current and by the metal's resistance at the corner's temperature "
              f"against the kit's figure at 300 K: {METAL['slow']:.2f} at the slow corner (125 C, "
              f"with a TC1 of {TC1 * 1e6:,.0f} ppm/K, the highest of the layers), and 1.00 at the fast "
              f"corner, where the cold metal is given no credit.")
    rows = []
    for name, corner in corners.items():
        ratio = (corner["watts"] / corner["volts"]) / base_current
        for rail in RAILS:
            millivolts = signoff["drops"][rail] / 100 * base["volts"] * 1e3 * ratio * SCALE * METAL[name]
            share = millivolts / (corner["volts"] * 1e3) * 100
            left = limit - share
            rows.append([name, rail, f"{METAL[name]:.2f}", f"{millivolts:.1f}", f"{share:.2f}",
                         f"{left:.2f} ({left / 100 * corner['volts'] * 1e3:.1f} mV)"])
    lines += table(["Corner", "Rail", "Metal", "Block drop (mV)", "Block drop (%)", "Left for the chip (%)"],
                   rows)
    if feeds:
        lines += [""] + paragraph(f"The current into each tap at the workload's power at the {measured} corner, "
                  f"from the sign-off's drop network solved again (make drop-shares), and at "
                  f"{SCALE:g} times, is given in the following table.")
        rows = [[rail, edge, f"{x:.2f}", f"{amps * 1e3:.1f}", f"{amps * SCALE * 1e3:.1f}"]
                for rail, edge, x, amps in feeds]
        lines += table(["Rail", "Edge", "x (um)", "Current (mA)", f"x{SCALE:g} (mA)"], rows)
    Path(path).write_text("\n".join(lines) + "\n")


def tap_currents(folder, middle):
    """Current into each feed point, from the drop split's reports"""
    feeds = []
    for rail in RAILS:
        path = Path(folder) / f"{rail}.share"
        found = re.findall(r"^  \(\s*([\d.]+),\s*([\d.]+)\)\s+([\d.]+)$", path.read_text(), re.M)
        if len(found) != 6:
            raise Failed(f"{path}: {len(found)} feed points, not 6")
        for x, y, milliamps in found:
            edge = "south" if float(y) < middle else "north"
            feeds.append((rail, edge, float(x), float(milliamps) / 1e3))
    order = {"south": 0, "north": 1}
    return sorted(feeds, key=lambda feed: (order[feed[1]], feed[0], feed[2]))


def corner_files(pairs):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise Failed(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not '{pair}'")
        files[corner] = Path(path).resolve()
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this build")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--shares", help="the drop split's folder of the final layout")
    parser.add_argument("--die-height", type=float, default=2914.38)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        spef = corner_files(args.spef)
        activity = Path(args.signoff).resolve() / "activity" / "activity.tcl"
        for path in [Path(args.def_file), activity, *spef.values()]:
            if not path.is_file():
                raise Failed(f"no file {path}")
        signoff = signoff_figures(args.signoff)
        # The limit at the workload's own power is the 1.25 times limit over 1.25.
        limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"] * SCALE
        if signoff["corner"] not in spef:
            raise Failed(f"the sign-off measured power at {signoff['corner']}, which has no SPEF here")
        ports = port_lines(args.ports, work / "ports.sdc")
        sessions = {}
        for corner, parasitics in spef.items():
            folder = work / corner
            folder.mkdir(exist_ok=True)
            sessions[corner] = ({"POWER_CORNER": corner, "POWER_DEF": Path(args.def_file).resolve(),
                                 "POWER_SPEF": parasitics, "POWER_PORTS": ports,
                                 "POWER_ACTIVITY": activity, "POWER_WORK": folder,
                                 "POWER_REPORT": folder / "power.rpt"},
                                folder / "power.log", folder / "power.rpt")
        reports = run_all(args.tool, SCRIPT, sessions, args.parallel)
        corners = {}
        for corner in CORNERS:
            if corner not in reports:
                continue
            found = read_report(reports[corner])
            if found["pins"] == 0 or 1 - found["unset"] / found["pins"] < ANNOTATED:
                raise Failed(f"{corner}: {found['unset']} of {found['pins']} pins took no activity")
            cells = next(path for path in found["liberty"] if "sg13g2_stdcell" in path)
            corners[corner] = {"watts": found["groups"]["Total"][3], "groups": found["groups"],
                               "volts": nominal_voltage(cells)}
        ours = corners[signoff["corner"]]["watts"] * 1e3
        if abs(ours - signoff["power_mw"]) > AGREEMENT * signoff["power_mw"]:
            raise Failed(f"at {signoff['corner']} this report gives {ours:.1f} mW and the sign-off "
                         f"{signoff['power_mw']:.1f} mW, more than {AGREEMENT:.0%} apart")
        feeds = tap_currents(args.shares, args.die_height / 2) if args.shares else []
        write_tables(args.out, corners, signoff, limit, args.run, feeds)
    except (Failed, SessionFailed, OSError, json.JSONDecodeError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_table: {error}")
        return 1
    for name, corner in corners.items():
        print(f"power_table: {name}: {corner['watts'] * 1e3:.1f} mW at {corner['volts']:.2f} V")
    print(f"power_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
