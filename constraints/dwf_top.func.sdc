# ============================================================================
# dwf_top.func.sdc  Functional-mode constraints of the Seagull-DWF top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 943   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: no scan shift, reset synchronisers in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical timing view
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports seq_done]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Scan chains 0 to 18 shift on core_clk and chain 19 on ring_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Ingress, west edge
set_input_delay  {*}$core_outside -max 380 [get_ports {ingress_data[*] ingress_first ingress_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {ingress_data[*] ingress_first ingress_valid}]
set_output_delay {*}$core_outside -max 380 [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0   [get_ports ingress_ready]

# Egress, east edge
set_input_delay  {*}$core_outside -max 425 [get_ports egress_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports egress_ready]
set_output_delay {*}$core_outside -max 425 [get_ports {egress_data[*] egress_first egress_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {egress_data[*] egress_first egress_valid}]

# Sequencer, south edge
set_input_delay  {*}$core_outside -max 515 [get_ports {seq_start seq_stall}]
set_input_delay  {*}$core_outside -min 0   [get_ports {seq_start seq_stall}]
set_output_delay {*}$core_outside -max 515 [get_ports seq_done]
set_output_delay {*}$core_outside -min 0   [get_ports seq_done]

# Reset, test controls and the core-domain scan chains
set core_test_inputs [get_ports [concat core_rst_n scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max 515 $core_test_inputs
set_input_delay  {*}$core_outside -min 0   $core_test_inputs
set_output_delay {*}$core_outside -max 515 $core_test_outputs
set_output_delay {*}$core_outside -min 0   $core_test_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Control ring, south edge near the southwest corner, and the ring-domain scan chain
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[19]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[19]}]
set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs, scan data and clock-domain crossings
# ----------------------------------------------------------------------------
# The resets are asynchronous and reach the logic only through their two-stage
# synchronisers, which take any arrival time, so the bound only keeps the
# wire short: two core periods (port budget included) for core_rst_n, one
# ring period for ring_rst_n. The first stages carry no hold check.
set_max_delay 1886  -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The scan data ports only shift, with scan_en high, and the shift mode times
# their setup at 10 ns. With scan_en held low here they reach only scan inputs
# that no flip-flop selects, so their setup is not timed at 943 ps. Their
# hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# core_clk and ring_clk are asynchronous. Every crossing passes a sync_cell or
# held data qualified by a synchronised request, so each path is bounded by one
# core period, which keeps held data settled before the request is seen, and
# carries no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
