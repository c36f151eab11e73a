..
   ==========================================================================
   test_access.rst   Scan and memory BIST access of Rhone-LDPC
   ==========================================================================

##########################
Rhone-LDPC test access
##########################

Rhone-LDPC is tested in production by full scan of its logic and by a
memory BIST of its 23 SRAMs. Every flip-flop outside the TAP is on one of 16
scan chains, stitched in placement order after detailed placement, with a
lockup latch wherever a chain passes between ``clk`` and ``ring_clk``
registers. The BIST controller runs March C- on all macros in parallel and
is started and read through the IEEE 1149.1 TAP. The ports are those of the
interface document, section 1. The timing given here is what the
constraints of the modes shift, capture and bist hold the layout to.

1. Scan chains
==============

1.1 Chains
----------

The chains of the final layout are given in the following table. Positions
count from 1 at ``scan_in``, and a lockup latch stands between the position
given and the next one. The table is generated from the layout's DEF.

.. include:: scan_chains.inc

The hand-off folder holds the full order in ``rhone_ldpc_chains.txt``, which
``make scan-chain-file`` writes beside the final netlist. The script traces
each chain through the final layout's nets, from ``scan_in`` through the
scan data pins, buffers and lockup latches to ``scan_out``, and compares
the result with the order that the scan stage stitched. It writes nothing
and fails when a chain breaks, branches, ends on another port, meets a
register twice or changes clock without a lockup latch, or when a scan
register is on no chain. The file holds the records in the following table.

=====================  ==================================================================
Record                 Content
=====================  ==================================================================
``chains``             Number of chains, with the totals of registers and lockup latches
``chain``              Index of the chain whose records follow
``scan_in``            Its input port
``scan_out``           Its output port
``length``             Registers on the chain
``inversion``          ``+`` when ``scan_out`` shows the bits shifted in unchanged
``segment``            Clock, active edge, and first and last position of a run of
                       registers on that clock
``lockup``             Latch instance, the two positions it stands between, and the
                       clock phase in which it is transparent
Position lines         Position, clock, edge, inversion from ``scan_in`` (``in``) and to
                       ``scan_out`` (``out``), and instance
=====================  ==================================================================

Instances are named as in the layout. The final netlist writes them as
escaped identifiers, for example
``\g_engine[1].u_engine.stage_tag[4][3]$_DFF_P_``. In the final layout every
register takes the rising edge of its clock, and no chain inverts.

1.2 Test-mode settings
----------------------

Scan runs with ``scan_mode`` high, which forces every clock gate open and
takes the three resets straight from their ports, past the synchronizers.
The TAP's registers are on no chain, so a pulse on ``trst_n`` before the test
sets them to their reset values, and they hold these while ``tck`` stays
low. ``trst_n`` must then stay high, because in scan mode it also clears the
test reset's synchronizer in the ``clk`` domain, which is on a chain. The
settings of the shift and capture phases are given in the following table.

================================  =====================  =========================
Port                              Shift                  Capture
================================  =====================  =========================
``scan_mode``                     1                      1
``scan_en``                       1                      0
``clk``                           40 ns (25 MHz)         Pulses (section 1.4)
``ring_clk``                      40 ns, rising with     Pulses (section 1.4)
                                  ``clk``
``tck``                           Low                    Low
``rst_n``, ``ring_rst_n``         1                      1
``trst_n``                        1                      1
``tms``                           1                      1
Functional inputs                 Any                    Held by the pattern
================================  =====================  =========================

1.3 Shift timing
----------------

The shift constraints run ``clk`` and ``ring_clk`` at 40 ns with the same
waveform, so the tester must give both rising edges together. They give
each scan port a budget of 40% of the period (16 ns), counted from the mean
clock arrival ``L`` at the registers, with 0.2 ns of setup and 0.05 ns of
hold uncertainty. A layout that meets shift timing at every corner
therefore guarantees the windows in the following table, in ns after a
rising edge of ``clk`` at its pin. ``L`` is 2.27 ns at the slow corner and
0.95 ns at the fast corner in the final stage's clock report, on extracted
wires, of the layout that section 1.1 describes.

=======================  =====================  =====================  ==============
Event                    From                   Until                  With ``L``
=======================  =====================  =====================  ==============
``scan_in`` changes      ``L`` (slow)           16 + ``L`` (fast)      2.3 to 16.9
``scan_out`` is valid    23.8 + ``L`` (slow)    40.05 + ``L`` (fast)   26.1 to 40.9
=======================  =====================  =====================  ==============

A new ``scan_in`` bit must therefore be applied early in the cycle. A change
at the falling edge of ``clk`` (20 ns) lies outside the window. ``scan_out``
can be strobed at the next rising edge of ``clk``, which lies inside its
window at every corner.

The lockup latch where a chain enters the ``ring_clk`` registers is
transparent while ``clk`` is low, and the one where it leaves them while
``ring_clk`` is low. Each holds the bit that its launching clock shifted out
through the other clock's rising edge, so neither adds a shift cycle.

1.4 Shift and capture sequence
------------------------------

A pattern is applied as follows.

1. With the settings of the shift column, ``trst_n`` is pulsed low for
   200 ns once before the first pattern and then held high.
2. Every chain is shifted by as many rising edges of ``clk`` and
   ``ring_clk`` as the longest chain has registers (1747 in the table). The
   bit for the last position goes in first. On a shorter chain the first
   bits are padding, which leaves before the load ends.
3. With both clocks low, ``scan_en`` falls, and one 40 ns period passes
   before the next clock edge.
4. The capture pulses are given. The capture constraints time ``clk`` at
   6.43 ns, so two ``clk`` pulses 6.43 ns apart or more are within them.
   ``clk`` and ``ring_clk`` are timed as separate clocks in capture, and the
   crossings between them have no hold check. Where both pulse within
   6.43 ns of each other, the pattern must mask the registers that take
   data from the other clock, which are ``u_ring.u_core_sync.meta``,
   ``u_ring.cfg_pending`` and ``u_ring.u_ring_sync.meta``.
5. With both clocks low, ``scan_en`` rises, and one 40 ns period passes
   before the next shift edge.
6. The captured state is unloaded while the next pattern is loaded, as in
   step 2.

No constraint times ``scan_en`` itself, because each mode holds it
constant. The 40 ns periods of steps 3 and 5 give its tree time to settle.
The macros are not on the chains and a pattern does not set their
contents, so the read registers at their ``DOUT`` pins capture values that
the pattern does not predict, and must be masked.

The outputs follow the chain order. Before the first shift edge of an
unload, ``scan_out[i]`` shows the captured bit of the chain's last
position ``N``. After shift edge ``k`` it shows position ``N - k``, so the
captured bits leave from edge 0 to edge ``N - 1``, and a bit applied before
the first shift edge reaches ``scan_out`` after edge ``N``. A load of
1747 edges takes 69.88 us at 25 MHz.

2. Memory BIST
==============

2.1 Test access port
--------------------

The TAP has a 4-bit instruction register, which captures ``0001``, and no
boundary register. Test-Logic-Reset selects ``IDCODE``. The instructions and
their data registers are given in the following table, with the bits of
each register from bit 0, which is nearest ``tdo`` and shifts out first.
The interface document defines them in sections 7.1 to 7.3.

===========  ===============  ======  ===========================================================
Code         Instruction      Length  Bits
===========  ===============  ======  ===========================================================
``0001``     ``IDCODE``       32      The parameter ``IDCODE``, which is ``0x0000_0001`` in the
                                      final netlist
``0100``     ``BIST_START``   1       Bit 0 at 1 requests a run at Update-DR, captures 0
``0101``     ``BIST_STATUS``  26      Bit 0 ``busy``, bit 1 ``done``, bit 2 ``pass``, bits 3 to 25
                                      ``fail`` of macros 0 to 22
``1111``     ``BYPASS``       1       Captures 0
Other                         1       As ``BYPASS``
===========  ===============  ======  ===========================================================

The TAP ports have 40% of the 50 ns ``tck`` period, counted from the mean
clock arrival at the TAP's registers (0.95 ns at the slow corner and 0.41 ns
at the fast corner in the same report). ``tms`` and ``tdi`` can therefore
change from 1.0 to 20.4 ns after a rising edge of ``tck``. ``tdo`` changes on
the falling edge and is valid from 30.8 to 50.4 ns after the rising edge
before it, so it can be strobed at the next rising edge.

2.2 Running the BIST
--------------------

The BIST runs in functional mode, with ``scan_mode`` and ``scan_en`` low,
``rst_n`` released and ``clk`` running at up to 155.52 MHz. A run is started
and read as follows.

1. ``trst_n`` is held low for 4 ``tck`` cycles with ``tms`` at 1, and released
   with ``tms`` at 1.
2. ``BIST_START`` is loaded into the instruction register, and a 1 is
   shifted into its data register. The rising edge of ``tck`` at which the
   TAP leaves Update-DR is the request edge. ``rst_n`` must have been high
   for more than 8 ``clk`` cycles by then, or the request can be lost.
3. The controller clears the datapath, runs the march and sets ``done`` at
   most 10,270 ``clk`` cycles after the request edge, which is 66.04 us at
   155.52 MHz. ``tck`` may stop meanwhile.
4. ``BIST_STATUS`` is loaded and its 26 bits are shifted out. ``done`` is
   set and has crossed to the TAP's synchronizer within 10,271 ``clk``
   periods (66.04 us), which end before the 1321st rising edge of ``tck``
   at 20 MHz. The result shows to captures from the sixth rising edge
   after ``done`` rises (interface document, section 7.2), so a capture at
   the 1326th rising edge after the request edge or later reads it. A
   program can also poll, because ``busy`` reads 1 until the result is
   shown.
5. The macros pass when the register reads 6, which is ``busy`` 0, ``done``
   1, ``pass`` 1 and no ``fail`` bit. A failing macro ``k`` clears ``pass`` and
   sets bit ``k + 3``, numbered as in the interface document, section 7.3.

A status capture reads a finished run's whole result, a run pending or in
progress as ``busy`` alone, or 0, also around a core reset (interface
document, section 7.2). What a run does to traffic,
and how ``trst_n`` and ``rst_n`` abort it, is given in section 7.4 of the
interface document.

2.3 March and backgrounds
-------------------------

The march is March C-, one operation a ``clk`` cycle, on every address of
all 23 macros at once. Its elements are given in the following table,
where 0 is the background and 1 its complement.

=======  ==========  ==========
Element  Addresses   Operations
=======  ==========  ==========
1        Ascending   w0
2        Ascending   r0, w1
3        Ascending   r1, w0
4        Descending  r0, w1
5        Descending  r1, w0
6        Ascending   r0
=======  ==========  ==========

The march runs four times, once for each port and background, as the
following table gives. The checkerboard alternates between neighbouring
bits and between neighbouring addresses.

=====  ====  ================================================================
Pass   Port  Background (0), at even and odd addresses
=====  ====  ================================================================
1      A     Solid, ``0x0000_0000``
2      A     Checkerboard, ``0xAAAA_AAAA`` and ``0x5555_5555``
3      B     Solid, ``0x0000_0000``
4      B     Checkerboard, ``0xAAAA_AAAA`` and ``0x5555_5555``
=====  ====  ================================================================

The 256x16 variance macro takes the low 16 bits of each background. Each
collar compares the registered read data of the port under test with the
expected word two cycles after the read, byte by byte, and keeps a sticky
fail bit that is cleared when the march starts. The four passes take
4 x 256 x 10 = 10,240 cycles. Entry takes 16 cycles and the flush that
ends the run 8, which with the request's synchronizer gives the bound of
step 3 in section 2.2.

2.4 Cycle count and evidence
----------------------------

The testbench measures ``bist_cycles`` from the ``clk`` cycle of the request
edge to the status capture that first reads ``done``, while it polls the
status. Run signoff-6 recorded 10,327 cycles against the 50,000 allowed.
The figure includes the polling interval.

The BIST passes on the final netlist. In run signoff-6 the sign-off's gate
simulation ran the testbench's ``bist`` run on the final netlist from three
random start states and from all ones. That run reads ``IDCODE``, checks
every instruction's register length, and completes three BIST runs that
must end with ``pass`` set and no ``fail`` bit. The ``bist_abort`` run holds
one ``DOUT`` bit of every macro stuck (on port B of the even macros and
port A of the odd ones), and its completed run must find exactly the 23
``fail`` bits.

3. What was checked
===================

The chain table of section 1.1 and the hand-off chain file were traced
from the final DEF, and they agree with the stitched order, with the scan
stage's report and with the floorplan check, which found 16 chains of 1743
to 1747 registers on the same DEF. The trace was seen to fail on a copy of
that DEF with the scan data nets of two registers in chains 3 and 9
swapped, where each chain ended at the other's ``scan_out``, and on a copy
with a lockup latch removed. The scan shift simulation (``make scan-shift``)
shifted a random stream through all 16 chains of that layout's final
netlist and measured each at the length in the table.

The following are not checked. No ATPG run has made patterns, so fault
coverage and the masks of section 1.4 are unmeasured. Shift mode times
both edges of ``scan_en`` against ``clk`` from the scan ports' budget, with
hold, to every scan enable pin (specification, section 11.3). The windows of
sections 1.3 and 2.1 hold only where the sign-off passes the layout in
the shift and func modes, which run signoff-6 did for this layout, and
they rest on the flow's mean clock arrival, while the
sign-off computes its own from its extraction.
