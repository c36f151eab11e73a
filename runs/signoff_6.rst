..
   ==========================================================================
   signoff_6.rst   Sign-off of the release 1.1 ECO layout
   ==========================================================================

###########################################
Run signoff-6: sign-off at commit b812362
###########################################

The layout is release 1.0's layout of run signoff-3 changed by the ECO of
the specification, section 11, with the clock leaf drivers upsized for the
typical corner's clock pin slew (commit 1d5b4e1), after run signoff-5 had
failed on one clock pin at 150.14 ps. The run was made from a clean clone
of commit b812362 with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, which
rebuilt the 1.0 base from the 1.0 RTL, constraints and flow, checked its
final DEF against signoff-3's by SHA-256, applied the ECO, built the views
and ran the whole sign-off and then every project check, in 88 minutes in
all. The run gave::

    PASS  frozen       5 of 5 items passed, 902 s
    PASS  slack        84 of 84 items passed, 1385 s
    PASS  clocks       44 of 44 items passed, 2375 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  ir           2 of 2 items passed, 2946 s
    PASS  gatesim      24 of 24 items passed, 2829 s
    SIGNOFF PASS rhone_ldpc: 30 passed; not applicable: lock, levels, faults, record

The project checks that ``make signoff`` runs after the sign-off all passed
on the same layout: supply taps against the floorplan, the scan shift
simulation (16 chains of 1,743 to 1,744 registers, each measured at its
length), the four-state reset check on the synthesized and final netlists,
clock slew at every tree pin in four modes at three corners (12 of 12),
hold buffers, scan wire (pending, below), TopMetal2 spacing, the final and
floorplan checks, the routed stage, the chain trace, the frozen list, and
the status run on the release 1.0 RTL, which must fail and did. The figures
went into ``runs/signoff.csv`` (commit 058b32a).

Figures
=======

The following table gives the main figures of signoff-3 (release 1.0) and
signoff-6.

=================================  ==================  ==================
Figure                             signoff-3           signoff-6
=================================  ==================  ==================
Verdict                            PASS, 29 checks     PASS, 30 checks
Setup, worst mode and corner       +0.279 ns           +0.555 ns
Hold, worst mode and corner        +0.0999 ns          +0.0716 ns
Clock slew at typical (150 ps)     134.6 ps            119.3 ps
Static drop, VDD and VSS           0.97%, 1.06%        1.37%, 1.55%
Workload power, typical corner     277.0 mW            277.3 mW
Coverage, lines and branches       97.98%, 95.46%      98.01%, 95.55%
Mutants, all and control           30/30, 20/20        30/30, 20/20
Synthesized cells                  90,554              90,599
Placed cells                       115,191             115,213
Routed wire                        7,672.5 mm          7,805.7 mm
Die area (goal 6,800,000 um2)      6,798,666 um2       6,798,666 um2
Frozen placement                   --                  added 711, removed
                                                       689, resized 100,
                                                       moved 95, nets
                                                       rerouted 2,170
=================================  ==================  ==================

The sign-off's worst paths of each mode and corner are given in the
following table, where ``u_window`` stands for
``u_tracker.g_window[0].u_window`` and ``sync`` for the TAP's status
synchronizer ``u_tap.u_status_sync``.

=======  ======  =====  ========  ==================================  ==================================
Mode     Corner  Check  Slack ns  Start                               End
=======  ======  =====  ========  ==================================  ==================================
func     slow    setup  +0.555    ``u_window.product_high[0]``        ``u_window.var_value[11]``
func     slow    hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
func     fast    setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
func     fast    hold   +0.0716   ``sync.meta[0]``                    ``sync.q[0]``
shift    slow    setup  +4.339    ``u_tap.tdo``                       ``tdo``
shift    slow    hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
shift    fast    setup  +4.606    ``u_tap.tdo``                       ``tdo``
shift    fast    hold   +0.0716   ``sync.meta[0]``                    ``sync.q[0]``
capture  slow    setup  +0.555    ``u_window.product_high[0]``        ``u_window.var_value[11]``
capture  slow    hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
capture  fast    setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
capture  fast    hold   +0.0716   ``sync.meta[0]``                    ``sync.q[0]``
bist     slow    setup  +0.555    ``u_window.product_high[0]``        ``u_window.var_value[11]``
bist     slow    hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
bist     fast    setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
bist     fast    hold   +0.0716   ``sync.meta[0]``                    ``sync.q[0]``
=======  ======  =====  ========  ==================================  ==================================

The capture mode's reset bound, signoff-3's worst path, is gone with the
reset trees. The tightest hold is between the two stages of the TAP's
status synchronizer at the fast corner, 0.0716 ns, above the flow's own
hold margin of 0.05 ns. The drop check gave::

    drop/VDD  1.3682 % (at most 1.6), 16.4 mV at fanout4014 (383.01, 1663.37)
    drop/VSS  1.5531 % (at most 1.6), 18.6 mV at clkbuf_port_clk (15.6, 1787.55)

The sign-off now feeds each rail at the ends of its TopMetal2 fingers on the
die edge, where the chip reaches it, in place of points on the lines inside
the block. The drop rose from 1.06% to 1.55% on VSS, and its worst point is
the new ``clk`` port buffer on the west edge, the part of the core furthest
from the taps. At 1.25 times the workload, which the requirement's 2% per
rail applies to, that is 1.94% at the typical corner and an estimated 2.00%
at the slow one (integration notes, section 3.2), so the block leaves the
chip's grid almost none of the 2%.

Reset trees, clock port, scan enable and status race
====================================================

``make eco-reports`` gave the following figures on the same layout (the
project's own extraction, capture mode for the reset trees). The core tree
(``_0652_``) drives 2,163 asynchronous reset pins, the ring's 58 and the
TAP's 86.

=====================  ======  ======  =======  ========  ============  ========  =========  ========
Tree                   Corner  Levels  Buffers  Arrival   Tree delay    Skew      Sink slew  Recovery
=====================  ======  ======  =======  ========  ============  ========  =========  ========
core, before           slow    4-35    536      6.907 ns  0.745-4.027   3.282 ns  0.979 ns   0.256 ns
core, after            slow    9       355      5.075 ns  1.760-2.325   0.564 ns  0.231 ns   3.101 ns
core, after            fast    9       355      2.166 ns  0.714-0.981   0.267 ns  0.136 ns   4.945 ns
ring, after            slow    5       14       --        1.125-1.364   0.239 ns  0.186 ns   18.98 ns
TAP (trst_n), after    slow    6       18       --        1.316-1.529   0.213 ns  0.235 ns   27.09 ns
``rst_n`` port, after  slow    3       3        --        0.524         --        0.052 ns   5.707 ns
=====================  ======  ======  =======  ========  ============  ========  =========  ========

The ``clk`` port now drives only ``clkbuf_port_clk`` (``sg13g2_buf_16``):
its pin reads 0.054 ns of slew at the slow corner and 0.024 ns at the fast,
and the tree root behind it 0.128 ns, against 0.331 ns and 0.338 ns before.
The worst clock tree pin in any mode is ``clkbuf_3_1__f_tck/A`` at
0.337 ns at the slow corner, 43 ps under the 0.38 ns limit.

In shift mode the scan enable tree reaches 27,902 pins, 8.067 ns late at
the slow corner and 2.996 ns at the fast, with a worst slew of 1.077 ns and
0.393 ns, and setup and hold slack of +14.88 and +0.450 ns at the slow
corner, +20.49 and +0.134 ns at the fast.

The status race report (design review, E12) gave the cleared ``pass`` at the
TAP 0.424 ns after the core reset at the slow corner and 0.145 ns at the
fast, with the cleared ``done`` 0.162 and 0.040 ns ahead of it.

Left open
=========

The scan nets take 3.25% of the routed wire against the 3% target, which
stays in ``signoff/pending``. The sign-off ran no density rule and not the
kit's extra DRC rules, as it does above 10,000 cells. Its RTL check rests
on 20,000 random cycles for 340 of 91,018 compare points.
