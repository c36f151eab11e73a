..
   ==========================================================================
   scan_3.rst   Register-level refinement of the chains, routed
   ==========================================================================

############################################################
Run scan-3: refined chains, routed layout of commit f780664
############################################################

After scan-1 and scan-2 the links between registers were 228 mm of the
231 mm estimate. The tour inside each sector was built on nodes, each a
whole run of a lane's shift path or a single register, and a run was kept
whole even where entering it at one end forced a return trip along the
column. 2-opt and Or-opt moves of whole nodes gained only 0.5%, which
points to that local optimum. Each chain is now refined at register level
after the tour: a run is split where its links cost more than the detour
that it saves, and runs of registers are moved between neighbours (the
twelve nearest) wherever that shortens the chain. The regions of scan-1 and
the buffered feeds of scan-2 stay.

The layout was built by ``make gds`` from commit f780664, which also
carries the clock slew limit, the setup margin of 0.05 ns and the repair on
the global routes, and measured with ``make layout-checks floorplan-check``.
The following table gives the figures before and after.

===============================================  ==============  ==============
Figure                                           signoff-2       scan-3
===============================================  ==============  ==============
Estimate of the scan stage                       243.5 mm        223.7 mm
Scan wire at global route                        244.4 mm        225.3 mm
Share at global route                            3.38%           3.13%
Scan wire, routed                                277.0 mm        253.7 mm
Share of the routed wire                         3.60%           3.29%
Legs to and from the ports                       about 42 mm     1.9 mm
Links inside shift-path runs                     --              1.4 mm
Links between runs and single registers          about 221 mm    238.3 mm
Hold buffers and lockup latches                  12.2 mm         12.1 mm
``scan_en`` and ``scan_mode`` trees (beside)     4.7%            4.93%
Hold cells, shift mode included                  1.12%           0.741%
Chain lengths                                    1,743 to 1,744  1,743 to 1,744
===============================================  ==============  ==============

The signoff-2 breakdown by kind was taken with the same check on its
final DEF, before the kinds were split exactly as now, so its legs and
links are given to the nearest millimetre. The scan shift simulation of
the final netlist shifted all 16 chains at their lengths, and the floorplan
check found every chain within 0.45 mm2 of 50 um bins (limit 0.84 mm2).

Three attempts have now missed the target, by 23 mm of 7,709 mm. The
routed links run about 9% over their estimate, because the router does not
make a scan data pin a Steiner point of its driver's net, so each link is
routed from the nearest pin of that net. The links average 8.6 um between
registers of a lane's datapath. The sum of every register's cheapest
outgoing link is 103.5 mm, so this bound does not show the target out of
reach, but no attempt found a tour that closes the rest. The share stays listed in
``signoff/pending`` with this figure.

The chains' picture over the floorplan is ``scan_chains.png``.
