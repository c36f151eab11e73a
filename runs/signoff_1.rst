..
   ==========================================================================
   signoff_1.rst   First complete sign-off, on the frozen RTL
   ==========================================================================

###########################################
Run signoff-1: sign-off at commit eadf312
###########################################

The layout was built by ``make final gds`` from commit eadf312 (RTL frozen
at 1ec8db6), at eight threads, in about 8 minutes from synthesis to GDS.
``signoff run signoff/rhone_ldpc.toml --record`` then passed all 29 checks
in 26 minutes, in the modes func, shift, capture and bist at the slow,
typical and fast corners. The run's figures are in ``runs/signoff.csv``.

.. image:: final_layout.png
   :width: 500

1. What changed on the way
==========================

Sign-off runs of earlier layouts, from commit 6735743 on and partly on the
RTL before the control fixes, found the misses in the following table, and
each was mended as its second column says. The port-buffer miss was seen on
a trial layout before 6735743.

==========================================  ====================================================
Finding                                     Change
==========================================  ====================================================
``recovery/capture/slow``: -1.307 ns, 692   An ECO round against the capture constraints,
ends, ``rst_n`` straight to every register  before the shift round (capture recovery now
in scan mode through a chain of buf_1       +1.843 ns)
``parasitics``: 48 nets without parasitics  Port buffers named with underscores instead of a
(``input_scan_in[0]3`` and others)          bus bit's brackets, which the parasitics could not
                                            match to the netlist
``hold/shift``: -0.049 ns fast at           Gone with the parasitics of those nets
``scan_in[11]``
``electrical``: ``rst_n``, ``ring_rst_n``   Every data input keeps a buffer through every
and ``trst_n`` without a port buffer        repair (``flow/port_buffers.tcl``)
``drc``: 8,294 M2.b and 32 NW.b1 where      2.4 um between the backs of neighbouring macro
SRAMs abutted back to back                  pairs
``drc``: 9 M2.b at the west pins of edge    West pin edges 0.23 um past a vertical track
macros 1 and 3 (0.29 and 0.31 um past a
track)
==========================================  ====================================================

2. Results
==========

The main figures are given in the following table, from the sign-off's
report unless the last column names the project's own check.

===================================  ===============================  ======================
Figure                               Value                            Source
===================================  ===============================  ======================
Synthesized cells                    90,554                           size
Die                                  2,332.8 x 2,914.38 um            placement
Setup, worst mode and corner         +0.200 ns (func, slow)           slack
Hold, worst mode and corner          +0.099 ns                        slack
Capture recovery                     +1.843 ns                        slack
Workload power, typical corner       288.1 mW                         power
Static drop, VDD and VSS             1.01% and 1.11% (limit 1.6%)     ir
Coverage, lines and branches         97.98% and 95.46%                coverage
Mutants, all and control             29 of 30, 19 of 20               mutants
Router violations                    0                                check_route.py
Hold buffers                         1.10% of cell area               check_layout.py hold
Scan wire                            3.60% (limit 3%, pending)        check_layout.py
Chains                               16, 1,743 to 1,744 registers     check_floorplan.py
Global-route overflow                11 gcells, none in a channel     check_floorplan.py
Read path, slow corner               +0.666 ns                        flow report
Macro-input hold, slow and fast      +0.403 and +0.139 ns             flow report
===================================  ===============================  ======================

The scan shift simulation moved a random stream through all 16 chains of
the final netlist at their reported lengths, and the four-state check found
no unknown control output after the resets, on both netlists. gatesim ran
the twelve bench runs on the synthesized and final netlists from three
random starts and from all ones, the bist run included.

3. Misses and what was not checked
==================================

The scan nets take 3.60% of the routed wire against 3% and stand in
``signoff/pending``. The block has 27,902 registers against the 12,000 that
the plan assumed. Two mutants survive: the engine's ``layers_open`` count,
which changes only the speed of an iteration, and a variance read enable
in write slots, whose read nobody consumes. The sign-off left out the kit's
extra DRC rules, as a release run does above 10,000 cells, and the density
rules. The rtl check rests 217 of 90,925 compare points on 20,000 random
cycles. No clock slew limit is set in the constraints, so clock slew was
not measured.
