..
   ==========================================================================
   resync_1.rst   ECO runs of release 1.4 on release 1.3's database
   ==========================================================================

############################################
Runs resync-1 to resync-4: release 1.4 ECO
############################################

Release 1.4 adds the test reset's synchronizer ``u_tap_sync`` and the start
path's third register ``start_late`` to the BIST controller (specification,
section 14; design review, E24). The ECO starts from release 1.2's final
DEF, which is release 1.3's database, and ``make resync-final`` builds it in
``build/resync``. Four runs of ``eco/resync/netlist.tcl`` led to the one
that was kept. Each ran in the main tree; the first three scripts were
never committed.

resync-1
========

The first script took the net driven by the only load of
``u_tap_reset.stable`` as the copy, and hung the three registers on the
start synchronizer's clock leaf, reset leaf and scan enable::

    test reset copy: u_bist._229_ (sg13g2_a21oi_1) drives u_bist._008_ with 6 loads

Synthesis had merged the reset synchronizer's scan bypass
(``stable | scan_mode & trst_n``) into an inverting gate of the controller,
so ``u_bist._008_`` carries the copy's inverse. Registers on that net would
have held the inverse, and ``tap_run`` would have read 1 under the core
reset instead of 0. The run was stopped in the functional timing round.
The script now reads the copy gate's sense and, where it inverts, adds an
inverter into the first stage and another from the second stage to the
gate's former loads (design review, E25).

resync-2
========

With the inverters, the run reached the final stage. The start
synchronizer's clock leaf ``clknet_leaf_945_clk`` then held 11 sinks and
its reset leaf ``rst_n_sync_tree_1_4_out`` 11 loads, against the fanout
limit of 8. The functional round found the reset net's fanout violation,
split it with a buffer and downsized ``rst_n_sync_tree_1_4`` from
``sg13g2_buf_4`` to ``sg13g2_buf_1``; repair leaves clock nets alone, so
the clock leaf kept its 11 sinks.

resync-3
========

The new registers got a clock leaf of their own, a copy of
``clkbuf_leaf_945_clk`` on the same branch (7 loads before, 8 after), and a
reset buffer beside ``rst_n_sync_tree_1_4`` on its parent. That parent
already drove 8 buffers, so the functional round split it in turn and
downsized ``rst_n_sync_tree_2_0`` from ``sg13g2_buf_8`` to
``sg13g2_buf_1``. The nearest core reset leaf with room for three more
loads was 847 um away, every nearer one holding more than 5, so a version
that took that leaf was stopped after its first stage.

resync-4
========

The kept script adds ``rst_n_sync_tree_resync`` under the full reset leaf
and moves onto it the controller's four registers of that leaf
(``start_ack``, ``start_seen`` and the start synchronizer's two stages)
with the three new ones: the leaf then drives 5 loads and the new buffer 7.
The first stage's log::

    added clkbuf_leaf_resync_clk sg13g2_buf_2 (beside clkbuf_leaf_945_clk, on clknet_9_144__f_clk)
    added rst_n_sync_tree_resync sg13g2_buf_4 (on rst_n_sync_tree_1_4_out)
    added u_bist.start_late$_DFF_PP0_ sg13g2_sdfrbpq_1
    added u_bist.u_tap_sync.meta$_DFF_PP0_ sg13g2_sdfrbpq_1
    added u_bist.u_tap_sync.q$_DFF_PP0_ sg13g2_sdfrbpq_1
    added u_bist.u_tap_sync.copy_in sg13g2_inv_1 (the copy gate's inverse into the first stage)
    added u_bist.u_tap_sync.copy_out sg13g2_inv_1 (the second stage's inverse to the copy's loads)
    cells added 7  nets rerouted 12

No round found a fanout, setup or hold violation. The hold repair of the
timing rounds still padded endpoints that the router judged to meet hold
too narrowly for coupling and variation (RSZ-9495: 22, 5 and 75 such
endpoints): 17 buffers in the functional round, 4 in capture and 43 in
shift, with 7 delay cells upsized, spread over the engines, the tracker,
the dispatcher and the output unit. Release
1.2 changed only the top metals and ran no timing round, so these are the
first rounds on that grid.

==========================  ===================  ===================
Figure                      Release 1.3          Release 1.4
==========================  ===================  ===================
Flow's setup, slow          +0.441 ns            +0.441 ns
Flow's hold, fast           +0.072 ns            +0.072 ns
Router violations           0                    0
Cells added                 --                   71
Cells resized               --                   7 (delay cells)
Cells moved or removed      --                   0
==========================  ===================  ===================

The checks on the main tree's build:

- ``reset-data-check``: 11 of 11 on the 1.4 synthesis and on the final
  netlist; ``reset-data-bad`` finds 39 data pins of the controller on
  release 1.1's synthesis.
- ``tap-reset-race-check``: margin 5.333 ns slow (lag 0.970 ns, room
  6.303 ns) and 6.027 ns fast; ``tap-reset-race-bad`` fails at both
  corners, 2.017 ns and 1.323 ns too late.
- ``scan-chain-file``: 16 chains of 1,743 to 1,747 registers traced equal
  to the 1.4 plan; ``scan-shift`` 16 of 16.
- ``equiv``: the final netlist is equivalent to the 1.4 RTL.
- ``unit-benches``: 7 of 7 on the 1.4 sources.
- The sign-off's frozen check alone: 8 of 8, with placement, crossings,
  structure and antenna also passing in the same partial run.
