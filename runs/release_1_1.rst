..
   ==========================================================================
   release_1_1.rst   Release run of the sign-off for release 1.1
   ==========================================================================

###############################################
Run release-1.1: release bars at commit 058b32a
###############################################

The release layout is the one of run signoff-6, built from commit b812362.
``signoff run signoff/rhone_ldpc.toml --release`` was run on it from the
same clone, brought to commit 058b32a, which adds signoff-6's figures to
``runs/signoff.csv`` and renews the integration notes' tables. The commits
between b812362 and 058b32a change the integration scripts, records and
documents only, so the layout, the views and the sign-off configuration
that the run read are those of signoff-6. It took 45 minutes and gave::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  frozen       5 of 5 items passed, 1052 s
    PASS  slack        84 of 84 items passed, 1011 s
    PASS  clocks       44 of 44 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2663 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_ldpc: 31 passed; not applicable: lock, levels, faults

The release bars hold nothing open: every check that applies passed, the
figures equal the record of signoff-6 within the record check's bounds
(setup +0.555 ns, hold +0.0716 ns, 277.3 mW, die area 6,798,666 um2), and
the committed views equal the rebuilt ones. Levels and faults have nothing
to judge in this block, since it holds no hardened block and lists no
planted fault.

The release run left out the kit's extra DRC rules, as it does above
10,000 cells, and judged no density rule. The lock had no locked copy
beside the clone to compare with. The scan wire share, a project target,
stays in ``signoff/pending`` at 3.25%.
