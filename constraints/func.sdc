# ============================================================================
# func.sdc   Functional mode: clocks and test controls
# ============================================================================

set sdc_mode func

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  6.43 [get_ports clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]
create_clock -name tck      -period 50.00 [get_ports tck]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional use holds scan_mode low: clock gates follow their enables and the
# resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Functional use holds scan_en low, so every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]
