..
   ==========================================================================
   release_1_0.rst   Release run of the sign-off for release 1.0
   ==========================================================================

###############################################
Run release-1.0: release bars at commit 1304005
###############################################

The release layout is the one of run signoff-3, built from commit 25f568c.
``signoff run signoff/rhone_ldpc.toml --release`` was run on it from a
clone at the later commits named below, which change records, documents
and project scripts only, so the layout and the views that the sign-off
reads are those of signoff-3.

The first release run, at commit fc34814, gave ``SIGNOFF FAIL rhone_ldpc
(not signed off): 29 passed; failed: record``. Every design check passed,
but the clone's ``runs/signoff.csv`` still held signoff-2's figures, which
signoff-3 had renewed in its own folder only::

    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 277.01, recorded as 288.07 (within 5.76)
            fail setup_slack_ns: 0.27898, recorded as 0.10191 (within 0.129)

The figures of signoff-3 were committed in 1304005, and the release run
was made again at that commit. It gave::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  slack        84 of 84 items passed, 1553 s
    PASS  drc          3 of 3 items passed, 2781 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_ldpc: 30 passed; not applicable: lock, frozen, levels, faults

The release bars hold nothing open: every check that applies passed, with
the figures of signoff-3 (setup +0.279 ns, hold +0.0999 ns, 277.0 mW,
die area 6,798,670 um2), and the committed views equal the rebuilt ones.
Frozen, levels and faults have nothing to judge in this block, since it
freezes nothing, holds no hardened block and lists no planted fault.

The release run left out the kit's extra DRC rules, as it does above
10,000 cells, and judged no density rule. The lock had no locked copy
beside the clone to compare with, and is judged by the landing's check.
The scan wire share, a project target, stays in ``signoff/pending`` at
3.29%.
