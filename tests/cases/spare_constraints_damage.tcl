# ==============================================================================
# spare_constraints_damage.tcl  Constraint check beside spares, good and bad
# ==============================================================================

# The check must pass on release 1.2's final database, whose tied spare
# flops are unclocked, and stop once a register that is not a spare loses
# its clock.

source [file join $::env(PFE_ROOT) flow load.tcl]
source [file join $::env(PFE_ROOT) flow spare_constraints.tcl]

suppress_message ODB 383
set ::clock_tree_built 1
load_stage $::env(SPARE_FINAL_ODB)
check_constraints_beside_spares $::env(SPARE_MAP)
puts "spare_constraints_damage: the released database passes"

# The first scan flop that is not a spare loses its clock. The clock tree
# is marked do-not-touch, which refuses the change, so the mark is lifted.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    [$clock_pin getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    $clock_pin disconnect
    break
  }
}
if {[catch {check_constraints_beside_spares $::env(SPARE_MAP)} message] && [string match "*FLW-0172*" $message]} {
  puts "spare_constraints_damage: PASS [$inst getName] without a clock stops the check"
} else {
  puts "spare_constraints_damage: FAIL the check let [$inst getName] pass without a clock: $message"
}
