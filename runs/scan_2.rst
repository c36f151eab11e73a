..
   ==========================================================================
   scan_2.rst   Scan links from buffered copies of Q
   ==========================================================================

#########################################################
Run scan-2: buffered scan feeds, global route after 7c392f1
#########################################################

After scan-1 almost all of the scan wire was links between registers, and
the router does not make a scan data pin a Steiner point of its driver's
net. A link is routed about as long as the distance from the scan pin to
the nearest pin of the net that carries the value. Where the predecessor's
Q drives buffers, a buffered copy of it passes nearer to the next register
than the predecessor itself, so the link can start there.

The scan stage now traces each register's Q through buffers and records
every buffered copy with its place. The tour takes the nearest of them as
the link's start, and stitching connects the scan pin to that buffer's
output. The attempt was built on scan-1, from the working tree after commit
7c392f1, and judged at global route. The following table gives the figures
before and after.

===============================  ==============  ==============
Figure                           scan-1          scan-2
===============================  ==============  ==============
Estimate, total                  231.2 mm        231.0 mm
Scan wire at global route        231.8 mm        232.1 mm
Share at global route            3.21%           3.21%
Links fed from a buffered copy   0               127
===============================  ==============  ==============

Only 1,509 of the 27,902 registers have a buffered copy of Q, most of them
drive few loads nearby, and the tour used 127 of them. The estimate fell by
0.2 mm and the global route did not change beyond noise. The feeds stay in
the flow, since they never lengthen a link, but the cause of the remaining
wire lies in the tour itself.
