# ==============================================================================
# place.tcl               Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage [stage_path 4_scan.odb]
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The target density follows the design's own utilization, with room left
# for repair buffers
set block [ord::get_db_block]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * double([$box dy])}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set movable_area [expr {$movable_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set density [expr {min(0.9, max($::env(PLACE_DENSITY), $movable_area / $free_area + 0.08))}]
utl::info FLW 30 [format "placement density %.2f" $density]

# The timing-driven passes had not finished after 40 minutes on the first
# netlist, so GPL_TIMING_DRIVEN can turn them off
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven \
  -density $density \
  -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# The functional SDC holds scan_en and test_mode by case analysis, and
# repair_design leaves a constant net alone, so scan_en would reach all 15,700
# scan flops on one wire. Their constants are lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

set scan_enable_pins [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
if {$scan_enable_pins > 64} {
  utl::error FLW 31 "scan_en still drives $scan_enable_pins pins"
}

check_macros
connect_supplies
write_db [stage_path 5_global.odb]
