# ==============================================================================
# port_skew.tcl           Clock arrival of the port registers
# ==============================================================================
#
# Sign-off holds every register on a port path within 5% of the period
# (47 ps) of their mean clock arrival, at each corner. The tree builder
# balances all sinks together, and in run 006 a leaf buffer at the die edge,
# fed by a long wire, clocked the link 0 return port registers 49 ps after
# the mean. These procedures find the port registers and report their spread.
#
# A step that moved the clock pin of a port register far from the mean to a
# nearby leaf net was tried in the clock tree stage and taken out: on the
# clock-gating version's tree it moved 151 clock pins, took the placement
# estimate's spread from -38.2/+29.9 ps to -34.3/+43.3 ps about the mean,
# and left 30 ps of setup and 47 ps of hold at FF to miss on the link 0
# ingress port registers, because the load that the moves added to the chosen
# leaf nets was not in its estimate.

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
