..
   ==========================================================================
   interface.rst   Ports, registers and protocols of Rhone-LDPC
   ==========================================================================

##########################
Rhone-LDPC interface
##########################

Rhone-LDPC (level ``rhone_ldpc``) takes soft QPSK or 8PSK symbols from a burst
demodulator, decodes 1,536-bit LDPC codewords and delivers the information
bits with a status word. This document gives what is seen at the ports and in
the registers, fully enough to verify the block from. The arithmetic that
turns symbols into decoded bits is given in the specification, sections 4 to 6.

1. Ports
========

Every input is captured by a register and every output is driven by a
register. All stream ports are synchronous to ``clk``, sampled on its rising
edge. The table lists the ports in the order in which they are placed.

=================  =====  =====  ========  ================================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ================================================
``clk``            in     1                Core clock, 155.52 MHz
``rst_n``          in     1      async     Core reset, active low
``sym_valid``      in     1      clk       Symbol valid
``sym_ready``      out    1      clk       Symbol accepted when high with ``sym_valid``
``sym_first``      in     1      clk       First symbol of a burst; ``sym_desc`` is valid
``sym_last``       in     1      clk       Last symbol of a burst
``sym_desc``       in     16     clk       Burst descriptor (section 3)
``sym_i``          in     10     clk       In-phase sample, two's complement
``sym_q``          in     10     clk       Quadrature sample, two's complement
``dec_valid``      out    1      clk       Decoded word valid
``dec_ready``      in     1      clk       Decoded word taken when high with ``dec_valid``
``dec_last``       out    1      clk       Marks the status word, the last word of a codeword
``dec_data``       out    32     clk       Decoded bits or status word (section 5)
``ring_clk``       in     1                Configuration ring clock, 25 MHz
``ring_rst_n``     in     1      async     Ring reset, active low
``ring_sdi``       in     1      ring_clk  Ring serial data in
``ring_shift``     in     1      ring_clk  Shift the ring by one bit
``ring_update``    in     1      ring_clk  Transfer the ring to the core (section 6)
``ring_sdo``       out    1      ring_clk  Ring serial data out
``tck``            in     1                Test clock, 20 MHz
``trst_n``         in     1      async     Test reset, active low
``tms``            in     1      tck       Test mode select
``tdi``            in     1      tck       Test data in
``tdo``            out    1      tck       Test data out, driven on the falling edge of ``tck``
``scan_mode``      in     1      static    Test mode: clock gates on, resets from their ports
``scan_en``        in     1      clk       Scan shift enable
``scan_in``        in     16     clk       Scan chain inputs
``scan_out``       out    16     clk       Scan chain outputs
=================  =====  =====  ========  ================================================

In functional use ``scan_mode`` and ``scan_en`` are held low. The scan chains
are stitched after placement, so the RTL drives ``scan_out`` low.

The west edge carries the 77 pins from ``clk`` to ``dec_data`` in the
table's order from north to south, each bus with bit 0 northmost, which is
the demodulator's order. The ring, TAP and scan pins lie on the south edge.
The order was fixed at RTL freeze and is checked on every layout.

The parameter ``IDCODE`` (32 bits, bit 0 set) is fixed when the block is
synthesized. The hardened block keeps the default, ``0x0000_0001``, so both
copies on the chip report the same value, and a different code needs a new
layout. The parameter ``NUM_ENGINES`` (1 or 2, default 2) sets the number of
decoding engines.

2. Clocks and resets
====================

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously. ``rst_n`` and ``ring_rst_n`` are released synchronously to
their own clocks through two register stages. ``trst_n`` resets the TAP's
registers directly, so the TAP follows ``tms`` from the first rising edge of
``tck`` after ``trst_n`` rises. ``tms`` must be 1 while ``trst_n`` rises,
because that holds Test-Logic-Reset whichever edge of ``tck`` first sees the
release. The following table gives each reset's minimum length and what a
reset of that domain alone does.

==============  ========================  ===================================================================
Reset           Minimum length            Effect when asserted alone
==============  ========================  ===================================================================
``rst_n``       4 cycles of ``clk``, and  Clears the front end, engines, output buffer and BIST controller.
                3 cycles of ``tck``       Codewords in flight are lost and ``dec_valid`` falls. A BIST run
                while ``tck`` runs        in progress is aborted. ``sym_ready`` stays low until the ring has
                                          resent its configuration (section 6.3). The ring keeps running. The
                                          TAP keeps running and clears its BIST status (section 7.2).
``ring_rst_n``  4 cycles of ``ring_clk``  Returns the ring's shift and update registers to their defaults.
                                          A transfer that it cuts reaches the core whole or not at all. After
                                          release the ring sends the defaults to the core, where they take
                                          effect at the next burst. Traffic continues.
``trst_n``      4 cycles of ``tck``       Returns the TAP to Test-Logic-Reset with IDCODE selected. A BIST
                                          run in progress is aborted (section 7.4), and ``busy`` reads 0
                                          when the reset ends. Traffic is not affected.
==============  ========================  ===================================================================

The minimum lengths cover the two-stage release synchronizers and the
handshakes that each reset must clear. A reset shorter than its minimum is
outside this specification. The resets can be asserted in any order and
overlap.

No port accepts a transfer while the logic behind it is in reset:
``sym_ready`` and ``dec_valid`` are low while ``rst_n`` is asserted and until
the core is configured. The ring ignores ``ring_shift`` and ``ring_update``
while ``ring_rst_n`` is asserted, and ``ring_sdo`` is low. The TAP ignores
``tms`` while ``trst_n`` is asserted.

The first transfer may be presented in the first ``clk`` cycle after
``rst_n`` rises. It is held off by ``sym_ready`` until the block is ready.
The ring takes a shift first at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and ignores one at the first and second. The TAP
takes ``tms`` at the first rising edge of ``tck`` after ``trst_n`` rises.

2.1 Stopped ring and test clocks
--------------------------------

``ring_clk`` and ``tck`` can stop at either level for any time and start
again, as long as no high or low phase is shorter than half the nominal
period. No logic on ``clk`` waits for either clock, except for the resend of
the configuration after a core reset. Decoding therefore goes on with the
configuration that the core last took, and a BIST run that has been
requested ends on ``clk`` alone. The registers on a stopped clock hold their
state, and a shift, a transfer or a TAP scan goes on from it after the
restart. Every bound below counts rising edges of the stopped clock, however
far apart they are, and so do those of section 6.3.

The following table gives the outcome of a stop of ``ring_clk``. Edges are
counted from the rising edge that takes the update, or from the restart.

=====================================  =====================================================================
Stop of ``ring_clk``                   Outcome
=====================================  =====================================================================
Between transfers                      The core keeps its configuration and decodes with it.
In mid-shift                           The shift and update registers and ``ring_sdo`` hold, and the core
                                       is not affected. The shift goes on with the next bit after the
                                       restart.
Before the third edge after an update  The core keeps its previous value while the clock is stopped. It
                                       takes the new value within 4 ``clk`` cycles after the third edge,
                                       never before.
From the third edge after an update    The core has taken the new value within 4 ``clk`` cycles after the
                                       third edge, with the clock stopped or not. The handshake ends after
                                       the restart, and the value is taken once.
During a held update (section 6.3)     The core holds its previous value, the first value or the held one,
                                       and the held one within 4 ``clk`` cycles after the twelfth edge after
                                       the first update.
``rst_n`` pulsed while stopped         The core asks for the resend, and ``sym_ready`` stays low until the
                                       clock restarts. The resend arrives within 4 ``clk`` cycles after the
                                       fifth edge after the restart. A transfer whose request is still high
                                       (a stop after the third to fifth edge after an update) is taken as
                                       the resend at once, with the clock stopped.
``ring_rst_n`` pulsed while stopped    The shift and update registers take their defaults and ``ring_sdo``
                                       falls at once. The core keeps its value until the restart, and has
                                       the defaults within 4 ``clk`` cycles after the ninth edge after it.
=====================================  =====================================================================

An update therefore reaches the core only if ``ring_clk`` gives it three
rising edges, or twelve for an update held during a transfer, and the block
accepts no symbol after a core reset until ``ring_clk`` has run.

The following table gives the outcome of a stop of ``tck``.

=====================================  =====================================================================
Stop of ``tck``                        Outcome
=====================================  =====================================================================
In any state, with no run              The symbol and decoded streams are not affected. The TAP goes on
                                       from its state after the restart.
After the edge that requests a run     The run starts, ends on time (section 7.4) and keeps its result,
                                       and traffic resumes after it, all with ``tck`` stopped. The request
                                       is made at the edge that leaves Update-DR with ``BIST_START``.
In Shift-DR of a status read           The bits still to shift are those captured at Capture-DR. The end
                                       of a run during the stop shows at captures from the sixth rising
                                       edge after the restart.
In Select-DR-Scan or Capture-DR        A status capture after the restart gives ``busy`` and ``done`` as
                                       they were before the stop. The next capture is current.
``rst_n`` pulsed while stopped         The TAP keeps its request. Status captures read the last run's
                                       result in full up to the third rising edge after the restart, and
                                       0 from the fourth edge on.
``trst_n`` pulsed while stopped        The TAP enters Test-Logic-Reset and a run is aborted (section 7.4)
                                       without a ``tck`` edge.
=====================================  =====================================================================

``busy`` and ``done`` reach the status register through two-stage
synchronizers on ``tck``, so a capture gives ``busy`` as it was at the second
rising edge before the capture edge, and a run's result from the sixth edge
after it ends (section 7.2). Only a stop in Select-DR-Scan or
Capture-DR leaves fewer than two edges between the restart and the next
capture. ``trst_n`` can rise while ``tck`` is stopped, with ``tms`` at either
level. ``tms`` must then be valid at the first rising edge of ``tck``, which
must come at least one ``tck`` period after ``trst_n`` rises.

3. Symbol stream
================

3.1 Handshake
-------------

A symbol is accepted in a cycle in which ``sym_valid`` and ``sym_ready`` are
both high. ``sym_ready`` is never high in two consecutive cycles, so at most
one symbol is accepted every two cycles, which is the full rate of
77.76 Msymbol/s. Within a burst at full rate, ``sym_ready`` does not fall for
longer than that, except as listed in section 3.4. The source may hold
``sym_valid`` high and change its data only after acceptance.

3.2 Descriptor
--------------

``sym_desc`` is read with the symbol that carries ``sym_first``. Its other
values are ignored.

=======  ==========  =============================================================
Bits     Field       Meaning
=======  ==========  =============================================================
0        ``mod``     Modulation: 0 QPSK, 1 8PSK
1        ``code``    Code: 0 rate 1/2, 1 rate 3/4
5:2      ``count``   Codewords in the burst, minus one (1 to 16 codewords)
15:6     ``tag``     Burst tag, returned in each status word
=======  ==========  =============================================================

A codeword takes 768 QPSK symbols or 512 8PSK symbols. A burst of ``count``
+ 1 codewords therefore has 768 or 512 times that number of symbols.

3.3 Framing
-----------

A burst starts with the symbol that carries ``sym_first`` and is framed by
its descriptor. The next burst can start in the slot after the last symbol
of the previous one. The following cases are handled as stated.

=================================================  ==========================================================================
Case                                               Outcome
=================================================  ==========================================================================
``sym_last`` on the burst's last symbol            Normal end
``sym_last`` early                                 The codeword in progress is completed with zero LLRs (erasures), and its
                                                   status word has ``short`` set. Codewords not begun are not produced.
                                                   The last produced codeword has ``burst_end`` set.
``sym_first`` while a burst is open                As ``sym_last`` early on the previous symbol, followed by a new burst.
Symbols after the count, before ``sym_last``       Accepted and dropped. The burst's last codeword has ``overrun`` set, and its
                                                   last word waits in the block until ``sym_last`` (or a new ``sym_first``)
                                                   is seen.
Symbol with no burst open (no ``sym_first`` yet)   Accepted and dropped, with no status word
``sym_last`` and ``sym_first`` on one symbol       A burst of one symbol: short
``sym_last`` early on a codeword's last symbol     The codewords begun are complete and not short. The last has
                                                   ``burst_end`` set.
``sym_first`` just after the count                 A normal end without ``sym_last``, with ``overrun`` clear
=================================================  ==========================================================================

The symbols of a codeword carry its bits in order. Symbol ``s`` of a
codeword carries bits ``b*s`` to ``b*s + b - 1``, where ``b`` is 2 for QPSK and
3 for 8PSK, as given in the specification, section 4.1.

3.4 When sym_ready is low
-------------------------

``sym_ready`` is low while ``rst_n`` is asserted, until the core has received
its configuration after a core reset, while a BIST run is pending or in
progress, in the cycle after each acceptance, and in these cases:

- A codeword's first symbol waits until an engine has a free codeword buffer
  for it. Codewords are given to the engines in turn (engine 0, 1, 0, 1 and so
  on), so the wait ends when that engine's buffer is free.
- A ``sym_first`` that ends a burst inside a codeword is accepted at once, and
  the symbol after it waits for the new codeword's buffer.
- Once a burst's count is reached, the next symbol waits for a free buffer
  too, because it can carry ``sym_first``.
- After a burst of fewer than 64 symbols ends, ``sym_ready`` stays low until
  that burst's flush has ended. That hold ends at most 144 cycles after the
  burst ends, that is, after its ``sym_last`` or the next ``sym_first`` is
  accepted.

With two engines at eight iterations and ``dec_ready`` high, a sustained
stream of 8PSK codewords is never throttled.

4. Front-end latency
====================

Each symbol's LLRs leave the front end when the symbol 64 places later in
the stream has been accepted, or during the burst's flush, which processes
the burst's last 64 symbols at one every two cycles after the burst ends.
Within a full-rate burst, a symbol's LLRs leave the LLR unit at most 144
cycles after the symbol is accepted, whatever the window half-width ``W``.
Consecutive bursts share the flush: the flush of one burst runs while the
first 64 symbols of the next are accepted.

5. Decoded stream
=================

5.1 Handshake and order
-----------------------

A word is transferred in a cycle in which ``dec_valid`` and ``dec_ready`` are
both high. Once ``dec_valid`` is high it stays high, with ``dec_data`` and
``dec_last`` unchanged, until the word is taken, and only ``rst_n`` can
withdraw it. Codewords leave in the order in which their first symbols were
accepted, whatever order the engines finish in. A BIST run can end the
codeword on the stream early with a cut status word (section 7.4).

Each codeword gives its information bits, 24 words for rate 1/2 (768 bits)
and 36 words for rate 3/4 (1,152 bits), then one status word with
``dec_last`` high. Bit ``r`` of information word ``c`` is information bit
``32*c + r``. The last 16 information bits are the codeword's CRC.

The output buffer holds up to two codewords for each engine. When it is full,
engines wait, then the input waits through ``sym_ready``.

5.2 Status word
---------------

=======  ================  ============================================================================================
Bits     Field             Meaning
=======  ================  ============================================================================================
0        ``crc_ok``        The CRC-16 over the decoded information bits is zero
1        ``converged``     A clean iteration ended the decoding with ``early_term`` set, the ``iter_limit``-th included
5:2      ``iterations``    Iterations run, 1 to 15, or 0 in a cut status word (section 7.4)
6        ``code``          The descriptor's ``code``
7        ``mod``           The descriptor's ``mod``
8        ``short``         The codeword was completed with erasures (section 3.3)
9        ``overrun``       Symbols after the burst's count were dropped
10       ``burst_end``     Last codeword of its burst
14:11    ``index``         Codeword index within its burst, 0 to 15
24:15    ``tag``           The descriptor's ``tag``
31:25    ``erasures``      Symbols of the codeword marked as erased, saturated at 127
=======  ================  ============================================================================================

Erasures count padded symbols as well as impulse-flagged ones.

6. Configuration ring
=====================

6.1 Register map
----------------

The ring is a 23-bit shift register clocked by ``ring_clk``. Bit 0 is nearest
``ring_sdo``. The fields and their defaults, which apply after
``ring_rst_n``, are given in the following table.

=======  =================  =======  =============================================================
Bits     Field              Default  Meaning
=======  =================  =======  =============================================================
5:0      ``window``         63       Variance window half-width ``W`` minus one (``W`` = 1 to 64)
9:6      ``iter_limit``     8        Iterations per codeword, 1 to 15; 0 is taken as 1
10       ``early_term``     0        Early termination enable
16:11    ``impulse_k``      36       Impulse threshold, multiple of the variance in units of 1/4; 0 disables
18:17    ``erase_shift``    0        Erased LLRs: 0 sets them to zero, 1 to 3 shifts them right by that many bits
20:19    ``llr_shift``      0        Extra right shift of the LLR scaling (specification, section 5.4)
22:21    ``offset``         1        Min-sum offset, 0 to 3
=======  =================  =======  =============================================================

6.2 Operation
-------------

The ring acts on the rising edge of ``ring_clk`` as follows.

===============  ================  ============================================================================
``ring_shift``   ``ring_update``   Action
===============  ================  ============================================================================
0                0                 Hold
1                0                 Shift toward ``ring_sdo``: bit 22 takes ``ring_sdi``, bit ``i`` takes bit ``i+1``
0                1                 Update: the update register takes the shift register, and a transfer to the
                                   core starts
1                1                 Capture: the shift register takes the update register, for read-back
===============  ================  ============================================================================

``ring_sdo`` is the registered bit 0 of the shift register, so it shows bit 0
one cycle after each change. Shifting 23 bits in writes the whole register,
and a capture followed by 23 shifts reads the update register back.

6.3 Transfer to the core
------------------------

A transfer copies the update register into the core through a request and
acknowledge handshake in four phases. The ring loads its transfer register
with the update register, and raises the request one ``ring_clk`` cycle
later. The core takes the value when it sees the request rise and raises
its acknowledge. The ring then lowers the request, and the core its
acknowledge. The core holds the value at most 3 ``ring_clk`` cycles and
4 ``clk`` cycles after the rising edge of ``ring_clk`` that takes the update.
The core keeps the received value pending and applies it to the first
burst whose first symbol is accepted after the value has arrived. A
codeword always keeps the configuration of its burst.

The transfer register changes only while both the request and the
acknowledge are low, and the core takes a value only on a rising request.
A ring reset lowers the request, so a transfer that it cuts has either
reached the core whole or does not arrive. The core therefore only ever
holds its previous value, the value being sent or, once the ring has resent
them after its reset, the defaults. This holds for any ``ring_clk`` up to the
frequency of ``clk``.

An update while a transfer is in progress is held and sent when that
transfer ends, so the core always ends with the last value updated. The
core then holds the held value at most 12 ``ring_clk`` cycles and 4 ``clk``
cycles after the edge that took the first update. The ring also starts a
transfer after its own reset, and whenever the core asks for one, which it
does from the fall of ``rst_n`` until a value has arrived. Until that
transfer has arrived, ``sym_ready`` stays low, so a core reset never leaves
the core on values that the ring does not show. A transfer still open when
``rst_n`` ends, with its request high, counts as that transfer. With
``ring_clk`` running, the resend has arrived within 4 ``clk`` cycles after
the fifth rising edge of ``ring_clk`` after ``rst_n`` rises.

7. Test access port
===================

7.1 Controller and instructions
-------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. ``tdo`` changes on the falling edge of ``tck`` and is low
outside the Shift-IR and Shift-DR states. There is no boundary register.

===========  ===============  ==========  ===================================================
Code         Instruction      DR length   Data register
===========  ===============  ==========  ===================================================
``0001``     ``IDCODE``       32          Device identification, the parameter ``IDCODE``
``0100``     ``BIST_START``   1           Writing 1 requests a BIST run at Update-DR
``0101``     ``BIST_STATUS``  26          BIST status, captured at Capture-DR
``1111``     ``BYPASS``       1           Bypass register, captures 0
other                         1           As ``BYPASS``
===========  ===============  ==========  ===================================================

Test-Logic-Reset selects ``IDCODE``. Data registers shift toward ``tdo``, bit 0
first.

7.2 BIST status register
------------------------

========  =============  ===============================================================
Bits      Field          Meaning
========  =============  ===============================================================
0         ``busy``       A run is pending or in progress
1         ``done``       The last run finished (cleared when a run starts)
2         ``pass``       The last run found no fault (valid with ``done``)
25:3      ``fail``       One sticky bit for each macro (section 7.3), valid with ``done``
========  =============  ===============================================================

``busy`` reads 0 after ``trst_n`` unless ``BIST_START`` has been updated
since. ``trst_n`` clears ``done``, ``pass`` and ``fail``, and the last run's
result is shown again to captures from the sixth rising edge of ``tck`` after
``trst_n`` rises, unless a run has started since.

The TAP samples ``busy`` and ``done`` from the core through two-stage
synchronizers on ``tck``. At the first rising edge of ``tck`` with the
synchronized ``done`` high, the TAP loads ``pass`` and ``fail``. It shows
``done``, ``pass`` and ``fail`` two edges later, once ``done`` as sampled at
the load edge has come through the synchronizer still high. A result is
therefore shown to captures from the sixth rising edge after ``done`` rises
in the core. It is held until the synchronized ``done`` falls, ``BIST_START``
is updated with 1, or the TAP sees a core reset, and each of these clears
``done``, ``pass`` and ``fail`` together at a rising edge of ``tck``. A run
that the TAP has seen pending or in progress reads ``busy`` = 1 until its
result is shown, and ``busy`` reads 0 while a result is shown. A status
capture therefore reads the whole result of a finished run with ``busy`` = 0,
a run that is pending or in progress with only ``busy`` = 1, or 0 in every
bit. The capture edge is the rising edge at which the TAP leaves Capture-DR,
and it reads the status as it was after the edge before.

``rst_n`` reaches the TAP through a two-stage synchronizer on ``tck``. The
following table gives what captures read after ``rst_n`` falls, with edges
of ``tck`` counted from the fall. ``rst_n`` must be held for at least three
cycles of ``tck`` while ``tck`` runs (section 2), so that the TAP sees the
reset.

==================  ==============================================================
Capture edge        Status read
==================  ==============================================================
1st to 3rd          As before the reset, or 0. A run in progress can read ``busy`` = 1,
                    and a run whose ``done`` rose shortly before the fall can show
                    its whole result, up to the 3rd edge.
4th and later       0, until a run is requested after ``rst_n`` rises
==================  ==============================================================

The TAP keeps its request, whose level the core copies again after the
reset without starting a run. While the TAP sees the reset, and after it
until the core's acknowledge agrees with the request again, the request does
not count as pending, so ``busy`` reads 0 after the reset until a run is
requested.

7.3 Macro numbering
-------------------

========  =========================================
Bit       Macro
========  =========================================
0         Symbol history
1         Variance
2         Output buffer
3 to 8    Engine 0 posterior, slices 0 to 5
9 to 12   Engine 0 edge message, slices 0 to 3
13 to 18  Engine 1 posterior, slices 0 to 5
19 to 22  Engine 1 edge message, slices 0 to 3
========  =========================================

With one engine, bits 13 to 22 read 0.

7.4 BIST run
------------

A BIST run tests all macros in parallel with March C- (10 operations a word)
through their BIST ports, first port A and then port B, once with a solid and
once with a checkerboard background. It takes 10,240 cycles of ``clk`` for
the march and a few tens of cycles to enter and leave.

A run starts as follows. Cycles are counted as rising edges of ``clk`` after
the rising edge of ``tck`` at which the TAP leaves Update-DR with
``BIST_START`` selected.

1. ``BIST_START`` is updated with 1. The TAP toggles its request, which
   reaches the core's start compare after at most 4 cycles.
2. ``sym_ready`` is low after the sixth cycle. Every symbol, LLR and
   codeword in the block is discarded, symbols accepted since the request
   included, and no further word is read from the output buffer.
3. A decoded word that is already offered stays offered, unchanged, until it
   is taken. If the codeword on the stream has begun, that is, its first word
   has been offered, and its status word has not, the block then offers one
   cut status word with ``dec_last`` high, in which every field is 0 except
   ``burst_end`` (``dec_data`` = ``0x0000_0400``). Its ``iterations`` of 0
   marks it, because a decoded codeword always runs 1 to 15. Both words come
   from registers, so they are offered during the run and after it.
4. The datapath is cleared and held clear. The BIST enables rise at most
   15 cycles after the tck edge, whatever ``dec_ready`` does. The functional
   memory enables are low in the cycle before and after every change of a
   macro's BIST enable.
5. The march runs for 10,240 cycles, and the result is held in the status
   register. ``done`` is set at most 10,270 cycles after the tck edge.
6. The BIST enables fall, the datapath leaves its clear state with an empty
   output buffer, and traffic resumes. The run holds ``sym_ready`` low until
   at most 10,290 cycles after the tck edge. The core keeps its
   configuration. A word still untaken stays offered, and new codewords
   follow it.

The outcome of each case is given in the following table.

===========================================  ===============================================================
Case                                         Outcome
===========================================  ===============================================================
``BIST_START`` during a burst                The burst is cut, as in step 2. The source must send it again,
                                             starting with ``sym_first``. Symbols before it are dropped.
``BIST_START`` with ``dec_ready`` held low   The run starts and ends on time. The offered word, and the cut
                                             status word if step 3 calls for one, wait for ``dec_ready``.
``BIST_START`` while a run is in progress    Ignored, and captures show that run's result. A request updated
                                             within 20 cycles of ``clk`` after ``done`` is set is either ignored
                                             or starts a new run.
``trst_n`` during a run                      The run is aborted: the BIST enables fall with the memory enables
                                             low around them, the datapath is cleared and the run's hold of
                                             ``sym_ready`` ends within 30 cycles of ``clk`` after ``trst_n``
                                             falls. ``done`` stays 0. A fall within 3 cycles before ``done``
                                             would be set can come too late, and the run then ends with its
                                             result. The decoded stream behaves as in step 3.
``rst_n`` during a run                       The run stops at once with the core reset, and ``dec_valid``
                                             falls. After the reset no run starts until ``BIST_START`` is
                                             updated again.
``BIST_START`` during ``rst_n``              Ignored, with ``busy`` at 0. A request updated up to 8 cycles of
                                             ``clk`` after ``rst_n`` rises is either ignored or runs whole.
A reset of any domain                        Never starts a run, whatever number of runs came before
===========================================  ===============================================================

8. Requests that meet on one resource
=====================================

The following table gives the outcome wherever two requests can meet.

==================================================  =====================================================================
Requests                                            Outcome
==================================================  =====================================================================
Variance word written and read in one slot (W=64)   The write goes first, and the read takes the written value by bypass
History written and read in one slot                Never the same address: reads are of older symbols
Both engines finish and unload together             The output buffer's write port serves one engine's whole codeword at
                                                    a time, the lower-numbered engine first. Output order stays the
                                                    arrival order.
Engine's load and write-back on one port            The load write goes first, and the write-back waits a cycle
BIST request against traffic                        Section 7.4
Ring update against a burst                         The value applies from the next burst; the burst in progress and its
                                                    codewords keep theirs
Ring update during a transfer                       Held and sent after it (section 6.3)
``sym_last`` and ``sym_first`` together             A one-symbol burst (section 3.3)
==================================================  =====================================================================

9. Scan
=======

Full scan runs with ``scan_mode`` high. The clock gates are then open and
the three resets come straight from their ports, so the tester holds
``rst_n``, ``ring_rst_n`` and ``trst_n`` high while it shifts. With
``scan_en`` high every chain shifts by one register at each rising edge of
``clk``, with ``ring_clk`` running in phase with it at the shift period of
40 ns. ``scan_in`` is sampled at the rising edge of ``clk`` and ``scan_out``
changes after it. Capture takes one ``clk`` pulse with ``scan_en`` low.

The 16 chains are stitched in placement order, so their membership is a
result of the layout. The hand-off writes the chain file
``rhone_ldpc_chains.txt`` beside the final netlist, traced through the
layout from ``scan_in`` to ``scan_out``. The test access document gives its
format, the chains and the shift and capture sequence. Chain lengths differ by at
most 8 registers. A lockup latch stands wherever a chain passes between
``clk`` and ``ring_clk`` registers, and adds no shift cycle. The TAP's
registers are on no chain.

