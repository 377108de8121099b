# ==============================================================================
# pfe_func.sdc            Functional mode constraints
# ==============================================================================

set core_period 941
set apb_period  10000

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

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

# The link controllers and the transport sit across the die, on repeated
# routes. Every input is driven by a BUFx4 repeater. Every output sees half
# of a 60 um repeater segment on M5 (30 um at 0.17 fF/um, 5.1 fF) and the
# next repeater's input (0.5 fF), so 6 fF is used.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock: south link ports
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set link_inputs [get_ports {link*_record_valid link*_record_data[*] link*_read_ready link*_cpl_valid link*_cpl_data[*]}]
set link_outputs [get_ports {link*_record_ready link*_read_valid link*_read_data[*] link*_cpl_ready}]

set_input_delay  {*}$core_edge -max 470 $link_inputs
set_input_delay  {*}$core_edge -min 0   $link_inputs
set_output_delay {*}$core_edge -max 470 $link_outputs
set_output_delay {*}$core_edge -min 0   $link_outputs

# ------------------------------------------------------------------------------
# Core clock: north transport ports
# ------------------------------------------------------------------------------

set flush_inputs [get_ports {flush_req_valid flush_req_data[*] flush_ack_ready}]
set flush_outputs [get_ports {flush_req_ready flush_ack_valid flush_ack_data[*]}]

set_input_delay  {*}$core_edge -max 380 $flush_inputs
set_input_delay  {*}$core_edge -min 0   $flush_inputs
set_output_delay {*}$core_edge -max 380 $flush_outputs
set_output_delay {*}$core_edge -min 0   $flush_outputs

# ------------------------------------------------------------------------------
# Core clock: scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 hold core registers. The tester keeps these ports quiet in
# functional mode, and they get the south budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 470 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 470 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# ------------------------------------------------------------------------------
# APB clock: APB and scan ports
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

# Core to APB: the crossing synchronizes a handshake and holds its data, so
# these paths are bounded to one core period for skew instead of timed.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
# Core to APB: the receiving synchronizer samples at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core: bounded to one core period for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# APB to core: the receiving synchronizer samples at any phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous and reaches only synchronizer first stages, so it is
# bounded to one core period instead of timed against a clock
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n is sampled at any phase, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous in the same way
set_max_delay -ignore_clock_latency -from [get_ports presetn] $core_period
# presetn is sampled at any phase, so it has no hold check
set_false_path -hold -from [get_ports presetn]
