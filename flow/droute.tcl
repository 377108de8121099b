# ==============================================================================
# droute.tcl              Detailed routing and routed timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message ODB 383
set ::clock_tree_built 1
load_stage [stage_path 8_grt.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report [stage_path droute_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# The database is written before extraction, which drops the router's
# patches, and before the checks, since check_antennas can run for most of an
# hour on a net with thousands of pins
write_db [stage_path 9_route.odb]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The router writes its report only at the end, and a missing one is a failure
if {![file exists $drc_report]} {
  utl::error FLW 60 "the router wrote no violation report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set antenna_nets [check_antennas -report_file [stage_path droute_antennas.rpt]]

utl::info FLW 61 "$violations routing violations, $unrouted unrouted nets, $antenna_nets antenna nets"

# Violations and antenna nets are left to sign-off's routing check, so that a
# dirty route still reaches the GDS, but an unrouted net stops here
if {$unrouted} {
  file rename -force [stage_path 9_route.odb] [stage_path 9_route_failed.odb]
  utl::error FLW 62 "$unrouted nets are not routed"
}
if {$violations || $antenna_nets} {
  utl::warn FLW 63 "routing is not clean: $violations violations, $antenna_nets antenna nets"
}

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# One rule set serves both corners. Each corner reads the SPEF itself, since a
# single read left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [stage_path 9_route.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report [stage_path droute_timing.rpt]
set timing_basis "propagated clocks, extracted parasitics"
source [file join [file dirname [info script]] timing_report.tcl]

source [file join [file dirname [info script]] port_skew.tcl]
report_port_skew [port_registers clk] "routed, extracted parasitics"

report_clock_skew -setup -digits 1 > [stage_path droute_clock.rpt]
report_clock_skew -hold -digits 1 >> [stage_path droute_clock.rpt]
report_clock_latency -digits 1 >> [stage_path droute_clock.rpt]
