# ============================================================================
# bist.sdc   Memory BIST mode: clocks, test controls and BIST enables
# ============================================================================

set sdc_mode bist

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  6.43 [get_ports clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]
create_clock -name tck      -period 50.00 [get_ports tck]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The march runs with the block in functional use, so scan_mode is held low.
set_case_analysis 0 [get_ports scan_mode]

# The march runs with the block in functional use, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# BIST enables
# ----------------------------------------------------------------------------
set bist_enable_drivers {}
foreach macro_pin [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}] {
  set net [get_nets -of_objects $macro_pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend bist_enable_drivers [get_full_name $driver]
  }
}
set bist_enable_drivers [lsort -unique $bist_enable_drivers]

# During the march the BIST controller holds every macro's BIST enables high
# through the register in its collar, so those registers are held at 1 and
# each macro is timed on its BIST port.
set_case_analysis 1 [get_pins $bist_enable_drivers]
