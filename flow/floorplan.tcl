# ==============================================================================
# floorplan.tcl           Outline, macro rows, taps and port pins
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(RESULTS_DIR)/1_synth.odb
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set summary_macros {}
set context_macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend summary_macros $inst
  } elseif {[$master getName] eq "fakeregfile_128x64"} {
    lappend context_macros $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $summary_macros] != 16 || [llength $context_macros] != 1} {
  utl::error FLW 10 "expected 16 summary macros and 1 context macro, found [llength $summary_macros] and [llength $context_macros]"
}

set summary_master [[lindex $summary_macros 0] getMaster]
set macro_width [expr {[$summary_master getWidth] / double($dbu)}]
set macro_height [expr {[$summary_master getHeight] / double($dbu)}]
set context_master [[lindex $context_macros 0] getMaster]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set halo $::env(MACRO_HALO)
set edge_channel $::env(EDGE_CHANNEL)
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_RATIO_TARGET)

# Macro x positions stay on a 0.432 um grid (site 0.054, M5 pitch 0.048), so
# the backs of a pair sit 0.128 um apart instead of abutting.
set x_grid 0.432
set y_grid 2.16
set pair_step [expr {ceil($macro_width / $x_grid) * $x_grid}]
set back_gap [expr {$pair_step - $macro_width}]

# A row of eight blocks one pair width per pair plus a halo on each street side
set row_blocked [expr {(8 * $macro_width + 3 * $back_gap + 8 * $halo) * ($macro_height + 2 * $halo)}]
set context_blocked [expr {($context_width + 2 * $halo) * ($context_height + 2 * $halo)}]
set blocked_area [expr {2 * $row_blocked + $context_blocked}]

set core_area_target [expr {$cell_area / $utilization + $blocked_area}]
set core_height [expr {sqrt($core_area_target / $aspect)}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_area_target [expr {$::env(CORE_WIDTH) * $::env(CORE_HEIGHT)}]
  set core_height $::env(CORE_HEIGHT)
}
set core_height [expr {round($core_height / $y_grid) * $y_grid}]

# The spine must hold the context macro and its halos. Where the aspect
# ratio leaves it short, the core grows taller at the same area.
set margin 1.08
set spine_needed [expr {$context_height + 2 * $halo + $y_grid}]
while 1 {
  set south_y [expr {ceil(($margin + $edge_channel) / $y_grid) * $y_grid}]
  set north_y [expr {floor(($margin + $core_height - $edge_channel - $macro_height) / $y_grid) * $y_grid}]
  set spine_bottom [expr {$south_y + $macro_height + $halo}]
  set spine_top [expr {$north_y - $halo}]
  if {$spine_top - $spine_bottom >= $spine_needed} break
  set core_height [expr {$core_height + $y_grid}]
}

# Four equal streets on the x grid. A frozen outline gives the width, which
# must then be a whole number of street steps.
set core_width [expr {$core_area_target / $core_height}]
set street [expr {floor(($core_width - 4 * $pair_step - 4 * $macro_width) / 4 / $x_grid + 1e-6) * $x_grid}]
set core_width [expr {4 * $pair_step + 4 * $macro_width + 4 * $street}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  if {abs($core_width - $::env(CORE_WIDTH)) > 0.001 || abs($core_height - $::env(CORE_HEIGHT)) > 0.001} {
    utl::error FLW 13 [format "frozen core %s x %s um gives %.3f x %.3f um on the street and row grids" \
      $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $core_width $core_height]
  }
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

utl::info FLW 11 [format "cells %.1f um2, macros and halos %.1f um2, core %.3f x %.3f um (%.2f:1), street %.3f um, spine %.2f um" \
  $cell_area $blocked_area $core_width $core_height [expr {$core_width / $core_height}] $street [expr {$spine_top - $spine_bottom}]]

# ------------------------------------------------------------------------------
# Summary macros
# ------------------------------------------------------------------------------

# Bank and half come from the instance path (u_bank*, then the half or pipe
# index). With four banks a pipeline owns two macros, taken in name order.
set slots {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $summary_macros] {
  set name [$inst getName]
  if {![regexp {bank[^0-9/]*([0-9]+)(.*)$} $name -> bank rest] ||
      ![regexp {(?:half|pipe)[^0-9/]*([0-9]+)} $rest -> half]} {
    utl::error FLW 12 "cannot find bank and half in $name"
  }
  dict lappend slots [list $bank $half] $inst
}
set macros_per_pipeline [expr {16 / [dict size $slots]}]

# Columns count outward from the centre, each half in its own streets. With
# one macro a pipeline, slot s of a half sits in column s / 2, in the south
# row for even s. With two, a pipeline's macros face each other across one
# street in one row, so that its stages sit between them: banks 0 and 1 take
# the inner street, south and north, and banks 2 and 3 the outer one.
set centre_x [expr {$margin + $core_width / 2}]
dict for {key insts} $slots {
  lassign $key bank half
  set index 0
  foreach inst $insts {
    if {$macros_per_pipeline == 2} {
      set column [expr {2 * ($bank / 2) + $index}]
      set y [expr {$bank % 2 ? $north_y : $south_y}]
    } else {
      set slot [expr {$bank * $macros_per_pipeline + $index}]
      set column [expr {$slot / 2}]
      set y [expr {$slot % 2 ? $north_y : $south_y}]
    }

    # Column 0 backs onto the centre line, column 1 faces it across the
    # inner street, column 2 backs onto column 1, column 3 is at the edge
    switch $column {
      0 { set distance [expr {$pair_step - $back_gap / 2}] }
      1 { set distance [expr {$pair_step + $street + $macro_width - $back_gap / 2}] }
      2 { set distance [expr {2 * $pair_step + $street + $macro_width - $back_gap / 2}] }
      3 { set distance [expr {2 * $pair_step + 2 * $street + 2 * $macro_width - $back_gap / 2}] }
    }

    # West half faces east on even columns, east half mirrors it
    if {$half == 0} {
      set x [expr {$centre_x - $distance}]
      set orientation [expr {$column % 2 ? "MY" : "R0"}]
    } else {
      set x [expr {$centre_x + $distance - $macro_width}]
      set orientation [expr {$column % 2 ? "R0" : "MY"}]
    }
    set x [expr {round(($x - $margin) / 0.054) * 0.054 + $margin}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
  }
}

# ------------------------------------------------------------------------------
# Context macro
# ------------------------------------------------------------------------------

set context [lindex $context_macros 0]
set x [expr {round(($centre_x - $context_width / 2 - $margin) / 0.054) * 0.054 + $margin}]
set y [expr {round((($spine_bottom + $spine_top - $context_height) / 2) / $y_grid) * $y_grid}]
place_macro -macro_name [$context getName] -location [list $x $y] -orientation R0 -exact
$context setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

check_macros

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ------------------------------------------------------------------------------
# Port pins
# ------------------------------------------------------------------------------

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pins go on the layer's tracks, spread evenly over a span of one edge
proc place_edge_pins {names edge layer_name first last} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.192
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set track [$block findTrackGrid $layer]
  set origin [expr {[lindex [$track getGridPatternX 0] 0] / double($dbu)}]
  if {$edge eq "east"} {
    set origin [expr {[lindex [$track getGridPatternY 0] 0] / double($dbu)}]
  }
  set pitch [expr {[$layer getPitch] / double($dbu)}]

  # The size is given as x and y, so an east pin on the horizontal M4 is
  # long in x
  set size [list $width $length]
  if {$edge eq "east"} {
    set size [list $length $width]
  }

  set step [expr {($last - $first) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$first + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# South: each link in its own quarter, records, then read requests, then
# completions, from west to east
for {set link 0} {$link < 4} {incr link} {
  set names [port_list [list \
    link${link}_record_valid link${link}_record_data* link${link}_record_ready \
    link${link}_read_valid link${link}_read_data* link${link}_read_ready \
    link${link}_cpl_valid link${link}_cpl_data* link${link}_cpl_ready]]
  set first [expr {$margin + $link * $core_width / 4}]
  place_edge_pins $names south M5 $first [expr {$first + $core_width / 4}]
}

# North: clk and rst_n at the centre, FLUSH requests west of them and
# acknowledgments east
set requests [port_list {flush_req_valid flush_req_data* flush_req_ready}]
set acknowledgments [port_list {flush_ack_valid flush_ack_data* flush_ack_ready}]
set pitch 0.576
set west_end [expr {$centre_x - $pitch}]
place_edge_pins $requests north M5 [expr {$west_end - [llength $requests] * $pitch}] $west_end
place_edge_pins {clk rst_n} north M5 $west_end [expr {$centre_x + $pitch}]
set east_start [expr {$centre_x + $pitch}]
place_edge_pins $acknowledgments north M5 $east_start [expr {$east_start + [llength $acknowledgments] * $pitch}]

# East: APB, then its clock and reset, then scan, from north to south within
# the spine
set names [port_list {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr \
  pclk presetn scan_en test_mode scan_in* scan_out*}]
place_edge_pins [lreverse $names] east M4 [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 14 "ports without a pin: $unplaced"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

connect_supplies

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
utl::info FLW 15 [format "die %.3f x %.3f um, rows %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $die_width $die_height $row_area $tap_area [expr {100 * $cell_area / $row_area}]]

write_db [stage_path 2_floorplan.odb]
