# ==============================================================================
# scan_damage.tcl         Bad scan chains for the shift simulation
# ==============================================================================

read_db $::env(STITCHED_ODB)
set block [ord::get_db_block]

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Chain 1 one flop short
# ------------------------------------------------------------------------------

set flops [chain_flops 1]
set middle [expr {[llength $flops] / 2}]
set input [[lindex $flops [expr {$middle + 1}]] findITerm SI]
$input disconnect
$input connect [[[lindex $flops [expr {$middle - 1}]] findITerm QN] getNet]

# ------------------------------------------------------------------------------
# Chain 3 cut
# ------------------------------------------------------------------------------

set flops [chain_flops 3]
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect

# ------------------------------------------------------------------------------
# scan_out[5] tied low
# ------------------------------------------------------------------------------

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_damage_tie]
set tie_net [odb::dbNet_create $block scan_damage_low]
[$tie findITerm L] connect $tie_net
foreach iterm [[[$block findBTerm "scan_out\[5\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $tie_net
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DAMAGED_NETLIST)
