# ==============================================================================
# compare_timing.tcl      Port timing of the block or of its model
# ==============================================================================

# Both views read the functional SDC as committed, so that each port sees the
# same driver, load, uncertainty and derates in the block and in the model.

source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message ODB 383

set corner $::env(CORNERS)
set view $::env(VIEW)
set views [stage_path views]
set out_dir [stage_path views_compare]
file mkdir $out_dir

# Sampled ports: link 0, the FLUSH ports, APB and both ends of two chains
set sample_ports {
  link0_record_valid link0_record_data[0] link0_record_ready
  link0_read_valid link0_read_data[0] link0_read_ready
  link0_cpl_valid link0_cpl_data[0] link0_cpl_ready
  flush_req_valid flush_req_data[0] flush_req_ready
  flush_ack_valid flush_ack_data[0] flush_ack_ready
  apb_sel apb_addr[0] apb_wdata[0] apb_rdata[0] apb_ready apb_slverr
  scan_in[0] scan_out[0] scan_in[7] scan_out[7]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}

if {$view eq "flat"} {
  read_db [stage_path final.odb]
  read_spef [file join $views pfe_$corner.spef]
} else {
  # The model's own LEF gives the instance a master. The chip reads the early
  # model for its min paths, so the early clock-to-output comes from it.
  read_liberty -corner $corner [file join $views pfe_$corner.lib]
  read_liberty -corner $corner -min [file join $views pfe_${corner}_early.lib]
  read_lef $::env(TECH_LEF)
  read_lef [file join $views pfe.lef]

  # The wrapper has the netlist's ports and one instance of the model
  set names {}
  set declarations {}
  set connections {}
  set channel [open [stage_path final.v]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $channel
  set wrapper [file join $out_dir wrapper_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module pfe_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  pfe u_pfe ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design pfe_wrapper
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Figures are in the frame of a Liberty arc: times at the block's port against
# the clock edge at its clock port, with the SDC's uncertainty and derates.
# setup: latest input arrival that meets setup, before the capturing edge
# hold: earliest input change that meets hold, after the launching edge
# output: arrival at the output pin after the launching edge, late and early

proc worst_path {direction port delay} {
  set worst ""
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Whether a path passes a macro pin, whose view is typical only
proc through_macro {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match fake* [get_property $cell ref_name]]} {
      return yes
    }
  }
  return no
}

proc port_figures {port} {
  set rows {}
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach {figure delay} {setup max hold min} {
      set path_end [worst_path -from $port $delay]
      if {$path_end eq ""} {
        lappend rows [list $port $figure - - no]
        continue
      }
      set clock [get_property $path_end endpoint_clock]
      set start [lindex [get_property $path_end points] 0]
      set arrival [get_property $start arrival]
      set slack [get_property $path_end slack]
      if {$figure eq "setup"} {
        set value [expr {[get_property $clock period] - ($arrival + $slack)}]
      } else {
        set value [expr {$arrival - $slack}]
      }
      lappend rows [list $port $figure [get_full_name $clock] [format %.1f $value] [through_macro $path_end]]
    }
  } else {
    foreach {figure delay} {output_late max output_early min} {
      set path_end [worst_path -to $port $delay]
      if {$path_end eq ""} {
        lappend rows [list $port $figure - - no]
        continue
      }
      set clock [get_property $path_end startpoint_clock]
      set end [lindex [get_property $path_end points] end]
      set value [get_property $end arrival]
      lappend rows [list $port $figure [get_full_name $clock] [format %.1f $value] [through_macro $path_end]]
    }
  }
  return $rows
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set table [file join $out_dir timing_${view}_$corner.tsv]
set channel [open $table.partial w]
puts $channel "# port\tfigure\tclock\tps\tmacro"
foreach port $sample_ports {
  foreach row [port_figures $port] {
    puts $channel [join $row \t]
  }
}

# Every port arc of the block that starts or ends at a macro pin
if {$view eq "flat"} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_ports {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -path_delay $delay \
                        -group_path_count 10000 -endpoint_path_count 1] {
      lappend macro_ports [get_full_name [get_property $path_end startpoint]]
    }
    foreach path_end [find_timing_paths -from $macros -to [all_outputs] -path_delay $delay \
                        -group_path_count 10000 -endpoint_path_count 1] {
      lappend macro_ports [get_full_name [get_property $path_end endpoint]]
    }
  }
  set macro_ports [lsort -unique $macro_ports]
  puts $channel "# macro_ports\t[llength $macro_ports] ports with an arc that starts or ends at a macro pin\t[join $macro_ports { }]"

  # Clock arrival at the flip-flops, the clock gates and the macros: the
  # insertion delay that the chip's tree sees, early and late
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
  foreach pin [get_pins -of_objects $macros] {
    if {[sta::is_clock $pin]} {
      dict lappend sinks macros $pin
    }
  }
  foreach clock {clk pclk} {
    dict for {kind pins} $sinks {
      set latest ""
      set earliest ""
      set total 0.0
      set count 0
      foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set total [expr {$total + ($late + $early) / 2}]
        incr count
      }
      if {$count == 0} continue
      puts $channel [format "# insertion\t%s\t%d %s\tearliest %.1f\tmean %.1f\tlatest %.1f" \
                       $clock $count $kind $earliest [expr {$total / $count}] $latest]
    }
  }
}
close $channel
file rename -force $table.partial $table
utl::info FLW 90 "$view timing at $corner written to $table"
