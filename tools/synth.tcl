# ============================================================================
# synth.tcl   Synthesis of rhone_ldpc at the slow corner
# ============================================================================

lassign $argv out_dir sdc_file threads parameters
set sources [lrange $argv 4 end]
set top rhone_ldpc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units, so the cells come before the macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

set_thread_count $threads

# Scan flops, latches and delay cells belong to the scan and hold steps of
# the layout, and clock gates come only from the RTL's own instances.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set parameter_options {}
foreach parameter $parameters {
  lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options $sources

# Registers keep the RTL's names and polarity, so that the sign-off's RTL
# check can pair them; gatesyn otherwise drops registers that are constant
# or equal from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module is kept for the cell count of each unit, with logic still
# optimised across the borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_self_check             > $out_dir/self_check.txt

write_netlist -flat -paths $out_dir/$top.v
