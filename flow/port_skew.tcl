# ==============================================================================
# port_skew.tcl           Clock arrival of the port registers
# ==============================================================================
#
# Sign-off holds every register on a port path within 5% of the period
# (47 ps) of their mean clock arrival, at each corner. The tree builder
# balances all sinks together, and in run 006 a leaf buffer at the die edge,
# fed by a long wire, clocked the link 0 return port registers 49 ps after
# the mean. These procedures measure the port registers and move the clock
# pin of one that is far from the mean to a nearby leaf net of the same tree
# whose arrival is closer to it.

# Registers of the clock CLOCK that start or end a path at a port. Clock
# ports and ports held by case analysis are left out.
proc port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set block [ord::get_db_block]
  set registers {}
  foreach pin $pins {
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$clock_pin eq ""} continue
    set clocks [get_property [get_pins $clock_pin] clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} continue
    dict set registers [$inst getName] $clock_pin
  }
  return $registers
}

# Latest rising clock arrival at a pin, in ps
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean and worst distance from it of the port registers' clock arrivals
proc report_port_skew {registers label} {
  set total 0.0
  set count 0
  dict for {cell pin} $registers {
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 70 "no port registers found"
  }
  set mean [expr {$total / $count}]
  set worst 0.0
  set worst_cell ""
  set earliest 0.0
  set latest 0.0
  dict for {cell pin} $registers {
    set offset [expr {[clock_arrival $pin] - $mean}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_cell $cell
    }
  }
  utl::info FLW 71 [format "%s: %d port registers, mean arrival %.1f ps, from %.1f to +%.1f ps about it, worst at %s" \
                      $label $count $mean $earliest $latest $worst_cell]
  return $mean
}

# Moves the clock pin of each port register more than LATE ps after the mean,
# or more than EARLY ps before it, to another leaf net of the same clock root (the clock port or a clock
# gate's output, from ROOTS) within RADIUS um, whose driver output arrival
# plus the register's own leaf delay lands nearest the mean. A move must gain
# at least 5 ps.
proc balance_port_registers {registers roots late early radius} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mean [report_port_skew $registers "before the port register moves"]

  # Driver output arrival and location of each leaf net, by root
  set leaves {}
  set root_of {}
  foreach root $roots {
    foreach net [lindex [clock_subtree $root] 1] {
      # The SRAM clock nets from the clock tree stage are left alone
      if {[string match clknet_macro_* [$net getName]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set arrival [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$inst getLocation] x y
        dict lappend leaves $root [list $net $arrival $x $y]
        dict set root_of $net [list $root $arrival]
      }
    }
  }

  set moved 0
  dict for {cell pin} $registers {
    set arrival [clock_arrival $pin]
    if {$arrival - $mean <= $late && $mean - $arrival <= $early} continue
    set inst [$block findInst $cell]
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    set current [$iterm getNet]
    if {![dict exists $root_of $current]} continue
    lassign [dict get $root_of $current] root current_driver_arrival
    set own_delay [expr {$arrival - $current_driver_arrival}]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [expr {abs($arrival - $mean) - 5.0}]
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net driver_arrival leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius * $units} continue
      set distance [expr {abs($driver_arrival + $own_delay - $mean)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    # The tree's nets are kept from repair; the mark is lifted for the move
    set current_kept [$current isDoNotTouch]
    set best_kept [$best isDoNotTouch]
    $current setDoNotTouch 0
    $best setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $current setDoNotTouch $current_kept
    $best setDoNotTouch $best_kept
    incr moved
    utl::info FLW 72 [format "%s moved from %s to %s (%.1f ps from the mean, about %.1f after)" \
                        $cell [$current getName] [$best getName] [expr {$arrival - $mean}] $best_distance]
  }
  return $moved
}
