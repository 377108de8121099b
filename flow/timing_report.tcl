# ==============================================================================
# timing_report.tcl       Stage timing summary and worst paths by unit
# ==============================================================================

if {![info exists timing_basis]} {
  set timing_basis "ideal clocks, placement parasitics"
}
set channel [open $report w]
set digits 1

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts $channel "Timing with $timing_basis"
puts $channel ""
puts $channel [format "%-14s %10s %12s" Check "WNS ps" "TNS ps"]
foreach {check corner side} {"setup slow" slow max "hold slow" slow min "hold fast" fast min} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%-14s %10.1f %12.1f" $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Cells without fill, taps and macros, their SLVT share, and the core's
# utilization by cells, taps and macros
set block [ord::get_db_block]
set cells 0
set slvt 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master isBlock] || [$master getType] ni {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
puts $channel ""
puts $channel [format "Cells %d, SLVT %.1f%%, utilization %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}] \
  [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]]

# The fanout count is left out, since it crashes OpenSTA on this netlist
puts $channel [format "Pins over the slew limit %d, over the capacitance limit %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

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

report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits $digits >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits $digits >> $report
