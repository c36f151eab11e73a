# ============================================================================
# capture.sdc   Scan capture mode: clocks and test controls
# ============================================================================

set sdc_mode capture

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  6.43 [get_ports clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]
create_clock -name tck      -period 50.00 [get_ports tck]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Capture runs in test mode: clock gates are forced open and the resets come
# straight from their ports.
set_case_analysis 1 [get_ports scan_mode]

# The capture pulse loads the data inputs, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]
