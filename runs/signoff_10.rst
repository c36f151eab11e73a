..
   ==========================================================================
   signoff_10.rst   Sign-off of release 1.3 with the fill in the GDS alone
   ==========================================================================

#############################################
Runs signoff-9 and signoff-10: release 1.3
#############################################

Release 1.3's metal fill now lies in the GDS alone (design review, E22):
its database is release 1.2's final one, and the fill stage adds its
821,932 rectangles to the top cell of release 1.2's GDS (specification,
section 13). Before these runs, the new GDS was compared with signoff-8's
filled GDS by KLayout's LayoutDiff and found equal, so the rule deck reads
the same shapes as in signoff-8.

signoff-9
=========

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of commit
0323faf, with an empty build folder, rebuilt releases 1.0, 1.1 and 1.2
(each final DEF checked by SHA-256 against signoff-3, signoff-6 and
signoff-7), built the fill and the views, and ran the whole sign-off. It
gave SIGNOFF FAIL, 28 passed, drc open on M2.j, and frozen failed::

    ERROR frozen       0 of 1 items passed, 355 s
            error run: frozen.start is the final layout itself

``[frozen]`` named release 1.2's final DEF, which is now also the layout.
A copy of that DEF under another name drew the same error, so the check
compares content (design review, E23). ``[frozen]`` was moved to start at
release 1.1's final DEF with release 1.2's list, and a run of the frozen
check alone on the working tree passed, 14 of 14. Every other figure of
signoff-9 equals signoff-10's below. ``make signoff`` stops at the
sign-off's failure, so the project checks did not run in signoff-9.

signoff-10
==========

The same clone, updated to commit 02a9dc1, ran ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` again, in 184 minutes in all. make rebuilt
only what the new commits changed: the fill stage, whose rectangles came
out identical (SHA-256 8140d845...), and the GDS. The sign-off's rule deck
took 146 minutes of the whole, and the project checks followed. The
committed views equal the rebuilt ones byte for byte. The sign-off gave::

    PASS  frozen       14 of 14 items passed, 1057 s
    PASS  slack        84 of 84 items passed, 2559 s
    PASS  ir           2 of 2 items passed, 3536 s
    PASS  lvs          11 of 11 items passed, 3704 s
    PASS  clocks       44 of 44 items passed, 3984 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    OPEN  drc          3 of 4 items passed, 8780 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN rhone_ldpc (not signed off): 29 passed; open: drc; not applicable: lock, levels, faults, record

The one open item is ``rule/M2.j``, Metal2's global density of 32.71%
against 35%, which ``signoff/pending`` lists (specification, section
13.2). Release 1.3 is therefore not signed off on M2.j. Every other check
passed, the kit's extra rules and every other density rule among them.
The lock had no locked copy beside the clone to compare with; levels and
faults have nothing to judge in this block, and ``--record`` wrote
``runs/signoff.csv`` unchanged. Every figure of the sign-off equals
signoff-7's and signoff-8's: setup +0.5362 ns (func, capture and bist,
slow), hold +0.0714 ns (fast, TAP status synchronizer), typical clock pins
121.15 ps, wire capacitance 1,291.79 pF at the slow corner, 277.7 mW, and
drop VDD 0.418% and VSS 0.551% against the 1.00% goal.

The project checks that ``make signoff`` runs after the sign-off all
passed on the same layout: supply taps, the scan shift simulation (16
chains of 1,743 to 1,744 registers), the four-state reset check on the
synthesized and final netlists, clock slew at every tree pin in four modes
at three corners (12 of 12, worst 0.3470 ns at ``clkbuf_3_1__f_tck/A``,
slow), hold buffers (0.769%), scan wire (3.25%, pending), TopMetal2
spacing, the final and floorplan checks, the routed-stage checks of 1.1
and 1.2, ``fill-frozen-check`` (5 of 5), the chain trace, the status run on
the release 1.0 RTL (which must fail, and did), release 1.1's frozen list
and the TAP status race (2 of 2: 0.4211 ns slow, 0.1356 ns fast, at
``u_tap.result_pass``). ``fill-bound-check``, which times a
copy of the database with every fill rectangle as a VSS wire in the layout
tool's extraction, gave::

    func     slow  setup +0.2427 ns   u_history.u_collar.port_b_d2 to mismatch[2]
    func     fast  hold  +0.0707 ns   u_tap.u_status_sync.meta[0] to q[0]
    shift    slow  setup +4.3204 ns   u_tap.tdo to tdo
    shift    fast  hold  +0.0707 ns
    capture  slow  setup +0.2427 ns
    capture  fast  hold  +0.0707 ns
    bist     slow  setup +0.2427 ns
    bist     fast  hold  +0.0707 ns
    clock tree pins 0.3688 ns slow (limit 0.38), at clkbuf_3_1__f_tck/A
    register clock pins at typical 137.7 ps (limit 150), at u_tracker.u_energy.energy[9]
    13 passed, 0 failed

The tight points are given in the following table. Release 1.3's
database is release 1.2's, so the sign-off's and the project's figures
on it are release 1.2's; the last column is the grounded-fill bound.

=====================================  ==============  ==============  ==========
Point                                  Release 1.3     Fill grounded   Limit
=====================================  ==============  ==============  ==========
Setup, slow                            +0.5362 ns      +0.2427 ns      0
Hold, TAP status synchronizer, fast    +0.0714 ns      +0.0707 ns      0
Worst clock tree pin, slow             0.3470 ns       0.3688 ns       0.38 ns
Register clock pins, typical           121.15 ps       137.7 ps        150 ps
Status race, fast                      0.1356 ns       not run         0.100 ns
Status race, slow                      0.4211 ns       not run         0.100 ns
=====================================  ==============  ==============  ==========

The grounded copy's setup path is a BIST collar path in the layout tool's
extraction; the sign-off reads +0.5362 ns on the database without fill.
With the fill floating, as a chip's extraction of the filled layout would
see it, the layout tool's extraction read setup +0.391 ns and hold +0.071
ns (signoff-8's filled database).

Capacitance
===========

``make fill-caps`` gave each net's total capacitance on the worst setup
path (func, slow, 43 nets), the worst hold path (func, fast, 7 nets), the
worst typical clock pin and the project's worst clock tree pin, in the
sign-off's extraction of this run (which reads release 1.2's database, so
it equals signoff-7's to the last digit), and in the layout tool's
extraction of the database without fill and of the grounded-fill copy. The
sums, in fF, are given in the following table; signoff-8 gives the same
nets with the fill floating in the database.

====================================  ==========  ==========  =========
Nets                                  signoff-10  Flow, 1.2   Grounded
====================================  ==========  ==========  =========
Worst setup path (slow)               1,383.56    1,410.78    1,527.89
Worst hold path (fast)                453.78      456.95      506.40
``clknet_leaf_489_clk`` (typical)     80.80       83.18       96.13
``clkbuf_3_1__f_tck/A`` net (slow)    309.94      307.07      326.29
====================================  ==========  ==========  =========

The ``tck`` port net of the hold path reads 26.41 fF in the sign-off's
extraction and 36.67 fF with the fill grounded, the largest change on that
path.

Rule deck
=========

The drc check ran 862 KLayout rules and the density rules on the filled
GDS, in parallel runs: the main back-end rules 1,565 s (no marker), the
main front-end rules 1,265 s (none), wells 1,069 s (none), density 2,194 s
(M2.j), and six parts of the extra rule set 1,858 to 6,803 s (no marker).
The GDS held every shape and cell of the database (``gds/wires``,
``gds/cells``). The kit's SRAMs are black boxes to the check, so no marker
inside a macro was reported and none stands in the pending list (design
review, H5). The deck printed these global densities::

    Activ      36.39%  [35 to 55]     Metal3     36.40%  [35 to 60]
    GatPoly    21.03%  [15 or more]   Metal4     38.96%  [35 to 60]
    Metal1     38.91%  [35 to 60]     Metal5     38.30%  [35 to 60]
    Metal2     32.71%  [35 to 60]     TopMetal1  59.31%  [25 to 70]
                                      TopMetal2  41.11%  [25 to 70]

They equal signoff-8's on the same shapes. The windowed figures and the
edge bands of ``make fill-density`` are signoff-8's record, measured on the
GDS that equals this one; the density rules, global and windowed, all
passed here but M2.j.

Metal2
======

Measured on the filled GDS: inside the 23 SRAMs' outlines, 32.05% of the
die, Metal2 is the kit's own and reads 40.18%. Outside them it reads 9.42%
before fill and 29.18% after, and the standard-cell area's 100 um tiles
mostly read 22 to 26%, while the bands along the die's edges read 50 to
69%. The routed Metal2 there leaves few gaps of 1.84 um between wires, the
least that takes a 1 um fill shape (MFil.a1) with MFil.c (0.42 um) on each
side. ``make fill-trial-m2`` fills Metal2 alone with a further pass that
cuts free rectangles of 1 to 5 um out of all that the grid passes leave:
it placed 42,629 more shapes and reached 34.15% of the die, still short of
35%, so the pass stays off. The earlier statement that the tiles over the
SRAMs read about 24% and the logic 34 to 42% came from 200 um tiles that
mixed both, and was wrong.

Frozen
======

``[frozen]`` starts at release 1.1's final DEF and keeps netlist,
placement, base layers, pins, pin order, outline and Metal1 to Via4: cells
added 0, removed 0, resized 0, moved 0, nets rerouted 2 (VDD and VSS,
whose top-metal shapes release 1.2 changed), as in signoff-7. That release
1.3's DEF is release 1.2's is checked by make (SHA-256 44038198...), and
``fill-frozen-check`` held the GDS equal to release 1.2's but for the
821,932 fill rectangles in its top cell (5 of 5).
