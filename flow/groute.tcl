# ==============================================================================
# groute.tcl              Global routing, repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

set_thread_count $::env(NUM_CORES)

# The clock tree is marked do-not-touch, which global_connect reports once
# for every buffer. Its supplies were joined in the clock tree stage.
suppress_message ODB 383

set ::clock_tree_built 1
load_stage [stage_path 7_cts.odb]
check_constraints

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M8 and M9 carry only the power straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# global_route stops with an error if overflow remains after its iterations
pin_access
global_route -congestion_report_file [stage_path grt_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# Detailed routing raised slews by up to 21% over the global route's
# estimate in run 006 (a 64 um net on an INVx1 reached 349 ps against 320 ps),
# so the slew and capacitance margins are 25%, and the electrical repair runs
# again after the timing repair, whose hold buffers and resizing it follows.
repair_design -slew_margin 25 -cap_margin 25
# The margin allows for the setup that detailed routing takes back from the
# global route's estimate
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -max_passes 10
repair_timing -hold -hold_margin 15
repair_design -slew_margin 25 -cap_margin 25

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path grt_congestion_repair.rpt]

check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's LEF gives no antenna rules and no diode cell, so with this PDK
# the repair only reports GRT-0246
repair_antennas -iterations 3 -ratio_margin 10
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
# The port registers' spread about the clock's mean arrival, with the
# tree's wires as globally routed (flow/port_skew.tcl)
report_port_skew [port_registers clk] "global route parasitics"

set report [stage_path grt_timing.rpt]
set timing_basis "propagated clocks, global route parasitics"
source [file join [file dirname [info script]] timing_report.tcl]

write_guides [stage_path route.guide]
write_db [stage_path 8_grt.odb]
