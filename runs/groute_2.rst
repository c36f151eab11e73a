..
   ==========================================================================
   groute_2.rst   Global route after the front-end pipelining
   ==========================================================================

##########################################
Run flow-2: global route at commit cbef1a9
##########################################

The whole flow was run from a clean clone of commit cbef1a9 by the test
target, from synthesis through global routing, in 17 minutes together with
the sign-off's source checks and the equivalence proof.

The previous run (flow-1) met placed timing but missed by 1.67 ns at global
route on the tracker's window sums, whose cells lay on both sides of the
variance macro, and synthesis named the correlators and the squarer. Commit
4290967 cut every carry chain of the front end to about 12 bits a cycle.
The results before and after are given in the following table.

=====================================  ==============  ==============
Figure                                 flow-1          flow-2
=====================================  ==============  ==============
Cells synthesized                      88,463          90,676
Placed WNS, slow corner                +0.342 ns       +0.699 ns
Global-route WNS, slow corner          -1.670 ns       +0.219 ns
Hold, slow corner                      +0.069 ns       +0.069 ns
Edges over adjusted capacity           456             481
Edges over physical tracks             0               0
Scan wire share                        3.23%           3.45%
=====================================  ==============  ==============

The worst placed path now ends at ``g_engine[1].u_engine.u_rotator.word_out``
and the worst global-route path at ``g_engine[1].u_engine.u_unload.filled``.
The read path from the macros has +0.820 ns at the slow corner, and
macro-input hold +0.081 ns slow and +0.479 ns fast.

Two targets are not met. The channels' mouths exceed the router's adjusted
capacity (R6), though no edge is over its physical tracks, and the scan nets
take 3.45% of the wire against 3%, because the block has 27,969 registers
against the 12,000 planned and the chains do not yet follow the lanes' Q FIFO
shift paths. Clock tree, detailed routing and every layout sign-off check
were not run.
