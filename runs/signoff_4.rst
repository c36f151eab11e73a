..
   ==========================================================================
   signoff_4.rst   Sign-off of the release 1.1 ECO layout, clock slew failed
   ==========================================================================

###########################################
Run signoff-4: sign-off at commit c12fcf4
###########################################

Release 1.1 changes the layout of run signoff-3 by the ECO of the
specification, section 11: the TAP's status logic from a patched RTL, a
buffer at the ``clk`` pin, balanced reset trees in place of the repair
chains, supply taps brought to the die edge on TopMetal2, the removal of
buffers that drove nothing, and timing rounds with ``scan_en`` free in
shift mode.

The run was made from a clean clone of commit c12fcf4 with ``make signoff
SIGNOFF_FLAGS="--record -j 8"``, which rebuilt the 1.0 layout from the 1.0
RTL, constraints and flow, checked its final DEF against signoff-3's by
SHA-256, applied the ECO, built the hand-off views, ran the whole sign-off
and then every project check, in 77 minutes, the layout having been built by an
earlier run of the same clone. The sign-off gave ``SIGNOFF FAIL rhone_ldpc
(not signed off): 29 passed; failed: clocks; not applicable: lock, levels,
faults, record``, so the project checks that follow it did not run, and
the figures that it wrote to the clone's ``runs/signoff.csv`` were not
committed. The clocks check found three clock pins of new TAP registers
over its 150 ps of slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 154.18 ps (at most 150),
        u_tap.run_seen$_DFFE_PN0P_/CLK; 3 of 27989 pins over

The netlist stage had grouped the new ``tck`` registers for their
``sg13g2_buf_8`` leaves by their first places, which legalization then
moved by up to 195 um, so the leaf nets ran long. Commit 92a75ee builds the
leaves after legalization from the nearest eight registers, makes them
``sg13g2_buf_16`` and legalizes them alone; the project's clock slew check
then reads those pins at 0.105 ns at the typical corner. That layout has not
yet been through the sign-off. The project's own checks were run on the
c12fcf4 layout before this run (the same final DEF, by SHA-256) and passed:
floorplan, routed stage, frozen list, hold buffers, clock slew, scan wire,
TopMetal2, pins and layers, chain trace, scan shift through all 16 chains,
four-state, supply taps and the equivalence proof.

Two earlier runs of the same layout did not count. One combined
``--record`` with ``--release``, which the sign-off refuses. The next ran
out of memory while another sign-off shared the machine, and its timing
checks could not run.

The following table gives the figures of signoff-3 (release 1.0) and
signoff-4.

=================================  ==================  ==================
Figure                             signoff-3           signoff-4
=================================  ==================  ==================
Verdict                            PASS, 29 checks     FAIL (clocks), 29
                                                       passed
Setup, worst mode and corner       +0.279 ns           +0.548 ns
Hold, worst mode and corner        +0.0999 ns          +0.0731 ns
Clock slew at typical (150 ps)     134.6 ps            154.2 ps
Static drop, worst rail            1.06%               1.55%
Workload power, typical corner     277.0 mW            277.3 mW
Coverage, lines and branches       97.98%, 95.46%      98.01%, 95.55%
Mutants, all and control           30/30, 20/20        100%, 100%
Synthesized cells                  90,554              90,599
Placed cells                       115,191             115,232
Routed wire                        7,672.5 mm          7,806.5 mm
Die area (goal 6,800,000 um2)      6,798,666 um2       6,798,666 um2
Frozen placement                   --                  added 730, removed
                                                       689, resized 97,
                                                       moved 93, nets
                                                       rerouted 2,205
=================================  ==================  ==================

The worst setup is no longer the capture mode's reset bound: with the
reset trees it is a data path of the window sum in every mode but shift.
Hold is at the TAP's status synchronizer at the fast corner, 0.073 ns,
within the flow's own hold margin of 0.05 ns.

The frozen placement check compared the final DEF with signoff-3's. It
passed with the start cells that the ECO removed or moved listed under
their stages' reasons in ``signoff/rhone_ldpc_frozen.toml``: the TAP's
cells, which the 1.1 synthesis replaces, the 591 repair buffers of the reset
nets, and 36 buffers that drove nothing, 17 of them already in release 1.0
(the 16 copies of the ``scan_in`` port buffers and one rebuffer) and 19 left
on the old TAP's nets.

Reset trees
===========

The following table gives the reset trees in capture mode, before the ECO
on signoff-3's layout and after it, from ``make eco-reports``
(``eco/reset_tree_report.tcl``) with each layout's extracted wires. The
core tree (``_0652_``, the core reset synchronizer's output gate) drives
the asynchronous reset pins of 2,163 registers, the ring's 58 and the TAP's
86. Arrival is the latest release at a sink, from the clock edge that
launches it, and recovery is the worst slack.

=====================  ======  ===========  =======  ========  ============  ========  =========  ========
Tree                   Corner  Levels       Buffers  Arrival   Tree delay    Skew      Sink slew  Recovery
=====================  ======  ===========  =======  ========  ============  ========  =========  ========
core, before           slow    4 to 35      536      6.907 ns  0.745-4.027   3.282 ns  0.979 ns   0.256 ns
core, after            slow    9            355      5.035 ns  1.759-2.283   0.524 ns  0.226 ns   3.140 ns
core, before           fast    4 to 35      536      2.951 ns  0.294-1.761   1.467 ns  0.353 ns   3.877 ns
core, after            fast    9            355      2.126 ns  0.713-0.941   0.228 ns  0.128 ns   4.972 ns
ring, before           slow    0 to 13      18       --        0.001-3.935   3.934 ns  0.990 ns   15.68 ns
ring, after            slow    5            14       --        1.111-1.351   0.240 ns  0.201 ns   19.00 ns
TAP (trst_n), before   slow    3 to 16      25       --        0.604-4.429   3.825 ns  0.529 ns   24.24 ns
TAP (trst_n), after    slow    6            18       --        1.282-1.531   0.248 ns  0.228 ns   27.12 ns
``rst_n`` port, before slow    8            8        --        1.677         --        0.248 ns   4.477 ns
``rst_n`` port, after  slow    3            3        --        0.524         --        0.052 ns   5.707 ns
=====================  ======  ===========  =======  ========  ============  ========  =========  ========

The stage bounds each tree net to 8 pins, 600 um and 200 fF, keeps every
sink at the same depth, and stops at more than 10 levels or 0.25 ns of slew
at the slow corner on placement estimates, where it read 0.151 ns on the
core tree. Routed, the worst tree pin read 0.252 ns at the slow corner (the
ring tree's driver), 2 ps over the estimate's bound, and the core tree
0.226 ns. The path from ``rst_n`` to a core register now passes 3 and
9 tree buffers, against up to 8 and 35 repair buffers before.

Scan enable
===========

Shift mode times ``scan_en`` from its input delay of 16 ns (40% of 40 ns)
plus the mean clock arrival. The following table gives the arrival at the
27,902 scan enable pins less that budget, the slew there and the worst
slack, from ``eco/scan_enable_report.tcl`` on the final layout.

======  =================  ==================  =========  =========  =========
Corner  Tree delay, late   Tree delay, early   Worst slew  Setup     Hold
======  =================  ==================  =========  =========  =========
slow    8.061 ns           0.481 ns            1.077 ns   14.883 ns  0.459 ns
fast    2.993 ns           0.180 ns            0.393 ns   20.493 ns  0.136 ns
======  =================  ==================  =========  =========  =========

The latest pin is ``g_engine[0].u_engine.g_edge[2].u_sram.a_rdata[6]``'s
scan enable. The tree is release 1.0's, and the ECO's shift round added
hold buffers on it where the ``ring_clk`` registers are clocked after the
``clk`` mean.

Clock port
==========

The ``clk`` port's net read 0.372 ns of slew at the slow corner at the
macro tree's root in signoff-3. A ``sg13g2_buf_16`` beside the pin now
drives it, and the root reads 0.216 ns. The project's clock slew check
found the worst tree pin at 0.287 ns (slow corner,
``clkbuf_leaf_50_clk/A``), 93 ps under the 0.38 ns limit, in every mode
at every corner. With the ``sg13g2_buf_4`` driver that the sign-off
assumes, the pin's input slew is 0.054 ns at the slow corner and 0.024 ns
at the fast one (0.331 and 0.107 ns before).

Supply taps
===========

Every tap is a 5 um TopMetal2 finger to the die edge. VDD is fed at
x = 395.275, 1166.4 and 1937.525 um on the south edge and 422.1, 1222.1 and
1972.1 um on the north edge; VSS at 447.1, 1197.1 and 1997.1 um on the
south edge and 395.275, 1166.4 and 1937.525 um on the north edge. The sign-off read a static drop of 1.55% on the worse rail with the
sources there, against 1.6%; the drop of release 1.0 was 1.06% with the
sources on the lines themselves.

Worst paths
===========

The following table gives the worst setup and hold endpoint of each mode
at the slow and fast corners, from the sign-off's timing reports.

=======  ======  =====  ========  ==============================================  ===============================================
Mode     Corner  Check  Slack ns  Start                                           End
=======  ======  =====  ========  ==============================================  ===============================================
func     slow    setup  +0.548    ``u_window`` [0] ``product_high[0]``            ``u_window`` [0] ``var_value[11]``
func     slow    hold   +0.243    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
func     fast    setup  +2.105    ``dec_ready``                                   ``u_out.skid_count[2]``
func     fast    hold   +0.073    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
shift    slow    setup  +4.328    ``u_tap.tdo``                                   ``tdo``
shift    slow    hold   +0.243    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
shift    fast    setup  +4.599    ``u_tap.tdo``                                   ``tdo``
shift    fast    hold   +0.073    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
capture  slow    setup  +0.548    ``u_window`` [0] ``product_high[0]``            ``u_window`` [0] ``var_value[11]``
capture  slow    hold   +0.243    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
capture  fast    setup  +2.105    ``dec_ready``                                   ``u_out.skid_count[2]``
capture  fast    hold   +0.073    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
bist     slow    setup  +0.548    ``u_window`` [0] ``product_high[0]``            ``u_window`` [0] ``var_value[11]``
bist     slow    hold   +0.243    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
bist     fast    setup  +2.105    ``dec_ready``                                   ``u_out.skid_count[2]``
bist     fast    hold   +0.073    ``u_tap.u_status_sync.meta[2]``                 ``u_tap.u_status_sync.q[2]``
=======  ======  =====  ========  ==============================================  ===============================================

Not run or not met
==================

- The scan nets take 3.25% of the routed wire against 3% (pending, as in
  release 1.0 at 3.29%).
- The kit's extra DRC rules and its density rules were not run, as in
  release 1.0.
- The clocks check failed (above); the mended layout of 92a75ee is not yet
  signed off, so there is no release 1.1 and no release run yet.
- The reset tree figures, the scan enable table and the clock port figures
  come from ``make eco-reports`` on the c12fcf4 layout, whose final DEF is
  the one that this run judged.
