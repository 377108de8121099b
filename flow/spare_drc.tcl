# ==============================================================================
# spare_drc.tcl           Router's rule check of one tile of a database
# ==============================================================================

# Runs the router's own rule check (drt::check_drc) over one of the tiles
# that flow/spare_drc.py gives, on a database in which every net is a
# regular routed net. One tile a session: the check keeps its memory from
# call to call.
#
# Environment: SPARE_DRC_ODB, SPARE_DRC_BOX (x1 y1 x2 y2 in database units),
# SPARE_DRC_REPORT, NUM_CORES

read_db $::env(SPARE_DRC_ODB)
set_thread_count $::env(NUM_CORES)
set box $::env(SPARE_DRC_BOX)
if {[llength $box] != 4} {
  utl::error FLW 167 "SPARE_DRC_BOX is not four numbers: $box"
}
file delete $::env(SPARE_DRC_REPORT)
drt::check_drc -box $box -output_file $::env(SPARE_DRC_REPORT)
if {![file exists $::env(SPARE_DRC_REPORT)]} {
  utl::error FLW 168 "the check wrote no report"
}
utl::info FLW 169 "checked box $box"
