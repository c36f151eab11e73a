..
   ==========================================================================
   release_1_4.rst   Release run of the sign-off for release 1.4
   ==========================================================================

###############################################
Run release-1.4: release bars at commit 7931ad0
###############################################

The release layout is the one of run signoff-11, built from commit 7931ad0
in a clean clone. ``signoff run signoff/rhone_ldpc.toml --release -j 8
--out build/release_1_4`` was run on it from the same clone once
signoff-11's sign-off command had ended, while its project checks ran,
with its own output folder so that signoff-11's stayed. It took 54 minutes and gave::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 790 s
    PASS  slack        84 of 84 items passed, 1573 s
    PASS  gatesim      24 of 24 items passed, 2621 s
    FAIL  drc          3 of 4 items passed, 2708 s
    PASS  mutants      2 of 2 items passed, 2972 s
    PASS  rtl          7 of 7 items passed, 3206 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rhone_ldpc (not signed off): 30 passed; failed: drc; not applicable: lock, levels, faults

The release bars allow nothing open, so the pending M2.j counts as a
failure here: Metal2 covers 32.71% of the die against the kit's 35%
(``rule/M2.j``, the only marker). Every other check passed, the figures
equal signoff-11's record within the record check's bounds, the frozen
release 1.3 database held with no exception, and the committed views
equal the rebuilt ones. Release 1.4 therefore does not pass the release
bars, for the same rule as release 1.3.

The release run ran the main rule set (590 rules) and the density rules,
and left out the kit's extra rules, as it does above 10,000 cells; the
extra rules passed in signoff-11. The lock had no locked copy beside the
clone to compare with. The scan wire share, a project target, stays in
``signoff/pending``, at 3.26% on this layout.

#######################################
Metal2 on the release 1.4 GDS, measured
#######################################

The pending row of M2.j gives release 1.4's figures. They were measured
with the make targets below on the working tree's release 1.4 GDS, before
and after fill, with ``fill/macro_split.py`` and its targets as commit
1eabe48 adds them (the tree of 1eabe48). Both GDS files equal those of
the clean clone of run signoff-11 but for the dates in their records, and
the final DEF equals the clone's by SHA-256 (3214147…).

``make fill-m2-split`` (``fill/macro_split.py``; tiles of 100 um on a grid
from the die's corner, counted where they lie wholly outside the SRAMs;
least / quartiles / greatest)::

    Metal2 in build/resync/final.gds: 23 SRAMs, 32.05% of the die
      die 19.28%, inside the SRAMs 40.18%, outside 9.43%
      inner tiles of 100 um outside the SRAMs: 297, 0.11 / 9.07 / 10.33 / 11.22 / 19.11%
      edge tiles of 100 um outside the SRAMs: 43, 0.08 / 4.00 / 7.36 / 9.78 / 13.94%
    Metal2 in build/fill/final.gds: 23 SRAMs, 32.05% of the die
      die 32.71%, inside the SRAMs 40.18%, outside 29.18%
      inner tiles of 100 um outside the SRAMs: 297, 20.17 / 23.18 / 24.17 / 25.95 / 70.79%
      edge tiles of 100 um outside the SRAMs: 43, 22.23 / 25.93 / 34.01 / 50.43 / 69.37%

``make fill-m2-split-bad`` gives the measurement a layout of one Metal2
box and no SRAM, which it refuses with exit 1 (``no RM_IHPSG13_*
instance``), as it should.

``make fill-trial-m2`` (Metal2 alone, with the remnant pass, on the 1.4
final DEF; its shapes are not used)::

    fill_shapes: Metal2 keep-out 0.42 shape remnant: 42637 shapes, 34.15%
    fill_shapes: Metal2 19.28% -> 34.15%, 284213 shapes
    fill_shapes: under the target of 37.0%: Metal2

Run signoff-10's record gives the same figures for release 1.3 but for
Metal2 outside the SRAMs before fill, 9.42% against 9.43% here (9.4252%
in ``m2_split_unfilled.json``), and the trial's 42,629 shapes against
42,637. Neither target is in ``make test`` or ``make signoff``.
