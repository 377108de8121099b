# ==============================================================================
# check_sdc.tcl           One timer session of the standalone SDC check
# ==============================================================================

# Times the block for flow/check_sdc.py in one of two roles, on the views'
# netlist and one corner's SPEF:
#   project     openroad, with the project's SDC as sign-off reads it: the
#               sign-off command's procedures resolve the port budgets'
#               reference pins in the session, the SPEF is read before and
#               again after the SDC, and the clocks are propagated
#   standalone  a plain OpenSTA session (sta) with the standalone SDC of the
#               views, which is all that a chip integrator's timer has
# Both time with on-chip variation and with recovery, removal and
# clock-gating checks, as sign-off does, and write the same figures in ps:
# setup and hold WNS and TNS, and the worst slack of the paths from each
# port group's inputs and to its outputs.
#
# Environment: CHECK_ROLE, CHECK_SDC, CHECK_NETLIST, CHECK_SPEF,
# CHECK_LIBS_FILE (Liberty files, one a line), CHECK_TREE (1 once the clock
# tree is built), CHECK_OUT (the figures), and for the project role the
# LEF files in TECH_LEF, SC_LEF and ADDITIONAL_LEFS, which the sign-off
# procedures need to tell the macros from the registers.

set role $::env(CHECK_ROLE)
if {$role ni {project standalone}} {
  error "check_sdc: unknown role '$role'"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set channel [open $::env(CHECK_LIBS_FILE)]
set libs [split [string trim [read $channel]] \n]
close $channel
if {![llength $libs]} {
  error "check_sdc: no Liberty files in $::env(CHECK_LIBS_FILE)"
}
if {$role eq "project"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design pfe
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built $::env(CHECK_TREE)
puts "check_sdc: constraints begin"
if {$role eq "project"} {
  source $::env(CHECK_SDC)
  if {$::clock_tree_built} {
    foreach clock [all_clocks] { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
} else {
  read_sdc $::env(CHECK_SDC)
}
puts "check_sdc: constraints end"
if {$role eq "project"} {
  # Once the SDC has asked for arrivals, a set_load that came before is
  # timed only after the SPEF is read again, as sign-off does
  read_spef $::env(CHECK_SPEF)
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# The worst slack of the path ends that the arguments select, or "none"
proc worst {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [ps $worst]
}

set figures {}
dict set figures setup_wns [ps [sta::worst_slack_cmd max]]
dict set figures setup_tns [ps [sta::total_negative_slack_cmd max]]
dict set figures hold_wns [ps [sta::worst_slack_cmd min]]
dict set figures hold_tns [ps [sta::total_negative_slack_cmd min]]

set groups {
  south  {link*}
  north  {flush_*}
  apb    {apb_*}
  scan   {scan_in* scan_out*}
  resets {rst_n presetn}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
dict for {group patterns} $groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name ni $clock_ports} {
      lappend inputs $port
    } elseif {$direction eq "output"} {
      lappend outputs $port
    }
  }
  foreach {side delay} {setup max hold min} {
    dict set figures ${group}_in_$side none
    dict set figures ${group}_out_$side none
    if {[llength $inputs]} {
      dict set figures ${group}_in_$side [worst -from $inputs -path_delay $delay]
    }
    if {[llength $outputs]} {
      dict set figures ${group}_out_$side [worst -to $outputs -path_delay $delay]
    }
  }
}

# Written to a temporary name, so that a session that stops leaves no figures
set channel [open $::env(CHECK_OUT).partial w]
puts $channel "# figure\tps ($role)"
dict for {name value} $figures {
  puts $channel "$name\t$value"
}
close $channel
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
puts "check_sdc: [dict size $figures] figures written to $::env(CHECK_OUT)"
