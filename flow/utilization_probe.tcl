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
  default {
    utl::error FLW 190 "unknown PROBE_MODE $::env(PROBE_MODE)"
  }
}
puts "utilization_probe: after $::env(PROBE_MODE): [probe_area]; [probe_slack]"
