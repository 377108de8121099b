# ==============================================================================
# views.tcl               Timing model and SPEF for one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message ODB 383

# A session holds one corner. With both loaded, the fast model took the slow
# clock-to-output, which hides hold at the top level.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 80 "views are written one corner a session, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)
set views [stage_path views]
file mkdir $views

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the SDC without set_driving_cell
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set sdc_copy [stage_path model_$corner.sdc]
set channel [open $sdc_copy w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
load_stage [stage_path final.odb] $sdc_copy

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one model (index 0, nominal RC) and no
# minimum or maximum RC corner. Each corner's SPEF is therefore this nominal
# extraction under the corner's name, and the slow and fast files carry the
# same RC; only the cells differ between the corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views pfe_$corner.spef]
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# Written to a temporary name, so that a session that stops leaves no model
# that make would take as done
set model [file join $views pfe_$corner.lib]
write_timing_model -library_name pfe_$corner -cell_name pfe $model.partial
file rename -force $model.partial $model
