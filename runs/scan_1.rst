..
   ==========================================================================
   scan_1.rst   Scan chains in south-mouthed sectors
   ==========================================================================

#####################################################
Run scan-1: chain sectors, global route after 7c392f1
#####################################################

The scan nets of signoff-2 took 3.60% of the routed wire (277.0 mm of
7,705.4 mm) against the 3% target, and 3.38% (244.4 mm) at global route.
Split by kind before any change, the scan stage's estimate of 243.5 mm
held 25.2 mm of legs to and from the south-edge ports and 218.3 mm of
links. The routed wire of the scan-only nets was 42.8 mm: about 29 mm of
legs in from the ports through their buffers, 11 mm behind 1,770 hold
buffers and 1.2 mm at the lockup latches. The branches on shared nets took
234.2 mm, about 13 mm of legs out and 221 mm of links.

The legs came from the eight chains whose registers lie in the north engine
row. Each was cut as a rectangle of the north half, so its way up from the
south edge and its way back down visited no register. The chains' regions
are now columns cut north to south, each split in two by angle around its
own mouth on the south edge, so that both chains of a column leave and
return through their own registers.

The attempt was built from the working tree after commit 7c392f1 with only
the new regions, and judged at global route. The following table gives the
figures before and after.

===============================  ==============  ==============
Figure                           signoff-2       scan-1
===============================  ==============  ==============
Estimate, legs                   25.2 mm         3.3 mm
Estimate, links                  218.3 mm        227.9 mm
Estimate, total                  243.5 mm        231.2 mm
Scan wire at global route        244.4 mm        231.8 mm
Share at global route            3.38%           3.21%
===============================  ==============  ==============

The legs almost vanished, but the links grew by 9.6 mm, because the tour
inside each sector now runs the full height of the core in both directions.
The share stays over 3% at global route, and the routed share runs about
0.2 points above it, so the attempt alone cannot meet the target. It was
not routed.
