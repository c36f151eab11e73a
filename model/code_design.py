#!/usr/bin/env python3
# ============================================================================
# code_design.py   Search for the two base matrices
# ============================================================================

import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldpc

Z = ldpc.Z
SEED = 20261224
OUTPUT = Path(__file__).resolve().parent / "code_tables.py"

# ----------------------------------------------------------------------------
# Code parameters
# ----------------------------------------------------------------------------
# Layer order: even block rows, then odd ones, with the last block row moved
# away from the first because both hold the weight-3 parity column.

DESIGNS = {
    "r12": dict(
        block_rows=24,
        info_columns=24,
        middle=12,
        weight3_shift=1,
        order=list(range(0, 24, 2)) + [1, 3, 5, 7, 9, 11, 23, 13, 15, 17, 19, 21],
        layer_size=8,
        spacing=3,
        low_degree_columns=[23],
        degree=6,
    ),
    "r34": dict(
        block_rows=12,
        info_columns=36,
        middle=6,
        weight3_shift=1,
        order=list(range(0, 12, 2)) + [1, 3, 11, 5, 7, 9],
        layer_size=16,
        spacing=2,
        low_degree_columns=list(range(23, 36)),
        degree=5,
    ),
}


# ----------------------------------------------------------------------------
# Parity part
# ----------------------------------------------------------------------------

def parity_entries(design):
    rows = design["block_rows"]
    base = design["info_columns"]
    entries = {row: [] for row in range(rows)}
    s = design["weight3_shift"]
    entries[0].append((base, s))
    entries[design["middle"]].append((base, 0))
    entries[rows - 1].append((base, s))
    for k in range(1, rows):
        entries[k - 1].append((base + k, 0))
        entries[k].append((base + k, 0))
    return entries


# ----------------------------------------------------------------------------
# Information part positions
# ----------------------------------------------------------------------------

def cyclic_distance(a, b, n):
    d = abs(a - b) % n
    return min(d, n - d)


def spaced(positions, n, spacing):
    ordered = sorted(positions)
    return all(cyclic_distance(a, b, n) >= spacing
               for i, a in enumerate(ordered) for b in ordered[i + 1:])


def random_spaced(rng, degree, n, spacing):
    while True:
        chosen = sorted(rng.sample(range(n), degree))
        if spaced(chosen, n, spacing):
            return chosen


def place_information(design, rng):
    n = design["block_rows"]
    order = design["order"]
    spacing = design["spacing"]
    parity = parity_entries(design)
    target = [design["layer_size"] - len(parity[order[p]]) for p in range(n)]
    degrees = [design["degree"] - (col in design["low_degree_columns"]) for col in range(design["info_columns"])]
    assert sum(degrees) == sum(target)

    columns = [random_spaced(rng, d, n, spacing) for d in degrees]
    load = [0] * n
    for positions in columns:
        for p in positions:
            load[p] += 1
    overlap = np.zeros((n, n), dtype=int)
    for positions in columns:
        for a in positions:
            for b in positions:
                if a != b:
                    overlap[a, b] += 1

    weight = 0.05
    temperature = 2.0
    for step in range(200000):
        if step % 2:
            col = rng.randrange(len(columns))
            positions = columns[col]
            which = rng.randrange(len(positions))
            new = rng.randrange(n)
        else:
            over = [p for p in range(n) if load[p] > target[p]]
            under = [p for p in range(n) if load[p] < target[p]]
            if not over:
                continue
            source = rng.choice(over)
            col = rng.choice([c for c, positions in enumerate(columns) if source in positions])
            positions = columns[col]
            which = positions.index(source)
            new = rng.choice(under)
        old = positions[which]
        rest = positions[:which] + positions[which + 1:]
        if new in positions or not spaced(rest + [new], n, spacing):
            continue
        delta_load = ((load[old] - 1 - target[old]) ** 2 - (load[old] - target[old]) ** 2
                      + (load[new] + 1 - target[new]) ** 2 - (load[new] - target[new]) ** 2)
        delta_overlap = 0
        for other in rest:
            delta_overlap += (overlap[new, other] + 1) ** 2 - overlap[new, other] ** 2
            delta_overlap += (overlap[old, other] - 1) ** 2 - overlap[old, other] ** 2
        delta = delta_load + weight * delta_overlap
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            load[old] -= 1
            load[new] += 1
            for other in rest:
                overlap[new, other] += 1
                overlap[other, new] += 1
                overlap[old, other] -= 1
                overlap[other, old] -= 1
            columns[col] = sorted(rest + [new])
        temperature = max(0.02, temperature * 0.99997)
    if load != target:
        return None
    return [[order[p] for p in positions] for positions in columns]


# ----------------------------------------------------------------------------
# Shifts without 4-cycles
# ----------------------------------------------------------------------------

def assign_shifts(design, column_rows, rng):
    rows = parity_entries(design)
    shift = {}
    for row, entries in rows.items():
        for col, s in entries:
            shift[(row, col)] = s
    columns_of_row = {row: {col for col, _ in entries} for row, entries in rows.items()}

    for col, members in enumerate(column_rows):
        for attempt in range(200):
            placed = []
            ok = True
            for row in members:
                candidates = list(range(Z))
                rng.shuffle(candidates)
                found = None
                for s in candidates:
                    bad = False
                    for other_row, other_s in placed:
                        for other_col in columns_of_row[row] & columns_of_row[other_row]:
                            if (s - other_s - shift[(row, other_col)] + shift[(other_row, other_col)]) % Z == 0:
                                bad = True
                                break
                        if bad:
                            break
                    if not bad:
                        found = s
                        break
                if found is None:
                    ok = False
                    break
                placed.append((row, found))
            if ok:
                break
        else:
            return None
        for row, s in placed:
            shift[(row, col)] = s
            columns_of_row[row].add(col)
    table = {row: sorted((col, shift[(row, col)]) for col in cols) for row, cols in columns_of_row.items()}
    return table


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(name, code, rng):
    layers = code.layers
    n = len(layers)
    for p in range(n):
        now = {col for col, _ in layers[p]}
        following = {col for col, _ in layers[(p + 1) % n]}
        if now & following:
            raise SystemExit(f"{name}: layers at positions {p} and {p + 1} share a column")
    if code.circulants > 192:
        raise SystemExit(f"{name}: {code.circulants} circulants")
    if code.column_degrees().min() < 2:
        raise SystemExit(f"{name}: a column of degree below 2")
    for trial in range(20):
        payload = [rng.randrange(2) for _ in range(code.info_bits - 16)]
        codeword = code.encode(ldpc.append_crc(payload))
        h = code.parity_check_matrix()
        if (h.astype(np.int64) @ codeword % 2).any():
            raise SystemExit(f"{name}: encoded word fails H*c = 0")
    girth = code.girth()
    if girth < 6:
        raise SystemExit(f"{name}: girth {girth}")
    return girth


# ----------------------------------------------------------------------------
# Search and output
# ----------------------------------------------------------------------------

def design_code(name, design, rng):
    for attempt in range(50):
        column_rows = place_information(design, rng)
        if column_rows is None:
            continue
        rows = assign_shifts(design, column_rows, rng)
        if rows is None:
            continue
        code = ldpc.Code(name, design["block_rows"], design["info_columns"], design["order"], rows)
        girth = check(name, code, rng)
        return code, girth, attempt
    raise SystemExit(f"{name}: no code found")


def write_tables(results):
    lines = [
        "# " + "=" * 76,
        "# code_tables.py   Base matrices of the two codes",
        "# " + "=" * 76,
        "# Generated by model/code_design.py (seed %d); do not edit." % SEED,
        "",
        "CODES = {",
    ]
    for name, (code, girth) in results.items():
        lines.append(f'    "{name}": {{')
        lines.append(f'        "block_rows": {code.block_rows},')
        lines.append(f'        "info_columns": {code.info_columns},')
        lines.append(f'        "girth": {girth},')
        lines.append(f'        "order": {code.order},')
        lines.append('        "rows": {')
        for row in range(code.block_rows):
            lines.append(f'            {row}: {code.rows[row]},')
        lines.append("        },")
        lines.append("    },")
    lines.append("}")
    OUTPUT.write_text("\n".join(lines) + "\n")


def main():
    rng = random.Random(SEED)
    results = {}
    for name, design in DESIGNS.items():
        code, girth, attempt = design_code(name, design, rng)
        print(f"{name}: {code.circulants} circulants, girth {girth}, attempt {attempt}, "
              f"column degrees {sorted(set(code.column_degrees().tolist()))}, "
              f"stalls at 10/1 {code.stalls(10, 1, 3)}")
        results[name] = (code, girth)
    write_tables(results)
    print(f"wrote {OUTPUT}")


if __name__ == "__main__":
    main()
