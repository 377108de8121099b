# ==============================================================================
# figures_damage.tcl      Block figures with one setup check left out
# ==============================================================================

# tclsh figures_damage.tcl GOOD_FIGURES BAD_FIGURES
lassign $argv good_figures bad_figures

# Both edges of link1_record_valid's setup check are dropped, so the model
# writer finds a setup arc without a block figure
set pin link1_record_valid
set kind setup

set channel [open $good_figures]
set lines [split [read $channel] \n]
close $channel

set dropped 0
set output {}
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $pin && [lindex $fields 2] eq $kind} {
    incr dropped
    continue
  }
  lappend output $line
}
if {$dropped == 0} {
  puts stderr "figures_damage: no $kind figure of $pin in $good_figures"
  exit 1
}

set channel [open $bad_figures w]
puts -nonewline $channel [join $output \n]
close $channel
