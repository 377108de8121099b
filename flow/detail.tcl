# ==============================================================================
# detail.tcl              Detailed placement and placed timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage [stage_path 5_stitched.odb]
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Sizing and buffering at the slow corner against placement parasitics, then
# legalization of what moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10
detailed_placement

check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [stage_path placed_timing.rpt]
source [file join [file dirname [info script]] timing_report.tcl]

# ------------------------------------------------------------------------------
# Density grid
# ------------------------------------------------------------------------------

# Cell area over bin area in 4 um bins, -1 under a macro
set block [ord::get_db_block]
set die [$block getDieArea]
set bin [expr {4 * [$block getDbUnitsPerMicron]}]
set columns [expr {[$die dx] / $bin + 1}]
set rows [expr {[$die dy] / $bin + 1}]
set filled [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  if {[[$inst getMaster] isBlock]} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
        lset filled [expr {$y * $columns + $x}] -1
      }
    }
  } else {
    set index [expr {$row * $columns + $column}]
    set level [lindex $filled $index]
    if {$level >= 0} {
      lset filled $index [expr {$level + [$box getDX] * double([$box getDY]) / ($bin * $bin)}]
    }
  }
}
set channel [open [stage_path placed_density.txt] w]
for {set row 0} {$row < $rows} {incr row} {
  puts $channel [join [lmap value [lrange $filled [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {format %.2f $value}]]
}
close $channel

write_def [stage_path 6_placed.def]
write_db [stage_path 6_placed.odb]
