..
   ==========================================================================
   release_1_3.rst   Release run of the sign-off for release 1.3
   ==========================================================================

###############################################
Run release-1.3: release bars at commit 467d258
###############################################

The release layout is the one of run signoff-8, built from commit 467d258.
``signoff run signoff/rhone_ldpc.toml --release -j 8`` was run on it from
the same clone, with its own output folder so that signoff-8's stayed. It
took 72 minutes and gave::

    PASS  rebuilt      10 of 10 items passed
    PASS  frozen       14 of 14 items passed, 1225 s
    PASS  slack        84 of 84 items passed, 1787 s
    PASS  clocks       44 of 44 items passed, 3428 s
    PASS  ir           2 of 2 items passed, 3436 s
    FAIL  drc          3 of 4 items passed, 4256 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rhone_ldpc (not signed off): 30 passed; failed: drc; not applicable: lock, levels, faults

The release bars allow nothing open, so the pending M2.j counts as a
failure here: Metal2 covers 32.71% of the die against the kit's 35%
(``rule/M2.j``, the only marker). Every other check passed, the figures
equal the record within the record check's bounds (``runs/signoff.csv``
unchanged from signoff-7), the frozen release 1.2 database held with no
exception, and the committed views equal the rebuilt ones. Release 1.3
therefore does not pass the release bars.

The release run ran the main rule set (590 rules) and the density rules,
and left out the kit's extra rules, as it does above 10,000 cells; the
extra rules passed in signoff-8. The lock had no locked copy beside the
clone to compare with. The scan wire share, a project target, stays in
``signoff/pending`` at 3.25%.

Release 1.3 then moved its metal fill into the GDS alone (design review,
E22), built from commit 02a9dc1 and judged in run signoff-10. That GDS
equals the one of this run by KLayout's LayoutDiff, and its database is
release 1.2's final one, which this run read with the fill added. The
release run was not repeated on 02a9dc1's layout: signoff-9 failed on
the frozen configuration and the whole sign-off had to run again, which
left no time for a release run in the same session. Its drc reads the
same GDS, so M2.j is expected to fail it again.
