# ==============================================================================
# spare_timing.tcl        Worst slack of one corner around the spare stage
# ==============================================================================

# One corner a session, with the corner's extraction and standalone SDC, so
# that the figures before and after the spare stage are read the same way.
#
# Environment:
#   CORNERS                one corner (slow or fast)
#   SPARE_TIMING_DB        database
#   SPARE_TIMING_SPEF      its extraction
#   SPARE_TIMING_SDC       standalone SDC of func at the corner
#   SPARE_TIMING_LIBS      Liberty list written with that SDC
#   SPARE_TIMING_OUT       figures file (label value)
#   SPARE_TIMING_CRITICAL  optional: endpoint cells under 10 ps, one a line

suppress_message ODB 383
suppress_message STA 1212

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 150 "spare timing reads one corner, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)

set channel [open $::env(SPARE_TIMING_LIBS)]
foreach lib [split [string trim [read $channel]] \n] {
  read_liberty $lib
}
close $channel
read_db $::env(SPARE_TIMING_DB)
read_spef $::env(SPARE_TIMING_SPEF)
read_sdc $::env(SPARE_TIMING_SDC)

# ------------------------------------------------------------------------------
# Worst and total slack
# ------------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]

utl::info FLW 151 [format "%s: setup WNS %.3f ps, hold WNS %.3f ps" $corner $setup_wns $hold_wns]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# ------------------------------------------------------------------------------
# Endpoints with little slack
# ------------------------------------------------------------------------------

# Spare islands keep clear of the cells of endpoints under 10 ps, setup and
# hold. Ports and macro pins are left out: the islands keep clear of those
# pins anyway.
if {[info exists ::env(SPARE_TIMING_CRITICAL)] && $::env(SPARE_TIMING_CRITICAL) ne ""} {
  set names {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
      set pin [$path_end pin]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      dict set names [$inst getName] [format "%s %.1f" $delay [$path_end slack]]
    }
  }
  set channel [open $::env(SPARE_TIMING_CRITICAL) w]
  puts $channel "# Endpoint cells under 10 ps at $corner: name, check, slack in ps"
  foreach name [lsort [dict keys $names]] {
    puts $channel "$name [dict get $names $name]"
  }
  close $channel
  utl::info FLW 152 "$corner: [dict size $names] endpoint cells under 10 ps"
}

# The figures file is written last, so that it stands only for a whole run
set channel [open $::env(SPARE_TIMING_OUT) w]
puts $channel [format "%s_setup_wns_ps %.3f" $corner $setup_wns]
puts $channel [format "%s_hold_wns_ps %.3f" $corner $hold_wns]
puts $channel [format "%s_setup_tns_ps %.3f" $corner $setup_tns]
puts $channel [format "%s_hold_tns_ps %.3f" $corner $hold_tns]
close $channel
