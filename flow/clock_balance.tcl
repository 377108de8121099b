# ==============================================================================
# clock_balance.tcl       Clock gates at their registers, and leaf balancing
# ==============================================================================
#
# The core clock reaches 45 clock gates and about 620 free registers. The
# tree builder gives each gate's registers a tree of their own, rooted at the
# gate, and balances the gates against the free registers only coarsely. In
# run 007 the mean arrival of a gate's registers ranged from 310 to 376 ps at
# SS, the free registers from 256 to 392 ps, and the whole tree's skew was
# 101 ps; 175 of the 463 port registers lay over the 47 ps window about
# their mean. Two steps shape the tree here:
#
# - Before the tree, each clock gate stands at the centre of its registers,
#   so that its tree starts where its registers are rather than beside its
#   enable logic, up to 62 um away in run 007.
# - After the tree, every leaf net whose registers arrive early gets a chain
#   of delay buffers ahead of it, placed as high in the tree as all the
#   leaves below allow, until the leaves meet one target: the arrival that
#   only a tenth of the registers exceed. Arrivals are measured as sign-off
#   measures them: the mean of the early and late arrival at each clock pin,
#   at the slow corner, here with placement parasitics.

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Moves each clock gate to the centre of the registers on its output. Macro
# clock pins are left out, since they are joined to the tree afterwards.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} continue
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 100 "clock gate [$inst getName] drives no register"
    }
    lassign [$inst getLocation] x y
    set new_x [expr {round($sum_x / $count)}]
    set new_y [expr {round($sum_y / $count)}]
    set total [expr {$total + abs($new_x - $x) + abs($new_y - $y)}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 101 [format "%d clock gates moved to the centre of their registers, %.1f um on average" \
    $moved [expr {$total / max($moved, 1) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------------------

# The cell that drives NET, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Mean of the early and late rising arrival at a clock pin at CORNER, in ps,
# or "" where the clock does not reach it
proc pin_arrival {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# Register clock pins of CLOCK: {odb iterm, arrival in ps} at CORNER
proc register_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals [list $iterm $arrival]
    }
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------------

# Inserts COUNT buffers of MASTER ahead of the tree cell INST, at its place
proc insert_delay {inst count master index_var} {
  upvar $index_var index
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 105 "no cell $master"
  }
  set input [tree_input $inst]
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst clkdelay_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master clkdelay_$index]
    set net [odb::dbNet_create $block clknet_delay_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
    incr index
  }
  $input disconnect
  $input connect $feed
}

# Mean delay of the delay buffers already in the tree at CORNER, in ps, or
# DEFAULT where there are none
proc delay_unit {clock corner default} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdelay_* [$inst getName]]} continue
    set input [pin_arrival [get_pins [$inst getName]/A] $clock $corner]
    set output [pin_arrival [get_pins [$inst getName]/Y] $clock $corner]
    if {$input eq "" || $output eq ""} continue
    set total [expr {$total + $output - $input}]
    incr count
  }
  if {$count == 0} {
    return $default
  }
  return [expr {$total / $count}]
}

# The arrival at CORNER that FRACTION of the registers of CLOCK exceed
proc balance_target {clock corner fraction} {
  set sorted [lsort -real [lmap entry [register_arrivals $clock $corner] {lindex $entry 1}]]
  if {[llength $sorted] == 0} {
    utl::error FLW 102 "no register arrival of $clock found at $corner"
  }
  return [lindex $sorted [expr {int((1.0 - $fraction) * ([llength $sorted] - 1))}]]
}

# One pass: measures the register arrivals of CLOCK at CORNER and inserts
# whole buffers of UNIT ps each where the leaves below a tree cell all lie
# earlier than TARGET. Returns the number of buffers inserted.
proc balance_pass {clock corner target unit master index_var} {
  upvar $index_var index
  set arrivals [register_arrivals $clock $corner]
  set sorted [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  # Mean arrival of each leaf net's registers, and each tree cell's parent
  set leaf_sum {}
  set leaf_count {}
  foreach entry $arrivals {
    lassign $entry iterm arrival
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    dict incr leaf_count $driver
    dict set leaf_sum $driver [expr {[dict exists $leaf_sum $driver] ? [dict get $leaf_sum $driver] + $arrival : $arrival}]
  }
  set parent {}
  set slack {}
  dict for {leaf count} $leaf_count {
    set room [expr {max(0.0, $target - [dict get $leaf_sum $leaf] / $count)}]
    # The room of a cell is the least room of the leaves below it
    set node $leaf
    while {$node ne ""} {
      if {[dict exists $slack $node]} {
        dict set slack $node [expr {min([dict get $slack $node], $room)}]
      } else {
        dict set slack $node $room
      }
      if {![dict exists $parent $node]} {
        set input [tree_input $node]
        set up ""
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set up [net_driver [$input getNet]]
        }
        dict set parent $node $up
      }
      set node [dict get $parent $node]
    }
  }

  # From the root down, each cell takes what its leaves allow beyond what the
  # cells above it took. Cells are ordered by their depth.
  set ordered {}
  dict for {node up} $parent {
    set level 0
    set walk $up
    while {$walk ne ""} {
      incr level
      set walk [dict get $parent $walk]
    }
    lappend ordered [list $level $node]
  }
  set taken {}
  set inserted 0
  foreach entry [lsort -integer -index 0 $ordered] {
    set node [lindex $entry 1]
    set up [dict get $parent $node]
    set above [expr {$up eq "" ? 0.0 : [dict get $taken $up]}]
    set count [expr {int(floor(([dict get $slack $node] - $above) / $unit))}]
    if {$count > 0} {
      insert_delay $node $count $master index
      incr inserted $count
    }
    dict set taken $node [expr {$above + max($count, 0) * $unit}]
  }

  set early 0
  foreach value $sorted {
    if {$value < $target - $unit} {
      incr early
    }
  }
  utl::info FLW 103 [format "%s at %s: %d registers from %.1f to %.1f ps, target %.1f ps, %d more than %.0f ps early; %d buffers inserted" \
    $clock $corner [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $early $unit $inserted]
  return $inserted
}

# Balancing with placement parasitics, in the clock tree stage. The target
# is set once, from the tree as built. The first pass counts a buffer as 50
# ps, more than any buffer gives at the slow corner, so that it stops short
# of the target (a first trial that counted 20 ps overshot by up to 40 ps);
# later passes count what the inserted buffers give.
proc balance_clock {clock corner fraction master} {
  set index 0
  estimate_parasitics -placement
  set target [balance_target $clock $corner $fraction]
  set unit 50.0
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[balance_pass $clock $corner $target $unit $master index] == 0} break
    estimate_parasitics -placement
    set unit [delay_unit $clock $corner 50.0]
  }
  set sorted [lsort -real [lmap entry [register_arrivals $clock $corner] {lindex $entry 1}]]
  utl::info FLW 104 [format "%s at %s after balancing: %d delay buffers of %.1f ps, registers from %.1f to %.1f ps, target %.1f ps" \
    $clock $corner $index $unit [lindex $sorted 0] [lindex $sorted end] $target]
  return $index
}

# Balancing with the extracted parasitics of the routed tree, in the repair
# stage. One pass, since a net that gains a buffer loses its extracted
# parasitics until it is routed and extracted again; the delay buffers from
# the clock tree stage give the unit.
proc balance_routed {clock corner fraction master} {
  set index 0
  set target [balance_target $clock $corner $fraction]
  set unit [delay_unit $clock $corner 50.0]
  set inserted [balance_pass $clock $corner $target $unit $master index]
  utl::info FLW 106 [format "%s at %s, routed: %d delay buffers of %.1f ps inserted toward a target of %.1f ps" \
    $clock $corner $inserted $unit $target]
  return $inserted
}
