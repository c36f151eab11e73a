..
   ==========================================================================
   release_1_2.rst   Release run of the sign-off for release 1.2
   ==========================================================================

###############################################
Run release-1.2: release bars at commit 6dfb386
###############################################

The release layout is the one of run signoff-7, built from commit 3ffce85.
``signoff run signoff/rhone_ldpc.toml --release -j 8`` was run on it from
the same clone, brought to commit 6dfb386, which adds signoff-7's figures
to ``runs/signoff.csv`` with the layout pictures and drop maps, and with
its own output folder so that signoff-7's stayed. The commits between
3ffce85 and 6dfb386 change the drop split, the integration scripts and the
documents only, so the layout, the views and the sign-off configuration
that the run read are those of signoff-7. It took 52 minutes and gave::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       14 of 14 items passed, 725 s
    PASS  slack        84 of 84 items passed, 1354 s
    PASS  clocks       44 of 44 items passed, 2144 s
    PASS  ir           2 of 2 items passed, 2210 s
    PASS  drc          3 of 3 items passed, 2480 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_ldpc: 31 passed; not applicable: lock, levels, faults

The release bars hold nothing open: every check that applies passed, the
figures equal the record of signoff-7 within the record check's bounds
(setup +0.536 ns, hold +0.0714 ns, 277.7 mW, die area 6,798,666 um2), the
frozen release 1.1 database held with no exception, and the committed
views equal the rebuilt ones. Levels and faults have nothing to judge in
this block, since it holds no hardened block and lists no planted fault.

The release run left out the kit's extra DRC rules, as it does above
10,000 cells, and judged no density rule; the project's own run of the
kit's TopMetal1 and TopMetal2 density rules passed in signoff-7. The lock
had no locked copy beside the clone to compare with. The scan wire share,
a project target, stays in ``signoff/pending`` at 3.25%.
