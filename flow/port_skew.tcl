# ==============================================================================
# port_skew.tcl           Clock arrival of the port registers
# ==============================================================================
#
# Sign-off holds every register on a port path within 5% of the period
# (47.05 ps) of the mean clock arrival of all the clock's registers, at each
# corner: the point that the port delays count from. In run 006 a leaf
# buffer at the die edge, fed by a long wire, clocked the link 0 return port
# registers 49 ps after the mean, and in run 007 the free registers, most of
# the port registers among them, arrived 34 ps after it on average. These
# procedures find the port registers and report their spread, measured as
# sign-off measures it.
#
# A step that moved the clock pin of a port register far from the mean to a
# nearby leaf net was tried in the clock tree stage and taken out: on the
# clock-gating version's tree it moved 151 clock pins, took the placement
# estimate's spread from -38.2/+29.9 ps to -34.3/+43.3 ps about the mean,
# and left 30 ps of setup and 47 ps of hold at FF to miss on the link 0
# ingress port registers, because the load that the moves added to the chosen
# leaf nets was not in its estimate.

# The window about the mean, 5% of the 941 ps period
set ::port_skew_window 47.05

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

# Clock arrival at a pin at CORNER, in ps, measured as sign-off measures it:
# the mean of the early and the late rising arrival, which takes out the
# timing derates
proc clock_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set clock [lindex [dict keys $found] 0]
  if {$clock eq "" || ![dict exists $found $clock $corner]} {
    utl::error FLW 72 "no clock arrival at $pin at $corner"
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# The port registers' clock arrivals about the mean arrival of all the
# clock's registers, at each corner. Returns the worst distance over the
# corners.
proc report_port_skew {registers label} {
  if {[dict size $registers] == 0} {
    utl::error FLW 70 "no port registers found"
  }
  sta::worst_slack_cmd max
  set worst_all 0.0
  foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {cell pin} $registers {
      dict set arrivals $cell [clock_arrival $pin $corner]
    }
    # The mean is over every register of the clock, the point that the
    # port delays count from (at_mean_arrival in the SDC)
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_cell ""
    set earliest 0.0
    set latest 0.0
    set over 0
    dict for {cell arrival} $arrivals {
      set offset [expr {$arrival - $mean}]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
      if {abs($offset) > $::port_skew_window} {
        incr over
      }
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set worst_cell $cell
      }
    }
    set worst_all [expr {max($worst_all, $worst)}]
    utl::info FLW 71 [format "%s, %s: %d port registers about the clock's mean arrival of %.1f ps, from %.1f to +%.1f ps, %d over %.2f ps, worst at %s" \
                        $label $corner [dict size $arrivals] $mean $earliest $latest $over $::port_skew_window $worst_cell]
  }
  return $worst_all
}
