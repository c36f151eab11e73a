..
   ==========================================================================
   synth_units.rst   First full synthesis and the engine count
   ==========================================================================

########################################
First synthesis and the engine count
########################################

1. Runs
=======

The whole RTL was synthesized at the slow corner with the functional
constraints (``make synth``), with the RTL's default of two engines and with
``PARAMETERS=NUM_ENGINES=1``. Every module was kept with logic optimised
across its borders, so that each cell carries its unit's path. A flat build
of one engine alone gave 1.6% fewer cells than the same engine built this
way, so the counts below are that much above a flat netlist.

The first build of the complete RTL gave 129,212 cells. Each engine loaded
its Q FIFOs, layer queues and write stages through enable multiplexers, which
with their buffers made up two thirds of its 50,440 cells. Once those
registers and the dispatch buffers took clock gates instead, the count fell
to 90,362. The following table compares the two builds.

=================================  ===========  ===========
Figure                             First build  Clock gates
=================================  ===========  ===========
Cells, two engines                 129,212      90,362
Cells, one engine                  83,179       59,357
Registers, two engines             26,706       27,714
Cells of one engine                50,440       31,055
Area with macros, two engines      4.42 mm2     4.13 mm2
Clock miss by the layout estimate  1.40 ns      1.27 ns
=================================  ===========  ===========

The counts of each top-level unit in the second build, with two engines, are
given in the following table. Buffers include inverters and tie cells.

=====================  ========  =========  ========  ========  ======
Unit                   Cells     Registers  Logic     Buffers   Macros
=====================  ========  =========  ========  ========  ======
``g_engine[0]``        31,055    11,095     15,338    4,612     10
``g_engine[1]``        31,055    11,095     15,338    4,612     10
``u_tracker``          11,136    2,132      7,422     1,580     2
``u_llr``              9,747     1,118      7,247     1,382     0
``u_dispatch``         4,193     1,432      1,921     840       0
``u_out``              1,454     393        700       360       1
``u_input``            651       184        328       139       0
``u_ring``             352       110        134       108       0
``u_bist``             331       97         177       57        0
``u_tap``              234       54         148       32        0
reset synchronizers    4         4          0         0         0
top level              150       0          7         143       0
total                  90,362    27,714     48,760    13,865    23
=====================  ========  =========  ========  ========  ======

The synthesis report gave these lines for the second build::

    NUM_ENGINES=2  [FLOW-040] 90362 cells, 27714 of them registers, area 4134525.0;
                   the clock of 6.43 ns is missed by 1.27 ns, at clk
    NUM_ENGINES=1  [FLOW-040] 59357 cells, 16611 of them registers, area 2430317.7;
                   the clock of 6.43 ns is missed by 0.68 ns, at clk

2. Engine count
===============

Two engines give the count nearer the planned 100,000 cells (90,362 against
59,357 with one). They are also needed for the specification's sustained
rate of one 8PSK codeword every 1,024 cycles at eight iterations, which is a
goal of the sign-off limits: one engine takes at least 1,864 cycles for each
codeword. ``NUM_ENGINES`` therefore stays at its default of 2.

The registers exceed the plan's estimate of about 12,000 flip-flops. Each
lane holds its Q FIFO of 24 entries of 7 bits and three layer stages of 13
bits in flip-flops, about 9,600 of each engine's 11,095 registers. Cell area
without the macros is 1.96 mm2 against the 1.6 mm2 planned, so at 62%
utilization the core comes to about 6.7 mm2 rather than 6.1 mm2.

3. Open points
==============

Synthesis misses the core clock by its own layout estimate. The latest paths
that the builds named run into the dispatch unit's codeword records
(``u_dispatch.erasures`` to ``u_dispatch.record``), the LLR unit's scaling
product (``u_llr.recip_q`` to ``u_llr.product_low``) and, in the first build,
the variance tracker's energy correlator and squarers. The estimate is
pessimistic against the layout: the flow's placement and global route of an
88,463-cell build of the same engine RTL reported a worst setup slack of
0.19 ns and a worst hold slack of 0.06 ns. The counts
move with every change of the RTL, and were not taken again after these two
builds.
