# ==============================================================================
# pdn.tcl                 Power grid from M1 rails to M9 straps
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage [stage_path 2_floorplan.odb]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6  -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Default V8 arrays break the GDS wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supply rails are M4 bars across the macro, tapped by the M5 stripes
# that pass over it.
#
# The grid's halo is the placement halo at the sides but only half of it
# north and south. The core grid's M5 stripes stop where the halo starts, and
# pdngen leaves out any M2 to M5 via that would cross that line. With the
# full halo, the rail on the row edge that the halo starts on had no via
# over the whole width of the macro row: in run 007 the first row pair
# along the south edge drew its VSS current along 0.018 um rails from the
# streets, up to 30 um away, and a clock leaf buffer there saw 19.8 mV of
# drop (2.83%). Half a halo (two rows) lets the stripes reach past that rail.
set halo $::env(MACRO_HALO)
set halo_y [expr {$halo / 2}]
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -orient {R0 MY} -halo [list $halo $halo_y $halo $halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

connect_supplies
check_power_grid -net VDD -error_file [stage_path pdn_vdd.rpt]
check_power_grid -net VSS -error_file [stage_path pdn_vss.rpt]

write_db [stage_path 3_pdn.odb]
