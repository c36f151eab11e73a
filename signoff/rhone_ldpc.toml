# ---------------------------------------------------------------------------
# rhone_ldpc.toml   Sign-off configuration of rhone_ldpc
# ---------------------------------------------------------------------------

include = "signoff/rhone_ldpc.limits.toml"

# Release 1.4: the test reset's synchronizer in the BIST controller, an ECO
# on release 1.3's database, with the RTL and benches of the patched copy
# that make builds
design  = "build/resync/design.json"

# The layout's files; a check of the netlist alone can name another DEF.
# The sign-off's extraction leaves fill in a database out, so the fill stage
# puts the metal fill into the GDS alone, in the top cell (specification,
# section 13.3).
[vars]
layout = "build/resync/final"

[files]
synth = "build/resync/synth/rhone_ldpc.v"
def   = "$layout.def"
gds   = "build/fill/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/resync/constraints/rhone_ldpc.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/constraints/shift.sdc", "eco/resync/constraints/rhone_ldpc.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc", "eco/resync/constraints/rhone_ldpc.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc", "eco/resync/constraints/rhone_ldpc.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The bench's models add fault injection on the BIST ports to the kit's
# behaviour, so the BIST runs can see every fail bit.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/sram_2p_bist_model.sv", "tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tests/models/sram_2p_bist_model.sv", "tests/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's whole rule deck on the filled GDS: the extra rules (over an hour
# on this die; a release run leaves them out above 10,000 cells) and the
# density rules
[decks]
extra_rules = true
density     = true

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Three TopMetal2 taps per rail on each of the north and south edges, at the
# centre of each finger's end on the die edge (checked by
# scripts/check_power_sources.py against the grid stage's power_sources.json)
[power]
sources.VDD = [["TopMetal2", 395.275, 0.0], ["TopMetal2", 1166.4, 0.0], ["TopMetal2", 1937.525, 0.0],
               ["TopMetal2", 422.1, 2914.38], ["TopMetal2", 1222.1, 2914.38], ["TopMetal2", 1972.1, 2914.38]]
sources.VSS = [["TopMetal2", 447.1, 0.0], ["TopMetal2", 1197.1, 0.0], ["TopMetal2", 1997.1, 0.0],
               ["TopMetal2", 395.275, 2914.38], ["TopMetal2", 1166.4, 2914.38], ["TopMetal2", 1937.525, 2914.38]]

# ---------------------------------------------------------------------------
# Release 1.4
# ---------------------------------------------------------------------------

# The ECO adds three registers to the BIST controller and connects them, and
# the router draws their nets and the nets whose pins changed again on
# Metal1 to Metal5. No start cell moves or goes, and the top metals with
# their vias are release 1.2's supply grid.
[frozen]
start  = "build/grid/final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is an ECO on release 1.3's database, release 1.2's final one: the test reset's synchronizer and the start path's third register are added in the BIST controller, placed in free sites, and routed with the timing rounds' repairs on Metal1 to Metal5"

# Release 1.2's drop target of 1.00% of the supply on each rail. The
# sign-off's figure is the worse rail's drop, so this bounds both.
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# In scan mode each reset synchronizer passes its port straight through, so
# the raw resets reach every register of their domain.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "in scan mode the tester drives the resets, which bypass their synchronizers"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
modes  = ["func", "bist"]
reason = "the IEEE 1149.1 test reset, straight to the TAP's registers; tms is held at 1 while trst_n rises, which keeps Test-Logic-Reset, so every TAP register loads its own reset value at the release edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["func", "bist"]
reason = "outside pins, asserted asynchronously and released through a two-stage reset synchronizer in each domain; the BIST controller takes the test reset's copy in the clk domain, assertion and release, through a two-stage synchronizer of its own, so no register takes an asynchronous assertion as data but a synchronizer's first stage"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
to     = ["u_ring.u_core_sync.meta"]
reason = "the ring's transfer request, a level of a four-phase handshake, with the data held from a cycle before it rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_data*"]
reason = "the configuration word, held for the whole transfer and loaded when the synchronized request arrives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_seen", "u_ring.cfg_seen"]
to     = ["u_ring.u_ring_sync.meta*"]
reason = "the core's acknowledge, a level of the four-phase handshake, and its resend request, a level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_toggle"]
to     = ["u_bist.u_start_sync.meta"]
reason = "the TAP's BIST start, a toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.start_ack", "u_bist.status_busy", "u_bist.status_done"]
to     = ["u_tap.u_status_sync.meta*"]
reason = "acknowledge toggle, busy and done levels of the BIST controller"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.stable"]
to     = ["u_tap.u_core_reset_sync.meta"]
modes  = ["shift", "capture"]
reason = "in scan mode the core reset comes from the rst_n port through the same gate as the synchronizer's output, and the TAP's synchronizer takes it as in functional use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stable"]
to     = ["u_tap.u_core_reset_sync.meta"]
modes  = ["func", "bist"]
reason = "the core reset, a level, which clears the TAP's BIST status and request on tck edges"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.status_pass", "u_bist.status_fail*"]
reason = "pass and fail are set with done and change only while done is low; the TAP loads them into its result registers only while its synchronized done is high, and shows them once done sampled at the load edge has come through the synchronizer still high"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk registers, clocked by the launching clock"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The block's LEF and timing views, made by make handoff from the final
# layout and copied into views/ by make views
[[rebuilt]]
committed = "views/rhone_ldpc.lef"
built     = "build/handoff/rhone_ldpc.lef"

[[rebuilt]]
committed = "views/rhone_ldpc_func_slow.lib"
built     = "build/handoff/rhone_ldpc_func_slow.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_func_fast.lib"
built     = "build/handoff/rhone_ldpc_func_fast.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_shift_slow.lib"
built     = "build/handoff/rhone_ldpc_shift_slow.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_shift_fast.lib"
built     = "build/handoff/rhone_ldpc_shift_fast.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_capture_slow.lib"
built     = "build/handoff/rhone_ldpc_capture_slow.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_capture_fast.lib"
built     = "build/handoff/rhone_ldpc_capture_fast.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_bist_slow.lib"
built     = "build/handoff/rhone_ldpc_bist_slow.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_bist_fast.lib"
built     = "build/handoff/rhone_ldpc_bist_fast.lib"

[[rebuilt]]
committed = "views/rhone_ldpc_func_typical.lib"
built     = "build/handoff/rhone_ldpc_func_typical.lib"
