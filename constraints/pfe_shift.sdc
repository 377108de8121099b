# ==============================================================================
# pfe_shift.sdc           Scan shift mode constraints
# ==============================================================================

set shift_period 10000

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop takes SI, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Test mode takes both resets straight from their pins
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the
# cells, on their access times and on their setup and hold checks alike. A
# check derate scales the library's setup time on late paths and its hold
# time on early ones, so both take 1.10 to grow.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The tester reaches the ports through the same repeated routes as in
# functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock: scan and functional ports
# ------------------------------------------------------------------------------

# The tester drives and strobes every port at 40% of the shift period
set core_edge [at_mean_arrival clk]

set core_inputs [get_ports {link*_record_valid link*_record_data[*] link*_read_ready link*_cpl_valid link*_cpl_data[*]
  flush_req_valid flush_req_data[*] flush_ack_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {link*_record_ready link*_read_valid link*_read_data[*] link*_cpl_ready
  flush_req_ready flush_ack_valid flush_ack_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ------------------------------------------------------------------------------
# APB clock: scan and APB ports
# ------------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]

set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Clock crossing
# ------------------------------------------------------------------------------

# Core to APB: functional crossing paths stay bounded to one period in shift,
# since both clocks come from the tester without a fixed phase
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
# Core to APB: the receiving synchronizer samples at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core: bounded to one period for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
# APB to core: the receiving synchronizer samples at any phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# The tester holds rst_n during shift, and it reaches the registers through
# the test-mode bypass, so it is bounded to one shift period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
# rst_n does not change during shift, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is held in the same way
set_max_delay -ignore_clock_latency -from [get_ports presetn] $shift_period
# presetn does not change during shift, so it has no hold check
set_false_path -hold -from [get_ports presetn]
