# ==============================================================================
# clock_insertion.tcl     Clock arrival at the block's sinks, one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message ODB 383

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 120 "clock insertion is measured one corner a session, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The functional SDC as committed: propagated clocks, its derates and the
# BUFx4 that it puts on each clock port
set ::clock_tree_built 1
load_stage [stage_path final.odb]
read_spef [file join [stage_path views] pfe_$corner.spef]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![string match fake* $master]} {
    dict lappend sinks registers $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict lappend sinks gates $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*" *]] {
  if {[sta::is_clock $pin]} {
    dict lappend sinks srams $pin
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each sink's own figure is the mean of its early and late arrival, as
# sign-off takes it for the port registers' spread. Earliest and latest are
# the early and late extremes.
set table [stage_path clock_insertion_$corner.tsv]
set channel [open $table.partial w]
puts $channel "# clock\tsinks\tcount\tearliest_ps\tmean_ps\tlatest_ps"
foreach clock {clk pclk} {
  dict for {kind pins} $sinks {
    set earliest ""
    set latest ""
    set total 0.0
    set count 0
    foreach pin $pins {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
    if {$count == 0} continue
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" \
                     $clock $kind $count $earliest [expr {$total / $count}] $latest]
  }
}
close $channel
file rename -force $table.partial $table
utl::info FLW 121 "clock insertion at $corner written to $table"
