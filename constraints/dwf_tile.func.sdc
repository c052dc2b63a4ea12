# ============================================================================
# dwf_tile.func.sdc  Functional-mode constraints of the hardened tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The timing views of the tile are written without a driving cell, because
# write_timing_model would otherwise add it to every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Centre-facing inputs, launched by top registers in the band
set centre_inputs [get_ports {core_rst_n scan_en scan_in[*] cmd_* net_* coef_* result_ready}]
set_input_delay {*}$outside -max 330 $centre_inputs
set_input_delay {*}$outside -min 0   $centre_inputs

# Centre-facing outputs, captured by top registers in the band
set centre_outputs [get_ports {scan_out[*] result_data[*] result_valid stack_free}]
set_output_delay {*}$outside -max 270 $centre_outputs
set_output_delay {*}$outside -min 0   $centre_outputs

# SRAM read data, straight from the macros' rd_out pins
set sram_inputs [get_ports {link_rdata[*] scratch_rdata[*]}]
set_input_delay {*}$outside -max 440 $sram_inputs
set_input_delay {*}$outside -min 0   $sram_inputs

# SRAM controls and write data, to macro pins behind hold buffers
set sram_outputs [get_ports {link_ce link_addr[*] scratch_ce scratch_we scratch_addr[*] scratch_wdata[*]}]
set_output_delay {*}$outside -max 400 $sram_outputs
set_output_delay {*}$outside -min 0   $sram_outputs
