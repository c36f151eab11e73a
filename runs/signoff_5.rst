..
   ==========================================================================
   signoff_5.rst   Sign-off of the 1.1 layout with new TAP clock leaves
   ==========================================================================

###########################################
Run signoff-5: sign-off at commit c093775
###########################################

The layout is that of run signoff-4 with the new TAP registers' clock leaves
rebuilt after legalization (commit 92a75ee). The run was made from a clean
clone of commit c093775 with ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which rebuilt the 1.0 base (its final DEF equal to signoff-3's by SHA-256),
applied the ECO, built the views and ran the whole sign-off, in 86 minutes
in all. It gave ``SIGNOFF FAIL rhone_ldpc (not signed off): 29 passed;
failed: clocks; not applicable: lock, levels, faults, record``. The TAP's
clock pins now pass, and one clock pin of release 1.0 failed::

    fail slew/func/typ_1p20V_25C: 150.14 ps (at most 150),
        g_engine[1].u_engine.q_head[12]$_DFFE_PN0P_/CLK; 1 of 27989 pins over

The same for the modes shift, capture and bist. The pin is the far end of
the leaf ``clknet_leaf_93_clk`` (a ``sg13g2_buf_4`` and eight registers, the
register 230 um from the other seven), whose cells and wires the ECO left as
release 1.0 placed and routed them. The ECO's new wires around it raised
the leaf's capacitance from 120.4 to 123.7 fF, and the pin's slew at the
typical corner from 145.7 to 149.6 ps in the project's own timing with the
sign-off's parasitics (signoff-4's layout against this one).

The flow times only the slow and fast corners, and no stage held clock pins
to the sign-off's 150 ps at the typical corner. A new ECO step
(``eco/clock_leaves.tcl``) now times the routed ECO layout at the typical
corner before the electrical round and upsizes, one size at a time, each
leaf driver with a clock pin over 135 ps (10% inside the limit). On this
layout it upsizes two leaves to ``sg13g2_buf_8``, ``clkbuf_leaf_93_clk``
and ``clkbuf_leaf_69_clk`` (the output unit's read registers, 136 to
139 ps), after which the worst clock pin reads 121.5 ps there.

The figures that the run wrote to the clone's ``runs/signoff.csv`` were not
committed. The following table gives the main figures beside signoff-4's.

=================================  ==================  ==================
Figure                             signoff-4           signoff-5
=================================  ==================  ==================
Verdict                            FAIL (clocks), 29   FAIL (clocks), 29
                                   passed              passed
Clock slew at typical (150 ps)     154.2 ps (TAP)      150.1 ps (engine 1)
Setup, worst mode and corner       +0.548 ns           +0.557 ns
Hold, worst mode and corner        +0.0731 ns          +0.0716 ns
Static drop, worst rail            1.55%               1.55%
Workload power, typical corner     277.3 mW            277.3 mW
Coverage, lines and branches       98.01%, 95.55%      98.01%, 95.55%
Mutants, all and control           100%, 100%          100%, 100%
Placed cells                       115,232             115,212
Frozen placement                   added 730, removed  added 710, removed
                                   689, resized 97,    689, resized 98,
                                   moved 93, nets      moved 93, nets
                                   rerouted 2,205      rerouted 2,166
=================================  ==================  ==================

Every other check passed: rebuilt, design, size, structure, equiv,
placement, bench, grid, antenna, crossings, frozen, coverage, macros,
power, parasitics, electrical, slack, corners, drc, ir, gatesim,
exceptions, constrained, sdc, lvs, routing, mutants, rtl and goals. The
project checks that follow the sign-off in ``make signoff`` did not run.
