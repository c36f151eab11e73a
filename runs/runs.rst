..
   ==========================================================================
   runs.rst   Table of the layout and synthesis runs
   ==========================================================================

###############
Rhone-LDPC runs
###############

Each row is one run of the flow, named by the commit that it built. Up to
flow-2, slack is at the slow corner with ideal clocks and the macros' clock
pins 0.75 ns early, with 5% derates and 0.2 ns of setup uncertainty; from
signoff-1 on it is the sign-off's, on the built trees and extracted wires,
over every mode and corner. Overflow counts the
global router's gcell edges over their adjusted capacity, and in brackets
those over their physical tracks. A dash marks a figure that the run did
not reach. The records named in the last column give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Placed cell area (mm2)
     - Record
   * - synth-1
     - 029ea76
     - synthesis
     - 129,212
     - -1.40 (estimate)
     - --
     - --
     - --
     - --
     - --
     - synth_units.rst
   * - flow-1
     - working tree after 855ec60
     - global route
     - 88,463
     - +0.342 placed, -1.670 routed
     - 0 placed, -11.74 routed
     - +0.069
     - 456 (0)
     - --
     - --
     - groute_1.rst
   * - flow-2
     - cbef1a9
     - global route
     - 90,676
     - +0.699 placed, +0.219 routed
     - 0
     - +0.069
     - 481 (0)
     - --
     - 2.49
     - groute_2.rst
   * - signoff-1
     - eadf312
     - GDS, sign-off passed
     - 90,554
     - +0.200 (sign-off, worst mode)
     - 0
     - +0.099 (sign-off)
     - 11 (none in a channel)
     - 0 (router), 0 (kit's deck)
     - 2.60
     - signoff_1.rst
   * - signoff-2
     - e3e0bf9
     - GDS, sign-off passed
     - 90,554
     - +0.102 (sign-off, worst mode)
     - 0
     - +0.097 (sign-off)
     - 10 (none in a channel)
     - 0 (router), 0 (kit's deck)
     - 2.60
     - signoff_2.rst
   * - scan-1
     - working tree after 7c392f1
     - global route
     - 90,554
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - --
     - --
     - scan_1.rst
   * - scan-2
     - working tree after 7c392f1
     - global route
     - 90,554
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - --
     - --
     - scan_2.rst
   * - scan-3
     - f780664
     - GDS, flow checks passed
     - 90,577
     - +0.460 (flow, slow)
     - 0
     - +0.100 (flow, fast)
     - 9 (none in a channel)
     - 0 (router)
     - 2.57
     - scan_3.rst
   * - signoff-3
     - 25f568c
     - GDS, sign-off passed
     - 90,554
     - +0.279 (sign-off, worst mode)
     - 0
     - +0.0999 (sign-off)
     - 9 (none in a channel)
     - 0 (router), 0 (kit's deck)
     - 2.57
     - signoff_3.rst
   * - release-1.0
     - 1304005 (layout of 25f568c)
     - release run, passed
     - 90,554
     - +0.279 (sign-off, worst mode)
     - 0
     - +0.0999 (sign-off)
     - --
     - 0 (kit's deck)
     - 2.57
     - release_1_0.rst
   * - signoff-4
     - c12fcf4 (ECO on the layout of 25f568c)
     - GDS, sign-off failed on clock slew at typical
     - 90,599
     - +0.548 (sign-off, worst mode)
     - 0
     - +0.0731 (sign-off)
     - --
     - 0 (router), 0 (kit's deck)
     - 2.57
     - signoff_4.rst
   * - signoff-5
     - c093775 (ECO on the layout of 25f568c)
     - GDS, sign-off failed on clock slew at typical
     - 90,599
     - +0.557 (sign-off, worst mode)
     - 0
     - +0.0716 (sign-off)
     - --
     - 0 (router), 0 (kit's deck)
     - 2.57
     - signoff_5.rst
   * - signoff-6
     - b812362 (ECO on the layout of 25f568c)
     - GDS, sign-off passed
     - 90,599
     - +0.555 (sign-off, worst mode)
     - 0
     - +0.0716 (sign-off)
     - --
     - 0 (router), 0 (kit's deck)
     - 2.57
     - signoff_6.rst
   * - release-1.1
     - 058b32a (layout of b812362)
     - release run, passed
     - 90,599
     - +0.555 (sign-off, worst mode)
     - 0
     - +0.0716 (sign-off)
     - --
     - 0 (kit's deck)
     - 2.57
     - release_1_1.rst
   * - signoff-7
     - 3ffce85 (grid ECO on the layout of b812362)
     - GDS, sign-off passed
     - 90,599
     - +0.536 (sign-off, worst mode)
     - 0
     - +0.0714 (sign-off)
     - --
     - 0 (router), 0 (kit's deck)
     - 2.57
     - signoff_7.rst
   * - release-1.2
     - 6dfb386 (layout of 3ffce85)
     - release run, passed
     - 90,599
     - +0.536 (sign-off, worst mode)
     - 0
     - +0.0714 (sign-off)
     - --
     - 0 (kit's deck)
     - 2.57
     - release_1_2.rst
   * - signoff-8
     - 467d258 (fill on the layout of 3ffce85)
     - GDS, sign-off open on M2.j
     - 90,599
     - +0.536 (sign-off, worst mode; +0.243 with the fill grounded)
     - 0
     - +0.0714 (sign-off; +0.0707 with the fill grounded)
     - --
     - 0 (router), 1 (kit's whole deck: M2.j, pending)
     - 2.57
     - signoff_8.rst
   * - release-1.3
     - 467d258
     - release run, failed on M2.j (pending)
     - 90,599
     - +0.536 (sign-off, worst mode)
     - 0
     - +0.0714 (sign-off)
     - --
     - 1 (kit's main deck and density: M2.j)
     - 2.57
     - release_1_3.rst
   * - signoff-9
     - 0323faf (fill in the GDS of 3ffce85's layout)
     - GDS, sign-off failed on frozen (start equal to the layout), open on M2.j
     - 90,599
     - +0.536 (sign-off, worst mode)
     - 0
     - +0.0714 (sign-off)
     - --
     - 0 (router), 1 (kit's whole deck: M2.j, pending)
     - 2.57
     - signoff_10.rst
   * - signoff-10
     - 02a9dc1 (fill in the GDS of 3ffce85's layout)
     - GDS, sign-off open on M2.j
     - 90,599
     - +0.536 (sign-off, worst mode; +0.243 with the fill grounded)
     - 0
     - +0.0714 (sign-off; +0.0707 with the fill grounded)
     - --
     - 0 (router), 1 (kit's whole deck: M2.j, pending)
     - 2.57
     - signoff_10.rst
   * - resync-4
     - c7dce9a (release 1.4 ECO on release 1.3's database)
     - final, flow's own report
     - 71 added to release 1.3's layout
     - +0.441 (flow, slow)
     - 0
     - +0.072 (flow, fast)
     - --
     - 0 (router)
     - 2.57
     - resync_1.rst
   * - signoff-11
     - 7931ad0 (release 1.4, fill in the GDS)
     - GDS, sign-off open on M2.j
     - 90,800
     - +0.536 (sign-off, worst mode; +0.243 with the fill grounded)
     - 0
     - +0.0714 (sign-off; +0.0707 with the fill grounded)
     - --
     - 0 (router), 1 (kit's whole deck: M2.j, pending)
     - 2.57
     - signoff_11.rst
   * - release-1.4
     - 7931ad0
     - release run, failed on M2.j (pending)
     - 90,800
     - +0.536 (sign-off, worst mode)
     - 0
     - +0.0714 (sign-off)
     - --
     - 1 (kit's main deck and density: M2.j)
     - 2.57
     - release_1_4.rst
