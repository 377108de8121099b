# ==============================================================================
# views.tcl               Hand-off views for one corner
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
set sdc_copy [file join $views pfe_model_$corner.sdc]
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views pfe_$corner.spef]
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

write_timing_model -library_name pfe_$corner -cell_name pfe [file join $views pfe_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views pfe.lef]
}
