# ==============================================================================
# final.tcl               Filler cells and hand-off database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)

# The clock tree is marked do-not-touch, which global_connect reports once
# for every buffer. Its supplies were joined in the clock tree stage.
suppress_message ODB 383

set ::clock_tree_built 1
load_stage [stage_path 10_eco.odb]

# ------------------------------------------------------------------------------
# Routing state
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 70 "$unrouted nets have no detailed route"
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db [stage_path final.odb]

# Routing obstructions would be streamed into the GDS as shapes
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [stage_path final.def]

# The netlist leaves out cells that have no logic
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [stage_path final.v]
