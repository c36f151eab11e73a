..
   ==========================================================================
   signoff_3.rst   Closing sign-off with margins, clock slew and new tests
   ==========================================================================

###########################################
Run signoff-3: sign-off at commit 25f568c
###########################################

signoff-2 passed the sign-off, but the project's scan wire check failed,
two mutants survived, the flow repaired setup only to zero, and the
constraints set no clock slew limit. Between the two runs the chains were
stitched anew (runs scan-1 to scan-3), the two survivors got tests, repair
aims at +0.05 ns and repairs setup again on the global routes, the clock
trees are held to 0.38 ns, and the hand-off views are built and held to
their committed copies.

The run was made from a clean clone of commit 25f568c with ``make signoff
SIGNOFF_FLAGS="--record -j 12"``, which built the layout, its LEF and
Liberty views, ran the whole sign-off and then every project check, in 71
minutes. The sign-off gave ``SIGNOFF PASS rhone_ldpc: 29 passed; not
applicable: lock, frozen, levels, faults, record``, and every project check
passed, the scan wire check with its pending entry. The lock had no
locked copy to compare with beside the clone, and is judged by the
landing's check. The final DEF is byte for byte the one of run scan-3. The figures
are in ``runs/signoff.csv``, and the following table gives them before and
after.

=================================  ==================  ==================
Figure                             signoff-2           signoff-3
=================================  ==================  ==================
Setup, worst mode and corner       +0.102 ns           +0.279 ns
Hold, worst mode and corner        +0.097 ns           +0.0999 ns
Flow's setup, slow corner          +0.014 ns           +0.460 ns
Flow's hold, fast corner           +0.097 ns           +0.100 ns
Clock slew, worst tree pin         no limit            0.372 ns (0.38)
Static drop, worst rail            1.11%               1.06% (VSS)
Workload power, typical corner     288.1 mW            277.0 mW
Coverage, lines and branches       97.98%, 95.46%      97.98%, 95.46%
Mutants, all and control           29/30, 19/20        30/30, 20/20
Hold buffers                       1.12%               0.741%
Scan wire                          3.60%               3.29%
Die area (goal 6,800,000 um2)      6,798,670 um2       6,798,670 um2
Read path, slow corner             +0.815 ns           +0.737 ns
Macro-input hold, slow and fast    +0.416, +0.136 ns   +0.448, +0.153 ns
Liberty views against the block    --                  within 9 ps
=================================  ==================  ==================

Both flow figures stand above the margins of the specification's section
on flow margins (0.05 ns). The sign-off reads setup 0.181 ns below the
flow's func figure here, because its worst path is the capture mode's
reset bound, which the flow's func report does not time; on func alone it
reads +0.553 ns against the flow's +0.460 ns.

Worst paths
===========

The following table gives the worst setup and hold endpoint of each mode
at the slow and fast corners, from the sign-off's timing reports.

=======  ======  =====  ========  ==============================================  ===============================================
Mode     Corner  Check  Slack ns  Start                                           End
=======  ======  =====  ========  ==============================================  ===============================================
func     slow    setup  +0.553    ``u_window`` [0] ``product_high[0]``            ``u_window`` [0] ``var_value[11]``
func     slow    hold   +0.291    ``u_tap_reset.meta``                            ``u_tap_reset.stable``
func     fast    setup  +2.104    ``dec_ready``                                   ``u_out.skid_count[2]``
func     fast    hold   +0.0999   ``u_tap_reset.meta``                            ``u_tap_reset.stable``
shift    slow    setup  +4.365    ``u_tap.tdo``                                   ``tdo``
shift    slow    hold   +0.291    ``u_tap_reset.meta``                            ``u_tap_reset.stable``
shift    fast    setup  +4.610    ``u_tap.tdo``                                   ``tdo``
shift    fast    hold   +0.0999   ``u_tap_reset.meta``                            ``u_tap_reset.stable``
capture  slow    setup  +0.279    ``rst_n``                                       ``g_engine[1].u_engine.q_head[17]`` (reset)
capture  slow    hold   +0.291    ``u_tap_reset.meta``                            ``u_tap_reset.stable``
capture  fast    setup  +2.104    ``dec_ready``                                   ``u_out.skid_count[2]``
capture  fast    hold   +0.0999   ``u_tap_reset.meta``                            ``u_tap_reset.stable``
bist     slow    setup  +0.553    ``u_window`` [0] ``product_high[0]``            ``u_window`` [0] ``var_value[11]``
bist     slow    hold   +0.291    ``u_tap_reset.meta``                            ``u_tap_reset.stable``
bist     fast    setup  +2.104    ``dec_ready``                                   ``u_out.skid_count[2]``
bist     fast    hold   +0.0999   ``u_tap_reset.meta``                            ``u_tap_reset.stable``
=======  ======  =====  ========  ==============================================  ===============================================

``u_window`` stands for ``u_tracker.g_window[0].u_window``. The tightest
path is the capture mode's reset bound: in scan mode ``rst_n`` reaches
every core register past the synchronizers, within one ``clk`` period
(``set_max_delay`` 6.43 ns), through a chain of 43 repair buffers::

     1   11.0861    0.0439    0.0152    0.0152 ^ rst_n (in)
     1   43.4843    0.0529    0.1281    0.1433 ^ rebuffer26405/X (sg13g2_buf_8)
                    0.0408    0.0026    5.9516 ^ g_engine[1].u_engine.q_head[17]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                              6.4300    6.4300   max_delay
                                        0.2790   slack (MET)

What would be tried next on it is a buffer tree for ``rst_n`` built like a
clock tree after the clock trees, in place of the chains that repair grows
one buffer at a time. The worst functional path is the window sum's
variance update, about 25 cells deep, whose cells lie on both sides of the
flat variance macro; the droute stage's repair now drives the net round
the macro through an inverter pair::

     1    6.3230    0.1349    0.1718    4.6202 v remap7212/Y (sg13g2_a22oi_1)
     1   22.8713    0.0988    0.1249    4.7452 ^ rebuffer1079/Y (sg13g2_inv_2)
     2   82.7187    0.0783    0.0906    4.8358 v rebuffer1081/Y (sg13g2_inv_8)
     2   15.9477    0.2832    0.3080    5.1438 ^ u_tracker.g_window[0].u_window._2107_/Y (sg13g2_o21ai_1)

A placement region that keeps each window's cells on one side of the
macro would be tried next there. The worst hold is a reset synchronizer's
second stage, whose data comes straight from the first: the clock tree
stage repairs hold to +0.10 ns, and the fast corner keeps exactly that::

                    0.0545    0.0017    0.9822 ^ u_tap_reset.stable$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                              0.0500    1.0322   clock uncertainty
                                        0.0999   slack (MET)

Misses and what was not judged
==============================

The scan nets take 3.29% of the routed wire against 3% after three
attempts, and stay in ``signoff/pending``; the ``scan_en`` and
``scan_mode`` trees take 4.93% beside them. The worst clock slew, 0.372 ns
at the slow corner on the macro tree root's input from the ``clk`` port,
is 8 ps under the limit. The kit's extra DRC rules and its density rules
were not run. The sign-off's RTL check rests on 20,000 random cycles for
339 of 90,925 compare points. The testbench's memory slot checks do not
catch a missing variance write at addresses 254 and 255 or a second write
of one word.
