# ==============================================================================
# cts.tcl                 Clock tree and post-tree timing repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set_thread_count $::env(NUM_CORES)
load_stage [stage_path 6_placed.odb]
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock network before the tree
# ------------------------------------------------------------------------------

# Buffers below a clock root, and the nets among them that drive registers
# or macros
proc clock_subtree {root_net} {
  set buffers {}
  set leaf_nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* $master]} {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaf_nets $net
    }
  }
  return [list $buffers $leaf_nets]
}

# The ports and every clock gate output
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots [list [$block findNet clk] [$block findNet pclk]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  return $roots
}

# Setup repair in the placement stages split and cloned some gated clock nets
# as if they carried data. Those buffers are taken out so that the tree
# builder sees every gate's registers on one net. remove_buffers refuses the
# ones inside the SRAM wrappers, so the loads are moved by hand.
set removed 0
foreach root [clock_roots] {
  foreach inst [lindex [clock_subtree $root] 0] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]]} {
      utl::error FLW 45 "[$inst getName] drives a port from a clock net"
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
utl::info FLW 40 "$removed buffers removed from clock nets"

foreach root [clock_roots] {
  set left [lindex [clock_subtree $root] 0]
  if {[llength $left]} {
    utl::error FLW 41 "[$root getName] still has [llength $left] buffers ahead of the tree, first [[lindex $left 0] getName]"
  }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate at the centre of its registers (flow/clock_balance.tcl), then
# legalized before the tree is built from it
place_clock_gates
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked SRAMs far
# ahead of their pipeline registers. Their clock pins are taken off before
# the tree and joined to the register tree of the same root afterwards.
set macro_clocks {}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
foreach pin [get_pins -of_objects $macros] {
  if {[sta::is_clock $pin]} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
# 16 summary macros with one clock pin, the context macro with two
if {[llength $macro_clocks] != 18} {
  utl::error FLW 42 "[llength $macro_clocks] SRAM clock pins found, 18 expected"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is above every routing
# layer's, while the tree routes on M4 to M7, so M5's values are used. The
# non-default rule is left off because repair after the tree stops with
# ODB-0445 on nets that carry one.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Each SRAM gets a buffer of its own, fed two levels above the leaf buffer
# nearest its pin. A macro clock pin loads as much as 50 flip-flops, and on a
# leaf net it arrived about 100 ps after its registers. Fed from two levels
# up, it leads them slightly, which also eases the 50 ps hold at its inputs.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach net [lindex [clock_subtree $root] 1] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 43 "[$root getName] has no register leaf for [$iterm getName]"
  }

  set leaf_buffer [$nearest getInst]
  set feed [$nearest getNet]
  foreach level {1 2} {
    set driver ""
    foreach candidate [$feed getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 44 "[$iterm getName] on [$buffer getName] from [$feed getName]"
  incr index
}

# ------------------------------------------------------------------------------
# Repeaters on long tree nets
# ------------------------------------------------------------------------------

# A tree net whose sinks lie more than 45 um from its driver is split, and a
# wire to a single far sink longer than 90 um is repeated
# (flow/clock_balance.tcl)
repeat_long_nets 45 90 BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------------

# Delay buffers ahead of the leaves that arrive early (flow/clock_balance.tcl)
set_propagated_clock [all_clocks]
balance_clock clk slow 0.10 BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Tree protection
# ------------------------------------------------------------------------------

# Setup repair treats gated clock nets as data, and rebuffered and resized
# the tree, so every clock net, buffer and gate is kept from it. global_connect
# skips such cells, so their supplies are joined first.
connect_supplies
set clock_nets 0
foreach root [clock_roots] {
  $root setDoNotTouch 1
  incr clock_nets
  foreach inst [lindex [clock_subtree $root] 0] {
    $inst setDoNotTouch 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      $output setDoNotTouch 1
      incr clock_nets
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 46 "$clock_nets clock nets kept from repair"
suppress_message ODB 383

# The port delays count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set_placement_padding -global -left 0 -right 0
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The spread of the port registers' clock arrival about their mean, which
# sign-off holds within 47 ps (flow/port_skew.tcl)
report_port_skew [port_registers clk] "clock tree, placement parasitics"

report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

repair_timing -setup -setup_margin 0 -max_passes 10

# Hold at both corners, with a margin for the routed parasitics
repair_timing -hold -hold_margin 15

detailed_placement
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [stage_path cts_timing.rpt]
set timing_basis "propagated clocks, placement parasitics"
source [file join [file dirname [info script]] timing_report.tcl]

set clock_report [stage_path cts_clock.rpt]
file delete $clock_report
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}
report_clock_min_period -clocks clk >> $clock_report

write_db [stage_path 7_cts.odb]
