# ==============================================================================
# eco.tcl                 Electrical and timing repair on the routed database
# ==============================================================================
#
# Detailed routing leaves a few pins over the slew limit and a few ps of
# setup that the global route's estimate did not see (run 007: 6 pins at up
# to 338.7 ps against 320 ps, and -7.3 ps on one endpoint), and the routed
# clock tree arrives apart from the placement estimate that the clock tree
# stage balanced it with. This stage repairs both on the routed database,
# with extracted parasitics, in rounds:
#
# 1. Leaves: a leaf net whose clock-pin slew exceeds 60 ps at SS is split
#    by a clone of its driver (flow/clock_balance.tcl).
# 2. Clock: delay buffers ahead of the leaves that arrive early
#    (flow/clock_balance.tcl), measured on the routed tree.
# 3. Hold buffers: hold buffers on paths short of setup, which the clock
#    round made needless, are taken out where hold allows
#    (flow/hold_buffers.tcl).
# 4. Skew: a delay buffer ahead of the clock pin of a register that ends a
#    path short of setup, where the paths that it launches, its hold and
#    the port-register window allow (flow/useful_skew.tcl).
# 5. Data: electrical repair, then setup and hold repair, repeated while a
#    violation remains.
#
# Only new and resized cells are legalized; every other cell stays locked
# where it is. After each round the nets whose pins changed or moved lose
# their wires and are routed again incrementally, and the database is
# extracted and timed again. The changes are written to eco_changes.txt.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]

set_thread_count $::env(NUM_CORES)

# The clock tree is marked do-not-touch, which global_connect reports once
# for every buffer. Its supplies were joined in the clock tree stage.
suppress_message ODB 383

set ::clock_tree_built 1
load_stage [stage_path 9_route.odb]
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed timing before the repair
# ------------------------------------------------------------------------------

# Each corner reads the detailed-route stage's extraction itself
proc read_routed_parasitics {spef} {
  if {![file exists $spef]} {
    utl::error FLW 90 "no extracted parasitics at $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics [stage_path 9_route.spef]

# Worst slack and total negative slack of both checks, and the pins over a
# slew or capacitance limit
proc report_state {label} {
  utl::info FLW 91 "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

report_state "routed, before the repair"

# ------------------------------------------------------------------------------
# Incremental routing of a round's changes
# ------------------------------------------------------------------------------

# Masters of all cells, taken before a round, with every placed cell locked
proc start_round {} {
  set block [ord::get_db_block]
  set ::round_masters {}
  set ::round_nets {}
  set ::round_locked {}
  foreach inst [$block getInsts] {
    dict set ::round_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::round_locked $inst
    }
  }
  global_route -start_incremental
}

# Detailed routing of the nets without wires. The router can stop with
# DRT-1231 on a pin without an access point, on a net that the round did not
# touch but whose pin a new cell now crowds (run 009's first data round, on
# a scan input of a crossbar register). That net then loses its wires too
# and the router runs again, up to three times. In run 009 the second
# attempt ran, but its round had changed 313 cells and ended with 65 shorts.
proc route_again {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt >= 3} {
      error $message
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which has no cell"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 97 "$pin has no access point; [$net getName] is routed again (attempt $attempt)"
    }
  }
}

# Legalizes the new and resized cells, routes the nets on them again, and
# extracts. LABEL names the round in the change log. Returns the number of
# nets routed again.
proc finish_round {label} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::round_masters $name]} {
      lappend added $inst
    } elseif {[dict get $::round_masters $name] ne $master} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  set removed {}
  dict for {name master} $::round_masters {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  detailed_placement
  foreach inst $::round_locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  connect_supplies

  # Every net on a new or resized cell loses its wires, so that it is routed
  # again to the pins as they now stand
  set touched {}
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # So does every net that the round names in ::round_nets, such as the net
  # that takes over the loads of a buffer taken out
  foreach name $::round_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 92 [format "%s: %d cells added, %d resized, %d removed; %d nets to route again" \
    $label [llength $added] [llength $resized] [llength $removed] [dict size $touched]]
  global_route -end_incremental -congestion_report_file [stage_path eco_congestion.rpt]

  set channel [open [stage_path eco_changes.txt] a]
  foreach inst $added {
    puts $channel "$label added   [$inst getName] [[$inst getMaster] getName]"
  }
  foreach inst $resized {
    puts $channel "$label resized [$inst getName] [dict get $::round_masters [$inst getName]] -> [[$inst getMaster] getName]"
  }
  foreach name $removed {
    puts $channel "$label removed $name [dict get $::round_masters $name]"
  }
  close $channel

  # The router runs again over the whole block, which takes most of a
  # round, so it runs only when the round changed a net
  if {[dict size $touched] == 0} {
    utl::info FLW 95 "$label: nothing changed, so no net is routed again"
    return 0
  }
  set drc_report [stage_path eco_drc_$label.rpt]
  file delete $drc_report
  route_again $drc_report
  if {![file exists $drc_report]} {
    utl::error FLW 93 "the router wrote no violation report"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    utl::error FLW 94 "$unrouted nets are not routed after the $label round"
  }

  # Extraction drops the router's patches, so a copy is written first
  write_db [stage_path 10_eco_$label.odb]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [stage_path 10_eco_$label.spef]
  write_spef $spef
  read_routed_parasitics $spef
  return [dict size $touched]
}

set channel [open [stage_path eco_changes.txt] w]
puts $channel "# Cells changed on the routed database by flow/eco.tcl, round by round"
close $channel
set last_odb [stage_path 9_route.odb]

# ------------------------------------------------------------------------------
# Clock rounds: leaves, then balancing
# ------------------------------------------------------------------------------

set port_registers [port_registers clk]
report_port_skew $port_registers "routed, before the repair"

# The tree is kept from the data repair by do-not-touch marks, which also
# refuse new connections, so they are lifted for the clock round
proc lift_marks {} {
  set ::kept_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::kept_nets $net
    }
  }
  set ::kept_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::kept_cells $inst
    }
  }
}

proc restore_marks {} {
  foreach net $::kept_nets {
    $net setDoNotTouch 1
  }
  foreach inst $::kept_cells {
    $inst setDoNotTouch 1
  }
}

# The new delay buffers, leaf clones and skew buffers are kept from the data
# repair too, once global_connect, which skips do-not-touch cells, has joined
# their supplies
proc keep_delay_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk(delay|leaf|skew)_} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

lift_marks

# Leaves whose clock-pin slew at SS exceeds 60 ps are split first
# (flow/clock_balance.tcl), in a round of their own, so that the clock
# round measures them routed and extracted. In run 008 the one leaf over
# the limit read 69.8 ps here and 64.5 ps at TT at sign-off, against 60.
start_round
split_slow_leaves 60.0
if {[finish_round leaves]} {
  set last_odb [stage_path 10_eco_leaves.odb]
}

# The target is the latest register. On the routed tree of run 008's first
# clone, the latest leaves were free registers at the end of a long wire, whose delay does not shrink at the fast corner as the cells'
# does: the link 3 return port registers lay 48 ps after the mean at SS and
# 59 ps at FF. Brought up to the 90th percentile, the rest would have left
# them 57 ps after the mean at FF; brought up to the latest, 38 ps (an
# estimate that adds the buffers' measured delay, 28.4 ps at SS and 15.6 ps
# at FF, to the routed arrivals). Routed again and extracted, run 008 came
# out at 48.3 ps, 1.3 ps over the window.
start_round
balance_routed clk slow 0.0 BUFx2_ASAP7_75t_L
restore_marks
if {[finish_round clock]} {
  set last_odb [stage_path 10_eco_clock.odb]
}
keep_delay_buffers
report_state "routed, after the clock round"
report_port_skew $port_registers "routed, after the clock round"

# A second clock round at FF, which brought the other leaves up toward the
# link 3 return port registers at the end of the free registers' long wire,
# was tried on run 008's routed database (run 009) and taken out: it put the
# port registers within -9.1/+35.8 ps of the mean at FF, but left setup
# misses of up to 54 ps, and the data round that repaired them could not be
# routed clean (65 shorts on M2 and M3 around a crossbar register's scan
# input). The cause, the long wire, belongs to the clock tree stage.

# ------------------------------------------------------------------------------
# Constraints on the routed tree
# ------------------------------------------------------------------------------

# at_mean_arrival picks one pin for all the corners loaded, and with both it
# lies between the SS and FF means. Sign-off picks it at SS alone on the
# final tree, so a slow-corner session resolves the SDC on the clock round's
# database (flow/standalone_sdc.tcl), and its port delays replace these.
proc read_routed_constraints {odb} {
  set sdc [stage_path eco_func_slow.sdc]
  file delete $sdc
  exec env CORNERS=slow SDC_MODE=func SDC_SOURCE=$::env(SDC_FILE) SDC_DB=$odb \
    SDC_SPEF=[file rootname $odb].spef SDC_TREE=1 SDC_OUT=$sdc \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::standalone_sdc_script >& [stage_path eco_func_slow_sdc.log]
  if {![file exists $sdc]} {
    utl::error FLW 115 "no slow-corner SDC was written for [file tail $odb]"
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_constraints $sdc
  read_routed_parasitics [file rootname $odb].spef

  set channel [open $sdc]
  set found [regexp {\-clock clk -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> pin]
  close $channel
  if {!$found} {
    utl::error FLW 99 "no reference pin of clk in [file tail $sdc]"
  }
  return [get_pins $pin]
}
set standalone_sdc_script [file join [file dirname [info script]] standalone_sdc.tcl]
set reference_pin [read_routed_constraints $last_odb]

# ------------------------------------------------------------------------------
# Data rounds
# ------------------------------------------------------------------------------

# Electrical first, then setup, then hold, whose buffers the setup repair
# would otherwise resize again. The margins cover the nets that a round
# changes, which are estimated until they are routed again (run 008: -1.8 ps
# after one round at 6 ps), so the round repeats while a violation remains.
proc reference_offset {clock pin corner} {
  sta::worst_slack_cmd max
  set arrival [pin_arrival $pin $clock $corner]
  if {$arrival eq ""} {
    utl::error FLW 109 "no arrival of $clock at $corner on the reference pin [get_full_name $pin]"
  }
  set mean [expr {[mean_clock_arrival $clock $corner]}]
  set offset [expr {abs($arrival - $mean)}]
  utl::info FLW 98 [format "%s reference pin %s at %s: %.1f ps against the mean %.1f ps, %.1f ps apart" \
    $clock [get_full_name $pin] $corner $arrival $mean $offset]
  return $offset
}

# At FF sign-off counts from a pin of its own, so the slow pin's distance
# from the FF mean is added to the hold margin and goal
set slow_offset [reference_offset clk $reference_pin slow]
set fast_offset [reference_offset clk $reference_pin fast]
set setup_margin [expr {10.0 + $slow_offset}]
set setup_goal [expr {$slow_offset * 1e-12}]
set hold_margin [expr {5.0 + $fast_offset}]
set hold_goal [expr {$fast_offset * 1e-12}]
utl::info FLW 113 [format "data rounds: setup margin %.1f ps, repeated until setup reaches %.1f ps" \
  $setup_margin [expr {$setup_goal * 1e12}]]

# ------------------------------------------------------------------------------
# Hold buffer round
# ------------------------------------------------------------------------------

# Hold buffers that the clock round made needless come out in a round of
# their own (flow/hold_buffers.tcl), so that the data rounds start from
# routed and extracted nets. A buffer stays where the hold slack of a pin
# that it drove would fall under the data rounds' hold margin plus 5 ps.
start_round
remove_needless_hold_buffers $setup_margin [expr {$hold_margin + 5.0}]
if {[finish_round unbuffer]} {
  set last_odb [stage_path 10_eco_unbuffer.odb]
}
report_state "routed, after the hold buffer round"

# ------------------------------------------------------------------------------
# Skew round
# ------------------------------------------------------------------------------

# The clock round delays whole leaves, in whole buffers, toward the latest
# register, so a register can stay early within its leaf. On run 022's
# routed database, after the hold buffer round, the worst endpoint was the
# port register u_tracker/spine_open, clocked at 340.0 ps at SS against a
# mean of 353.9 ps, with 572.5 ps of setup slack on the paths that it
# launches. Registers that end a path under the setup margin get delay
# buffers of their own here (flow/useful_skew.tcl), up to two each, a
# buffer counted at the clock round's delay unit at SS for setup and at FF
# for hold, and a port register kept 7 ps inside the window.
start_round
useful_skew $setup_margin [expr {$hold_margin + 5.0}] \
  [delay_unit clk slow 28.8] [delay_unit clk fast 15.6] \
  [expr {$::port_skew_window - 7.0}] 2 BUFx2_ASAP7_75t_L $port_registers
if {[finish_round skew]} {
  set last_odb [stage_path 10_eco_skew.odb]
}
keep_delay_buffers
report_state "routed, after the skew round"
report_port_skew $port_registers "routed, after the skew round"

# On run 008's routed database (with the leaf and clock rounds of this
# script) the second data round ended at -17.4 ps, and the third stopped in
# repair_design with RSZ-0074 (a net whose global route reached one of its
# four pins), before it had changed a cell. Electrical repair therefore runs
# in the first round alone, and a round that stops with an error ends the
# data rounds with the database of the round before it. The rounds are held
# to two. On run 020's routed database with the hold buffer round (run
# 021), a third round stopped the stage with a segmentation fault in the
# repair's buffer removal move, and data rounds that estimated their
# changed nets from the placement stopped in the second round's global
# route with GRT-0116 (congestion).
set data_round 0
set data_rounds 2
while 1 {
  incr data_round
  start_round
  set failed [catch {
    if {$data_round == 1} {
      repair_design -slew_margin 5 -cap_margin 5
    }
    repair_timing -setup -setup_margin $setup_margin -max_passes 10 -skip_vt_swap
    repair_timing -hold -hold_margin $hold_margin -skip_vt_swap
  } message]
  if {$failed} {
    utl::warn FLW 114 "data round $data_round stopped: $message; the database of the round before it is kept ([file tail $last_odb]), and the reports below show this session's state"
    catch {global_route -end_incremental}
    break
  }
  if {![finish_round data$data_round]} break
  set last_odb [stage_path 10_eco_data$data_round.odb]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 96 [format "after data round %d: setup %.1f ps, hold %.1f ps" \
    $data_round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {($setup >= $setup_goal && $hold >= $hold_goal) || $data_round >= $data_rounds} break
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

file copy -force $last_odb [stage_path 10_eco.odb]

report_state "routed, after the repair"
reference_offset clk $reference_pin slow
reference_offset clk $reference_pin fast
report_port_skew $port_registers "routed, after the repair"

set report [stage_path eco_timing.rpt]
set timing_basis "propagated clocks, extracted parasitics after the repair"
source [file join [file dirname [info script]] timing_report.tcl]

report_clock_skew -setup -digits 1 > [stage_path eco_clock.rpt]
report_clock_skew -hold -digits 1 >> [stage_path eco_clock.rpt]
report_clock_latency -digits 1 >> [stage_path eco_clock.rpt]
