# ==============================================================================
# flow_damage.tcl         Bad inputs that the flow's checks must stop
# ==============================================================================

source [file join $::env(PFE_ROOT) flow load.tcl]

# Each damage must stop its check with the named message
proc expect_error {code script} {
  if {![catch {uplevel 1 $script} message]} {
    puts "flow_damage: FAIL $code not raised"
    return 0
  }
  if {![string match "*$code*" $message]} {
    puts "flow_damage: FAIL $code expected, got: $message"
    return 0
  }
  puts "flow_damage: caught $code"
  return 1
}

load_stage $::env(PLACED_ODB)
set block [ord::get_db_block]
set caught 0

# Unconnected supply
set cell [lindex [$block getInsts] 0]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
incr caught [expect_error FLW-0004 { check_supplies }]

# Illegal macros: turned, then pushed off the core
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R180
incr caught [expect_error FLW-0017 { check_macros }]
$macro setOrient R0
set core [$block getCoreArea]
$macro setLocation [expr {[$core xMax] - 1000}] [$core yMin]
incr caught [expect_error FLW-0016 { check_macros }]

# A constraint that matches nothing
set bad_sdc [file join $::env(STAGE_DIR) damaged.sdc]
set out [open $bad_sdc w]
puts $out "set_load 6 \[get_ports no_such_port\]"
close $out
incr caught [expect_error FLW-0002 { read_constraints $bad_sdc }]

# An unconstrained endpoint: an output port without its output delays
unset_output_delay -clock clk [get_ports flush_ack_valid]
incr caught [expect_error FLW-0005 { check_constraints }]

if {$caught == 5} {
  puts "flow_damage: PASS"
} else {
  puts "flow_damage: FAIL ($caught of 5 caught)"
}
