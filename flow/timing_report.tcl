# ==============================================================================
# timing_report.tcl       Placed setup timing at SS by unit
# ==============================================================================

set channel [open $report w]
set digits 1

puts $channel "Setup at the slow corner, ideal clocks, placement parasitics"
puts $channel [format "WNS %.1f ps  TNS %.1f ps  hold WNS at the fast corner %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# ------------------------------------------------------------------------------
# Worst endpoint of each unit
# ------------------------------------------------------------------------------

# A unit is the top-level instance that holds the end point. Until the chains
# are stitched, SI shares the D net, so end points are counted by register.
set worst {}
set failing {}
set seen {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set register [file dirname $endpoint]
  if {[dict exists $seen $register]} continue
  dict set seen $register 1
  set parts [split $endpoint /]
  switch [llength $parts] {
    1       { set unit ports }
    2       { set unit pfe }
    default { set unit [lindex $parts 0] }
  }
  set slack [get_property $path slack]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
  }
}

puts $channel ""
puts $channel [format "%-28s %9s %8s  %s" Unit "Slack ps" Failing "Start point -> end point"]
foreach unit [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
  }}} [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $channel [format "%-28s %9.1f %8d  %s -> %s" $unit $slack $count $start $end]
}
close $channel

# ------------------------------------------------------------------------------
# Worst paths in full
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits $digits >> $report
foreach unit [dict keys $worst] {
  lassign [dict get $worst $unit] slack start end
  if {$slack < 0} {
    report_checks -path_delay max -scenes slow -to $end -fields {fanout cap slew} -digits $digits >> $report
  }
}
