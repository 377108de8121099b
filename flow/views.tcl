# ==============================================================================
# views.tcl               SPEF and timing model figures for one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message ODB 383

# A session holds one corner. With both loaded, the fast model took the slow
# clock-to-output, which hides hold at the top level.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 80 "views are written one corner a session, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)
set views [stage_path views]
file mkdir $views

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the SDC without set_driving_cell. The
# driving cells are put back for the block's own figures.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set sdc_copy [stage_path model_$corner.sdc]
set driving_cells {}
set channel [open $sdc_copy w]
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    lappend driving_cells $line
  } else {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
load_stage [stage_path final.odb] $sdc_copy

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one model (index 0, nominal RC) and no
# minimum or maximum RC corner. Each corner's SPEF is therefore this nominal
# extraction under the corner's name, and the slow and fast files carry the
# same RC; only the cells differ between the corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views pfe_$corner.spef]
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside and writes the late
# clock-to-output alone, which the chip would also take as the early one.
# Its model is kept in the stage folder, and flow/timing_model.py writes the
# corner's late and early models from it and from the block figures below.
write_timing_model -library_name pfe_$corner -cell_name pfe [stage_path model_$corner.lib]

# ------------------------------------------------------------------------------
# Block figures
# ------------------------------------------------------------------------------

# Measured under the whole SDC (derates, driving cells and loads) for every
# port, each edge of the data at the port, and each clock.
foreach line $driving_cells {
  eval $line
}

# Every figure is taken from the clock edge ahead of the clock port's
# driver. The clock's earliest and latest arrival at the loads of the clock
# port go with them, and flow/timing_model.py moves the setup checks and the
# early clock-to-output by the latest one.
set clock_pins {}
set references {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_pins $name $port
  set earliest ""
  set latest ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  dict set references [list $port - reference early] $earliest
  dict set references [list $port - reference late] $latest
}

proc ps {time} {
  sta::time_sta_ui $time
}

# Check: the data path from the port less the clock path, plus the
# register's own setup or hold time
set figures {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    foreach {kind delay} {setup max hold min} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {![$path_end is_check] && ![$path_end is_path_delay]} continue
          set start [get_property [lindex [get_property $path_end points] 0] arrival]
          set data [expr {[ps [$path_end data_arrival_time]] - $start}]
          set margin [ps [$path_end margin]]
          if {$kind eq "setup" && [$path_end is_path_delay]} {
            # A set_max_delay may ignore the clock latency, so none is taken off
            set value [expr {$data + $margin}]
          } elseif {$kind eq "setup"} {
            set value [expr {$data - [ps [$path_end target_clk_delay]] + $margin}]
          } else {
            set value [expr {[ps [$path_end target_clk_delay]] - $data + $margin}]
          }
          set key [list $name [dict get $clock_pins $clock_name] $kind $edge]
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
    }
  }
}

# Clock-to-output: latest and earliest arrival at the port, with the SDC's load
set loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach {kind delay} {late max early min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq ""} continue
        set value [get_property [lindex [get_property $path_end points] end] arrival]
        set key [list $name [dict get $clock_pins [get_full_name $clock]] $kind $edge]
        if {![dict exists $figures $key]} {
          dict set figures $key $value
        } elseif {$kind eq "late"} {
          dict set figures $key [expr {max($value, [dict get $figures $key])}]
        } else {
          dict set figures $key [expr {min($value, [dict get $figures $key])}]
        }
      }
    }
  }
}

# Written to a temporary name, so that a session that stops leaves no
# figures that make would take as done
set table [stage_path model_$corner.tsv]
set channel [open $table.partial w]
puts $channel "# port\tclock pin\tfigure\tedge\tps (load: fF)"
dict for {name load} $loads {
  puts $channel [join [list $name - load - [format %.3f $load]] \t]
}
dict for {key value} [dict merge $references $figures] {
  puts $channel [join [concat $key [format %.3f $value]] \t]
}
close $channel
file rename -force $table.partial $table
utl::info FLW 81 "[dict size $figures] block figures at $corner written to $table"
