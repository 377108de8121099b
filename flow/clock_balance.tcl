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

# ------------------------------------------------------------------------------
# Repeaters on long tree nets
# ------------------------------------------------------------------------------

# In run 008 a net two levels below the root of the free registers' tree ran
# from its buffer 58 um down to the south edge and then along it, 64 fF
# over seven leaf buffers up to 128 um away. The routed wire took 84 ps at
# FF to its farthest leaf, the link 3 return port registers, with a 251 ps
# slew there. A wire's delay does not shrink at the fast corner as a
# buffer's does, so that leaf, balanced at SS, arrived 48 ps after the mean
# at FF. Each tree net whose sinks lie farther than RADIUS um from its
# driver is split here: sinks that lie far and close together get a
# repeater of MASTER at their centre, and a wire to one far sink or
# repeater that is longer than SPAN um gets repeaters along it. Nets to the
# SRAM clock pins are left as they are. Returns the number of repeaters.

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A repeater of MASTER centred at POINT, driving the iterms LOADS from the
# net FEED; returns the repeater
proc add_repeater {feed loads point master index_var} {
  upvar $index_var index
  set block [ord::get_db_block]
  while {[$block findInst clkrep_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkrep_$index]
  set net [odb::dbNet_create $block clknet_rep_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
  $buffer setPlacementStatus PLACED
  incr index
  return $buffer
}

proc repeat_long_nets {radius span master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($radius * $dbu)}]
  set span [expr {round($span * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 107 "no cell $master_name"
  }

  # The tree nets as built: driven by a buffer or a clock gate
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match clknet_macro_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master] || [string match ICG* $driver_master]} {
      lappend nets $net
    }
  }

  set index 0
  set split 0
  foreach net $nets {
    set origin [inst_centre [net_driver $net]]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set point [inst_centre [$iterm getInst]]
      if {[manhattan $origin $point] > $radius} {
        lappend far [list $iterm $point]
      }
    }
    if {![llength $far]} continue
    incr split

    while {[llength $far]} {
      # The farthest sink left, and the far sinks within RADIUS of it, less
      # those that would lie farther than RADIUS from the group's centre
      set seed [lindex [lsort -integer -decreasing -index 0 [lmap entry $far {
        list [manhattan $origin [lindex $entry 1]] $entry}]] 0 1]
      set members {}
      set rest {}
      foreach entry $far {
        if {[manhattan [lindex $seed 1] [lindex $entry 1]] <= $radius} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      while 1 {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
          set sum_x [expr {$sum_x + [lindex $entry 1 0]}]
          set sum_y [expr {$sum_y + [lindex $entry 1 1]}]
        }
        set centre [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
        set worst ""
        set worst_distance 0
        foreach entry $members {
          set distance [manhattan [lindex $seed 1] [lindex $entry 1]]
          if {[manhattan $centre [lindex $entry 1]] > $radius && ($worst eq "" || $distance > $worst_distance)} {
            set worst $entry
            set worst_distance $distance
          }
        }
        if {$worst eq ""} break
        set members [lsearch -all -inline -not -exact $members $worst]
        lappend rest $worst
      }
      set far $rest

      # The group's head: a repeater at its centre, or the one sink
      if {[llength $members] > 1} {
        set head [add_repeater $net [lmap entry $members {lindex $entry 0}] $centre $master index]
        set head_iterm [$head findITerm A]
        set head_point $centre
      } else {
        lassign [lindex $members 0] head_iterm head_point
      }

      # Repeaters along a wire longer than SPAN, from the head back to the
      # driver, evenly spaced
      set length [manhattan $origin $head_point]
      set pieces [expr {int(ceil(double($length) / $span))}]
      for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
        set fraction [expr {double($piece) / $pieces}]
        set point [list \
          [expr {round([lindex $origin 0] + $fraction * ([lindex $head_point 0] - [lindex $origin 0]))}] \
          [expr {round([lindex $origin 1] + $fraction * ([lindex $head_point 1] - [lindex $origin 1]))}]]
        set repeater [add_repeater $net [list $head_iterm] $point $master index]
        set head_iterm [$repeater findITerm A]
      }
    }
  }
  utl::info FLW 108 [format "%d clock nets with sinks beyond %.0f um split by %d repeaters (%s)" \
    $split [expr {double($radius) / $dbu}] $index $master_name]
  return $index
}

# ------------------------------------------------------------------------------
# Slow leaves on the routed tree
# ------------------------------------------------------------------------------

# Sign-off holds the slew at every register's clock pin to 60 ps at the
# typical corner. In run 008 one leaf of the tracker's spine gate, ten
# registers and a dummy load 40 um across beside the context SRAM, was
# routed over 94 um, 57 of them on M2 and M3, since the global router keeps
# only clock nets without register loads on M4 and above; it read 69.8 ps at
# SS with extracted parasitics and 64.5 ps at TT at sign-off, while the
# placement and global route estimates of the same net stayed under 50 ps.
# Each leaf net whose registers' clock-pin slew at the slow corner exceeds
# LIMIT ps is therefore split on the routed database: its driver is cloned
# at the same level of the tree, and the clone, at the centre of the half of
# the sinks farther from the driver along the net's longer side, drives
# that half. The arrival stays at the same level, and each half carries
# about half the wire. The old net loses its wires, to be routed again.
# Returns the number of leaves split.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list $net $slew]
    }
  }

  set split 0
  set index 0
  dict for {name entry} $worst {
    lassign $entry net slew
    if {$slew <= $limit} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 110 [format "%s: clock-pin slew %.1f ps at the slow corner, but its driver is no buffer and is left" $name $slew]
      continue
    }
    set origin [inst_centre $driver]
    set sinks {}
    set x_values {}
    set y_values {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set point [inst_centre [$iterm getInst]]
      lappend sinks [list $iterm $point]
      lappend x_values [lindex $point 0]
      lappend y_values [lindex $point 1]
    }
    if {[llength $sinks] < 2} continue
    set x_values [lsort -integer $x_values]
    set y_values [lsort -integer $y_values]
    set axis [expr {[lindex $x_values end] - [lindex $x_values 0] >= [lindex $y_values end] - [lindex $y_values 0] ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The half whose centre lies farther from the driver moves to the clone
    set centres {}
    foreach group [list $low $high] {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1 1]}]
      }
      lappend centres [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    }
    if {[manhattan $origin [lindex $centres 0]] > [manhattan $origin [lindex $centres 1]]} {
      set moved $low
      set centre [lindex $centres 0]
    } else {
      set moved $high
      set centre [lindex $centres 1]
    }

    while {[$block findInst clkleaf_$index] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block [$driver getMaster] clkleaf_$index]
    set clone_net [odb::dbNet_create $block clknet_leaf_clone_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach item $moved {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set width [[$clone getMaster] getWidth]
    set height [[$clone getMaster] getHeight]
    $clone setLocation [expr {[lindex $centre 0] - $width / 2}] [expr {[lindex $centre 1] - $height / 2}]
    $clone setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 111 [format "%s: clock-pin slew %.1f ps at the slow corner; %d of its %d sinks moved to %s" \
      $name $slew [llength $moved] [llength $sinks] [$clone getName]]
    incr split
    incr index
  }
  utl::info FLW 112 [format "%d leaf nets over %.1f ps of clock-pin slew at the slow corner split" $split $limit]
  return $split
}
