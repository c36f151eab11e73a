..
   ==========================================================================
   specification.rst   Rhone-LDPC design specification
   ==========================================================================

###############################
Rhone-LDPC design specification
###############################

1. Description
==============

Rhone-LDPC is the erasure-marked LDPC burst decoder of a satellite hub's
return-link demodulator. It takes soft QPSK or 8PSK symbols at one symbol
every two cycles of its 155.52 MHz clock, estimates the noise around each
symbol, forms 6-bit log-likelihood ratios (LLRs) with impulse-hit symbols
marked as erasures, and decodes 1,536-bit quasi-cyclic LDPC codewords of
rate 1/2 or 3/4 in two layered offset min-sum engines. Decoded information
bits and a status word leave on a 32-bit stream. A serial configuration
ring on its own clock sets the thresholds, window and iteration limit, and
an IEEE 1149.1 TAP runs the memory BIST.

The ports, registers and protocols are given in the interface document. This
document gives the arithmetic, the architecture and the physical plan.

The RTL is frozen at commit 1ec8db6, with 90,577 cells synthesized. The
outline of section 9.1 and the west pin order of the interface document
were fixed then. A later RTL change needs a reason from a report, a review
finding or a failing test, named with the change.

2. Units
========

The block is one flat level, ``rhone_ldpc``. The RTL units are given in the
following table, one module per file. Kit cells and macros are reached only
through the wrappers in the last row.

=====================  ==========  ==========================================================================
Unit                   Clock       Function
=====================  ==========  ==========================================================================
``sym_input``          clk         Symbol port registers, one acceptance per two cycles, burst framing,
                                   configuration applied at each burst start
``var_tracker``        clk         Error energy, symbol history, leading and trailing window sums, variance
``llr_unit``           clk         Max-log metrics, inverse-variance scaling, impulse flag, erasures
``llr_dispatch``       clk         Packs 32 LLRs per posterior word and loads the engines in turn, with each
                                   codeword's context
``ldpc_engine``        clk         Schedule, 192-bit rotator, 32 min-sum lanes, hazard check, unload with CRC
(x ``NUM_ENGINES``)                and status word
``out_unit``           clk         Output buffer in arrival order, decoded stream
``cfg_ring``           ring_clk,   Serial configuration register, transfer into the core domain
                       clk
``jtag_tap``           tck         TAP controller, instruction register, IDCODE, BYPASS, BIST registers
``mbist_ctrl``         clk         March C- sequencer, BIST entry and exit, status
``mbist_collar``       clk         Registers the BIST bus at each macro, compares read data, sticky fail bit
Wrappers                           ``sram_2p_256x32``, ``sram_2p_256x16``, ``clock_gate``, ``cdc_sync``,
                                   ``reset_sync``
=====================  ==========  ==========================================================================

``NUM_ENGINES`` is the sizing parameter, 1 or 2. Two engines are built. One
engine would halve the sustained 8PSK rate.

3. Memories
===========

All 23 macros are kit two-port SRAMs, reached through the wrappers. Each
wrapper captures every ``DOUT`` bit in a register at the pin, so a read takes
two cycles from the request to the registered data. The macros are listed
in the following table.

===============  ====================================  =====  ===================================================
Memory           Macro                                 Count  Word
===============  ====================================  =====  ===================================================
Symbol history   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   1      I (10), Q (10), energy (12), last 256 symbols
Variance         ``RM_IHPSG13_2P_256x16_c2_bm_bist``   1      Variance (16), from window end to LLR read
Posterior        ``RM_IHPSG13_2P_256x32_c2_bm_bist``   6x2    32 lanes of 6 bits across six macros, two
                                                              codeword buffers of 48 words
Edge message     ``RM_IHPSG13_2P_256x32_c2_bm_bist``   4x2    32 lanes of 4 bits across four macros, one word per
                                                              nonzero circulant
Output           ``RM_IHPSG13_2P_256x32_c2_bm_bist``   1      Two codeword slots of 64 words for each engine
===============  ====================================  =====  ===================================================

The 256x32 macro measures 702.83 by 136.97 um (0.0963 mm2) and the 256x16
measures 419.95 by 136.97 um (0.0575 mm2), so the 23 macros take 2.18 mm2.
All signal pins lie on one long edge on Metal2, and Metal1 to Metal4 are
blocked over the macro. The supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are
Metal4 bars across the short dimension, and ``VDDARRAY!`` joins ``VDD``.
``A_DLY`` and ``B_DLY`` are tied high. A port neither reads nor writes in the
cycle before or after its BIST enable changes.

At the slow corner the macro's clock to ``DOUT`` is 5.25 to 5.45 ns, which
leaves about 0.4 ns of the 6.43 ns period after 0.2 ns of uncertainty and
the 5% derate. The ``DOUT`` registers therefore sit at the pins with no logic
in front of them, and the macros' clock pins take an earlier tap of the
clock tree than the flops (section 7).

The variance memory holds a 16-bit variance and no impulse flag. The flag is
formed in the LLR unit from the energy that the history returns with the
sample. This takes the fourth history read per slot out of the tracker,
which the plan's variant would have needed while two bursts overlap.

4. Modulation and codes
=======================

4.1 Constellations and bit labels
---------------------------------

Samples are 10-bit two's complement. The constellation points, in sample
units, are given in the following table. Point ``k`` carries the label
``g = k XOR (k >> 1)``, and bit ``j`` of the label is codeword bit
``b*s + j`` of the codeword's symbol ``s`` (``b`` = 2 for QPSK, 3 for 8PSK).

======  =================================================================================
Mod     Points ``(cx, cy)`` for ``k`` = 0, 1, 2, ...
======  =================================================================================
QPSK    (181, 181), (-181, 181), (-181, -181), (181, -181)
8PSK    (256, 0), (181, 181), (0, 256), (-181, 181), (-256, 0), (-181, -181), (0, -256),
        (181, -181)
======  =================================================================================

For a received sample ``(I, Q)`` the correlation with point ``k`` is
``d[k] = cx[k]*I + cy[k]*Q``, an exact integer.

4.2 Codes
---------

Each code is defined by a base matrix of ``Mb`` block rows and 48 block
columns, with circulants of size Z = 32. An entry is either empty or a shift
``s`` from 0 to 31. A nonzero entry in block row ``l`` and block column ``c``
connects row ``r`` of the layer (``r`` = 0 to 31) to codeword bit
``32*c + ((r + s) mod 32)``.

=========  ====  ====================  ==========================  ===========
Code       Mb    Information columns   Information bits ``K``      Parity
=========  ====  ====================  ==========================  ===========
Rate 1/2   24    0 to 23               768                         Dual-diagonal, columns 24 to 47
Rate 3/4   12    0 to 35               1,152                       Dual-diagonal, columns 36 to 47
=========  ====  ====================  ==========================  ===========

Each matrix has at most 192 nonzero circulants. The matrices, their layer
order and the order of the circulants within each layer are part of the
code and are defined by the reference model, which generates the engine's
schedule from them. Consecutive layers in the layer order share no column.

4.3 CRC
-------

The last 16 information bits are a CRC-16 with the polynomial
x^16 + x^12 + x^5 + 1. The register starts at 0xFFFF, takes the bits in
increasing index (not reflected), and has no final inversion. The encoder
places the register's value after bits 0 to ``K - 17`` in bits ``K - 16`` to
``K - 1``, most significant bit first. The decoder runs the same register
over all ``K`` decoded bits, and ``crc_ok`` is set when it ends at zero.

5. Front end
============

5.1 Error energy
----------------

Each symbol's nearest point is the ``k`` with the largest ``d[k]``, the lowest
``k`` on a tie. With ``dI = I - cx[k]`` and ``dQ = Q - cy[k]`` of that point,
the error energy is::

    e = min(4095, (dI*dI + dQ*dQ) >> 6)

5.2 Window sum
--------------

A burst of ``L`` symbols has indices 0 to ``L - 1``, where ``L`` counts the
symbols taken into the burst (padding and dropped symbols are not counted).
For symbol ``n`` and half-width ``W``::

    lo   = max(0, n - W)
    hi   = min(L - 1, n + W)
    S(n) = e[lo] + ... + e[hi]
    c(n) = hi - lo + 1

``W`` is the burst's configured ``window + 1``.

5.3 Variance
------------

The variance has four fractional bits::

    RECIP[c] = floor(65536 / c + 1/2)          for c = 1 to 129
    var(n)   = min(65535, (S(n) * RECIP[c(n)]) >> 12)

It is stored in the variance memory as a 16-bit word. The impulse flag is
formed in the LLR unit from the energy that the history returns with the
sample, so the tracker needs no fourth history read (section 5.6).

5.4 LLRs
--------

For each label bit ``j`` the max-log metric is::

    m[j] = max(d[k] for k with bit j of g(k) = 0) - max(d[k] for k with bit j of g(k) = 1)

A positive LLR favours bit value 0. The inverse variance uses a 6-bit
mantissa::

    v = max(var, 1)
    p = position of the leading one of v (0 to 15)
    f = ((v << (15 - p)) >> 9) & 63
    R = floor(2^20 / (64 + f))
    t = m[j] * R
    L = floor(t / 2^(p + 15 + llr_shift))
    llr[j] = min(31, max(-31, L))

5.5 Impulse flag and erasures
-----------------------------

A symbol is flagged when ``impulse_k`` is not zero and
``64 * e(n) > impulse_k * var(n)``. A flagged symbol's LLRs are set to zero
when ``erase_shift`` is 0, and otherwise keep their sign with their magnitude
shifted right by ``erase_shift``. Padded symbols (section 3.3 of the
interface) have zero LLRs. Both kinds count as erasures in the status word.

5.6 Schedule
------------

The front end works in slots of two cycles, one symbol slot each. When
symbol ``m`` of a burst is accepted its energy enters the burst's window sum,
and the energy of symbol ``m - 2W - 1`` (if it belongs to the burst) is read
back and leaves it. That completes the window of ``n = m - W``, whose variance
is written to the variance memory. When symbol ``m`` arrives, the LLR unit
reads sample and energy of ``m - 64`` from the history and its variance from
the variance memory. After a burst's last symbol, 64 flush slots follow at
one every two cycles. In flush slot ``j`` (1 to 64) the burst behaves as if
symbol ``L - 1 + j`` had arrived, but no energy enters.

The burst that is flushing and the burst that is starting have a window sum
each, and each keeps its own ``W``. The history therefore takes one write
and three reads in each slot (the starting burst's leaving energy, the
flushing burst's leaving energy, and the LLR read), and the variance memory
at most two writes and one read. A burst's LLR reads begin only after those
of the burst before it have ended, so one LLR read per slot is enough. The
two sums serve bursts in turn, and the first burst after a reset or a clear
takes sum 0.

Each macro port serves one requester in the cycle in which ``sym_ready`` can
be high and another in the cycle between, as the following table gives. No
port is asked for two accesses in one cycle, whatever the two bursts' ``W``.

========  ====  ==============================  ==============================
Memory    Port  Cycle between acceptances       Acceptance cycle
========  ====  ==============================  ==============================
History   A     LLR sample read                 Leaving energy of sum 0
History   B     Symbol write                    Leaving energy of sum 1
Variance  A     Variance write of sum 0         LLR variance read
Variance  B     Variance write of sum 1         Unused
========  ====  ==============================  ==============================

At ``W`` = 64 the variance of ``n`` is written and read in the same slot, and
at ``W`` = 63 one slot apart. In both cases the memory write lands after the
read, so the read takes the value from the window sum's output registers.

Both memories are addressed by a symbol's index among the symbols taken into
bursts, modulo 256, counted from 0 after a reset or a BIST run. The symbol
writes of the history and the LLR reads of the variance memory therefore
step through the addresses one at a time. Each variance word is written once
and read once, and its write comes before its read or, at ``W`` = 63 and 64,
before the second LLR read after it. The testbench's macro models check the
slot phase and direction of every access to both memories, these address
steps and this order.

6. Decoding
===========

6.1 Layered offset min-sum
--------------------------

Posteriors ``P`` are 6-bit values from -31 to 31, and edge messages ``R`` are
a sign and a 3-bit magnitude (-7 to 7). ``sat`` limits a value to -31..31,
and ``sgn(x)`` is 1 for a negative ``x`` and 0 otherwise.

Decoding starts with ``P`` equal to the codeword's LLRs and every ``R`` zero.
Each iteration takes the layers in the code's layer order. For each row of a
layer, with the layer's circulants in their order ``j`` = 0 to ``d - 1``::

    Q[j]   = sat(P[v(j)] - R_old[j])
    min1   = min |Q[j]|,  pos = the first j that reaches it
    min2   = min |Q[j]| over j != pos
    sg     = XOR of sgn(Q[j])
    mag[j] = min(7, max(0, (j == pos ? min2 : min1) - offset))
    R[j]   = (sg XOR sgn(Q[j])) ? -mag[j] : mag[j]
    P[v(j)] = sat(Q[j] + R[j])

6.2 Stopping rule
-----------------

An iteration is clean when, for every row of every layer, the XOR of
``sgn(P)`` over the row's updated posteriors is zero and no updated
posterior's sign differs from the sign that was read for it. With
``early_term`` set, decoding stops after the first clean iteration, and
``converged`` is set. Otherwise it runs ``iter_limit`` iterations. The hard
decision of bit ``v`` is ``sgn(P[v])``.

6.3 Rotation
------------

A posterior word is stored in the rotation of its last use: after a use with
shift ``s``, lane ``r`` of the stored word holds bit ``(r + s) mod 32`` of the
block column. The rotator turns a word by ``t``, giving lane ``r`` the stored
lane ``(r + t) mod 32``. The schedule gives for each circulant the turn in the
first iteration (from natural order at a column's first use) and in later
iterations (the difference from the previous use), and the unload turns each
word's 32 sign bits back by ``32 - s_last`` of the column's last use.

6.4 Timing
----------

The engine makes one posterior read request a cycle in schedule order, and
stalls only where the hazard check finds a column not yet written back. A
layer's first write request comes 8 cycles after its last read request
(macro read 2, rotator 2, minimum search 2, write-back 2), and a column can
be read 1 cycle after its write request. Both codes meet these latencies
without a stall, because consecutive layers share no column. With the
engine to itself, a codeword of ``n`` iterations therefore takes::

    D = 2 + (192 * n - 1) + 8 + (d - 1) + 2 = 192 * n + d + 10

cycles from the start of decoding to its end. That is 2 cycles to the first
read request, one read request per circulant, 8 cycles to the first write
request of the last layer, the other ``d - 1`` writes of that layer
(``d`` = 8 for rate 1/2 and 16 for rate 3/4) and 2 cycles to the end. Every
iteration after the first takes exactly 192 cycles. The load of the next
codeword and the unload of the last one take cycles from the same ports
and can lengthen ``D`` within the budget of section 10. With early
termination the first write of each later iteration waits until the check
of the previous iteration is registered, so those iterations can take
longer.

A codeword alone in the block, from a burst of one symbol with both engines
and the output buffer idle, offers its first decoded word exactly::

    T = 144 + 49 + 2 + D + 1 + (w + 13) = D + w + 209

cycles after its symbol is accepted, counted in rising edges of ``clk`` from
the one that accepts the symbol to the first at which ``dec_valid`` is high,
whatever ``dec_ready`` does. Here ``w``
is the number of information words (24 or 36). The symbol's LLRs leave the
front end after 144 cycles (the 64 flush slots and the pipeline), the
codeword is padded with zero LLRs and its 48 words are loaded in 49 more,
decoding starts 2 cycles later, the unload starts 1 cycle after decoding
ends, and the information words and status word reach the output buffer
and the first word is offered ``w + 13`` cycles after that.

The following table gives ``D`` and ``T`` without early termination for the
iteration limits of the testbench's probe bursts and for the largest limit.
The reference model gives the same ``D`` from the code tables and the
engine's latencies. The testbench checks ``T`` exactly for every probe burst
of one symbol in its runs ring, resets and reset_sweep (section 8.1).

==========  ===============  ===============  ===============  ===============
Iterations  ``D``, rate 1/2  ``T``, rate 1/2  ``D``, rate 3/4  ``T``, rate 3/4
==========  ===============  ===============  ===============  ===============
1           210              443              218              463
2           402              635              410              655
3           594              827              602              847
8           1,554            1,787            1,562            1,807
15          2,898            3,131            2,906            3,151
==========  ===============  ===============  ===============  ===============

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has three clocks, asynchronous to each other in operation, as the
following table gives.

============  ==========================================  ====================================
Clock         Period                                      Domain
============  ==========================================  ====================================
``clk``       6.43 ns (155.52 MHz); 40 ns in scan shift   Datapath, memories, BIST controller
``ring_clk``  40 ns (25 MHz)                              Configuration ring
``tck``       50 ns (20 MHz)                              TAP
============  ==========================================  ====================================

``clk`` enters on the west edge and runs east along the middle band with a
branch up each macro channel. The macros' clock pins take a tap about
0.75 ns ahead of the flops. That covers the macros' ``DIN`` hold of up to
1.03 ns at the slow corner and 0.40 ns at the fast one without a hold buffer
on every input, and it lengthens the read path by the same amount.

Every port and pin that a clock reaches is held to a slew of 0.38 ns, at
every corner and in every mode. The limit is set on the clock paths of all
three clocks, and it follows from the input-transition range over which the
kit characterizes the clock pins on the trees, as the following table gives.

==============  ======================  ===============  ===============  ===============
Cells           Clock pins              Slow             Typical          Fast
==============  ======================  ===============  ===============  ===============
Registers       ``CLK``                 0.019-2.507 ns   0.019-2.507 ns   0.019-2.507 ns
Clock gates     ``CLK``                 0.019-2.507 ns   0.019-2.507 ns   0.019-2.507 ns
Lockup latches  ``GATE_N``              0.019-2.507 ns   0.019-2.507 ns   0.019-2.507 ns
Tree buffers    ``A``                   0.019-2.507 ns   0.019-2.507 ns   0.019-2.507 ns
SRAMs           ``A_CLK``, ``B_CLK``,   0.008-0.595 ns   0.006-0.476 ns   0.004-0.380 ns
                ``A_BIST_CLK``,
                ``B_BIST_CLK``
==============  ======================  ===============  ===============  ===============

The registers are ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``,
``sg13g2_dfrbpq_1`` and ``sg13g2_dfrbpq_2``, the clock gates
``sg13g2_slgcp_1`` and the lockup latches ``sg13g2_dllrq_1``. The trees are
built of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with one inverter for the TAP's falling-edge register.
The standard cells do not bind. The SRAMs' Liberty limits their clock pins to
the top of each table, and one limit holds at all three corners, so the fast
corner's 0.38 ns is taken. No clock pin is then timed outside its tables.

At the slow corner a tree buffer gives about 0.16 ns into 23.4 fF per unit
of drive and 0.26 ns into 39 fF (94 fF and 156 fF for ``sg13g2_buf_4``). A
leaf buffer drives at most the kit's fanout limit of eight register clock
pins, about 22 fF, and its local wire, and stays far below the limit. The
limit therefore binds only on a long wire that has no buffer, such as the
net from the ``clk`` port to the first buffers of the register and macro
trees.

7.2 Crossings
-------------

Configuration moves from ``ring_clk`` to ``clk`` only through a request and
acknowledge handshake with two-stage synchronizers, and the data is held
stable from request to acknowledge. The BIST request crosses from ``tck`` as
a toggle. The status returns through synchronized ``busy`` and ``done``, and
``pass`` and ``fail``, held stable in the ``clk`` domain while ``done`` is
high, are loaded into result registers of the TAP once the synchronized
``done`` is high. The core reset reaches the TAP through a synchronizer of
its own (section 11.2). ``rst_n`` and
``ring_rst_n`` are released through ``reset_sync`` in their own domains, and
``trst_n`` through one in the ``clk`` domain (``u_tap_reset``) and a second
synchronizer in the BIST controller, where it aborts a run. No other signal
crosses.

The configuration handshake has four phases, so a ring reset can only lower
the request, and the core takes a value only on a rising request. The
transfer register has no reset, and its enable is a register of its own,
so an asynchronous ring reset cannot make it glitch. The request rises one
``ring_clk`` cycle after the load. A reset that meets the load edge can leave
the register undefined, but it also keeps the request low, and the ring
reloads the register with the defaults before it requests again. A reset
that meets the core's load instead finds the register stable. The core's
reaction to a request lowered by a reset ends within 4 ``clk`` cycles
(26 ns), and the ring cannot look at the acknowledge again until at least
6 ``ring_clk`` cycles after the reset was asserted (4 of reset and 2 of
release), which is 240 ns at 25 MHz. The margin holds for any ``ring_clk``
up to the frequency of ``clk``.

The TAP's registers are reset directly by ``trst_n``, without a release
synchronizer, so the controller takes the first ``tck`` edge after the
release. The release is safe at any distance from a ``tck`` edge, because
``tms`` is 1 while ``trst_n`` rises. At that edge every TAP register then
either loads its own reset value (the controller stays in Test-Logic-Reset,
which selects IDCODE and leaves the other registers alone, and ``tdo`` stays
low) or is a stage of the status synchronizer. Its removal therefore needs
no timing. Its recovery is held by the bound of one ``tck`` period on
``trst_n``, which matters for the first edge at which ``tms`` is 0.

The test reset's copy in the ``clk`` domain falls with ``trst_n`` and rises
two cycles after it. The BIST controller takes it through a two-stage
synchronizer (``u_tap_sync``), whose output ``tap_run`` is cleared by the
core reset. Every decision of the controller (arming, the start compare, the
abort, the memory enable and the result load) therefore sees one ``clk``
edge of it. ``tap_run`` falls 2 or 3 cycles after ``trst_n`` falls, and is
0 during the core reset and for 2 cycles after its release in the ``clk``
domain.

The BIST start detector compares the synchronized toggle with its own copy.
The toggle passes a third register (``start_late``) after its two-stage
synchronizer, and the compare takes that register. The toggle's fall under
``trst_n`` therefore reaches the compare no earlier than the fall of
``tap_run``, whichever stage of the two synchronizers resolves first, and
one cycle after it when both resolve alike. This holds while the copy's
fall reaches its first stage less than a period, less setup and hold,
after the toggle's reaches the start synchronizer, which
``tap-reset-race-check`` bounds (section 14.2). While ``tap_run`` is low, and
for 4 cycles after it rises, the detector copies the toggle's level without
comparing. No reset can therefore look like a request, in any of the
orderings below. They are given with the toggle and its copy at 1 after an
odd number of runs, and hold after an even number too.

- ``rst_n`` alone. The synchronizer, the third register, the copy, the
  acknowledge and ``tap_run`` clear to 0 while the toggle stays at 1.
  Counted from the core reset's release in the ``clk`` domain, the
  synchronizer holds 1 in the second cycle, the third register in the third
  and the copy in the fourth. ``tap_run`` rises in the second cycle and the
  compare starts in the seventh, so no change is seen. The TAP does not
  count the toggle as pending from the time it sees the reset until the
  acknowledge agrees with it again, so ``busy`` does not read 1 meanwhile.
- ``trst_n`` alone, at its minimum of 4 ``tck`` cycles (200 ns, 31 ``clk``
  cycles). The toggle falls at once and reaches the copy within 5 cycles,
  while the compare is gated for the whole pulse and for 8 cycles after it.
  The acknowledge has followed the toggle to 0 long before the TAP's own
  synchronizer is released, so ``busy`` reads 0 right after the reset.
- ``trst_n`` during a run. The run aborts within 21 cycles, inside the
  minimum pulse, and the toggle falls as above, so nothing starts afterwards.
- Both resets, overlapping in either order. The compare waits for the later
  of the two releases, and by then the toggle and every register that
  copies it agree.

A real request needs at least 16 ``tck`` edges after ``trst_n`` rises (an
instruction scan and a data scan), far beyond the 8 cycles of gating, so
none is lost to it. A request updated during ``rst_n``, or up to 5 ``clk``
cycles after it, can be ignored, as the interface states.

7.3 Modes
---------

Every mode's constraints define all three clocks under these names. The
modes differ in the case analysis given in the following table.

=========  ============================  =====================================================
Mode       ``clk``                       Held by case analysis
=========  ============================  =====================================================
func       6.43 ns                       ``scan_mode`` = 0, ``scan_en`` = 0
shift      40 ns, with ring_clk's phase  ``scan_mode`` = 1; ``scan_en`` is timed
capture    6.43 ns                       ``scan_mode`` = 1, ``scan_en`` = 0
bist       6.43 ns                       ``scan_mode`` = 0, ``scan_en`` = 0, BIST enables = 1
=========  ============================  =====================================================

In shift mode ``scan_en`` is left free, so both of its edges are timed
against ``clk`` from the scan ports' budget of 40% of the 40 ns period, hold
included, to the scan enable pins of every scan register. ``scan_mode`` is a
static test setting: the tester sets it before a test and holds it, so every
mode holds it by case analysis.

7.4 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers. Drivers
are ``sg13g2_buf_4``. The following table gives the budgets and loads.

===================  =========  =============  =============  =======
Interface            Clock      Input delay    Output delay   Load
===================  =========  =============  =============  =======
Symbol stream        clk        2.9 ns         2.9 ns         20 fF
Decoded stream       clk        3.2 ns         3.2 ns         40 fF
Ring                 ring_clk   40%            40%            20 fF
TAP                  tck        40%            40%            20 fF
Scan                 clk        40%            40%            20 fF
===================  =========  =============  =============  =======

A 2.9 ns input delay leaves 3.33 ns for the pin to its register after 0.2 ns
of uncertainty. The port registers are placed at the pins, so the wire and
the input buffer take well under 1 ns.

8. Test
=======

Every flip-flop outside the TAP is on one of 16 scan chains, stitched in
placement order after detailed placement, with lengths within 8 flops of
each other. Each chain keeps to one region and follows the lanes' Q FIFOs
where they lie on its way, so the scan connection reuses the functional
net. The scan ports sit along the south edge at the channel mouths nearest
their chains. The TAP's flops stay off the chains because they control the
test. The ``ring_clk`` flops form one segment, with a lockup latch
(``sg13g2_dllrq_1``, clocked by the launching clock) at each crossing
between ``clk`` and ``ring_clk`` flops. Clock gates are ``sg13g2_slgcp_1``,
forced on by ``scan_mode``. In ``scan_mode`` the asynchronous resets come from
their ports, past the synchronizers.

The BIST controller runs March C- (10 operations a word) at speed through
the macros' BIST ports, on all 23 macros in parallel, one port at a time,
with a solid and a checkerboard background::

    4 passes x 256 words x 10 operations = 10,240 cycles

which is well inside the 50,000 cycles allowed. The controller drives a
narrow broadcast bus of enable, port, operation, address and background.
Each collar registers the bus beside its macro, fans it out to the BIST
pins and compares the registered read data, keeping a sticky fail bit.

8.1 Testbench checks
--------------------

The top-level testbench drives the block with the reference model's case
files and checks every decoded word and status word against them, in
order. It also reads back the ring and TAP registers, watches the port
protocols and resets in every cycle, and times the BIST runs and the probe
bursts of section 6.4. The macro models add two rules of their own. No port
may read or write in the cycle before, of or after a change of its BIST
enable, and every access to the history and variance memories must keep the
slot phase, direction, address steps and order of section 5.6.

Each check was seen to fail once. The plusarg ``+inject=NAME`` makes the
testbench commit one fault of its own, and the runs that the following
table names then fail.

==============  ===============================================================  =========================
Name            Fault                                                            Runs that fail
==============  ===============================================================  =========================
``word``        One bit of an expected data word is inverted                     All but bist_abort and
                                                                                 reset_sweep
``idcode``      One bit of the expected IDCODE is inverted                       bist, bist_abort, resets
``ircapture``   The instruction register is expected to capture 0010             bist, bist_abort, resets,
                                                                                 reset_sweep
``bypass``      The bypass register is expected to shift out a 1                 bist
``readback``    One bit of the expected ring read-back is inverted               ring, resets
``probe``       A probe burst expects one iteration more                         ring, resets, reset_sweep
``lone``        A lone codeword's first word is expected one cycle later         ring, resets, reset_sweep
``bist``        The pass bit of a BIST run is expected inverted                  bist
``bistlong``    The BIST run is bound to the march alone (10,240 cycles)         bist
``fault``       The fail bit of macro 0 is expected inverted                     bist, bist_abort, resets
``cutword``     The status word of a cut codeword is expected with bit 0 set     bist_abort
``nocut``       The slot that a BIST request takes from ``sym_ready`` is not     bist_abort
                looked for
``aim``         A swept burst's first codeword start is taken one cycle late     bist_abort
``sweep``       The swept BIST requests are aimed 40 cycles early                bist_abort
``hold``        A timed BIST request is aimed past the cycle it can be held for  bist_abort
``ringmix``     One bit of a ring-cut case's expected word is inverted           reset_sweep
``silentcrc``   A burst without signal is expected to pass its CRC               impulse
``stall``       ``dec_ready`` stays high where the input must be held back       backpressure
``throttle``    ``dec_ready`` stays low in the sustained workload                workload
``gap``         The testbench lets a burst end before the ring sends the next    window
                window
``nofile``      A case is read under a name that has no file                     bist, bist_abort, resets,
                                                                                 ring
``statusedge``  The status rule of the fourth edge after a core reset is         mixed,status_reset
                applied from the third
``watchdog``    The watchdog expires after 20 us                                 All
==============  ===============================================================  =========================

The other checks were seen to fail against copies of the case files or of
the RTL with one fault, as the following table gives.

================================  =========================================================================
Check                             Copy with the fault, and what failed
================================  =========================================================================
Case files                        Cases with a codeword removed or added, with no terminator, and an empty
                                  file
Protocol and reset monitors       A behavioural model of the top with one fault switched in
Unknown-value monitors            The same model in a four-state simulator
BIST enable rule                  A BIST controller without its enable guard
Status capture after a TCK stop   A TAP that captures one edge early
Busy after ``rst_n`` alone        A BIST controller without its start arming
Configuration after a ring reset  A ring that reloads the window field as the request falls
CRC of a burst without signal     An unload that starts its CRC at zero
Lone codeword timing              Engine 1 with bit 0 of its count of open layers inverted after the
                                  increment. Two of the 6 lone codewords of run ring and 9 of the 66 of run
                                  reset_sweep came 1 cycle late (1,788 cycles against 1,787)
Memory slot schedule              A tracker that reads the variance memory in its write cycles (every run,
                                  "port A reads and writes in one access"), that skips the LLR read of
                                  address 100 ("variance read at 101 after 99"), that drops the variance
                                  write of address 100 ("variance of address 100 read but not written") or
                                  that skips the history write of address 100 ("history write at 101 after
                                  99")
================================  =========================================================================

Release 1.1 adds the test ``status_reset``, which runs after ``mixed`` in one
run so that the bench keeps twelve runs. It finishes BIST runs with and
without stuck bits, and pulses ``rst_n`` at the minimum length and longer,
with ``tck`` edges in each quarter of the ``clk`` period and the reset at
several offsets from a ``tck`` edge. It captures the status during each
reset and at each of the first five ``tck`` edges after its fall and after
its rise, after a finished run, with no run since and during a run, and
fails on any status that no run produced, ``busy`` included, and on any
capture that section 7.2 of the interface does not allow. On the release
1.0 RTL it fails (``make status-reset-bad``): a capture at the first edge
after the fall reads ``done`` = 1, ``pass`` = 0 and no ``fail`` bit, and
``busy`` reads 1 with no run pending. The clock-stop unit bench checks the
same rule with ``tck`` stopped around the reset.

The testbench's resets come long after a result is shown. The TAP status
unit bench (``tap_status_tb``) places them around the end of a run: the
real TAP and core reset synchronizer against a model of the BIST
controller's handshake and status registers, whose runs last 200 cycles.
``rst_n`` falls at ten offsets around each ``tck`` edge from 2 edges before
to 8 edges after ``done`` rises, for 150 ns and 603 ns, after runs with and
without fail bits, at 8 phases of ``tck`` against ``clk`` (3,200 trials).
At every ``tck`` edge the bench judges the value that a status capture
would load, and it compares that value with real captures through ``tdo``
in a quarter of the trials. It fails on a TAP that shows the result at the
load edge (4,674 errors, 960 of them the 1.0 reading), on one without the
acknowledge mask and on one without the held ``busy``.

The checks of BIST entry (``sym_ready``, the word on offer, the cut status
word, and the run's bound with ``dec_ready`` held low or inside an 8PSK
codeword), of the TAP from the first TCK edge after ``trst_n``, and of
``busy`` after ``trst_n`` alone failed on the design before its BIST entry
and TAP reset were reworked.

8.2 Project checks
------------------

The project's own scripts check what neither the testbench nor the sign-off
measures, and the make targets of the following table run them. Each fails
on a finding and on an input that it cannot read. A finding whose key
(``router_drc``, ``setup_slack``, ``hold_slack``, ``scan_wire_share`` or
``channel_overflow``) stands on the sign-off's pending list is printed as
pending and does not fail. The last column gives the bad input on which each
check was seen to fail, where that was recorded.

===========================  ================================  ========================  ======================================
Target                       Judged                            Limit                     Seen to fail on, and the result
===========================  ================================  ========================  ======================================
``floorplan-check``          The placed layout after scan      Starting utilization,     A copy of the placed DEF with one
                             stitching and its global route:   chain lengths, scan nets  engine macro turned from W to N (the
                             utilization, macro rows, pairs,   and signal layers of      macro not upright). A layout placed
                             orientation, grid, keep-outs and  sections 9.1 and 10,      without the channels' density limits
                             overlap, channel density, pin     channel density 40%, two  (all ten channels 54% to 70% full).
                             edges and order, signal layers,   regions' share of the     The global route before the macros'
                             the chains' count, balance,       core for each chain, no   west pin edges were set on the track
                             lockup latches, ends and          chain ending on a         grid (one overflowing gcell at a
                             locality (the area of the 50 um   synchronizer's first      channel mouth). A copy of the placed
                             bins that a chain's registers     stage and no overflowing  DEF with half of chain 0's registers
                             occupy), scan wire and channel    gcell in a channel        traded with registers of the other
                             overflow                                                    chains (chain 0 over 1.81 mm2 against
                                                                                         0.84 mm2). Each exited with 1.
``layout-check-floorplan``   The same checks on the final      As ``floorplan-check``    As ``floorplan-check``, which runs the
                             DEF, whose chains the tree and                              same script
                             the ECOs have lengthened.
                             Channel density is printed and
                             not judged, because its limit
                             holds for global placement.
``route-check``              The final DEF, the router's DRC   No violation, unrouted    A copy of a routed final DEF with the
                             report and the corners table:     net or missed supply      wiring of one two-pin net deleted
                             router violations, signal nets    pin, and no negative      (that net reported as unrouted). A
                             of two or more connections        slack                     corners table with the slow setup WNS
                             without routed wire, supply nets                            edited to -0.010 (the negative slack
                             that miss a cell's or macro's                               reported). Each exited with 1.
                             supply pin of their name, and
                             setup and hold slack at the slow
                             and fast corners
``layout-check-hold``        Cells that hold repair inserted   Hold buffers, section 10  A copy of the final DEF with its 4091
                             in every stage and in the                                   hold cells made ``sg13g2_buf_16``
                             shift-mode ECO, which the router                            (6.96%)
                             names ``hold<N>``, against the
                             standard-cell area of the final
                             DEF without fill. Delay cells
                             under other names are printed
                             and not counted.
``layout-check-scan-wire``   Scan nets as section 10 defines   Scan nets of section 10,  The final DEF without its pending
                             them, against the routed wire of  and 0.1% between the two  entry (3.47%), and with the wire
                             every regular net. The total      totals                    report of stage 8_droute (7662.2 mm
                             read from the DEF must agree                                against 7687.7 mm)
                             with the router's wire report.
``layout-check-topmetal2``   The kit's rule TM2.bR on the      Section 9.4               A copy of the final DEF with its
                             TopMetal2 shapes of the final                               TopMetal2 stripes widened from 5 to
                             GDS (layer 134/0, flattened) or                             22 um (114 places 3 um apart). A GDS
                             of the DEF's special nets and                               of two 8 um lines 4 um apart over
                             vias. A shape counts as wide                                60 um and a 5 um line 4.5 um from an
                             where it survives an opening by                             8 um one (two places). Pairs that run
                             half of 5 um.                                               40 um side by side, stand 6 um apart
                                                                                         or are both narrower than 5 um passed.
``layout-check-final``       West and south ports on their     No miss                   A copy of the final DEF with one
                             edges, the west ports in the                                engine macro turned from W to N, the
                             interface's order, every macro                              pins ``sym_i[0]`` and ``sym_i[1]``
                             fixed, on the grid and in its                               swapped, a TopMetal1 wire and via
                             orientation, row and pair, the                              added to ``sym_i[0]`` and the history
                             flat macros' pins toward their                              macro flipped from N to FS. The result
                             logic, and every wire and via of                            was not recorded.
                             a regular net on Metal1 to
                             Metal5
``layout-check-clock-slew``  Slew at every port and pin that   The tightest              A copy of the final DEF with the
                             a clock reaches, in the           ``set_max_transition``    buffer that drives the slowest tree
                             functional, shift, capture and    that the mode's           net made ``sg13g2_buf_1`` (the pins on
                             BIST modes at the slow, typical   constraints put on its    that net at 0.58 ns, slow corner).
                             and fast corners, each with its   clocks' clock paths or    Constraints with the ``clk`` limit
                             corner's Liberty and SPEF         the design (section 7.1)  lowered to 0.30 ns (the ``clk`` port,
                                                                                         the roots of the register and macro
                                                                                         trees and one leaf buffer over it,
                                                                                         slow corner, functional mode).
``check-power-sources``      Supply taps of the sign-off's     2 um, which keeps each    A floorplan of another outline. The
                             configuration against those that  tap on its 5 um strap     result was not recorded.
                             the floorplan wrote. Where they
                             differ, the table to paste into
                             the configuration is printed.
``scan-chain-file``          Chains traced through the final   No miss, and the          A copy of the final DEF with the scan
                             DEF's nets: breaks, branches, a   stitched order            data nets of two registers of chains 3
                             register met twice, an end on                               and 9 swapped, and one with a lockup
                             another port, a clock crossing                              latch taken out of its chain. The
                             without a lockup latch, a scan                              result is given in the test access
                             register on no chain, and the                               document, section 3.
                             order against the stitched one
``scan-shift``               Every chain of the final          Exactly the scan          Not recorded
                             netlist, simulated in shift,      report's register count
                             carries a random stream from its  for each chain, matched
                             ``scan_in`` to its ``scan_out``   over at least 64 bits
``four-state``               The synthesized and final         No unknown value once     Not recorded
                             netlists in a four-state          each reset has been
                             simulation: ``sym_ready``,        asserted for its minimum
                             ``dec_valid``, ``dec_last``,      length and released
                             ``ring_sdo`` and ``tdo`` after
                             reset
``frontend-check``           The front end's unit testbench    Front-end latency of      Not recorded
                             on the model's cases, with the    section 10, and an exact
                             input ready, stalled and cleared  match with the model
                             midway: the words loaded into
                             each engine, the variances, the
                             memory accesses of section 5.6
                             and the latency at full rate
``integration-pins``         Pins of the final DEF against     West pins in the port     A copy of the final DEF with the pins
                             the interface's port table, and   table's order with bit 0  ``sym_i[0]`` and ``sym_i[1]``
                             each mode's port delays and       northmost, a pin for      exchanged. The result was not
                             bounds as the router reads them   every port and a port     recorded.
                                                               for every pin, every pin
                                                               on a die edge, and a
                                                               delay or bound on every
                                                               signal port but the
                                                               clocks in the functional
                                                               mode
``integration-layout``       The sign-off's supply taps        Every tap on a TopMetal2  A copy of the configuration with the
                             against the TopMetal2 lines of    line of its own net, and  VDD and VSS taps exchanged, where
                             the supply nets in the final DEF  three taps of each rail   every tap lies on a line of the other
                                                               on each edge              net
``integration-clocks``       Clock arrivals at the registers   Parasitics on every       A typical SPEF cut short at half its
                             and macro clock pins at each      clock net, an arrival at  length (20 clock nets without
                             corner, and the worst slack       every sink, a register    parasitics)
                             between ``clk`` and ``ring_clk``  on every clock, a macro
                             in scan shift                     on ``clk`` and a path
                                                               for each crossing
``integration-power``        Workload power of the final       Activity on at least 95%  A copy of the activity file with every
                             layout at each corner, from the   of the pins, and within   toggle rate halved (typical power
                             sign-off's activity, against the  1% of the sign-off's      139.0 mW against the sign-off's
                             sign-off's own power              power at its corner       277.1 mW)
``handoff-files``            Setup, hold and clock to output   Every port figure in      A copy of the functional slow view
                             of each Liberty view's ports      both the model and the    with the setup arc of ``tms`` made
                             against the block's own timing    block's timing            ``setup_falling`` ("the model has no
                             of them. The asynchronous resets                            setup of tms against the rise of tck")
                             are left out.
``eco-base``                 Release 1.0's final DEF, rebuilt  Its SHA-256 equal to      The first megabyte of the final DEF
                             from the 1.0 RTL, constraints     the one of run signoff-3  (the sums differ). Exited with 1.
                             and flow, before any ECO stage
``eco-route-check``          The 1.1 final DEF, DRC report     As ``route-check``        As ``route-check``, which runs the
                             and corners table                                           same script
``frozen-except-check``      The start cells that the ECO      The committed list equal  The committed list with its first
                             removed or moved, from the two    to the layout's, line     reason line deleted. Exited with 1.
                             final DEFs and the stages' logs,  for line
                             against the sign-off
                             configuration's ``[frozen]``
                             list
``status-race-check``        Arrival of the cleared ``pass``   Every bit captured at     The release 1.1 layout with 1.0 ns
                             and ``fail`` at each result       least 0.100 ns after the  added to the reset's wire into the
                             register (earliest) less its      reset (section 11.2)      synchronizer
                             ``tck`` arrival (latest),                                   (``make status-race-bad``). The
                             against the core reset's arrival                            cleared ``pass`` was captured first
                             at the TAP's reset synchronizer                             by 0.629 ns at the slow corner and
                             (latest) less its ``tck``                                   0.914 ns at the fast. Exited with 1.
                             arrival (earliest), from the
                             final DEF and SPEF at the slow
                             and fast corners with 5%
                             derating, counting the shared
                             part of the ``tck`` tree once
``grid-route-check``         The 1.2 final DEF, DRC report     As ``route-check``        As ``route-check``, which runs the
                             and corners table                                           same script
``top-metal-check``          TopMetal1 and TopMetal2 of the    No shape wider than       The 1.2 GDS with a TopMetal2 box of 31
                             final GDS, merged over both       30 um (Slt.c), TM1.a,     x 100 um across the line nearest the
                             nets: the widest shape, the       TM1.b, TM2.a and TM2.b,   die centre (``make top-metal-bad``).
                             narrowest width and the smallest  and no TM2.bR marker      The box was reported 31.000 um wide,
                             space, with the kit's values      (section 12.2)            with two TM2.bR markers 4.50 um from
                             read from its rule files, and                               the line's neighbours. Exited with 1.
                             TM2.bR through the check of
                             ``layout-check-topmetal2``
``top-metal-density``        Coverage of TopMetal1 and         25% to 70% on each        Release 1.1's GDS
                             TopMetal2 in the final GDS        layer, over the die and   (``top-metal-density-bad``). The kit's
                             (drawing and filler less slits),  in every window (section  deck gave one TM1.c and one TM2.c
                             by the kit's density deck cut     12.2)                     marker (19.66% and 19.47%), and all
                             down to TM1.c, TM1.d, TM2.c and                             667 windows of each layer were under
                             TM2.d and by the check's own                                25%. Exited with 1.
                             count, which must agree with it,
                             and in every window of the
                             technology LEF (200 um at a
                             100 um step)
``resync-route-check``       The 1.4 final DEF, DRC report     As ``route-check``        As ``route-check``, which runs the
                             and corners table                                           same script
``reset-data-check``         Asynchronously asserted resets    Only synchronizer first   Release 1.1's synthesis
                             at register data, enable, scan    stages (section 14.2)     (``reset-data-bad``). The test
                             and macro inputs in the 1.4                                 reset's copy was found at 39 data
                             synthesis and final netlist                                 pins of the BIST controller. Exited
                                                                                         with 1.
``tap-reset-race-check``     The test reset copy's fall at     Lag under one period      The 1.4 layout with 7 ns added to
                             ``u_tap_sync``'s first stage      less the first stages'    the copy's wire
                             (late) against the start          setup and hold (section   (``tap-reset-race-bad``): 2.017 ns
                             toggle's at the start             14.2)                     too late at the slow corner and
                             synchronizer's (early), each                                1.323 ns at the fast. Exited with 1.
                             less its clock arrival, at the
                             slow and fast corners
``drop-shares``              Each rail's static drop network   A power run for each      Not recorded
                             of the 1.1 and 1.2 final          layout, and the worst
                             layouts, as the sign-off's drop   drop at a cell pin
                             check builds it from a sign-off   within 1% of the
                             run's instance power, solved      solver's own
                             again and split by part of the
                             supply path at chosen points
                             (section 12.3)
===========================  ================================  ========================  ======================================

The target ``status-reset-bad`` runs the bench's status run on the release
1.0 RTL and passes only when that run fails (section 8.1). The targets
``layout-check-clock-slew-bad``, ``scan-shift-bad`` and
``four-state-bad`` run three of the checks on a copy with a fault put in, and
pass only when the check reports it. The faults are the buffer of the
slowest tree net made ``sg13g2_buf_1``, two scan links swapped in the final
netlist, and ``ring_rst_n`` never asserted. The target ``status-race-bad``
runs the measurement of ``status-race-check`` with 1.0 ns assigned in
addition to the wire delay of the core reset into the TAP's synchronizer,
and passes only when both corners fail with the cleared result first.
The target ``top-metal-bad`` runs ``top-metal-check`` on a copy of the
GDS with the 31 um box of the table added, and passes only when the check
fails on the box's width. The target ``top-metal-density-bad`` runs
``top-metal-density`` on release 1.1's GDS, whose grid is under the density
minimum, and passes only when it fails. ``make signoff`` runs
``grid-route-check``, ``top-metal-check``, ``top-metal-density`` and
``status-race-check`` on the release 1.2 layout. ``drop-shares`` is not
part of it, because it reads the instance power of a finished sign-off run,
and it is run for the run record.

9. Floorplan
============

9.1 Outline
-----------

The core is sized from the synthesized cell area at 62% starting
utilization (cells and macros over the core), with the west edge long at
5:4. At RTL freeze synthesis gave 1.973 mm2 of standard cells and the 23
macros take 2.175 mm2::

    core   = (1.973 + 2.175) / 0.62 = 6.690 mm2
    width  = sqrt(6.690 * 4 / 5)    = 2.3136 mm
    height = 2.3136 * 5 / 4         = 2.8917 mm

Width and height are whole sites (0.48 um) and rows (3.78 um), so the core
is 2,313.6 x 2,891.7 um. With a margin of 9.6 um east and west and 11.34 um
north and south, the die is 2,332.8 x 2,914.38 um, an area of
6,798,666 um2. This outline is fixed from RTL freeze on, and the floorplan
check fails if a later netlist moves the starting utilization outside
62 +- 1%.

9.2 Regions
-----------

Metal5 runs east-west, so signals cross a macro only east-west and only on
Metal5. The engines' macros therefore stand upright, engine 0's ten along
the north edge and engine 1's ten along the south edge, each row in five
facing pairs whose pin edges share a channel of about 100 um::

    row width = 5 x (2 x 136.97 + 100) = 1,870 um
    row depth = 702.83 um

Between the rows lies a logic band of about 1.35 mm. The read registers and
BIST collars sit in the channels at the pins. The regions are given in the
following table.

====================  ====================================================================
Region                Contents
====================  ====================================================================
North row             Engine 0's macros, with the north-west corner for dispatch
South row             Engine 1's macros, with the south-west corner for the ring, TAP and
                      BIST controller beside their pins
Middle band, west     History and variance macros, lying flat with their pins toward the
                      symbol input, tracker and LLR unit; the output macro facing the
                      output unit beside the decoded-stream pins
Middle band, east     Engine 0's rotator and lanes in the north half, engine 1's in the
                      south half, each below its own macros
====================  ====================================================================

A posterior pair's channel carries about 171 wires north-south at its mouth
and 744 macro pins line its two sides, which 100 um holds and the plan's
earlier 60 um did not.

9.3 Pins
--------

The symbol and decoded streams, ``clk`` and ``rst_n`` lie on the west edge in
the order of the interface's port table. The ring, TAP and scan ports lie on
the south edge. Signals use Metal1 to Metal5.

9.4 Power grid
--------------

The grid uses followpins on Metal1, straps on Metal5, TopMetal1
(north-south) and TopMetal2 (east-west). Upright macros turn their Metal4
supply bars east-west, parallel to Metal5, so each macro grid places
full-width Metal5 straps over a subset of those bars, found by query, and
leaves most of Metal5 over the macros to signals. ``VDDARRAY!`` joins
``VDD``. Via stacks join the Metal1 rails to TopMetal1.

The top metals carry the grid alone. Their lines run VDD and VSS in turn at
a pitch of 50 um for each net, and release 1.2 widens them. Along each of
the north and south edges TopMetal2 forms two buses, one for each rail.
Each rail is fed by three TopMetal2 taps on the north edge and three on the
south edge, each the end of a finger at the die edge, and the inner rail's
fingers cross the outer rail's bus through gaps in it. TopVia2 arrays fill
every crossing of a net's TopMetal1 and TopMetal2 shapes, and TopVia1
arrays every crossing of a TopMetal1 line with a macro strap of its net.
TopMetal2 shapes wider than 5 um that run side by side for over 50 um are
kept 5 um apart, and no TopMetal1 or TopMetal2 shape is wider than 30 um.
Section 12.2 gives the shapes and the derivation of their sizes.

The static drop limit is 2% per rail at 1.25 times the eight-iteration
decoding power, the heaviest draw. Static drop scales with current, so the
limit at the workload's own power is 2 / 1.25 = 1.6%, or 19 mV of 1.2 V.
The block and the chip's grid up to the taps share the 2%, and release 1.2
sets the block a target of 1.00% per rail at the workload's power
(section 12.3).

10. Budgets
===========

The following table gives the main budgets and where each is measured.

=============================================  ===================  ==============================
Budget                                         Value                Measured by
=============================================  ===================  ==============================
Cells                                          about 100,000        Synthesis report
Sustained 8PSK codeword, eight iterations      1,024 cycles         Testbench figure
                                                                    ``codeword_cycles``
BIST of all macros                             50,000 cycles        Testbench figure ``bist_cycles``
Front-end latency                              144 cycles           Front-end unit test
Static IR drop per rail, workload power        1.6%                 Sign-off
Starting utilization                           62%                  Floorplan check
Chain lengths                                  within 8 flops       Scan check
Scan nets                                      under 3% of wire     Layout check
Hold buffers                                   under 2% of area     Layout check
Clock slew, every tree pin, mode and corner    0.38 ns              Layout check
Signal layers                                  Metal1 to Metal5     Floorplan check
=============================================  ===================  ==============================

Scan nets are the routed wire of the stitching: every net that only the
chains use, and on a net that a chain shares with the logic, the wire that
serves only the scan pins. That is the wire which chain order and placement
control. The ``scan_en`` and ``scan_mode`` trees exist only for test as well,
but their length follows the register count and not the order, so the layout
check reports their share beside the figure. Hold buffers are the cells that
hold repair inserts in every mode, scan shift included, against the area of
the standard cells without fill.

Two engines share one 8PSK codeword every 1,024 cycles, so each has 2,048
cycles per codeword. The engine's budget, for both codes at eight
iterations, is given in the following table.

====================================================  ===================
Item                                                  Cycles per codeword
====================================================  ===================
Eight iterations of at most 192 circulants            1,536
Layer stalls, at most 24 per iteration                192
Loading the next codeword (48 writes on the port)     48
Unloading hard decisions (at most 48 reads)           48
Pipeline fill and drain                               40
Total, against 2,048                                  1,864
====================================================  ===================

The front end's latency is 64 symbols of look-ahead at two cycles each, or
128 cycles, plus at most 16 cycles of pipeline including one SRAM read.

10.1 Flow margins
-----------------

The flow repairs setup to +0.05 ns and, on the routed and extracted layout,
hold to +0.05 ns, at the slow and fast corners respectively. The margins
keep the flow's own routed-stage check, which continuous integration runs on
every change, clear of the small shifts that a new netlist or chain order
brings. The sign-off is not what they protect, because it reads setup
better than the flow does and hold the same, as the following table of the
two sign-off runs gives.

=========  ============================  ======================  ======
Run        Flow, setup slow / hold fast  Sign-off, setup / hold  Gap
=========  ============================  ======================  ======
signoff-1  +0.123 / --                   +0.200 / --             +0.077
signoff-2  +0.014 / +0.097               +0.102 / +0.097         +0.088
=========  ============================  ======================  ======

The sign-off reads setup 0.077 to 0.088 ns above the flow, and hold within
0.002 ns of it. With repair stopping at zero, four builds of one netlist
with different chain orders and flow settings ended at +0.123, +0.050,
-0.006 and +0.014 ns, so the flow's final figure fell up to 0.006 ns below
its repair target after routing. A margin of 0.05 ns covers that shift
several times over and costs little area, because few paths lie within it.
Hold into the SRAMs' data and address pins is repaired to +0.10 ns at the
clock tree, because their clock pins sit after a longer branch whose routed
delay is not yet known there.

11. Release 1.1
===============

Release 1.1 is the layout of release 1.0 changed by an ECO. Its floorplan,
pins, pin order and outline are those of release 1.0, and so is the place of
every cell that the ECO does not name. It mends six faults of the 1.0
hand-off, which the following table gives. The design review lists each
with its failing case and the run that covers it.

==============================  ==================================================================
Fault of release 1.0            Change in release 1.1
==============================  ==================================================================
BIST status after a core reset  A capture at the first or second ``tck`` edge after ``rst_n``
                                falls could read ``done`` = 1 with ``pass`` = 0 and no ``fail``
                                bit, and ``busy`` could read 1 for 4 ``tck`` cycles after it rose.
                                The TAP now synchronizes the core reset and holds a checked
                                result (section 11.2).
``scan_en`` not timed           Shift mode leaves ``scan_en`` free (section 7.3).
Supply taps under the outer     Every tap reaches its die edge on TopMetal2 (section 11.4).
TopMetal2 line
Reset repair chains             The reset nets are driven by a tree built from the registers'
                                places (section 11.5).
``clk`` port net slew           A buffer at the ``clk`` pin drives the port's net (section 11.5).
Unloaded buffers                The 17 buffers that drove nothing are removed.
==============================  ==================================================================

11.1 Build
----------

The RTL, constraints and flow of release 1.0 stay in the repository as
released, and ``make`` rebuilds the 1.0 layout from them in ``build/flow``.
Its final DEF must equal the one of run signoff-3 byte for byte, which make
checks by its SHA-256 before any ECO stage runs. From a clean checkout the
base took 12 minutes to its GDS with eight router threads (``make gds``,
11 min 54 s), and the ECO stages with their synthesis, timing rounds and
GDS about 5 minutes more (``make eco-gds``, 4 min 16 s to 5 min 7 s). The floorplan also reads
the interface's pin table, which release 1.1 leaves as it was. The RTL and
bench changes of release 1.1 are patches in ``eco/patches``, which make
applies to a copy of ``rtl``, ``tb`` and ``tests`` in ``build/eco/src``. The
1.1 constraints that differ from release 1.0 are ``eco/constraints``. The
1.1 RTL is synthesized as the 1.0 RTL was, and the ECO stages then change
the 1.0 final database in ``build/eco``, in the order of the following
table.

==================  ==============================================================================
Stage               Change
==================  ==============================================================================
``e1_netlist``      The TAP's cells are replaced by those of the 1.1 synthesis, matched to the
                    layout's nets through the register, gate or port that drives each boundary
                    net. Buffers that drive nothing are removed. The new ``tck`` registers get
                    leaf buffers of their own, and only new cells are legalized.
``e2_clock``        A buffer at the ``clk`` pin drives the port's net
``e3_reset``        The reset nets' repair buffers are removed and a tree is built
``e4_taps``         The inner supply taps move and get TopMetal2 fingers to the die edge
``e5_route``        The changed nets are routed, fill is placed and antennas are repaired
``e6_electrical``   Clock leaf drivers with a clock pin over 135 ps of slew at the typical
                    corner are upsized, one size at a time (``eco/clock_leaves.tcl`` times the
                    routed layout there, since the flow times only the slow and fast corners).
                    Slew and capacitance are repaired to 10% inside their limits on extracted
                    wires, and what changed is routed again
``9_eco`` to        The timing rounds of release 1.0, with the 1.1 constraints of the functional,
``11_eco_shift``    capture and shift modes
``final``           Checks, netlist and parasitics, as in release 1.0
==================  ==============================================================================

The sign-off configuration names release 1.0's final DEF under
``[frozen]`` and keeps the placement, pins, pin order and outline. Every
start cell that the ECO removes or moves is listed there under the reason of
its stage. ``eco/frozen_except.py`` writes that list from the two final DEFs
and the stages' change logs, and ``make frozen-except-check`` fails if the
committed list differs from the layout's.

11.2 BIST status
----------------

The TAP takes the core reset through a two-stage synchronizer on ``tck``.
While it sees the reset it clears its result, and it does not count its BIST
request as pending from then until the core's acknowledge, which the reset
clears and the core then copies from the request again, agrees with it. The
request itself is left as it is, because a change of it after the core has
copied its level would start a run. It samples
``pass`` and ``fail`` into result registers at the first edge with the
synchronized ``done`` high, and shows the result two edges later, once
``done`` sampled at that load edge has come through the synchronizer still
high. A core reset that clears ``pass`` and ``fail`` between the sampling of
``done`` and the load is therefore caught. Every change of what a capture
reads happens at a rising edge of ``tck``, from ``tck`` registers, so a
capture reads the whole result of a finished run, a run pending or in
progress as ``busy`` alone, or 0. The new registers are inside the TAP and,
like the TAP's others, on no scan chain. The interface (section 7.2) gives
the rule, and the longer minimum of ``rst_n`` that it needs while ``tck``
runs.

The catch holds while the reset, or the cleared ``done``, reaches the TAP
no later than the cleared ``pass`` and ``fail``, which no constraint bounds.
The reset tree drives the TAP's reset synchronizer and the BIST
controller's status registers from leaves at the same depth, so the cleared
values follow by the registers' clear and data delays, less the skew
between those leaves.

Every cleared result bit must be captured at least 0.100 ns after the core
reset, at the slow and the fast corner with 5% derating. The margin of a
bit is the cleared value's arrival at its result register's input less
that register's ``tck`` arrival, minus the core reset's arrival at the
input of the first stage of the TAP's reset synchronizer less that stage's
``tck`` arrival. The cleared value and the synchronizer's clock are taken
early, the reset and the result register's clock late, and the ``tck``
arrivals come from the propagated tree of the layout. The part of the
``tck`` tree that the two clock paths share delays both registers alike, so
its derating is not counted twice. The late less the early arrival at the
last pin that they share is added back to the margin, as in clock
reconvergence pessimism removal. The 0.100 ns is an allowance
for what the measurement does not model, mainly coupling on those short
wires and the error of the extraction.

``make status-race-check`` measures the margin of every bit with
``eco/status_race_report.tcl`` on the final layout of each release and
fails where the smallest is below 0.100 ns (section 8.2). ``make signoff``
runs it from release 1.2 on. The following table gives the smallest margin
of the release 1.1 layout (run signoff-6), which is at the result register
of ``pass`` at both corners, without and with the ``tck`` arrivals, and the
derating added back for the shared part of the tree. The record of each
later release's sign-off run gives that release's margins.

======  ===============  ============  ===========
Corner  Without ``tck``  With ``tck``  Shared part
======  ===============  ============  ===========
Slow    0.424 ns         0.421 ns      0.071 ns
Fast    0.145 ns         0.136 ns      0.035 ns
======  ===============  ============  ===========

The clock paths of the synchronizer and of the result register of ``pass``
part at the output of ``clkbuf_eco_branch_tck``, which ``tck`` reaches
after about 0.35 ns at the fast corner.

11.3 Scan enable
----------------

Shift mode times ``scan_en`` from its port budget, 16 ns of the 40 ns
period, to the scan enable pins of every scan register, so its tree has
24 ns less the clock's uncertainty. The tree is the one that release 1.0's
scan stage built. The shift round of the ECO repairs hold on it, because the
``ring_clk`` registers are clocked up to 0.5 ns after the ``clk`` mean and
the port's earliest arrival is 0 ns. The run record gives the arrival, slew
and slack at those pins at each corner, from ``eco/scan_enable_report.tcl``.

11.4 Supply taps
----------------

Release 1.0 placed three taps per rail on each of the north and south edges
on the TopMetal2 lines nearest the edge, so the inner rail's taps (VSS on
the south edge, VDD on the north) lay inside the other rail's line and were
reachable only on TopMetal1. In release 1.1 every tap is a 5 um TopMetal2
finger that runs from its line to the die edge, where the LEF pin and the
sign-off's supply source lie. The inner rail's taps move 20 um east onto a
TopVia2 of their own net, clear of the outer rail's finger, and cross the
outer line through a 15 um gap cut in it, which leaves 5 um on each side
of the finger. Fingers and lines are exactly 5 um wide, so the kit's rule
TM2.bR (5 um beside a line wider than 5 um over more than 50 um) does not
apply to them, and the project's TopMetal2 check measures the gaps and
fingers in the final GDS. Every piece of a cut line keeps at least seven
TopVia2 cuts to TopMetal1. The stage ``eco/power_taps.tcl`` finds the lines
by their net and place, writes the new ``power_sources.json``, and stops if
a piece of line is left without a TopVia2 or another net comes within 5 um
of a finger. The integration notes give the taps. Release 1.2 widens the
fingers about the same tap centres and turns the lines into buses
(section 12.2).

11.5 Reset trees and clock port
-------------------------------

The stage ``eco/reset_tree.tcl`` finds each reset driver by tracing back
from every register's asynchronous reset pin through buffers, removes the
repair buffers on the way, and builds a tree from the sinks' places by
recursive bisection (``eco/reset_tree.py``). The bounds are given in the
following table, and the stage stops where one breaks.

=========================================  ===========================
Bound                                      Value
=========================================  ===========================
Pins driven by one tree net                8
Reach of a tree net from its driver        600 um
Estimated load of a tree net               200 fF
Depth                                      the same for every sink
Levels                                     at most 10
Slew on a tree pin, slow corner            0.25 ns (buffers sized for
                                           0.15 ns on estimates)
=========================================  ===========================

The stage ``eco/clock_port.tcl`` puts a buffer at the ``clk`` pin, chosen
by the slew it gives at both corners, which drives the port's former loads,
the roots of the register and macro trees. The pin then carries about
18 fF, so a chip driver of ``sg13g2_buf_4`` strength gives it an input slew
of about 0.05 ns at the slow corner.

12. Release 1.2
===============

Release 1.2 is the layout of release 1.1 with its supply grid changed on
TopMetal1 and TopMetal2 alone. Its cells, signal wires, pins, pin order and
outline are those of release 1.1. It mends two faults of the 1.1 hand-off,
which the following table gives. The design review lists them with their
failing cases and the runs that cover them.

==============================  ==================================================================
Fault of release 1.1            Change in release 1.2
==============================  ==================================================================
Static drop share               Run signoff-6 reads 1.37% on VDD and 1.55% on VSS at the
                                workload's power, under the 1.6% limit. At 1.25 times VSS reads
                                1.94% at the typical corner, and about 2.7% at the slow corner
                                with the metal at 125 C, so the block alone can break the 2% per
                                rail that it shares with the chip. The top metals are widened, and
                                each rail is held to 1.00% (sections 12.2 and 12.3).
Top metal density               TopMetal1 covers 19.66% and TopMetal2 19.47% of the die, under the
                                kit's 25% minimum (TM1.c, TM2.c) and the 25% in every 200 um
                                window that the technology LEF states. No run judged it. The grid
                                itself now covers 25% to 70% of the die and of every window on
                                both layers, and ``make signoff`` checks it (section 12.2).
==============================  ==================================================================

12.1 Build
----------

The grid stage starts from release 1.1's final layout in ``build/eco``,
which make rebuilds as section 11.1 gives. That final DEF must equal the
one of run signoff-6, which make checks by its SHA-256 before the grid
stage runs. The stages of the following table then build release 1.2 in
``build/grid``, and its GDS is written from the final DEF as before.

==================  ==============================================================================
Stage               Change
==================  ==============================================================================
``g1_grid``         ``grid/supply_grid.tcl`` finds the supply shapes of TopMetal1 and TopMetal2 by
                    net, direction and place, and replaces them, their TopVia2 arrays and the
                    TopVia1 arrays on the macros' straps with the grid of section 12.2. The
                    stacks' vias stay. It writes the feed points at the centres of the finger
                    ends, and stops where a shape is wider than 29 um, two TopMetal1 lines come
                    closer than TM1.b, or TopMetal2 shapes of the two nets break TM2.b or TM2.bR.
``final``           Checks, netlist and parasitics, as in release 1.0. No signal wire changes, so
                    it reads the grid stage's DEF in place of the last timing round's.
==================  ==============================================================================

The sign-off configuration names release 1.1's final DEF under
``[frozen]`` and keeps its netlist, placement, base layers, pins, pin order
and outline, and every wire and via from Metal1 to Via4, with no
exception. Metal5 is not on that list because the TopVia1 arrays enclose
their cuts on Metal5 inside the macros' straps, and those enclosures count
as Metal5 shapes. Release 1.1's list of exceptions to its own ``[frozen]``
stays in ``eco/frozen_release_1_1.toml``, which ``frozen-except-check``
still compares. Releases 1.0 and 1.1 stay buildable from their commits.

Every budget of release 1.1 must hold for release 1.2, and
``status-race-check`` measures the TAP status race of section 11.2 on the
1.2 layout.

12.2 Grid
---------

The shapes of the release 1.2 grid are given in the following table, in R0
with y measured from the south die edge. Widths are in um.

======================  ==========  =======  =======================================================
Shape                   Net         Width    Place
======================  ==========  =======  =======================================================
TopMetal1 lines (93)    VDD, VSS    15       Release 1.0's centres, 25 um apart, so 10 um between
                                             lines. Each reaches across its own net's buses at both
                                             edges.
TopMetal2 lines (112)   VDD, VSS    10       Release 1.0's centres, 25 um apart, so 15 um between
                                             lines
South outer bus         VDD         18       y 5 to 23 um, cut by three gaps of 21.8 um
South inner bus         VSS         29       y 28 to 57 um
North inner bus         VDD         27.54    y 2858.84 to 2886.38 um
North outer bus         VSS         18       y 2891.38 to 2909.38 um, cut by three gaps of 21.8 um
Outer rail's fingers    VDD south,  11.8     Release 1.1's tap centres, from the die edge to the
                        VSS north            outer bus, 5 um long
Inner rail's fingers    VSS south,  11.8     Release 1.1's tap centres, from the die edge through a
                        VDD north            gap to the inner bus, 28 um long
======================  ==========  =======  =======================================================

TopVia2 arrays fill every crossing of a net's TopMetal1 and TopMetal2
shapes, 5,397 arrays of 196,137 cuts. The cuts are 0.90 um at a space of
1.06 um, and each array keeps 0.55 um inside its crossing, so that the
arrays of two abutting shapes keep the cut space between them. TopVia1
arrays fill every crossing of a TopMetal1 line with a macro's Metal5 strap
of the same net, 1,732 arrays of 120,601 cuts of 0.42 um at 0.42 um. Their
rows keep 0.42 um inside the line and 0.10 um inside the strap. An array at
a line's end would otherwise put its TopMetal1 enclosure past the line and
leave a notch. The stacks from Metal1 to TopMetal1 are those of release
1.1.

Every shape keeps the kit's rules on the top metals. The following table
gives them with the figures that ``top-metal-check`` and
``top-metal-density`` read on the release 1.2 GDS.

==============  ================================================  ==================================
Rule            Requirement                                       Release 1.2 GDS
==============  ================================================  ==================================
TM1.a, TM1.b    TopMetal1 width and space at least 1.64 um        Width 15.00 um, space 10.00 um
TM2.a, TM2.b    TopMetal2 width and space at least 2.00 um        Width 10.00 um, space 5.00 um
TM2.bR          5 um beside a TopMetal2 shape wider than 5 um     No marker
                over a parallel run of more than 50 um
Slt.c, Slt.i    No shape wider than 30 um, above which, and in a  Widest 15.00 um on TopMetal1,
                plate over 35 x 35 um, the kit asks for slits     29.00 um on TopMetal2
TM1.c, TM1.d    TopMetal1 coverage of the die 25% to 70%          59.32%
TM2.c, TM2.d    TopMetal2 coverage of the die 25% to 70%          41.11%
LEF windows     Coverage of each layer 25% to 70% in every        TopMetal1 55.05% to 60.00%,
                200 um window at a 100 um step                    TopMetal2 36.08% to 52.92%
==============  ================================================  ==================================

The sizes were chosen from the split of release 1.1's drop (section 12.3)
and from these rules. At the worst point of VSS the top metals held 15.5
of the 18.6 mV, and the stacks and the Metal1 rails about 2.1 mV. The
1.00% target is 12 mV, so the top metals alone can meet it, and the
stacks, which cross the signal layers, stay as they are.

TopMetal1 carries the current from the edges toward the middle of the die
and held 4.5 mV. With lines 25 um apart, the density maximum of 70% allows
lines of up to 17.5 um. Lines of 15 um cover 15 / 25 = 60%, which keeps
every window under the maximum, and they give the layer three times the
conductance of release 1.1's. A crossing of a TopMetal1 and a TopMetal2
line now holds 35 TopVia2 cuts where release 1.1's held 4, and TopVia2 had
held 3.4 mV.

The other TopMetal2 lines held only 0.45 mV, because the taps lie on the
north and south edges and the current leaves the edges on TopMetal1. Their
width is therefore set by the density minimum. With lines 25 um apart, 25%
needs lines of more than 6.25 um, and lines of 10 um keep every window
above 36%. A trial with 15 um lines lowered the VSS drop by only 0.01% of
the supply, so 10 um was kept.

The fingers and the edge lines held 7.1 mV. The outer bus lies 5 um inside
the die edge, and the inner bus keeps the 5 um of TM2.bR from the outer bus
and from the next line. No shape is wider than 29 um, 1 um under the slit
limit. At the north edge the two buses share 45.54 um, from 5 um inside the
die edge to 5 um short of the next line and less the 5 um between them. The
outer bus takes 18 um there and at the south edge, which keeps the inner
rail's fingers, which cross it, 28 um long, and the north inner bus takes
the rest, 27.54 um. At the south edge the room is larger, so the
inner bus takes the full 29 um and ends 11.84 um short of the next line.

The fingers keep release 1.1's tap centres, so the chip's connection points
and the centres of the LEF's supply pins do not move. The closest pair of
taps bounds their width. It is on the north edge, the VSS tap at
x = 395.275 um and the VDD tap at 422.1 um, 26.8 um apart, and it must hold
half of each finger, the 5 um between the VDD finger and the cut end of the
VSS bus, and the VSS bus between the two::

    26.8 = 11.8 / 2 + 10 + 5 + 11.8 / 2 um

Fingers of 11.8 um leave 10 um of bus there, and fingers of 21.8 um would
leave none. Each gap is the finger and 5 um on either side, 21.8 um wide.
The outer rail's fingers are 5 um long, from the die edge to their bus. The
inner rail's are 28 um long, across the 5 um at the edge, the 18 um outer
bus and the 5 um beside it. A finger runs beside the cut ends of the outer
bus for 18 um, under the 50 um of TM2.bR, and the gaps keep 5 um all the
same.

12.3 Static drop
----------------

The sign-off's drop check solves each rail with the workload's power per
instance at the typical corner, the technology LEF's resistances and ideal
supplies at the centres of the finger ends. Its limit stays 1.6% at the
workload's power (section 9.4). The target of release 1.2 is at most
1.00% per rail in that check, read against the sign-off's printed figure,
so that the chip keeps a share of the 2% at every corner. The following table gives
what the target means at 1.25 times the workload's power.

==============================================  ================  ========================
Case                                            Block, per rail   Left of 2% for the chip
==============================================  ================  ========================
1.25 times, typical corner                      1.25%             0.75%
1.25 times, slow corner, metal at 125 C         about 1.77%       about 0.23%
==============================================  ================  ========================

At the slow corner the drop in % of its 1.08 V supply is about 1.03 times
the typical figure, the ratio of the currents over the ratio of the
supplies. The sign-off takes the metal's resistance at the kit's 300 K
figure. At 125 C TopMetal2, whose first-order coefficient of 3,800 ppm/K
is the highest of the layers, is 1.37 times as resistive, and that factor
is applied to the whole drop::

    1.00% x 1.25 x 1.03 x 1.37 = 1.77%

The fast corner is given no credit for cold metal. The integration notes
give each rail's measured share for the chip at each corner in the same way.

``make drop-shares`` splits the drop by part of the supply path.
``grid/drop_network.tcl`` writes each rail's network in OpenROAD as the
sign-off's drop check builds it, from a sign-off run's instance power and
the layout's feed points, and OpenROAD's solution reproduces the sign-off's
figure. ``grid/drop_share.py`` solves the network again. Let d be the drops
for the workload's currents and u those for a unit current drawn at a
chosen point. A resistor R between nodes i and j then holds the share
(d\ :sub:`i` - d\ :sub:`j`)(u\ :sub:`i` - u\ :sub:`j`) / R of the drop at
that point, and by Tellegen's theorem the shares of all resistors add up
to that drop exactly. Each resistor belongs to a part by its layers and by
the TopMetal2 shape or macro that holds it. The points are each rail's
worst cell pin, the worst in the middle band (y from 1357.19 to
1557.19 um), the ``clk`` port buffer on VSS and the buffer ``fanout4014``
on VDD. The script fails where its worst drop at a cell pin differs from
the solver's by more than 1%, and ``grid/drop_map.py`` draws each rail of
the two layouts on one scale, red at the 1.6% limit.

The split of release 1.1's VSS drop at its worst point, the ``clk`` port
buffer on the west edge, is given in the following table, from the layout
and the instance power of run signoff-6. It chose the changes of
section 12.2.

==========================  ==========  ========
Part                        Drop (mV)   Share
==========================  ==========  ========
Fingers                     3.140       16.8%
Edge lines                  3.954       21.2%
Other TopMetal2             0.450       2.4%
TopVia2                     3.390       18.2%
TopMetal1                   4.542       24.4%
TopVia1                     0.370       2.0%
Stacks, Metal1 to Metal5    1.365       7.3%
Macro straps and pins       0.731       3.9%
Metal1 rails                0.694       3.7%
Cell pins                   0.001       0.0%
Total                       18.637
==========================  ==========  ========

The drop of release 1.2 per rail and its split before and after, at the
same instance power, are in the record of run signoff-7, the release run.
No project check fails on the 1.00% target, so that record compares the
sign-off's figure with it. The checks of the grid are ``top-metal-check``
and ``top-metal-density``, seen to fail by ``top-metal-bad`` and
``top-metal-density-bad``, and ``drop-shares`` (section 8.2).

13. Release 1.3
===============

Release 1.3 is the layout of release 1.2 with metal fill added to its
GDS, and nothing else: its database is release 1.2's final one, so its
cells, pins, signal wires, supply shapes and vias are release 1.2's.
Release 1.2 was signed off with the kit's main rule set only, held no fill, and left density on all but the top metals, the extra
rules and the fill's capacitance to the chip (integration notes, section
6). A hard block is merged into the chip as it is, and the chip's fill run
would add shapes beside wires that the block's timing never saw, so the
block is delivered filled and clean to the kit's whole rule deck, and the
fill's effect on timing is bounded by a project check, since the sign-off's
extraction leaves fill out (section 13.3). For that reason the metal fill
lies in the GDS alone, in its top cell, as the sign-off allows.

13.1 Build
----------

For release 1.3 the fill stage started from release 1.2's final layout in
``build/grid``, whose DEF make checks by its SHA-256 against the one of run
signoff-7. It now starts from release 1.4's final layout in
``build/resync`` (section 14), and the stages of the following table build
the release GDS in ``build/fill``. No stage writes a database: the
sign-off, the hand-off views and the project's checks read the start's
final database, and the GDS from ``build/fill``.

==================  ==============================================================================
Stage               Change
==================  ==============================================================================
``fill_shapes``     ``fill/fill_shapes.py`` reads the 1.2 layout as the GDS stream does (the DEF
                    through the kit's layer map, with the kit's cell and macro layouts), each routed
                    shape carrying its net's name. It finds what fill keeps away from by query:
                    every shape on the layer, clock nets (``USE CLOCK`` in the DEF), macros (cells
                    ``RM_IHPSG13_*``), the kit's cells with transistors and the die edge. It then
                    places rectangles as section 13.2 gives, in tiles of 200 um in parallel, and
                    writes them in database units. The result does not depend on the number of
                    workers. Its settings are in ``fill/fill.toml``.
``gds``             ``fill/gds_fill.py`` reads release 1.2's GDS, streamed from its final DEF,
                    and adds each rectangle to the top cell on its layer's filler datatype (22),
                    where the sign-off takes fill. It fails if the start held a filler shape, if
                    a line cannot be read, or if the top cell's filler shapes afterwards are not
                    exactly the rectangles given.
==================  ==============================================================================

Release 1.3's DEF is release 1.2's final DEF, which make checks by its
SHA-256 before the fill stage runs. The sign-off's frozen check will not
take a start whose layout equals the final one, so ``[frozen]`` starts
where the database last changed, at release 1.1's final DEF, and keeps
what release 1.2 kept: netlist, placement, base layers, pins, pin order,
outline and Metal1 to Via4, with no exception (the grid stage changed only
supply shapes and vias on the top metals, and its TopVia1 arrays enclose
their cuts on Metal5). Since the frozen check reads the database, which
the fill stage leaves as it was, ``fill-frozen-check``
(``fill/compare_gds.py``), run by ``make signoff``, holds the GDS: release 1.2's GDS must hold no filler shape; the
release 1.3 GDS must hold filler shapes only in its top cell, only on
Metal1 to Metal5 and exactly the fill stage's rectangles; and with those
taken out, the two GDS files must be equal, cell by cell, instance by
instance and shape by shape on every layer. It is seen to fail by
``fill-frozen-bad`` on a copy with one wire moved by a track. Releases 1.0
to 1.2 stay buildable from their commits.

13.2 Fill
---------

The density of each layer on the release 1.2 GDS, before any fill was
drawn, and its limits in the kit's density deck are given in the following
table (``fill/density_table.py``; the die is the layout's extent,
6,798,666 um2, as the deck takes it without a boundary layer; windows of
800 um at a step of 400 um).

==========  ==========  ==============  =============  ==============  ========================
Layer       Global      Global limits   Windows        Window limits   Fill
==========  ==========  ==============  =============  ==============  ========================
Activ       36.37%      35 to 55%       35.4 to 37.6%  25 to 65%       none needed
GatPoly     21.03%      at least 15%    19.3 to 22.7%  none            none needed
Metal1      31.58%      35 to 60%       29.7 to 33.2%  25 to 75%       about 0.24 mm2
Metal2      19.28%      35 to 60%       8.3 to 29.5%   25 to 75%       about 1.07 mm2
Metal3      22.46%      35 to 60%       11.2 to 32.8%  25 to 75%       about 0.85 mm2
Metal4      20.38%      35 to 60%       4.2 to 34.0%   25 to 75%       about 0.99 mm2
Metal5       7.67%      35 to 60%       2.3 to 13.8%   25 to 75%       about 1.86 mm2
TopMetal1   59.31%      25 to 70%       58.6 to 60.0%  none            none needed
TopMetal2   41.11%      25 to 70%       39.0 to 43.2%  none            none needed
==========  ==========  ==============  =============  ==============  ========================

Activ and GatPoly meet their rules without fill, so the front-end fill that
the plan allowed in the GDS, where no cell lies, is not drawn: it would add
shapes under the filler rules AFil and GFil and gain no rule. TopMetal1 and
TopMetal2 meet theirs as release 1.2's grid leaves them. Metal1 to Metal5
get fill on their filler datatype, each up to a target of 37% of the die,
which leaves two points above the 35% minimum for the windows.

The keep-outs are given in the following table, each from the fill shape's
edge.

==================================  ==========  ===============================================================
From                                Distance    Reason
==================================  ==========  ===============================================================
Any other shape on the layer        2.0, then   The passes go from the widest keep-out to the narrowest, and
(signal and supply wires, vias'     0.42 um     stop once the layer reaches its target, so that fill lies as
pads, pins, cells' and macros'                  far from wires as the density allows and adds the least
metal)                                          capacitance. 0.42 um is MFil.c.
Shapes 10 um wide or more           0.60 um     The technology LEF's spacing of wide wires.
Clock nets                          1.2 um      Fill adds the least to the clock tree's slew and skew.
Die edge                            1.0 um      A chip cell abutting the block reaches 0.22 um past its
                                                outline with its Metal1 rail, which must keep MFil.c (0.42 um)
                                                from the block's fill: 0.64 um on Metal1, 0.42 um on Metal2 to
                                                Metal5 from the chip's own metal at the outline.
Macros, Metal1 to Metal4            1.0 um      The kit's SRAMs block those layers whole in their LEF; fill
                                                stays out of what a macro owns. Metal5 fill may lie over a
                                                macro, which has no Metal5 but the grid's straps.
Cells with transistors, Metal1      their       Metal1 fill lies only over filler cells, between their rails,
                                    outline     in halo rows and in the margin.
Pins                                0.42 um     Pins are shapes of their layer; the block's pins lie at the
                                    or more     die edge, inside the 1.0 um band.
TRANS                               1.0 um      MFil.d; the layout has no TRANS shape.
==================================  ==========  ===============================================================

The fill shapes are rectangles along the layer's routing direction:
5 x 5, 5 x 2, 5 x 1, 2 x 1 and 1 x 1 um, largest first, within MFil.a1
(1.0 um minimum width) and MFil.a2 (5.0 um maximum). Each is tried on a
grid fixed to the die's origin at several offsets, up to six across its
pitch and two along it, so that the strips between wires take a bar
wherever they lie, and fill keeps MFil.b (0.42 um) from fill. Squares of a
tile keep half that spacing inside the tile's edges, so that the tiles can
be filled apart.

Metal2 cannot reach 35% where fill may go. Inside the outlines of the 23
SRAMs, 32.05% of the die, Metal2 is the kit's own and reads 40.18%.
Outside them it reads 9.43% before fill and 29.18% after, and half of the
297 tiles of 100 um that lie wholly in the standard-cell area, away from
the die's edge, read 23.18 to 25.95%: their routed Metal2 leaves few gaps
of 1.84 um between wires, the least that takes a 1 um fill shape
(MFil.a1) with MFil.c (0.42 um) on each side (``make fill-m2-split``).
Before fill, half of them read 9.07 to 11.22%. A trial pass that cuts
free rectangles of any size from 1 to 5 um out of all that the grid
passes leave raises Metal2 to 34.15% of the die, still short of 35%
(``make fill-trial-m2``), so it is not used. Metal2 reaches 32.71%
globally, 2.3 points short of M2.j, and stands in the pending list with
that figure. These figures are those of release 1.4's GDS (run record of
release 1.4).

13.3 Timing with fill
---------------------

Whether the extraction behind the sign-off's timing sees fill is settled
by ``make fill-probe``: on the 1.2 layout, the clock net
``clknet_2_2_0_macro_clock1`` is extracted with the kit's rules alone,
beside a fill shape of 0.20 x 400 um on Metal4 on the next track, and
beside the same box as a VSS wire, once by OpenROAD as the sign-off
extracts and once by the layout tool as the flow's final stage extracts.
The results are given in the following table, in fF.

======================  ==========  ===============  ==================
Extraction              Alone       Beside the fill  Beside a VSS box
======================  ==========  ===============  ==================
Sign-off (OpenROAD)     76.19       76.19            102.04
Layout tool             74.45       76.48            97.55
======================  ==========  ===============  ==================

The sign-off's extraction leaves fill out, and the sign-off run with the
fill in the database (signoff-8) read the same wire capacitance, 1,291.79
pF at the slow corner, as on release 1.2. The first probe was run in the
layout tool alone, whose extraction counts fill as a floating shape, and
the fill was first put into the database on that reading (design review,
E22). Since fill in the database adds nothing that the sign-off's timing
measures, the metal fill now lies in the GDS alone, and the database is
release 1.2's.

``fill-bound-check``, run by ``make signoff``, therefore times a copy of
the final database in which every fill rectangle of the GDS is a box of a
VSS wire on its layer (``fill/fill_to_vss.tcl``): a grounded shape couples more to a wire
than a floating one, so the copy bounds the fill's capacitance from above,
and both extractions see it. The layout tool extracts the copy at the slow
and fast corners, and ``fill/bound_timing.tcl`` times it in each of the four
modes, setup at the slow corner and hold at the fast corner. The clock slew
check of section 10 reads every tree pin at three corners against 0.38 ns,
and the register clock pins at the typical corner against the sign-off's
150 ps. It fails on a negative slack or a slew over a limit
(``fill/bound_judge.py``), and is seen to fail by ``fill-bound-bad``, which
adds 5 pF to a net of the worst setup path. A miss would stand in the
pending list under a project key; none is listed.

14. Release 1.4
===============

Release 1.4 is release 1.3's database changed by an ECO in the BIST
controller. Its floorplan, pins, pin order, outline and supply grid are
those of release 1.3, and no cell of release 1.3 moves or goes. It mends
one fault, which the following table gives.

==============================  ==================================================================
Fault of release 1.3            Change in release 1.4
==============================  ==================================================================
Test reset as data in the BIST  The controller took the test reset's copy in the ``clk`` domain,
controller                      which falls at any time against ``clk``, as data of many registers
                                at once. A fall near an edge could load ``done`` without ``pass``
                                and ``fail`` (a stale pass for a failing macro), or leave the state
                                register in a state that no edge decided. The copy now passes a
                                two-stage synchronizer in the controller, and the start toggle a
                                third register (section 7.2).
==============================  ==================================================================

14.1 Build
----------

The RTL change is a patch in ``eco/resync/patches``, which make applies to
a copy of release 1.1's patched sources in ``build/resync/src``. The 1.4
constraints are ``eco/resync/constraints/rhone_ldpc.sdc``, which differs
from release 1.1's in the reasons given for ``trst_n``. The 1.4 RTL is
synthesized as the earlier releases were, for the equivalence check and the
sign-off's netlist checks. The ECO starts from release 1.2's final DEF,
which is release 1.3's database, and make checks it by its SHA-256. The
stages of the following table then change it in ``build/resync``.

==================  ==============================================================================
Stage               Change
==================  ==============================================================================
``r1_netlist``      ``eco/resync/netlist.tcl`` adds ``start_late`` and the two stages of
                    ``u_tap_sync`` as scan registers like their neighbours, and connects them as
                    the 1.4 RTL does. Synthesis merged ``u_tap_reset``'s scan bypass into an
                    inverting gate of the controller, so an inverter takes that gate's output to
                    the first stage and another gives the second stage's inverse to the gate's
                    former loads. The start synchronizer's clock leaf and reset leaf hold 8 loads
                    each, the fanout limit. The new registers get a leaf buffer of their own on
                    the same branch, and a reset buffer under the full reset leaf takes the
                    controller's four registers of that leaf with the new ones. The three
                    registers join chain 3 after ``u_start_sync.q`` in the order of the data path
                    (``eco/resync/scan_plan.py`` writes the 1.4 chain plan and report). New cells
                    start at the mean place of their neighbours, and only they move in
                    legalization.
``r2_route``        The router routes the changed nets, as in release 1.1.
``9_eco`` to        The timing rounds of release 1.0, with the 1.4 constraints of the functional,
``11_eco_shift``    capture and shift modes.
``final``           Checks, netlist and parasitics, as in release 1.0.
==================  ==============================================================================

The fill stage (section 13.1) then fills the 1.4 layout, and the fill lies
in the GDS alone. ``[frozen]`` starts at release 1.2's final DEF and keeps
placement, pins, pin order, outline, TopMetal1, TopMetal2 and their vias.

14.2 Checks
-----------

``reset-data-check`` reads the 1.4 synthesis and the final netlist with the
cells' Liberty views, with ``scan_mode`` and ``scan_en`` at 0. A reset is a
net on a register's clear or preset pin, traced back through buffers,
inverters and gates that the constants make transparent, and the output of
a register that such a reset clears with a constant or a like register at
its data (a reset synchronizer's stages). It fails where a reset reaches a
register's data, enable, scan or macro input other than straight into the
``D`` of a register whose output goes only to other registers' data pins (a
synchronizer's first stage). ``reset-data-bad`` runs it on release 1.1's
synthesis, the logic of releases 1.1 to 1.3, where it finds the test
reset's copy at 39 data pins of the controller.

``tap-reset-race-check`` bounds the order of the two synchronizers. When
``trst_n`` falls, the copy falls into ``u_tap_sync`` and the TAP's toggle
into the start synchronizer. The compare is gated before the toggle's fall
reaches it as long as the copy's first stage takes the fall no later than
one edge after the toggle's first stage. The check takes the copy's fall at
its first stage late (reset tree, clear arc and data path) and the toggle's
early, each less its register's clock arrival, from the final DEF and SPEF
at the slow and fast corners with 5% derating. It fails if the copy's lag
exceeds one period less the first stages' setup and hold, and is seen to
fail by ``tap-reset-race-bad``, which adds 7 ns to the copy's wire.

