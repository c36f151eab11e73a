# ============================================================================
# rhone_ldpc.sdc   Margins, ports and crossings shared by every mode
# ============================================================================

set clk_period  [get_property [get_clocks clk]      period]
set ring_period [get_property [get_clocks ring_clk] period]
set tck_period  [get_property [get_clocks tck]      period]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# One limit holds at every corner, so it is the SRAM clock pins' range at the
# fast corner, the narrowest of any cell on the trees.
set_max_transition 0.38 -clock_path [get_clocks clk]
set_max_transition 0.38 -clock_path [get_clocks ring_clk]
set_max_transition 0.38 -clock_path [get_clocks tck]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {dec_valid dec_last dec_data*}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Symbol stream (clk)
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set symbol_inputs [get_ports {sym_valid sym_first sym_last sym_desc* sym_i* sym_q*}]
set_input_delay  {*}$core_clock -max 2.90 $symbol_inputs
set_input_delay  {*}$core_clock -min 0.00 $symbol_inputs
set_output_delay {*}$core_clock -max 2.90 [get_ports sym_ready]
set_output_delay {*}$core_clock -min 0.00 [get_ports sym_ready]

# ----------------------------------------------------------------------------
# Decoded stream (clk)
# ----------------------------------------------------------------------------
set decoded_outputs [get_ports {dec_valid dec_last dec_data*}]
set_input_delay  {*}$core_clock -max 3.20 [get_ports dec_ready]
set_input_delay  {*}$core_clock -min 0.00 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 3.20 $decoded_outputs
set_output_delay {*}$core_clock -min 0.00 $decoded_outputs

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------
set scan_budget  [expr {0.4 * $clk_period}]
set scan_inputs  [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0.00         $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.00         [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Configuration ring (ring_clk)
# ----------------------------------------------------------------------------
set ring_clock  [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_shift ring_update}]
set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0.00         $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0.00         [get_ports ring_sdo]

# ----------------------------------------------------------------------------
# Test access port (tck)
# ----------------------------------------------------------------------------
set test_clock [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {trst_n tms tdi}]
set_input_delay  {*}$test_clock -max $tap_budget $tap_inputs
set_input_delay  {*}$test_clock -min 0.00        $tap_inputs
set_output_delay {*}$test_clock -max $tap_budget [get_ports tdo]
set_output_delay {*}$test_clock -min 0.00        [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------
if {$sdc_mode ne "shift"} {
  # Outside shift mode scan_en holds every scan flop on its data input, so the
  # scan data pin is never read. The timer does not apply the cells' scan
  # enable condition to that pin's checks, so they are disabled here, and the
  # shift mode times them.
  set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous and has no budget at the pin. It reaches the core
# reset synchronizers, and in scan mode every core register, within one
# core-clock period; its removal is not timed, because each register's
# release comes from a synchronizer, or from the tester in scan mode.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously. The bound of one ring_clk period
# holds its port budget and the path to the ring's reset synchronizer; its
# removal is not timed, because the ring registers are released by that
# synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# trst_n is asserted asynchronously. The bound of one tck period holds its
# port budget, the TAP registers' reset pins and the clear of its copy in
# the clk domain, which the BIST controller takes, fall and rise, through a
# two-stage synchronizer of its own. Its removal is not timed: tms is held
# at 1 while trst_n rises, so at the release edge every TAP register loads
# its own reset value or is a synchronizer stage, and the copy is released
# by its reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Cells by their RTL path, in a flat netlist or in one that keeps its modules
proc cells_at {paths} {
  set cells {}
  foreach path $paths {
    set found [get_cells -quiet $path]
    if {![llength $found]} {
      set found [get_cells -quiet [string map {. /} $path]]
    }
    if {![llength $found]} {
      error "no cell at $path"
    }
    lappend cells {*}$found
  }
  return $cells
}

# Every crossing is bounded by one core-clock period, the shortest period in
# every mode. A word that crosses under a synchronized request or done flag
# has then settled before the flag's first stage can see its change.
set crossing_bound $clk_period

set ring_to_core [cells_at {u_ring.u_core_sync.meta* u_ring.cfg_pending*}]
set core_to_ring [cells_at {u_ring.u_ring_sync.meta*}]
set tap_to_core  [cells_at {u_bist.u_start_sync.meta*}]
set core_to_tap  [cells_at {u_tap.u_status_sync.meta* u_tap.u_core_reset_sync.meta* u_tap.result_pass* u_tap.result_fail*}]

if {$sdc_mode ne "shift"} {
  # The ring's transfer request enters its core synchronizer, and the
  # configuration word, held for the whole transfer, loads when the
  # synchronized request arrives. ring_clk and clk are asynchronous here.
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core $crossing_bound
  set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

  # The core's acknowledge and resend request enter the ring's synchronizer.
  # ring_clk and clk are asynchronous here.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring $crossing_bound
  set_false_path -hold -from [get_clocks clk] -to $core_to_ring
}

# The TAP's BIST start toggle enters the controller's synchronizer, tck and
# clk being asynchronous in every mode.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to $tap_to_core $crossing_bound
set_false_path -hold -from [get_clocks tck] -to $tap_to_core

# Acknowledge, busy, done and the core reset enter the TAP's synchronizers.
# Pass and fail are loaded into the TAP's result registers only once the
# synchronized done is high, and they do not change while done is high. tck
# and clk are asynchronous in every mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $core_to_tap $crossing_bound
set_false_path -hold -from [get_clocks clk] -to $core_to_tap
