..
   ==========================================================================
   signoff_11.rst   Sign-off of release 1.4
   ==========================================================================

##############################
Run signoff-11: release 1.4
##############################

Release 1.4 adds the test reset's synchronizer ``u_tap_sync`` and the
start path's third register ``start_late`` to the BIST controller, an ECO
on release 1.3's database (specification, section 14; ``runs/resync_1.rst``
for the ECO's own runs). The run judged the whole design with the same
limits as release 1.3, the kit's extra rules and density rules included.

Run
===

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of commit
7931ad0, with an empty build folder. Make rebuilt releases 1.0, 1.1 and
1.2 (each final DEF checked by SHA-256 against signoff-3, signoff-6 and
signoff-7), the 1.4 ECO, the fill of the 1.4 layout and the views, and
then ran the sign-off and every project check. The build took about 35
minutes, the sign-off about 1 hour 50 minutes (drc 6,396 s, the longest
check), and the project checks about 12 minutes.

Verdict
=======

SIGNOFF OPEN, 29 checks passed, drc open on the pending density rule
M2.j alone::

    OPEN  drc          3 of 4 items passed, 6396 s
    SIGNOFF OPEN rhone_ldpc (not signed off): 29 passed; open: drc; not applicable: lock, levels, faults, record

The deck ran 862 KLayout rules and the density rules. gds/wires and
gds/cells passed; the SRAMs are the kit's black boxes. The release is not
signed off on M2.j, as release 1.3 was not.

Figures
=======

The figures are those of signoff-10 (release 1.3) where the ECO left them,
as the following table gives.

================================  ==================  ==================
Figure                            signoff-10 (1.3)    signoff-11 (1.4)
================================  ==================  ==================
Setup, worst mode and corner      +0.5362 ns          +0.5362 ns
Hold, worst mode and corner       +0.0714 ns          +0.0714 ns
Clock pins, typical               121.15 ps           121.15 ps
Static drop VDD / VSS             0.418% / 0.551%     0.418% / 0.551%
Workload power, typical           277.7 mW            277.8 mW
Wire capacitance, slow            1,291.79 pF         1,292.03 pF
Wire length                       7.8057 m            7.8068 m
Cell area                         2.5742 mm2          2.5749 mm2
Synthesized cells                 90,599              90,800
Excepted endpoints                10,152              10,012
Lines, branches                   98.01%, 95.55%      98.02%, 95.55%
Mutants, all and control          30 of 30, 20 of 20  30 of 30, 20 of 20
================================  ==================  ==================

The synthesized count is the 1.4 RTL's own synthesis, which the
equivalence check reads; the layout holds the 1.3 netlist and the ECO's 71
cells. The excepted endpoints fell by 140, which the check does not list
one by one; ``trst_n``'s bound of one ``tck`` period now reaches the
controller at ``u_tap_sync``'s first stage alone, where it reached 39 data
pins before.

- **frozen** (from release 1.2's final DEF): placement, pins, pin order,
  outline and TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged; cells
  added 71, removed 0, resized 7, moved 0, nets rerouted 161.
- **gatesim**: every bench run, ``bist`` and ``bist_abort`` among them,
  passed on the synthesized and the final netlist from three random starts
  and from all ones (24 of 24).
- **equiv**: 27,990 of 27,990 registers of the final netlist proved equal to
  the 1.4 synthesis. **rtl**: 27,742 of 28,082 registers' next states
  proved, 340 of 91,027 compare points on 64 random runs of 20,000 cycles.
- **crossings** 19 of 19, with the ``reset`` scheme's new reason.
- **lvs**: 289,095 instances, 116,794 nets and 122 ports compared, no open,
  short or port fault.

Project checks
==============

Every project check of ``make signoff`` passed:

- ``reset-data-check``: 11 of 11 on the 1.4 synthesis and on the final
  netlist; ``u_tap_reset.stable`` reaches only ``u_bist.u_tap_sync.meta/D``.
- ``tap-reset-race-check``: margin 5.333 ns slow, 6.027 ns fast.
- ``status-race-check``: 0.4210 ns slow, 0.1356 ns fast (at least 0.100).
- ``scan-shift``: 16 of 16 chains, chain 3 at 1,747 registers;
  ``scan-chain-file``: 16 chains of 1,743 to 1,747 equal to the 1.4 plan.
- ``four-state``: 5 of 5 on the 1.4 synthesis and the final netlist.
- ``fill-frozen-check`` 5 of 5 (821,726 fill rectangles in the top cell),
  ``fill-bound-check`` 13 of 13 (setup +0.2427 ns, hold +0.0707 ns, tree
  pins 0.3688 ns, clock pins 137.7 ps with every fill shape grounded).
- ``layout-checks`` 6 of 6: clock slew 0.3471 ns at the worst tree pin,
  hold buffers 0.788% of the cell area, scan wire 3.26% (over 3%, pending
  as ``scan_wire_share``), TopMetal2 spacing clean, pins and layers.
- The floorplan, routed-stage (1.1, 1.2 and 1.4), frozen-list and
  power-tap checks, and the status run on the release 1.0 RTL, which must
  fail and did.

Not run or not judged
=====================

The sign-off found no locked copy of the limits beside the clean clone, so
its lock check was not applicable; the lock check of ``make signoff-sources`` on the
main tree passed. The fill lies in the GDS alone, which the sign-off's
timing does not read; ``fill-bound-check`` bounds it. The order of the two
synchronizers rests on ``tap-reset-race-check``, which is the project's.
