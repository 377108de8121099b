# ==============================================================================
# spare_constraints.tcl   Constraint check that lets tied spare flops pass
# ==============================================================================

# load.tcl's check_constraints stops on any finding of check_setup. A spare
# flop has its clock pin tied low, so it is an unclocked register with an
# unconstrained data pin. This check takes a finding only where every pin
# that it lists is a pin of a spare flop named in the spare map, and stops
# on anything else.
proc check_constraints_beside_spares {spare_map} {
  set spares {}
  set channel [open $spare_map]
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[llength $fields] >= 2 && [string match "SDF*" [lindex $fields 1]]} {
      dict set spares [lindex $fields 0] 1
    }
  }
  close $channel
  if {[dict size $spares] == 0} {
    utl::error FLW 170 "$spare_map lists no spare flop"
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]

  set passed 0
  set heading ""
  foreach line [split $log \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      set heading [string trim $line]
      if {![regexp {unclocked register/latch pins|unconstrained endpoints} $heading]} {
        utl::error FLW 171 "check_setup: $heading"
      }
      continue
    }
    set pin [string trim $line]
    set split [string last / $pin]
    set inst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]
    if {$split < 0 || ![dict exists $spares $inst]} {
      utl::error FLW 172 "check_setup: $heading: $pin is not a spare flop's pin"
    }
    incr passed
  }
  utl::info FLW 173 "constraints clean but for $passed pins of [dict size $spares] tied spare flops"
}
