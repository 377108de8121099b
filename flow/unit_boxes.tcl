# ==============================================================================
# unit_boxes.tcl          Placed instances by unit for the picture
# ==============================================================================

read_db $::env(STAGE_DIR)/6_placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(STAGE_DIR)/unit_boxes.txt w]

# Die, then one line a placed instance: unit and box in um
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_WELLTAP" $type] || [string match "ENDCAP*" $type]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(g_bank\[\d+\]\.u_bank/g_half\[\d\])} $name -> unit]} {
  } elseif {[regexp {^(g_ingress\[\d\]|g_crossbar\[\d\]|u_tracker|u_return|u_registers|u_cdc)} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
