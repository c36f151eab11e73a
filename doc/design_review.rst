..
   ==========================================================================
   design_review.rst   Findings of the plan review and their cover
   ==========================================================================

##########################
Rhone-LDPC plan review
##########################

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives the failing case, its severity, the fix
now in the specification and the test or run that covers it.

1. Findings
===========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - One-codeword 8PSK bursts with no gap: one window sum flushes 64 symbols before the next burst, so each codeword takes 1,152 cycles, and the next descriptor overwrites the last one's
     - high
     - A leading and a trailing window sum in the tracker, and the descriptor carried with each codeword
     - Testbench runs mixed and workload (codeword_cycles 1,024)
   * - R2
     - Column 0 used in layer 0 (shift 5) and layer 6 (shift 20): a ROM of differences alone turns the first use by 17 instead of 5
     - high
     - First-iteration turns and steady-state differences in the schedule, last-use turns for the unload
     - Model self-check (rotated-storage decoder, seen to fail with one turn off by one); engine unit bench against the model's cases; testbench runs mixed and workload
   * - R3
     - BIST started during a burst: enables rise with memories busy, March data overwrites codewords and reaches the output; ``trst_n`` drops enables mid-element; ``rst_n`` reruns BIST from a stale level
     - high
     - Start by toggle, controller alone drives the enables, input stopped and datapath drained and cleared, memory enables low around every enable change, datapath cleared at exit
     - Testbench runs bist and bist_abort; enable-rule assertion in each wrapper; TAP and BIST unit bench
   * - R4
     - Two codewords announced, ``sym_last`` at symbol 700: the second codeword holds 564 LLRs and steals symbols of the next burst
     - high
     - Framing by the descriptor, early end padded with erasures and flagged, extra symbols dropped and flagged, ``sym_ready`` low after a burst shorter than the window until its flush ends
     - Testbench run framing
   * - R5
     - W = 16: a 129-symbol window whatever W is, and a correct W-wide window needs three reads from a port that gives two
     - high
     - Window of n completed when n+W arrives, variance held until n+64, both history ports used; the impulse flag formed at LLR time so that three reads per slot suffice with two bursts open
     - Testbench run window; front-end test at W = 1, 16 and 64 (144 cycles)
   * - R6
     - 60 um channels: one posterior pair needs about 171 north-south wires at its mouth and 744 pins line it
     - high
     - Channels of about 100 um, engine macros alone in the rows, history, variance and output macros flat at the west end of the band
     - Floorplan check on the global route (fails on an overflowing gcell in a channel): 10 gcells over capacity, none in a channel, run signoff-2
   * - R7
     - W = 16 and limit 4 programmed, then ``rst_n`` alone: the core returns to defaults while ``ring_sdo`` reads back the programmed values
     - medium
     - The core asks the ring to resend after ``rst_n``, and ``sym_ready`` stays low until it arrives
     - Testbench runs ring, resets and reset_sweep
   * - R8
     - A column passes layer L1, then L2 flips its sign: every check passed during the iteration, so the engine stops on a word that violates L1
     - medium
     - Stop only after an iteration with every check satisfied and no posterior sign change
     - Engine unit bench case eng_flip; testbench run early
   * - R9
     - Engine 1 stops early while engine 0 finishes, and both unload through one write port with one CRC register
     - medium
     - The output write port serves one engine's whole codeword at a time, CRC per codeword in the engine, output in arrival order
     - Testbench run early; output unit bench
   * - R10
     - Rate 1/2 with adjacent layers sharing a column: 8 x 24 x 10 + 136 = 2,056 cycles, over 2,048
     - medium
     - Layer order part of each code (no column shared by consecutive layers); stalls computed from the engine's real latency
     - Stall report of the model: no stall at the engine latency of 8 cycles
   * - R11
     - About 12,000 flops at 12 to 15 um a hop plus runs to the south edge give 5 to 6% of 4.3 m of wire
     - medium
     - Chains kept to one region, following the Q FIFOs, scan ports spread along the south edge, stitching after detailed placement
     - Layout check on the routed wire: 3.60% against 3%, not met (signoff/pending, scan_wire_share), run signoff-2
   * - R12
     - ``VDDARRAY!`` left out of the grid on all 23 macros: the grid and LVS checks fail
     - medium
     - ``VDDARRAY!`` joins ``VDD``; Metal5 straps across the macro's full width over both bars
     - Sign-off grid, macros, ir and lvs checks pass, run signoff-2
   * - R13
     - ``DIN`` hold up to 1.03 ns at the slow corner with flops and macros on one balanced tree
     - medium
     - Macro clock pins on a tap about 0.75 ns early
     - Routed report with the built trees: macros 0.89 ns early at the slow corner, read path +0.815 ns, macro-input hold +0.416 ns slow and +0.136 ns fast; sign-off slack passes in every mode, run signoff-2

2. Second review
================

A second reading of the plan against the requirements gave the cases in the
following table. Each was tested on the design as it stood, and the cover
names the test that fails on the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R14
     - After an odd number of BIST runs the TAP's request toggle is 1. ``trst_n`` alone returns it to 0, and ``rst_n`` alone clears the core's copy, and either change looks like a request during traffic
     - high
     - The start detector only copies the synchronized request for four cycles after either reset, and the core's copy of ``trst_n`` blocks it. The design already had this; no change
     - TAP and BIST unit bench and TAP-to-core bench (resets after odd and even run counts, overlapping resets; fail with the arming removed)
   * - R15
     - W lowered from 32 to 8 between gapless bursts: reading each energy twice (window and impulse flag) needs six history accesses in a slot of four
     - high
     - Impulse flag formed in the LLR unit from the energy read with the sample, and a running window sum per burst with its own ``W``, so a slot takes one write and three reads. The design already had this; no change
     - Front-end check, the window-change streams (``wc_*``) against the model with a port assertion
   * - R16
     - A ring reset meets the core's load of a transfer: the register changes bit by bit, the core can load 0 iterations or a mix, and nothing resends
     - high
     - Transfer data without reset, loaded by an enable register of its own a ring cycle before a four-phase request rises; the core loads only on a rising request; the ring sends its defaults after its reset
     - Ring unit bench, reset sweep over a transfer (96 resets; 69 failures before the fix)
   * - R17
     - A burst with no signal decodes to zeros, which a CRC with initial value 0 accepts
     - medium
     - CRC-16 with initial value 0xFFFF, bits in index order, no final inversion (specification, section 4.3). The design already had this; no change
     - Model self-check; testbench case of a silent burst
   * - R18
     - BIST waits for the datapath to drain: a codeword cut at symbol 200 never completes, and with ``dec_ready`` held low the output never empties, so the run never starts
     - high
     - Entry takes a fixed 8 cycles under clear, output-buffer reads stop, an offered word stays offered and a begun codeword is closed by a cut status word
     - TAP-to-core bench (request after 200 symbols, with ``dec_ready`` low, with a status word held); output unit bench drains
   * - R19
     - ``trst_n`` released through a two-stage synchronizer: the TAP misses the first two ``tck`` edges and ends in Run-Test/Idle instead of Shift-IR
     - medium
     - The TAP's registers are reset straight from ``trst_n``; ``tms`` is 1 while ``trst_n`` rises
     - TAP-to-core bench, release with ``tms`` = 1 and Shift-IR at once

3. Release 1.1 ECO
==================

Release 1.0's hand-off was read as the chip's integration and test teams
would read it, and the plan of the ECO that mends it was reviewed in turn.
The building of the ECO found further faults. The following table gives
them all: F1 to F6 are the faults of the 1.0 hand-off, E1 to E3 the plan
review's findings, and E4 to E14 what the ECO's building and its checks
found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - ``done`` = 1 after a run, then ``rst_n`` falls: a status capture at the first or second ``tck`` edge reads ``done`` = 1, ``pass`` = 0 and no ``fail`` bit, a failed run with no faulty macro; ``busy`` reads 1 for up to 4 ``tck`` cycles after ``rst_n`` rises, after an odd number of requests
     - high
     - The TAP synchronizes the core reset, clears its request and result on ``tck`` edges while it sees the reset, and shows a result only after checking it (specification, section 11.2; interface, section 7.2)
     - Testbench run ``status_reset`` (fails on the 1.0 RTL: ``make status-reset-bad``); run signoff-6
   * - F2
     - ``scan_en`` is held by case analysis in every mode, so its 40% budget and its tree to 27,902 scan enable pins are never timed; a tree of 30 ns would pass
     - high
     - Shift mode leaves ``scan_en`` free; both edges are timed with hold, and the shift round repairs hold on its tree
     - Run signoff-6, shift mode at both corners; ``eco/scan_enable_report.tcl`` in the run record
   * - F3
     - The inner TopMetal2 line of each edge lies inside the other rail's line, so six taps are reachable only on TopMetal1 and a TopVia2, while the LEF gives them on TopMetal2
     - high
     - Every tap is a TopMetal2 finger to the die edge, the inner rail's through a gap in the outer line; LEF pins and sign-off sources at the fingers' ends
     - ``layout-check-topmetal2`` (fails on a 6 um finger run beside a line); ``check-power-sources``; run signoff-6 (grid, ir)
   * - F4
     - ``rst_n`` reaches the core registers in scan mode through repair chains of up to 43 buffers, the worst setup of signoff-3 (capture, slow, +0.279 ns), with no bound on levels, skew or slew
     - medium
     - The reset nets' 591 repair buffers are replaced by balanced trees built from the sinks' places, with bounds on fanout, reach, load, levels and slew
     - ``eco/reset_tree_report.tcl`` in the run record; run signoff-6, capture mode
   * - F5
     - The ``clk`` port net reads 0.372 ns of slew at the slow corner against the 0.38 ns limit
     - medium
     - A buffer at the ``clk`` pin drives the port's net
     - ``layout-check-clock-slew`` with every pin at least 38 ps under the limit, every mode and corner
   * - F6
     - The final netlist holds 17 buffers that drive nothing
     - low
     - The netlist stage removes every buffer and inverter that drives nothing, repeatedly
     - Change log of stage ``e1_netlist``; the frozen list names each removed cell
   * - E1
     - Clearing only the TAP's status synchronizer on a core reset leaves ``start_toggle ^ ack_sync`` at 1, so ``busy`` reads 1 through the whole reset
     - high
     - The pending request is masked from the TAP's sight of the reset until the acknowledge agrees with the request again. The plan's fix, clearing the toggle too, was built first and replaced (E11)
     - Testbench run ``status_reset``, captures during the reset and at the first five edges after it
   * - E2
     - An asynchronous clear of the TAP side races the core's clear of ``pass`` and ``fail``, and can land inside a capture of the status bits
     - medium
     - The core reset enters ``tck`` through a synchronizer, and every clear is synchronous to ``tck``
     - Testbench run ``status_reset`` at several phases of ``tck`` against ``clk``; crossing entries of the sign-off
   * - E3
     - A ``tck`` register outside the TAP would join a ``clk`` chain and stop the shift
     - medium
     - The new registers are inside the TAP, which the scan stage leaves off the chains
     - Scan shift simulation through all 16 chains of the 1.1 netlist
   * - E4
     - ``rst_n`` falls in the ``tck`` period after the TAP sampled ``done`` high: at the next edge the TAP loads ``pass`` and ``fail`` already cleared by the reset and shows ``done`` = 1, ``pass`` = 0, no ``fail`` bit, the 1.0 fault again
     - high
     - The result is shown only two edges after the load, once ``done`` sampled at the load edge has passed the synchronizer still high; otherwise it is cleared
     - Unit bench ``tap_status_tb``: ``rst_n`` falls at ten offsets around each ``tck`` edge from 2 before to 8 after ``done`` rises, at 8 phases of ``tck`` against ``clk`` (3,200 trials), and every edge's capture value is judged; it fails on a TAP that shows the result at the load edge
   * - E5
     - With the result checked before it shows, the status reads all 0 for a few edges between the end of a run and its result, which a program polling ``busy`` takes for a run that did not finish
     - medium
     - A run that the TAP has seen pending or in progress reads ``busy`` = 1 until its result is shown
     - Testbench runs ``bist`` and ``status_reset``
   * - E6
     - ``rst_n`` shorter than a ``tck`` cycle with ``tck`` running: no ``tck`` edge sees the reset, but one can see the core's acknowledge cleared, so ``busy`` reads 1 for a few edges with no run pending
     - medium
     - The minimum length of ``rst_n`` is 4 ``clk`` cycles and, while ``tck`` runs, 3 ``tck`` cycles (interface, section 2), so that the TAP always sees the reset
     - Testbench run ``status_reset`` at the minimum length
   * - E7
     - The 1.0 constraints bound only the old crossings into the TAP, so the new synchronizer and result registers are timed as ``clk`` to ``tck`` paths (synthesis read ``tck`` missed by 1.71 ns)
     - medium
     - The 1.1 constraints bound the core reset and ``pass`` and ``fail`` into the TAP by one ``clk`` period, as the other crossings
     - Synthesis log (no SDC warning); run signoff-6 (exceptions, crossings)
   * - E8
     - Two syntheses number their top-level nets afresh: a patch matched by net name connects the TAP's new core reset synchronizer to an unrelated net of the input unit
     - high
     - The netlist patch finds each boundary net through its source: the register, port or gate function that drives it
     - Equivalence of the final netlist with the 1.1 RTL (``make equiv`` and the sign-off's equiv)
   * - E9
     - The timing round of release 1.0 extracts its input first, and refuses a layout whose changed nets are unrouted or whose new cells sit under other nets' wires (RCX-0577)
     - medium
     - A routing stage of the ECO routes the changed nets and repairs antennas before the timing rounds
     - ``make eco-gds`` in continuous integration
   * - E10
     - A new cell and its output net given one name: the sign-off's netlist reader stops on the final netlist, and every check that reads it fails to run
     - medium
     - New nets take names of their own (``clknet_port_clk``, ``<buffer>_out``)
     - Run signoff-6
   * - E11
     - The request toggle cleared when the TAP sees the core reset: with ``tck`` stopped after the first edge of the reset, the clear comes after the core has left reset, copied the old level and armed, so the toggle's change starts a BIST run
     - high
     - The toggle is never cleared by the core reset; the pending request is masked until the core's acknowledge agrees with it again
     - Clock-stop unit bench, resets with ``tck`` stopped one edge after the fall (``busy`` at the 31st edge after the rise before the fix)
   * - E12
     - The fix of E4 holds only while the core reset or the cleared ``done`` reaches the TAP no later than the cleared ``pass`` and ``fail``. With those two delayed by 1 ns in the unit bench, the 1.0 reading came back for falls 0.1 ns or less before the load edge. The constraints bound each crossing by one ``clk`` period but not against each other
     - medium
     - No RTL change. The reset tree drives the TAP's reset synchronizer and the status registers' resets from leaves at the same depth, so a cleared ``pass`` or ``fail`` follows the reset at the TAP by its clear and data delays, less the skew between those leaves. Left unconstrained, so a later layout change must measure it again
     - ``make eco-reports`` (``eco/status_race_report.tcl``): cleared ``pass`` at the TAP 0.145 ns after the core reset at the fast corner and 0.424 ns at the slow, with 5% derating, on the layout of run signoff-6. ``status-race-check`` now judges it on each release's final layout against the 0.100 ns of the specification, section 11.2, in ``make signoff`` from release 1.2 on (E17)
   * - E13
     - The ECO's new wires raised the load of a release 1.0 clock leaf, and its far register read 150.14 ps of slew at the typical corner against the sign-off's 150 ps (run signoff-5). The flow times only the slow and fast corners
     - medium
     - The ECO times the routed layout at the typical corner and upsizes each leaf driver with a clock pin over 135 ps, one size at a time, before the electrical round (two leaves to ``sg13g2_buf_8``)
     - Run signoff-6, clocks: worst clock pin 119.3 ps at the typical corner
   * - E14
     - With the sign-off's sources at the fingers' ends on the die edge, the static drop reads 1.55% on VSS, at the new ``clk`` port buffer on the west edge (1.06% in release 1.0 with sources on the lines). At 1.25 times the workload that is 1.94% at the typical corner, which leaves the chip's grid 0.06% of the 2% per rail that the two levels share
     - medium
     - None in release 1.1. The integration notes, section 3.2, give each rail's share left for the chip, so the chip's grid up to the taps must be analysed with it. Release 1.2 widens the grid's top metals to hold each rail to 1.00% (F7)
     - Run signoff-6 (ir); power table of the integration notes; for release 1.2, run signoff-7 (ir)

4. Release 1.2 grid ECO
=======================

Release 1.1's layout was read for what its static drop and its grid leave
to the chip, and the plan of the grid ECO that mends them was reviewed
against the kit's technology LEF, process specification and DRC deck. The
building of the ECO found further faults. The following table gives them
all: F7 and F8 are the faults of the 1.1 hand-off, G1 to G5 the plan
review's findings, and E15 to E17 what the ECO's building and its checks
found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F7
     - Run signoff-6 reads 1.37% on VDD and 1.55% on VSS at the workload's power with the sources at the fingers' ends. At 1.25 times VSS reads 1.94% at the typical corner, which leaves the chip's grid 0.06% of the 2% per rail, and about 2.7% at the slow corner with the metal at 125 C, over the 2% with the block alone. The top metals held 15.5 of VSS's 18.6 mV
     - high
     - TopMetal1 lines of 15 um, TopMetal2 lines of 10 um, edge buses of 18 to 29 um, fingers of 11.8 um and via arrays at every crossing of a net's own shapes, with a target of 1.00% per rail at the workload's power (specification, section 12)
     - Run signoff-7 (ir) against the 1.00% target; ``make drop-shares`` before and after at signoff-6's instance power; power table of the integration notes
   * - F8
     - TopMetal1 covers 19.66% and TopMetal2 19.47% of the die, under the kit's 25% minimum (TM1.c, TM2.c) and the 25% in every 200 um window of the technology LEF. No run judged density
     - medium
     - The grid itself covers 25% to 70% of the die and of every window on both layers
     - ``top-metal-density`` on the 1.2 GDS (TopMetal1 59.32%, TopMetal2 41.11%, every window within 25% to 70%), which fails on the 1.1 GDS (``top-metal-density-bad``); run signoff-7
   * - G1
     - The plan scaled the typical drop to the slow corner by current and supply only (1.50% x 1.03 = 1.55%). At 125 C the kit's first-order coefficients (3,800 ppm/K TopMetal2, 3,700 TopMetal1, 3,500 Metal1 to Metal5, from 300 K) make the metal about 1.37 times the technology LEF's resistance, which the sign-off reads: 2.12% at the plan's first target of 1.20%, and 2.74% for release 1.1's VSS
     - high
     - Target 1.00% per rail at the typical corner, about 1.77% at the slow corner's estimate with hot metal. The power table scales the slow corner's drop by 1.37 and gives the fast corner no credit for cold metal, and the integration notes give the chip's share at each corner with the scaling stated
     - Run signoff-7 (ir), each rail against 1.00%; power table of the integration notes, section 3.2
   * - G2
     - Release 1.1's TopMetal1 (93 lines of 5 um) and TopMetal2 (116 lines of 5 um) each cover about 19.7% of the die, under TM1.c and TM2.c. Widening only TopMetal1, the edge lines and the fingers leaves TopMetal2 near 21%
     - medium
     - TopMetal2 lines are widened to 10 um as well, TopMetal1 lines to 15 um, and the kit's density rules are run on the block's GDS
     - As F8
   * - G3
     - With the technology LEF's 0.0145 and 0.021 ohm/sq the edge lines take about 11 mV and TopMetal1 about 8 mV, the fingers 4 to 5 mV, and each outer-line piece is fed from one end over 710 to 740 um. The 6.6 mV that the plan gave to the stacks and Metal1 would have justified stack changes that displace signal wire
     - medium
     - The drop is split by part of the supply path at the worst points (``grid/drop_share.py``, Tellegen's theorem) before any change. The stacks and Metal1 held about 2.1 mV of VSS's 18.6, so only the top metals change
     - ``make drop-shares`` on releases 1.1 and 1.2; the split before and after in the record of run signoff-7; run signoff-7 (frozen), every wire and via from Metal1 to Via4 unchanged
   * - G4
     - TM2.bR leaves room for a south bus up to 41 um and a north one up to 33 um, but Slt.c allows at most 30 um of TopMetal2 without slits and Slt.i asks slits in a plate over 35 x 35 um. The sign-off runs no extra rules at this size
     - medium
     - Every TopMetal1 and TopMetal2 shape is at most 29 um wide, and the grid stage stops on a wider one
     - ``top-metal-check`` on the 1.2 GDS (widest 15.00 um on TopMetal1 and 29.00 um on TopMetal2), which fails on a 31 um box (``top-metal-bad``); run signoff-7
   * - G5
     - The closest pair of taps (north-west, 26.8 um apart) allows fingers of about 21.8 um, and about 11.8 um with 1.1's gaps kept. Rerunning 1.1's tap script with 15 um fingers would move the north inner tap from 422.1 to 472.1 um, a pin move. A bus wider than 5 um makes TM2.bR ask 5 um, not 2, of the chip's own TopMetal2 beside it
     - limit
     - Fingers of 11.8 um about release 1.1's tap centres, which stay, so the LEF's supply pins change width only. The integration notes, section 3.1, give the chip's spacing to the buses and the 5 um between the outer bus and the die edge
     - ``check-power-sources`` (the sign-off's sources against the grid stage's feed points); the LEF's VDD and VSS pins at release 1.1's centres; run signoff-7 (ir)
   * - E15
     - The first version of the grid stage let a TopVia1 array at a TopMetal1 line's end push its TopMetal1 enclosure past the line, which left a notch of 1.76 um, shown by the project's width and space check
     - medium
     - TopVia1 rows keep 0.42 um inside the line and 0.10 um inside the strap
     - ``top-metal-check`` on the 1.2 GDS (TopMetal1 narrowest 15.00 um, closest 10.00 um); run signoff-7 (drc)
   * - E16
     - The router's own drop solver read 1.74% on VDD and 1.82% on VSS on the layout of run signoff-6, where the sign-off reads 1.37% and 1.55%, because it joins the SRAMs' supply pin metal that no wire reaches to the nearest metal inside the macro. A grid sized on its figures, or a split of its network, would not match the sign-off
     - medium
     - The drop network is written by OpenROAD, which reproduces the sign-off's figure exactly, and ``grid/drop_share.py`` fails where its worst drop differs from the solver's by more than 1%
     - ``make drop-shares`` (worst VSS drop of the signoff-6 layout 18.637 mV, as the sign-off reads it); run signoff-7 (ir)
   * - E17
     - ``status-race-check`` derated the part of the ``tck`` tree that the synchronizer's and the result register's clock paths share twice, late for one and early for the other, and read 0.101 ns at the fast corner on release 1.1, 0.001 ns above its 0.100 ns margin, a pessimism that no real edge has
     - low
     - The late less the early arrival at the last shared pin is added back, as in clock reconvergence pessimism removal, so release 1.1 reads 0.136 ns at the fast corner (specification, section 11.2)
     - ``status-race-check`` on each release's final layout (on the 1.2 layout 0.1356 ns fast at ``u_tap.result_pass`` and 0.4211 ns slow), which fails with 1.0 ns added to the core reset's wire (``status-race-bad``); run signoff-7

5. Release 1.3 fill ECO
=======================

Release 1.2 was read for what its sign-off left to the chip (fill, density
on all but the top metals, the extra rules and the fill's capacitance), and
the plan of the fill ECO was reviewed against the kit's density, filler and
slit rule decks, its tech LEF, GDS map and SRAM layout. The building of the
ECO found further cases. The following table gives them all: H1 to H5 are
the plan review's findings, E18 to E23 what the ECO's building and its
checks and runs found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The sign-off's frozen check judges wires, vias and fill on each layer that it keeps. Release 1.2 keeps Metal1 to Via4, so the first Metal1 fill shape in the database fails ``frozen``; dropping those layers leaves their signal wires unchecked, and ``except`` takes names only
     - high
     - The metal fill lies in the GDS alone (E22), so the database is release 1.2's, which make checks by SHA-256, and ``fill/compare_gds.py`` holds the 1.3 GDS equal to the 1.2 GDS but for the fill stage's rectangles in the top cell. ``[frozen]`` starts at release 1.1's final DEF with release 1.2's list (E23) (specification, section 13.1)
     - The release 1.3 sign-off run (frozen); ``fill-frozen-check`` in ``make signoff`` and the test, which fails on a copy of the GDS with one Metal2 wire moved by a track (``fill-frozen-bad``)
   * - H2
     - The tech LEF has no Activ layer and the GDS map gives a fill datatype to Metal1 to TopMetal2 only, so front-end fill cannot go into the database; the rows are full of filler cells, over which the sign-off allows no front-end fill; the kit's filler scripts fill only inside a seal ring
     - medium
     - Front-end fill only in the GDS where no cell lies, by the project's own stage. Measured first, Activ reads 36.37% (35 to 55%, windows 35.4 to 37.6%) and GatPoly 21.03% (at least 15%) on the 1.2 GDS, so no front-end fill is drawn (E18)
     - ``make fill-density`` before and after (specification, section 13.2); the release 1.3 sign-off run (drc, density rules)
   * - H3
     - A chip cell abutting the block reaches past its outline with NWell (0.39 um), its Metal1 rail (0.22 um) and Activ (0.15 um); block fill at the minimum spacing from the edge puts filler-rule markers in the chip's DRC on shapes the chip does not own
     - medium
     - Metal fill keeps 1.0 um from the die edge on every layer (0.64 um needed on Metal1, 0.42 um on Metal2 to Metal5), and 0.42 um or more from every pin, which lies inside that band. No front-end fill is drawn (H2)
     - ``make fill-density`` on the 1.3 GDS: the nearest fill shape to each die edge and the fill closer than 0.42 um to a pin, per layer (run record of release 1.3); integration notes, section 6
   * - H4
     - If the extraction ignored fill, the timing checks would pass on a layout whose timing never saw it, and a 'tool:' row would have nothing failing under it. The margins at stake were 71 ps of hold, 33 ps of clock slew and 36 ps of status race
     - medium
     - Settled on one wire (``make fill-probe``): the sign-off's extraction (OpenROAD) reads a clock net at 76.19 fF alone and beside a fill shape, and 102.04 fF beside the same box as VSS, so it leaves fill out. ``fill-bound-check`` in ``make signoff`` times a copy with every fill shape a VSS wire, in four modes, with clock slew at three corners, and fails on negative slack or slew over a limit
     - ``fill-bound-check`` on the release 1.3 layout (setup +0.2427 ns slow, hold +0.0707 ns fast, tree pins 0.3688 ns slow, register clock pins 137.7 ps typical), which fails with 5 pF added to a net of the worst setup path (``fill-bound-bad``); run signoff-8 (parasitics: the same wire capacitance as release 1.2)
   * - H5
     - The kit's SRAM layouts carry known KLayout markers (Cnt.c.digibnd, Sdiod.d, Sdiod.e); no waiver is allowed, and a pending row turns the verdict into SIGNOFF OPEN
     - low
     - A marker inside a kit macro is listed in the pending list with its rule and macro, and nothing in the block changes to hide it
     - The release 1.3 sign-off run's drc markers by cell (its record)
   * - E18
     - The plan reckoned Activ at 35.3% against its 35% minimum, which would have needed front-end fill in the GDS under the AFil rules. The measurement on the 1.2 GDS reads 36.37%, with every 800 um window between 35.4 and 37.6%
     - low
     - No front-end fill; the specification's density table gives the measured figures before any fill was drawn
     - ``make fill-density``; the release 1.3 sign-off run (drc, AFil.g to AFil.g3, GFil.g)
   * - E19
     - Metal2 cannot reach M2.j's 35%. Inside the 23 SRAMs' outlines it is the kit's own, and fill may not enter them on Metal1 to Metal4. Outside them, with fill down to MFil.c from every wire, the standard-cell area's routed Metal2 leaves few gaps of 1.84 um, the least that takes a 1 um fill shape with MFil.c on each side. The specification, section 13.2, gives the figures. An earlier reading that put the SRAMs at about 24% and the logic at 34 to 42% came from 200 um tiles that mixed both, and was wrong
     - medium
     - Metal2 is filled as far as the rules allow and stands in the pending list with its figure, so the verdict is SIGNOFF OPEN on M2.j; the integration notes give the chip the block's Metal2 density
     - The sign-off runs of releases 1.3 and 1.4 (drc, rule/M2.j); ``make fill-density``, ``make fill-m2-split`` and ``make fill-trial-m2`` on the 1.4 GDS
   * - E20
     - With the fill in the database, the GDS stream put it into a cell of its own (``rhone_ldpc_DEF_FILL``) under the top cell, where the sign-off takes fill only in the design's top cell
     - low
     - First mended by moving those shapes into the top cell; since E22 the fill stage writes the rectangles straight into the top cell of release 1.2's GDS (``fill/gds_fill.py``), which fails if the top cell's filler shapes are not exactly the rectangles given
     - The ``fill-gds`` step of the test; ``fill-frozen-check`` (filler shapes in the top cell only); the release 1.3 sign-off run (drc, gds/cells and gds/wires)
   * - E21
     - The first fill, squares from 5 to 1 um on one grid at keep-outs of 3.0, 1.5 and 0.8 um, reached only 25.3% on Metal2 and 29.3% on Metal3: the free space between routed wires is strips a few tracks wide that a square grid misses
     - low
     - Bars along the routing direction (5 x 2, 5 x 1, 2 x 1 um) tried at up to six offsets across their pitch, and a last keep-out of MFil.c (0.42 um), with 0.60 um kept from shapes 10 um wide or more
     - ``fill/fill_shapes.py``'s per-pass report; the density table after fill (specification, section 13.2)
   * - E22
     - The first probe of H4 ran in the layout tool alone, whose extraction counts a fill shape as floating metal (74.45 to 76.48 fF), and the fill was put into the database on that reading. The sign-off's extraction is OpenROAD's, which leaves fill out: run signoff-8 read the same wire capacitance as release 1.2 (1,291.79 pF slow) and the same slacks. The plan's case of an extraction that ignores fill held, which puts the fill into the GDS alone with every metal layer frozen
     - medium
     - The probe runs both extractions. As the plan asks for this case, the metal fill now lies in the GDS alone: no stage writes a database, release 1.3's database is release 1.2's final one, and ``fill-bound-check`` in ``make signoff`` times a copy of that database with every fill rectangle a VSS wire
     - ``make fill-probe`` (both tables in the specification, section 13.3); ``fill-bound-check`` and ``fill-bound-bad``; ``fill-frozen-check``; the release 1.3 sign-off run that follows signoff-8
   * - E23
     - With the fill in the GDS alone, ``[frozen]`` at release 1.2's final DEF has a start equal to the layout, and the sign-off refuses it: run signoff-9 failed frozen with "frozen.start is the final layout itself", and a copy of the DEF under another name drew the same error, so the check compares content. No ``[frozen]`` can then keep the metal layers against release 1.2
     - low
     - ``[frozen]`` starts where the database last changed, at release 1.1's final DEF, with release 1.2's list (netlist, placement, base layers, pins, pin order, outline, Metal1 to Via4). That release 1.3's database is release 1.2's is held by make's SHA-256 check of the 1.2 final DEF, which the sign-off reads as release 1.3's, and its GDS by ``fill-frozen-check``
     - The release 1.3 sign-off run after signoff-9 (frozen); ``fill-frozen-check`` and ``fill-frozen-bad``

6. Release 1.4 ECO
==================

Release 1.3's RTL was read for registers that take an asynchronously
asserted reset as data. The following table gives the finding and what the
ECO's building found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E24
     - The BIST controller took the test reset's copy in the ``clk`` domain, which ``trst_n`` clears at any time against ``clk``, as data of 39 register inputs (state, guard count, arming, abort, memory enable, busy and the result load). A fall inside the setup and hold window of the edge that loads the result could set ``done`` while ``pass`` and some ``fail`` bits kept the last run's values, which the TAP then showed after ``trst_n`` as a pass of a failing macro. A fall during the march could leave the state register in IDLE, SETTLE, ENTER or an unused code, and from IDLE the BIST enables fell without FLUSH and EXIT. RTL simulation resolves the fall at one instant, so no simulation showed it
     - high
     - Release 1.4: a two-stage synchronizer in the controller (``u_tap_sync``) gives every decision one edge of the copy, and a third register on the start path keeps the compare gated before the toggle's fall under ``trst_n`` reaches it (specification, sections 7.2 and 14)
     - ``reset-data-check`` and ``reset-data-bad``; ``tap-reset-race-check`` and ``tap-reset-race-bad``
   * - E25
     - Synthesis merged the test reset synchronizer's scan bypass into an inverting gate of the controller, whose net carried the copy's inverse. The first ECO took that net as the copy, which would have kept the inverse in the new registers and set ``tap_run`` to 1 under the core reset. The start synchronizer's clock and reset leaves also held 8 loads each, and three more on them broke the fanout limit, which the functional timing round mended by splitting the reset net and downsizing a reset tree buffer
     - medium
     - The ECO script reads the copy gate's sense and adds an inverter on each side where it inverts. The new registers get a clock leaf of their own on the same branch, and a reset buffer under the full leaf
     - The equivalence check of the 1.4 netlist against the 1.4 RTL; ``reset-data-check`` on the final netlist; the sign-off's electrical check
