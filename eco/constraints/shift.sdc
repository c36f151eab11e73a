# ============================================================================
# shift.sdc   Scan shift mode: clocks and test controls
# ============================================================================

set sdc_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester shifts clk at the ring's 25 MHz and in phase with ring_clk, so
# the chains that pass between the two domains are timed as one clock.
create_clock -name clk      -period 40.00 -waveform {0 20} [get_ports clk]
create_clock -name ring_clk -period 40.00 -waveform {0 20} [get_ports ring_clk]
create_clock -name tck      -period 50.00 [get_ports tck]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift runs in test mode: clock gates are forced open and the resets come
# straight from their ports.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so both of its edges are timed against clk with the
# scan ports' budget, hold included. scan_mode is a static test setting.
