# ==============================================================================
# images.tcl              Placed layout and density pictures
# ==============================================================================

read_db $::env(STAGE_DIR)/6_placed.odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

save_image -width 1600 $::env(STAGE_DIR)/placed_layout.png

# ------------------------------------------------------------------------------
# Placement density
# ------------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -width 1600 $::env(STAGE_DIR)/placed_density.png
