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
now in the specification and the test or run that covers it. A cover marked
"open" has not been run yet.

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
     - First-iteration turns and steady-state differences   o in the schedule, last-use turns for the unload
     - pen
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
     - Global route in the test target: 481 edges over the adjusted capacity, none over the tracks (open)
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
     - Floorplan check: 3.45% of the wire (open)
   * - R12
     - ``VDDARRAY!`` left out of the grid on all 23 macros: the grid and LVS checks fail
     - medium
     - ``VDDARRAY!`` joins ``VDD``; Metal5 straps across the macro's full width over both bars
     - Grid built with VDDARRAY! joined to VDD; sign-off grid and macros checks not run (open)
   * - R13
     - ``DIN`` hold up to 1.03 ns at the slow corner with flops and macros on one balanced tree
     - medium
     - Macro clock pins on a tap about 0.75 ns early
     - Placed report: read path +0.820 ns, macro-input hold +0.081 ns slow and +0.479 ns fast; clock tree not built (open)
