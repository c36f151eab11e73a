#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_metal.py   Width, spacing and density of TopMetal1 and TopMetal2
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from contextlib import redirect_stdout
from io import StringIO
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan as floorplan  # noqa: E402
import check_layout  # noqa: E402

LAYERS = {"TopMetal1": ("TM1", 126), "TopMetal2": ("TM2", 134)}
DRAWING, FILLER, SLIT = 0, 22, 24
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)

# Widths and spaces are measured up to this, and larger ones print as ">50".
PROBE = 50.0

DENSITY_RULES = ("TM1.c", "TM1.d", "TM2.c", "TM2.d")
DECK_SECTIONS = ("IHP-SG13G2 DRC RULE DECK", "FILE SETUP", "SWITCHES", "LAYERS DEFINITIONS",
                 "UTILS", "COMMON DERIVATIONS", "DENSITY RUNSET", "TopMetal1", "TopMetal2",
                 "Density Report", "END")
DECK_LAYERS = {"topmetal1_drw", "topmetal1_filler", "topmetal1_slit", "topmetal2_drw",
               "topmetal2_filler", "topmetal2_slit", "prboundary_drw", "edgeseal_bound"}

results = []


def stop(message):
    print(f"top_metal: {message}", file=sys.stderr)
    sys.exit(2)


def judge(name, passed, message):
    results.append(name)
    if not passed:
        floorplan.fail(message)


def finish(start):
    for message in floorplan.failures:
        print(f"FAIL {message}")
    failed = len(floorplan.failures)
    print(f"top_metal: {time.monotonic() - start:.1f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

def kit_drc():
    root = os.environ.get("PDK_ROOT")
    if not root:
        stop("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
    if not (path / "rule_decks" / "density.drc").is_file():
        stop(f"no density deck under {path}")
    return path


def rule_files():
    drc = kit_drc()
    default = drc / "rule_decks" / "sg13g2_tech_default.json"
    tech = (drc / ".." / ".." / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json").resolve()
    return default, tech


def kit_rules():
    """Rule values as the kit's decks take them: the process file over the defaults."""
    default, tech = rule_files()
    rules = {}
    for path in (default, tech):
        if not path.is_file():
            stop(f"missing rule file {path}")
        rules.update(json.loads(path.read_text())["drc_rules"])
    return rules


def rule(rules, name):
    key = name.replace(".", "_")
    if key not in rules:
        stop(f"the kit's rule files have no {name}")
    return float(rules[key])


def lef_density(path):
    """Density limits and window of each top metal in the technology LEF."""
    text = Path(path).read_text()
    limits = {}
    for layer in LAYERS:
        body = re.search(rf"^LAYER\s+{layer}\b(.*?)^END\s+{layer}\b", text, re.S | re.M)
        if body is None:
            stop(f"no {layer} in {path}")
        fields = {}
        for key, statement, count in (("min", "MINIMUMDENSITY", 1), ("max", "MAXIMUMDENSITY", 1),
                                      ("window", "DENSITYCHECKWINDOW", 2), ("step", "DENSITYCHECKSTEP", 1)):
            match = re.search(statement + r"\s+(\S+)" * count + r"\s*;", body.group(1))
            if match is None:
                stop(f"{layer} in {path} states no {statement}")
            fields[key] = [float(value) for value in match.groups()]
        limits[layer] = {"min": fields["min"][0] / 100, "max": fields["max"][0] / 100,
                         "window": fields["window"], "step": fields["step"][0]}
    return limits


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_top_metals(path, every_layer=False):
    """Drawing, filler and slit shapes of both top metals, flattened, and the
    chip area as the kit's density deck takes it. The layout's extent counts
    every layer, so the chip area needs them all read."""
    if not Path(path).is_file():
        stop(f"missing layout {path}")
    wanted = [(number, kind) for _, number in LAYERS.values() for kind in (DRAWING, FILLER, SLIT)]
    wanted += [PR_BOUNDARY, SEAL_BOUNDARY]
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, (number, kind) in enumerate(wanted):
        options.layer_map.map(db.LayerInfo(number, kind), index, db.LayerInfo(number, kind))
    options.create_other_layers = every_layer
    # Shapes with properties would merge only with their own kind.
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]

    def region(number, kind):
        index = layout.find_layer(db.LayerInfo(number, kind))
        shapes = db.Region()
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
        shapes.merge()
        return shapes

    layers = {}
    for layer, (_, number) in LAYERS.items():
        layers[layer] = {kind: region(number, kind) for kind in (DRAWING, FILLER, SLIT)}
        if layers[layer][DRAWING].is_empty():
            stop(f"no {layer} shapes ({number}/{DRAWING}) in {path}")

    # prBoundary first, then the seal ring's boundary, then the extent
    chip = region(*PR_BOUNDARY)
    source = "prBoundary"
    if chip.is_empty():
        chip = region(*SEAL_BOUNDARY)
        source = "EdgeSeal boundary"
    if chip.is_empty():
        chip = db.Region(top.bbox())
        source = "layout extent"
    return layout, top, layers, chip, source


# ---------------------------------------------------------------------------
# Width and spacing
# ---------------------------------------------------------------------------

def widest(region, dbu):
    """Side of the largest square that fits inside a shape, in um. Doubled
    coordinates let one shrink step tell odd and even widths apart."""
    doubled = region.transformed(db.ICplxTrans(2.0))
    low, high = 0, 1
    while not doubled.sized(-high).is_empty():
        low, high = high, 2 * high
    while high - low > 1:
        middle = (low + high) // 2
        if doubled.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    return (low + 1) * dbu


def smallest(pairs, dbu):
    distances = [pair.distance() for pair in pairs.each()]
    return min(distances) * dbu if distances else None


def shown(value):
    return f"{value:.2f}" if value is not None else f">{PROBE:.0f}"


def topmetal2_bR(path, settings, rules):
    """The project's own TM2.bR check, held to the kit's values."""
    wide, run, space = rule(rules, "TM2.bR_w"), rule(rules, "TM2.bR_cr"), rule(rules, "TM2.bR")
    judge("TM2.bR values", (check_layout.TM2_WIDE, check_layout.TM2_RUN) == (wide, run),
          f"the project's TM2.bR check takes lines over {check_layout.TM2_WIDE} um and runs over "
          f"{check_layout.TM2_RUN} um, the kit {wide} and {run}")
    before = len(floorplan.failures)
    captured = StringIO()
    args = argparse.Namespace(gds=str(path), def_file=None, lef=None, settings=settings)
    try:
        with redirect_stdout(captured):
            check_layout.check_topmetal2(args)
    except SystemExit as error:
        print(captured.getvalue(), end="")
        stop(f"the TM2.bR check stopped: {error}")
    print(captured.getvalue(), end="")
    match = re.search(r"^topmetal2: (\d+) places closer than (\S+) um", captured.getvalue(), re.M)
    if match is None:
        stop("no marker count in the TM2.bR check's output")
    markers, project_space = int(match.group(1)), float(match.group(2))
    judge("TM2.bR space", project_space >= space,
          f"the project's TM2.bR check takes {project_space} um, the kit {space} um")
    added = floorplan.failures[before:]
    del floorplan.failures[before:]
    judge("TM2.bR", markers == 0 and not added,
          f"TM2.bR: {markers} markers" + "".join(f"; {message}" for message in added[:3]))
    return markers


def check(args):
    start = time.monotonic()
    rules = kit_rules()
    layout, _, layers, _, _ = read_top_metals(args.gds)
    dbu = layout.dbu
    slit_width = rule(rules, "Slt.c")
    probe = round(PROBE / dbu)

    rows = []
    for layer, (short, _) in LAYERS.items():
        shapes = layers[layer][DRAWING]
        min_width, min_space = rule(rules, f"{short}.a"), rule(rules, f"{short}.b")
        broadest = widest(shapes, dbu)
        narrowest = smallest(shapes.width_check(probe), dbu)
        closest = smallest(shapes.space_check(probe), dbu)
        rows.append((layer, shapes.count(), broadest, slit_width, narrowest, short + ".a", min_width,
                     closest, short + ".b", min_space))

        # Wider than Slt.c where a square a grid step over it fits inside
        over = shapes.sized(-round(slit_width / 2 / dbu))
        judge(f"{short} widest", over.is_empty(),
              f"{layer} wider than {slit_width:.1f} um (Slt.c), widest {broadest:.3f} um, "
              f"at {over.bbox().to_dtype(dbu)} after a {slit_width / 2:.1f} um shrink")
        too_narrow = shapes.width_check(round(min_width / dbu))
        judge(f"{short}.a", too_narrow.is_empty(),
              f"{layer} narrower than {min_width} um ({short}.a) in {too_narrow.count()} places, "
              f"such as {next(too_narrow.each()).bbox().to_dtype(dbu) if too_narrow.count() else ''}")
        too_close = shapes.space_check(round(min_space / dbu))
        judge(f"{short}.b", too_close.is_empty(),
              f"{layer} closer than {min_space} um ({short}.b) in {too_close.count()} places, "
              f"such as {next(too_close.each()).bbox().to_dtype(dbu) if too_close.count() else ''}")

    markers = topmetal2_bR(args.gds, args.settings, rules)

    print(f"top metals of {args.gds}, merged drawing shapes of all nets, in um")
    print(f"{'layer':<11}{'shapes':>7}{'widest':>9}{'Slt.c':>7}{'min width':>11}{'rule':>12}"
          f"{'min space':>11}{'rule':>12}{'TM2.bR markers':>16}")
    for layer, count, broadest, limit, narrowest, a_name, a_value, closest, b_name, b_value in rows:
        tail = f"{markers:>16}" if layer == "TopMetal2" else f"{'-':>16}"
        a_rule, b_rule = f"{a_name} {a_value:.2f}", f"{b_name} {b_value:.2f}"
        print(f"{layer:<11}{count:>7}{broadest:>9.2f}{limit:>7.1f}{shown(narrowest):>11}{a_rule:>12}"
              f"{shown(closest):>11}{b_rule:>12}{tail}")
    print(f"TM2.bR: {rule(rules, 'TM2.bR'):.1f} um between TopMetal2 lines wider than "
          f"{rule(rules, 'TM2.bR_w'):.1f} um that run side by side over {rule(rules, 'TM2.bR_cr'):.0f} um")
    finish(start)


# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

def add_box(args):
    """Copy of the layout with one box added on a layer of the top cell,
    centred on the line of that layer nearest the die centre."""
    width, length = args.size
    number, kind = args.layer
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(db.LayerInfo(number, kind))
    if index is None:
        stop(f"no layer {number}/{kind} in {args.gds}")
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    die = top.dbbox()
    centre = die.center()
    probe = db.DBox(centre.x, die.bottom, centre.x + layout.dbu, die.top)
    lines = [box for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in
                             shapes.interacting(db.Region(probe.to_itype(layout.dbu))).each())
             if box.height() < box.width()]
    if not lines:
        stop(f"no east-west line on {number}/{kind} crosses the die centre")
    line = min(lines, key=lambda box: abs(box.center().y - centre.y))
    y = line.center().y
    box = db.DBox(centre.x - length / 2, y - width / 2, centre.x + length / 2, y + width / 2)
    top.shapes(index).insert(box)
    layout.write(args.out)
    print(f"added {width:g} x {length:g} um on {number}/{kind} at {box} um, over the line at {line} um")


# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

ASSIGNMENT = re.compile(r"^\s*(\w+)\s*=[^=]")
LAYER_READ = re.compile(r"^(\w+) = get_polygons\(")


def names_in(line):
    """Variables named on a line, leaving out method names."""
    return set(re.findall(r"(?<![\w.])([A-Za-z_]\w*)", line))


def deck_copy(source):
    """The kit's density deck cut down to its TopMetal1 and TopMetal2 rules.
    Whole sections are kept or dropped by their titles. A line of a kept
    section goes where it names a layer that is not read or a value that
    only dropped lines set."""
    text = source.read_text()
    banner = re.compile(r"^#=+\n#\s*-+ (.+?) -+\n#=+\n", re.M)
    marks = list(banner.finditer(text))
    titles = [mark.group(1).strip() for mark in marks]
    missing = [title for title in DECK_SECTIONS if title not in titles]
    if missing:
        stop(f"{source} has no section {', '.join(missing)}")

    dropped = set()
    sections = []
    for mark, end in zip(marks, marks[1:] + [None]):
        body = text[mark.start():end.start() if end else len(text)]
        if mark.group(1).strip() in DECK_SECTIONS:
            sections.append(body.splitlines(keepends=True))
        else:
            dropped |= {match.group(1) for line in body.splitlines() if (match := ASSIGNMENT.match(line))}
    for lines in sections:
        for line in lines:
            read = LAYER_READ.match(line)
            if read and read.group(1) not in DECK_LAYERS:
                dropped.add(read.group(1))

    # Names that a surviving line sets, such as count, stay defined.
    defined = set()
    for lines in sections:
        for line in lines:
            assigned = ASSIGNMENT.match(line)
            if assigned and not LAYER_READ.match(line) and not (names_in(line.split("=", 1)[1]) & dropped):
                defined.add(assigned.group(1))
    dropped -= defined

    kept = [text[:marks[0].start()]]
    for lines in sections:
        for line in lines:
            read = LAYER_READ.match(line)
            if (read and read.group(1) not in DECK_LAYERS) or names_in(line) & dropped:
                assigned = ASSIGNMENT.match(line)
                if assigned and assigned.group(1) not in defined:
                    dropped.add(assigned.group(1))
                continue
            kept.append(line)
    deck = "".join(kept)
    for name in DENSITY_RULES:
        if f"'{name}'" not in deck:
            stop(f"rule {name} is not in the cut-down deck")
    return deck


def run_deck(args, work):
    drc = kit_drc()
    deck = work / "density_top_metal.drc"
    deck.write_text(f"# Generated by grid/top_metal.py from {drc / 'rule_decks' / 'density.drc'}\n"
                    f"# with its TopMetal1 and TopMetal2 rules only. Not for editing.\n"
                    + deck_copy(drc / "rule_decks" / "density.drc"))
    # The deck takes a relative report path from the layout's folder.
    report, log = (work / "density.lyrdb").resolve(), (work / "density.log").resolve()
    for path in (report, log):
        path.unlink(missing_ok=True)
    default, tech = rule_files()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}",
               "-rd", f"drc_json_default={default}", "-rd", f"drc_json={tech}",
               "-rd", "precheck_drc=false", "-rd", "density_sanity=false"]
    print(" ".join(command))
    started = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"the density deck took over {args.timeout} s")
    (work / "density.out").write_text(run.stdout)
    # KLayout exits with 0 where the report cannot be written.
    if run.returncode != 0 or re.search(r"^ERROR", run.stdout, re.M):
        print(run.stdout[-3000:])
        stop(f"the density deck exited with {run.returncode}")
    print(f"density deck: {time.monotonic() - started:.1f} s, report {report}")

    # The deck logs every rule that it runs and each layer's coverage
    logged = log.read_text() if log.is_file() else ""
    for name in DENSITY_RULES:
        if f"Executing rule {name}" not in logged:
            stop(f"the deck's log shows no run of {name}")
    coverage = {}
    for layer in LAYERS:
        match = re.search(rf"{layer}\s+Density % =\s*(\S+)%", logged)
        if match is None:
            stop(f"no {layer} density in {log}")
        coverage[layer] = float(match.group(1)) / 100

    if not report.is_file():
        stop(f"the density deck wrote no report {report}")
    database = rdb.ReportDatabase("density")
    try:
        database.load(str(report))
    except RuntimeError as error:
        stop(f"cannot read {report}: {error}")
    markers = {}
    for category in database.each_category():
        items = list(database.each_item_per_category(category.rdb_id()))
        if items:
            text = " ".join(value.string() for value in items[0].each_value() if value.is_string())
            ratio = re.search(r"ratio_percent\s*:\s*(\S+)", text)
            markers[category.name()] = (len(items), f"{ratio.group(1)}%" if ratio else "no ratio given")
    return coverage, markers


def windows(box, size, step):
    """Window origins along one axis, with a last window flush with the far
    edge where the step does not land on it."""
    origins = []
    position = box[0]
    while position + size <= box[1] + 1e-9:
        origins.append(position)
        position += step
    if not origins or origins[-1] + size < box[1] - 1e-9:
        origins.append(max(box[1] - size, box[0]))
    return origins


def density(args):
    start = time.monotonic()
    rules = kit_rules()
    limits = lef_density(args.lef)
    if not Path(args.gds).is_file():
        stop(f"missing layout {args.gds}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    kit_coverage, markers = run_deck(args, work)

    layout, _, layers, chip, source = read_top_metals(args.gds, every_layer=True)
    dbu = layout.dbu
    chip_area = chip.area()
    bounds = chip.bbox().to_dtype(dbu)
    print(f"chip: {bounds} um from the {source}, {chip_area * dbu * dbu:.1f} um2")

    others = sorted(name for name in markers if name not in DENSITY_RULES)
    judge("other markers", not others, f"markers of {', '.join(others)} from the kit's deck")

    rows = []
    for layer, (short, _) in LAYERS.items():
        metal = (layers[layer][DRAWING] + layers[layer][FILLER]).merged() - layers[layer][SLIT]
        metal &= chip
        coverage = metal.area() / chip_area
        low, high = rule(rules, f"{short}.c"), rule(rules, f"{short}.d")
        judge(f"{short} coverage", abs(coverage - kit_coverage[layer]) < 1e-4,
              f"{layer}: {100 * coverage:.3f}% measured, {100 * kit_coverage[layer]:.2f}% by the kit's deck")
        for name in (f"{short}.c", f"{short}.d"):
            count, ratio = markers.get(name, (0, ""))
            judge(name, count == 0, f"{layer}: {count} {name} marker(s) from the kit's deck, at {ratio}")

        window = limits[layer]["window"]
        step = limits[layer]["step"]
        columns = windows((bounds.left, bounds.right), window[0], step)
        rows_y = windows((bounds.bottom, bounds.top), window[1], step)
        figures = []
        for x in columns:
            for y in rows_y:
                frame = db.Region(db.DBox(x, y, x + window[0], y + window[1]).to_itype(dbu)) & chip
                figures.append(((metal & frame).area() / frame.area(), x, y))
        lowest, highest = min(figures), max(figures)
        under = [figure for figure in figures if figure[0] < limits[layer]["min"]]
        over = [figure for figure in figures if figure[0] > limits[layer]["max"]]
        judge(f"{short} window minimum", not under,
              f"{layer}: {len(under)} of {len(figures)} windows under {100 * limits[layer]['min']:.0f}%, "
              f"lowest {100 * lowest[0]:.2f}% at ({lowest[1]:.1f}, {lowest[2]:.1f})")
        judge(f"{short} window maximum", not over,
              f"{layer}: {len(over)} of {len(figures)} windows over {100 * limits[layer]['max']:.0f}%, "
              f"highest {100 * highest[0]:.2f}% at ({highest[1]:.1f}, {highest[2]:.1f})")
        rows.append((layer, coverage, kit_coverage[layer], short, low, high, len(figures), len(columns),
                     len(rows_y), lowest, highest, len(under), len(over), limits[layer]))

    print(f"coverage of {args.gds}, drawing and filler less slits")
    print(f"{'layer':<11}{'global':>8}{'kit deck':>10}{'limits (c, d)':>18}{'windows':>13}"
          f"{'lowest':>9}{'window at':>19}{'highest':>9}{'window at':>19}{'window limits':>15}{'under':>7}{'over':>6}")
    for (layer, coverage, kit, short, low, high, count, across, up, lowest, highest, under, over,
         limit) in rows:
        rule_range = f"{100 * low:.0f}% to {100 * high:.0f}%"
        window_range = f"{100 * limit['min']:.0f}% to {100 * limit['max']:.0f}%"
        grid = f"{count} ({across}x{up})"
        low_place = f"({lowest[1]:.1f}, {lowest[2]:.1f})"
        high_place = f"({highest[1]:.1f}, {highest[2]:.1f})"
        print(f"{layer:<11}{100 * coverage:>7.2f}%{100 * kit:>9.2f}%{rule_range:>18}{grid:>13}"
              f"{100 * lowest[0]:>8.2f}%{low_place:>19}{100 * highest[0]:>8.2f}%{high_place:>19}"
              f"{window_range:>15}{under:>7}{over:>6}")
    window = rows[0][-1]
    print(f"windows: {window['window'][0]:.0f} x {window['window'][1]:.0f} um at a "
          f"{window['step']:.0f} um step, from {args.lef}")
    for name, (count, ratio) in sorted(markers.items()):
        print(f"kit deck: {count} {name} marker(s), at {ratio}")
    finish(start)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def layer_pair(text):
    number, _, kind = text.partition("/")
    return int(number), int(kind or 0)


def size_pair(text):
    width, _, length = text.partition("x")
    return float(width), float(length)


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)

    width = checks.add_parser("check")
    width.add_argument("--gds", required=True)
    width.add_argument("--settings", default="flow/floorplan.toml")

    bad = checks.add_parser("add-box")
    bad.add_argument("--gds", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--layer", type=layer_pair, default=(134, 0))
    bad.add_argument("--size", type=size_pair, default=(31.0, 100.0), help="WIDTHxLENGTH in um")

    cover = checks.add_parser("density")
    cover.add_argument("--gds", required=True)
    cover.add_argument("--lef", required=True)
    cover.add_argument("--work", required=True)
    cover.add_argument("--threads", type=int, default=4)
    cover.add_argument("--timeout", type=int, default=1800)

    args = parser.parse_args()
    {"check": check, "add-box": add_box, "density": density}[args.check](args)


if __name__ == "__main__":
    main()
