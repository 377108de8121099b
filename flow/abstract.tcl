# ==============================================================================
# abstract.tcl            Abstract LEF of the routed block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db [stage_path final.odb]

# Every layer from M1 to M9 carries cells, signal routes or the supply
# straps, so each is closed over the block and the chip routes no signal
# across it. The supply pins are the block's M9 straps.
set views [stage_path views]
file mkdir $views
set lef [file join $views pfe.lef]
write_abstract_lef -bloat_occupied_layers $lef.partial
file rename -force $lef.partial $lef
