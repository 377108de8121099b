# ==============================================================================
# lef_damage.tcl          Abstract with one pin moved, for compare_views
# ==============================================================================

# tclsh lef_damage.tcl GOOD_LEF BAD_LEF
lassign $argv good_lef bad_lef

# link1_record_valid moves 70 um east, into the span of link 2
set pin link1_record_valid
set shift 70.0

set channel [open $good_lef]
set lines [split [read $channel] \n]
close $channel

set inside 0
set moved 0
set output {}
foreach line $lines {
  set trimmed [string trim $line]
  if {$trimmed eq "PIN $pin"} {
    set inside 1
  } elseif {$trimmed eq "END $pin"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set line [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    incr moved
  }
  lappend output $line
}
if {$moved != 1} {
  puts stderr "lef_damage: found $moved shapes of $pin, expected 1"
  exit 1
}

set channel [open $bad_lef w]
puts -nonewline $channel [join $output \n]
close $channel
