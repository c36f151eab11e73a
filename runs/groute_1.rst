..
   ==========================================================================
   groute_1.rst   First global route on the planned floorplan
   ==========================================================================

####################################
Run flow-1: first global route
####################################

The first full-size layout ran on a netlist of 88,463 cells synthesized
from the working tree after commit 855ec60, with the engines' clock gating
in place. The floorplan is as planned: 20 upright engine macros in two rows
of five facing pairs with 100 um channels, the history, variance and output
macros flat at the west end of the band, and a 2,313 by 2,892 um die at
61.96% starting utilization.

Placed slack at the slow corner was +0.342 ns. At global route the estimate
missed by 1.670 ns (TNS -11.74 ns) on 12 endpoints, all in
``u_tracker.g_window[*].u_window.sum``, starting at ``u_tracker.restart_pipe``.
The tracker's cells sat on both sides of the variance macro, and the
window's 20-bit add and subtract were done in one cycle. The RTL was
pipelined in commit 4290967 (see flow-2).

The overflow was reduced as the following table gives. Runs 2 to 6 were
made without scan stitching on an earlier netlist, and runs 4 to 6 were
dropped.

====  ===================================================  ==============
Run   Change                                               Edges over cap
====  ===================================================  ==============
1     Rail-to-TopMetal1 via stacks over the full width     3,235
2     Via stacks two cuts wide                             513
3     West corridor, west macros 130 um south              309
4     Channel density capped at 50%                        route failed
5     Region adjustment relaxed in the channels            2,750
6     120 um channels                                      640
====  ===================================================  ==============

The remaining edges lie at the mouths of posterior channels 2 and 3, where
rotator and lane logic is pulled into the channels.
