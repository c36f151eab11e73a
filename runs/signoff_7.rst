..
   ==========================================================================
   signoff_7.rst   Sign-off of the release 1.2 grid ECO layout
   ==========================================================================

###########################################
Run signoff-7: sign-off at commit 3ffce85
###########################################

The layout is release 1.1's layout of run signoff-6 with its supply grid
changed on TopMetal1 and TopMetal2 by the grid stage of the specification,
section 12. The run was made from a clean clone of commit 3ffce85 with
``make signoff SIGNOFF_FLAGS="--record -j 8"``, which rebuilt the 1.0 base
and checked its final DEF against signoff-3's by SHA-256, rebuilt the 1.1
ECO and checked its final DEF against signoff-6's by SHA-256, ran the grid
stage and the final stage, built the views and ran the whole sign-off and
then every project check, in 100 minutes in all. The final DEF of the
clone equals, by SHA-256, the one built beside it in the working tree. The
run gave::

    PASS  frozen       14 of 14 items passed, 1036 s
    PASS  slack        84 of 84 items passed, 1931 s
    PASS  clocks       44 of 44 items passed, 3294 s
    PASS  drc          3 of 3 items passed, 3405 s
    PASS  ir           2 of 2 items passed, 3505 s
    PASS  gatesim      24 of 24 items passed, 3115 s
    SIGNOFF PASS rhone_ldpc: 30 passed; not applicable: lock, levels, faults, record

The project checks that ``make signoff`` runs after the sign-off all passed
on the same layout: supply taps against the grid stage, the scan shift
simulation (16 chains of 1,743 to 1,744 registers), the four-state reset
check on the synthesized and final netlists, clock slew at every tree pin
in four modes at three corners (12 of 12), hold buffers, scan wire
(pending, below), TopMetal2 spacing, the final and floorplan checks, both
routed-stage checks (1.1 and 1.2), the chain trace, the status run on the
release 1.0 RTL (which must fail, and did), release 1.1's frozen list, the
TAP status race (2 of 2), and the top metal width and space (9 of 9) and
density (11 of 11) checks. The figures went into ``runs/signoff.csv``
(commit 6dfb386).

Figures
=======

The following table gives the main figures of signoff-6 (release 1.1) and
signoff-7.

=================================  ==================  ==================
Figure                             signoff-6           signoff-7
=================================  ==================  ==================
Verdict                            PASS, 30 checks     PASS, 30 checks
Setup, worst mode and corner       +0.555 ns           +0.536 ns
Hold, worst mode and corner        +0.0716 ns          +0.0714 ns
Clock slew at typical (150 ps)     119.3 ps            121.1 ps
Clock tree pin, worst (0.38 ns)    0.337 ns            0.347 ns
Static drop, VDD                   1.37% (16.4 mV)     0.418% (5.02 mV)
Static drop, VSS                   1.55% (18.6 mV)     0.551% (6.61 mV)
Workload power, typical corner     277.3 mW            277.7 mW
TopMetal1, TopMetal2 coverage      19.66%, 19.47%      59.32%, 41.11%
Widest top metal shape             5.00 um             29.00 um
Coverage, lines and branches       98.01%, 95.55%      98.01%, 95.55%
Mutants, all and control           30/30, 20/20        30/30, 20/20
Hold buffers                       0.769%              0.769%
Scan wire (3% target)              3.25%               3.25%
Routed signal wire                 7,805.7 mm          7,805.7 mm
Frozen                             against release     against release
                                   1.0: added 711,     1.1: added 0,
                                   removed 689,        removed 0, resized
                                   resized 100, moved  0, moved 0, nets
                                   95, nets rerouted   rerouted 2 (VDD,
                                   2,170               VSS)
=================================  ==================  ==================

The frozen check kept release 1.1's netlist, placement, base layers, pins,
pin order and outline, and every wire and via from Metal1 to Via4, with no
exception. The two rerouted nets are the supply nets. The wider top metals
add coupling to the Metal5 wires below them: the worst setup path lost
0.019 ns and the worst clock tree pin (``clkbuf_3_1__f_tck/A``, slow) gained
10 ps, 33 ps under the limit.

The sign-off's worst paths of each mode and corner are given in the
following table, where ``u_window`` stands for
``u_tracker.g_window[0].u_window`` and ``sync`` for the TAP's status
synchronizer ``u_tap.u_status_sync``.

=======  =======  =====  ========  ==================================  ==================================
Mode     Corner   Check  Slack ns  Start                               End
=======  =======  =====  ========  ==================================  ==================================
func     slow     setup  +0.536    ``u_window.product_high[0]``        ``u_window.var_value[11]``
func     slow     hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
func     typical  setup  +1.607    ``dec_ready``                       ``u_out.skid[2]``
func     typical  hold   +0.136    ``sync.meta[2]``                    ``sync.q[2]``
func     fast     setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
func     fast     hold   +0.0714   ``sync.meta[0]``                    ``sync.q[0]``
shift    slow     setup  +4.339    ``u_tap.tdo``                       ``tdo``
shift    slow     hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
shift    typical  setup  +4.508    ``u_tap.tdo``                       ``tdo``
shift    typical  hold   +0.136    ``sync.meta[2]``                    ``sync.q[2]``
shift    fast     setup  +4.606    ``u_tap.tdo``                       ``tdo``
shift    fast     hold   +0.0714   ``sync.meta[0]``                    ``sync.q[0]``
capture  slow     setup  +0.536    ``u_window.product_high[0]``        ``u_window.var_value[11]``
capture  slow     hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
capture  typical  setup  +1.607    ``dec_ready``                       ``u_out.skid[2]``
capture  typical  hold   +0.136    ``sync.meta[2]``                    ``sync.q[2]``
capture  fast     setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
capture  fast     hold   +0.0714   ``sync.meta[0]``                    ``sync.q[0]``
bist     slow     setup  +0.536    ``u_window.product_high[0]``        ``u_window.var_value[11]``
bist     slow     hold   +0.243    ``sync.meta[2]``                    ``sync.q[2]``
bist     typical  setup  +1.607    ``dec_ready``                       ``u_out.skid[2]``
bist     typical  hold   +0.136    ``sync.meta[2]``                    ``sync.q[2]``
bist     fast     setup  +2.108    ``dec_ready``                       ``u_out.skid_count[2]``
bist     fast     hold   +0.0714   ``sync.meta[0]``                    ``sync.q[0]``
=======  =======  =====  ========  ==================================  ==================================

Static drop
===========

The drop check gave::

    drop/VDD  0.41842 % (at most 1.6), 5.02 mV at clkbuf_leaf_489_clk (279.34, 1792.21)
    drop/VSS  0.55108 % (at most 1.6), 6.61 mV at clkbuf_port_clk (15.6, 1787.55)

Both rails are under release 1.2's target of 1.00% at the workload's power.
At 1.25 times the workload VSS reads 0.69% at the typical corner, and with
the slow corner's current (1.03 times) and the metal at 125 C (1.37 times)
about 0.97%, so the block alone stays under the 2% per rail at its worst
corner. The integration notes, section 3.2, give each rail's share left
for the chip at each corner.

``make drop-shares`` solved the sign-off's drop network again and split the
drop at chosen points by part of the supply path, each resistor's share
being the product of the voltages across it under the workload and under a
unit current drawn at the point, over its resistance, so that the shares
add up to the drop there. Release 1.1's layout was split with signoff-6's
instance power, and release 1.2's with signoff-7's, and each adds up to its
run's figure (18.637 and 16.418 mV, 6.613 and 5.021 mV). The command was::

    make drop-pictures DROP_POWER_BEFORE=<signoff-6>/power/instances.tsv \
        DROP_POWER=<signoff-7>/power/instances.tsv

The following table gives the split at each rail's worst point, in mV: for
VSS the ``clk`` port buffer on the west edge, in both layouts, and for VDD
the buffer near (383, 1663) um in release 1.1 and a clock leaf buffer at
(279, 1792) um in release 1.2.

==========================  ============  ============  ============  ============
Part                        VSS, 1.1      VSS, 1.2      VDD, 1.1      VDD, 1.2
==========================  ============  ============  ============  ============
Finger                      3.140         0.388         3.610         0.015
Edge line or bus            3.954         0.420         3.435         0.415
Other TopMetal2             0.450         1.191         0.499         1.156
TopVia2                     3.390         0.319         3.241         0.342
TopMetal1                   4.542         1.823         3.415         1.179
TopVia1                     0.370         0.115         0.366         0.130
Stacks, Metal1 to Metal5    1.365         1.381         1.114         1.299
Macro straps and pins       0.731         0.292         0.430         0.275
Metal1 rails                0.694         0.683         0.306         0.208
Cell pins                   0.001         0.001         0.001         0.001
Total                       18.637        6.613         16.418        5.021
==========================  ============  ============  ============  ============

The worst point of the middle rows (y from 1357 to 1557 um) split alike, as
the following table gives.

==========================  ============  ============  ============  ============
Part                        VSS, 1.1      VSS, 1.2      VDD, 1.1      VDD, 1.2
==========================  ============  ============  ============  ============
Point (um)                  (19, 1380)    (327, 1395)   (340, 1398)   (340, 1398)
Fingers and edge lines      7.294         1.008         6.929         0.352
Other TopMetal2             0.418         1.036         0.450         1.196
TopVia2 and TopMetal1       7.669         2.082         6.814         1.644
TopVia1                     0.340         0.088         0.345         0.101
Stacks and Metal1 rails     0.994         0.978         0.996         0.965
Macro straps and pins       0.739         0.297         0.429         0.272
Cell pins                   0.001         0.001         0.001         0.000
Total                       17.455        5.489         15.964        4.529
==========================  ============  ============  ============  ============

In release 1.1 the top metals, fingers and TopVia2 held 15.5 of VSS's
18.6 mV, and each was widened or filled in proportion: the fingers and edge
lines fell from 7.1 to 0.8 mV, TopVia2 from 3.4 to 0.3 mV, TopMetal1 from
4.5 to 1.8 mV. The other TopMetal2 lines carry more of the current east
and west now that the rest of the path is lower, and their share rose from
0.45 to 1.19 mV. A trial with them at 15 um in place of 10 um moved VSS
from 0.55% to 0.54%, so they stay at 10 um. The stacks and the Metal1
rails, about 2.1 mV, are the largest part left, and were not changed: the
target is met with the top metals alone, and the stacks would displace
signal wire. The maps ``runs/drop_VDD.png`` and ``runs/drop_VSS.png`` show
each rail's drop over the die, release 1.1 on the left and release 1.2 on
the right, blue at no drop and red at the 1.6% limit (19.2 mV), with the
worst pin marked.

.. image:: drop_VSS.png
   :width: 596

The feed points stay at the centres of the finger ends. The sign-off feeds
the grid there with a square of the finger's narrower side, 5 um on the
outer rails' fingers and 11.8 um on the inner rails'. The split's own
network first fed 5 um squares everywhere and read 6.662 mV on VSS, 0.7%
above the sign-off. Fed as the sign-off does, it reads 6.613 mV. The split
fails where its solution differs from the solver's by over 1%, and was seen
to fail on a copy of the network with TopMetal1's resistors doubled
(8.214 mV against 6.615 mV).

Grid, rules and density
=======================

The grid stage changed the shapes of the following table, and added 5,397
TopVia2 arrays (196,137 cuts) and 1,732 TopVia1 arrays (120,601 cuts) in
place of release 1.1's 5,394 and 1,636.

====================  ==================  ================================================
Shape                 Release 1.1         Release 1.2
====================  ==================  ================================================
TopMetal1 lines       93 of 5 um          93 of 15 um
TopMetal2 lines       112 of 5 um         112 of 10 um
South edge            VDD 5 um line,      VDD bus 18 um (y 5 to 23), VSS bus 29 um
                      VSS 5 um line       (y 28 to 57)
North edge            VDD 5 um line,      VDD bus 27.54 um (y 2858.84 to 2886.38), VSS bus
                      VSS 5 um line       18 um (y 2891.38 to 2909.38)
Fingers               5 um, 18 to 51 um   11.8 um, 5 um long (outer rail) or 28 um
                      long                (inner rail), same centres
Gaps in the outer     15 um               21.8 um, same centres
line or bus
====================  ==================  ================================================

The project's checks on the 1.2 GDS gave the following figures, in the
project checks of the run (``top-metal-check``, ``top-metal-density``).

==========  ======  ============  ============  ===========  ==========  ===========  ==============
Layer       Widest  Narrowest     Closest       TM2.bR       Coverage    Windows      Kit's density
                    (rule)        (rule)                                 (200 um)     rules
==========  ======  ============  ============  ===========  ==========  ===========  ==============
TopMetal1   15.00   15.00 (1.64)  10.00 (1.64)  --           59.32%      55.05% to    no marker
                                                                         60.00%
TopMetal2   29.00   10.00 (2.00)  5.00 (2.00)   no marker    41.11%      36.08% to    no marker
                                                                         52.92%
==========  ======  ============  ============  ===========  ==========  ===========  ==============

The same density check on release 1.1's GDS fails, with TM1.c and TM2.c
markers at 19.66% and 19.47% and all 667 windows of each layer under 25%
(``top-metal-density-bad``). The width check fails on a copy of the 1.2 GDS
with a 31 um TopMetal2 box (``top-metal-bad``). A first version of the grid
stage let TopVia1 arrays at a line's end push their TopMetal1 enclosure past
the line, and the width and space check read a 1.76 um notch there; the
arrays now keep 0.42 um inside the line (design review, E15).

Status race
===========

``status-race-check`` gave the smallest margin of a cleared result bit at
``u_tap.result_pass`` at both corners, against 0.100 ns::

    pass  slow: margin_clk 0.4211 ns at u_tap.result_pass$_DFFE_PN0P_, at least 0.100 ns
    pass  fast: margin_clk 0.1356 ns at u_tap.result_pass$_DFFE_PN0P_, at least 0.100 ns

Release 1.1's layout reads 0.421 and 0.136 ns by the same measurement, so
the grid left the race where it was.

Left open
=========

The scan nets take 3.25% of the routed wire against the 3% target, which
stays in ``signoff/pending``. The sign-off ran no density rule, and not the
kit's extra DRC rules, as it does above 10,000 cells; the project ran the
kit's density rules for TopMetal1 and TopMetal2 only. Its RTL check rests
on 20,000 random cycles for 340 of 28,079 register next states and their
cones. The 1.00% drop target has no check of its own that fails: this
record compares the sign-off's figure with it.
