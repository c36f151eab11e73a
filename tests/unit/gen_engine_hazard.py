#!/usr/bin/env python3
# ============================================================================
# gen_engine_hazard.py   Column-hazard schedule and vectors for the engine
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import gen_code_pkg
import ldpc


# In natural layer order neighbouring rows of the dual-diagonal part share a
# column, so the engine's hazard check must stall
def natural_order(code):
    rows = {row: list(entries) for row, entries in code.rows.items()}
    return ldpc.Code(code.name, code.block_rows, code.info_columns, range(code.block_rows), rows)


def shared_neighbours(code):
    count = 0
    for first, second in zip(code.layers, code.layers[1:] + code.layers[:1]):
        if {col for col, _ in first} & {col for col, _ in second}:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    codes = {name: natural_order(code) for name, code in ldpc.load_codes().items()}
    for name, code in codes.items():
        print(f"{name}: {shared_neighbours(code)} of {len(code.layers)} neighbouring layers share a column")
    (args.folder / "ldpc_code_pkg.sv").write_text(gen_code_pkg.render(codes))

    gen_cases.CODES = codes
    gen_cases.CASES = args.folder
    seed = 211
    rng = np.random.default_rng(seed)
    entries = []
    for code_r34, name, sigmas in ((0, "r12", (0.6, 0.55, 0.75)), (1, "r34", (0.45, 0.42, 0.5))):
        code = codes[name]
        entries.append(dict(code_r34=code_r34, iter_limit=8, early_term=0, offset=1,
                            llr=gen_cases.awgn_llrs(code, rng, sigmas[0])))
        entries.append(dict(code_r34=code_r34, iter_limit=15, early_term=1, offset=1,
                            llr=gen_cases.awgn_llrs(code, rng, sigmas[1])))
        entries.append(dict(code_r34=code_r34, iter_limit=3, early_term=0, offset=2,
                            llr=gen_cases.awgn_llrs(code, rng, sigmas[2])))
    gen_cases.engine_case("hazard", seed, entries)
    return 0


if __name__ == "__main__":
    sys.exit(main())
