# ==============================================================================
# utilization_probe.tcl   Cell area of the synthesized netlist after a
#                         floorplan-stage buffer repair
# ==============================================================================
#
# Measures the starting utilization that two stock floorplan-stage repairs
# would give, against the floorplan stage's free rows. It is a probe for
# the attempts of release 1.3's run record on the starting utilization,
# not a stage: make and CI do not run it, and no database is written.
#
#   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow/orfs NUM_CORES=1 \
#     DONT_USE_CELLS="<the list of flow/flow.mk>" \
#     run RUN_SCRIPT=$PWD/flow/utilization_probe.tcl \
#     RUN_LOG_NAME_STEM=utilization_probe PROBE_MODE=<mode> \
#     PROBE_ROW_AREA=<rows in um2, from the floorplan stage's FLW-0015>
#
# PROBE_MODE:
#   unbuffer  the stock floorplan repair of ORFS: repair_timing -setup with
#             the moves unbuffer, sizeup, swap and vt_swap
#   remove    ORFS's REMOVE_ABC_BUFFERS: remove_buffers takes out every
#             buffer that ABC inserted
#   rebuffer  remove_buffers, then repair_design to the library limits
#   gain      remove_buffers, then repair_design -pre_placement with
#             gain-based buffering (PROBE_GAIN), then repair_timing -setup
#   recover   repair_timing -recover_power on PROBE_PERCENT percent of the
#             paths with slack, which sizes cells down where slack allows
#   slack     remove_buffers on the ABC buffers whose output has at least
#             PROBE_SLACK ps of setup slack at SS (no wires), then
#             repair_design and repair_timing -setup

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(RESULTS_DIR)/1_synth.odb
set_dont_use $::env(DONT_USE_CELLS)

proc probe_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  return [format "cells %.1f um2 (%d cells, %d buffers), utilization %.2f%%" \
    $area $cells $buffers [expr {100 * $area / $::env(PROBE_ROW_AREA)}]]
}

proc probe_slack {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, no wires" [worst_slack -max] [total_negative_slack -max]]
}

puts "utilization_probe: before: [probe_area]; [probe_slack]"
switch -- $::env(PROBE_MODE) {
  unbuffer {
    repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"
  }
  remove {
    remove_buffers
  }
  rebuffer {
    remove_buffers
    repair_design
  }
  gain {
    remove_buffers
    repair_design -pre_placement -buffer_gain $::env(PROBE_GAIN)
    puts "utilization_probe: after gain buffering: [probe_area]; [probe_slack]"
    repair_timing -setup -skip_last_gasp
  }
  recover {
    repair_timing -recover_power $::env(PROBE_PERCENT)
  }
  slack {
    # remove_buffers with an empty list strips every buffer, so the list is
    # checked first
    set cells {}
    set kept 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*" *] {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $pin] != 1} {
        utl::error FLW 192 "buffer [get_full_name $cell] has [llength $pin] outputs"
      }
      set slack [get_property $pin slack_max]
      if {$slack eq ""} {
        utl::error FLW 193 "no setup slack at [get_full_name $pin]"
      }
      if {$slack eq "INF" || $slack >= $::env(PROBE_SLACK)} {
        lappend cells $cell
      } else {
        incr kept
      }
    }
    if {[llength $cells] == 0} {
      utl::error FLW 191 "no buffer with $::env(PROBE_SLACK) ps of setup slack"
    }
    set names $cells
    puts "utilization_probe: [llength $names] buffers with at least $::env(PROBE_SLACK) ps, $kept kept"
    remove_buffers {*}$cells
    puts "utilization_probe: after removal: [probe_area]; [probe_slack]"
    repair_design
    puts "utilization_probe: after repair_design: [probe_area]; [probe_slack]"
    repair_timing -setup -skip_last_gasp
  }
  default {
    utl::error FLW 190 "unknown PROBE_MODE $::env(PROBE_MODE)"
  }
}
puts "utilization_probe: after $::env(PROBE_MODE): [probe_area]; [probe_slack]"
