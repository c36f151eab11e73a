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
