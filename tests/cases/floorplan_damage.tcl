# ==============================================================================
# floorplan_damage.tcl    Bad floorplan for the floorplan check
# ==============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc move_pin {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Macro turned upside down
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# ------------------------------------------------------------------------------
# Links 1 and 2 swapped, pclk moved to the north edge
# ------------------------------------------------------------------------------

set first [lindex [[lindex [[$block findBTerm link1_record_valid] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm link2_record_valid] getBPins] 0] getBoxes] 0]
set first_x [$first xMin]
set first_y [$first yMin]
move_pin link1_record_valid [$second xMin] [$second yMin]
move_pin link2_record_valid $first_x $first_y

set die [$block getDieArea]
move_pin pclk [expr {([$die xMin] + [$die xMax]) / 2 + 2000}] [expr {[$die yMax] - 192}]

write_db $::env(BAD_ODB)
