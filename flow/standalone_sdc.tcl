# ==============================================================================
# standalone_sdc.tcl      Standalone block SDC for one mode and one corner
# ==============================================================================

# The project's constraints (constraints/pfe_<mode>.sdc) count every port
# budget from the register clock pin nearest the mean clock arrival, which
# the sign-off command's procedures resolve when the file is read. A chip
# integrator's timer has neither those procedures nor this machine's files.
#
# This session reads the database, the corner's parasitics and the project's
# constraints, in the order in which sign-off reads them, and records every
# constraint command as it is called, with its arguments as resolved: objects
# by their full names, the reference pin that at_mean_arrival chose, the
# numbers that variables held. It then writes them, in the order of the
# source, as one plain SDC file, with the comment lines of the source above
# each command, so that each exception keeps its written reason. The file
# has no source, no procedure and no path.
#
# Environment:
#   CORNERS          one corner (slow or fast)
#   SDC_MODE         func or shift
#   SDC_SOURCE       the project's SDC of that mode
#   SDC_DB           the database (final.odb, or a placed one in CI)
#   SDC_SPEF         the corner's SPEF; or "estimate", which estimates
#                    placement parasitics and writes them to SDC_SPEF_OUT
#   SDC_TREE         1 when the clock tree is built (propagated clocks and
#                    reference pins), 0 before it
#   SDC_OUT          the standalone SDC to write
#   SDC_NETLIST_OUT  optional: a Verilog netlist of the database to write
#   SDC_LIBS_OUT     optional: the Liberty files read (the kit's, with the
#                    sequential ones from flow/icg_liberty.py's copies), one
#                    a line, for the check's timer sessions

source [file join [file dirname [info script]] load.tcl]

suppress_message ODB 383
suppress_message STA 1212

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 120 "a standalone SDC serves one corner, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)
set mode $::env(SDC_MODE)
set source_file [file normalize $::env(SDC_SOURCE)]
set out_file $::env(SDC_OUT)

# Corner names for the file header, as the hand-off views name them
set corner_text [dict get {
  slow "slow corner (SS, 0.63 V, 100 C)"
  fast "fast corner (FF, 0.77 V, 0 C)"
} $corner]

# ------------------------------------------------------------------------------
# Libraries, database and parasitics, read as sign-off reads them
# ------------------------------------------------------------------------------

# The kit's sequential files are read from run-time copies whose clock-gate
# arcs pass the clock with SE held at 1, as in shift mode (flow/icg_liberty.py)
set list_file [stage_path liberty_${mode}_$corner.txt]
exec python3 [file join [file dirname [info script]] icg_liberty.py] --out-dir [stage_path liberty] \
  --list $list_file {*}$::env([string toupper $corner]_LIB_FILES)
set channel [open $list_file]
set libs [split [string trim [read $channel]] \n]
close $channel
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SDC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(SDC_SPEF) eq "estimate"} {
  estimate_parasitics -placement -spef_file $::env(SDC_SPEF_OUT)
} else {
  read_spef $::env(SDC_SPEF)
}

if {[info exists ::env(SDC_NETLIST_OUT)] && $::env(SDC_NETLIST_OUT) ne ""} {
  write_verilog $::env(SDC_NETLIST_OUT)
}
if {[info exists ::env(SDC_LIBS_OUT)] && $::env(SDC_LIBS_OUT) ne ""} {
  set channel [open $::env(SDC_LIBS_OUT) w]
  puts $channel [join $libs \n]
  close $channel
}

# ------------------------------------------------------------------------------
# Recorder
# ------------------------------------------------------------------------------

namespace eval ::standalone {
  variable calls {}
  variable source_file $::source_file

  # Every constraint command that the project's SDC files may call. A line
  # of the source that starts with any other command, other than Tcl's set,
  # if and source, stops the session, so that nothing is left out unseen.
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
    set_case_analysis set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_fanout
    set_max_capacitance set_operating_conditions
  }
  variable tcl_words {set if source \}}
  variable getters {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}
}

# Each command is renamed and replaced by one that records its arguments and
# then calls it unchanged. The call is written without {*}, since OpenSTA
# reads each frame's command as a list to find the SDC line of an exception.
proc ::standalone::wrap {command} {
  rename ::$command ::standalone::real_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    ::standalone::record @COMMAND@ $args
    uplevel 1 [linsert $args 0 ::standalone::real_@COMMAND@]
  }]
}

# The line of the project's SDC that made the call
proc ::standalone::site {} {
  variable source_file
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq $source_file} {
      return [dict get $frame line]
    }
  }
  return ""
}

proc ::standalone::record {command words} {
  variable calls
  set line [site]
  if {$line eq ""} {
    utl::error FLW 121 "$command was called from outside [file tail $::standalone::source_file]"
  }
  lappend calls [list $line $command [lmap word $words { text $word }]]
}

# The kind of an OpenSTA object, or "" for a plain word
proc ::standalone::kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

proc ::standalone::object_name {object} {
  switch [kind $object] {
    Port - Pin - Instance - Net { return [sta::get_full_name $object] }
    Clock { return [sta::get_name $object] }
    LibertyCell { return "[[$object liberty_library] name]/[$object name]" }
    default { utl::error FLW 122 "no SDC getter for an object of kind [kind $object]" }
  }
}

# A word as SDC text: an object list as getters, sorted by name, anything
# else quoted as Tcl would read it back
proc ::standalone::text {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return [list $word]
  }
  foreach element $word {
    if {[kind $element] eq ""} {
      return [list $word]
    }
  }
  set getter [dict create Port get_ports Pin get_pins Clock get_clocks Instance get_cells \
                Net get_nets LibertyCell get_lib_cells]
  set groups {}
  foreach element $word {
    set kind [kind $element]
    if {![dict exists $getter $kind]} {
      utl::error FLW 123 "no SDC getter for an object of kind $kind"
    }
    dict lappend groups [dict get $getter $kind] [object_name $element]
  }
  set parts {}
  dict for {command names} $groups {
    foreach name $names {
      if {[regexp {[\s\{\}\\]} $name]} {
        utl::error FLW 129 "the name '$name' can't be written between braces"
      }
    }
    lappend parts "\[$command \{[join [lsort -dictionary -unique $names] { }]\}\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

# Every statement of the source starts with a known word
proc ::standalone::scan_source {} {
  variable source_file
  variable commands
  variable tcl_words
  variable getters
  set channel [open $source_file]
  set lines [split [read $channel] \n]
  close $channel
  set statement ""
  set number 0
  foreach line $lines {
    incr number
    append statement $line \n
    if {![info complete $statement]} continue
    set text [string trim $statement]
    set statement ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    # An if's body holds statements of its own
    if {[regexp {^if\s} $text]} {
      set body [lindex $text end]
      foreach inner [split $body \n] {
        set inner [string trim $inner]
        if {$inner eq "" || [string index $inner 0] eq "#"} continue
        set word [lindex [split $inner] 0]
        if {$word ni $commands} {
          utl::error FLW 124 "[file tail $source_file] line $number: '$word' is no constraint command that this writer records"
        }
      }
      continue
    }
    set word [lindex [split $text] 0]
    if {$word ni $commands && $word ni $tcl_words} {
      utl::error FLW 124 "[file tail $source_file] line $number: '$word' is no constraint command that this writer records"
    }
  }
  return $lines
}

set source_lines [::standalone::scan_source]
foreach command $::standalone::commands {
  if {[info commands ::$command] ne ""} {
    ::standalone::wrap $command
  }
}

# ------------------------------------------------------------------------------
# The project's constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built $::env(SDC_TREE)
utl::teeStringBegin
set failed [catch {uplevel #0 [list source $source_file]} message]
set log [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 125 "[file tail $source_file]: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
if {[llength $warnings]} {
  utl::error FLW 126 "[file tail $source_file]: [llength $warnings] SDC warnings, first: [lindex $warnings 0]"
}

# The reference pins that the budgets count from, for the log and header
set references {}
foreach call $::standalone::calls {
  lassign $call line command words
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set references [lindex $words [expr {$at + 1}]] 1
  }
}

# ------------------------------------------------------------------------------
# The file
# ------------------------------------------------------------------------------

set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set cap_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]

set channel [open $out_file.partial w]
set name [file tail $out_file]
puts $channel "# [string repeat = 78]"
puts $channel "# $name"
puts $channel "# Masterton-PFE block constraints: $mode mode, $corner_text"
puts $channel "# [string repeat = 78]"
puts $channel "#"
puts $channel "# Generated by flow/standalone_sdc.tcl (make views) from"
puts $channel "# constraints/[file tail $source_file], as sign-off reads it on the final"
puts $channel "# database with this corner's SPEF. Do not edit: change the project's SDC"
puts $channel "# and build the views again."
puts $channel "#"
puts $channel "# Every command of the project's SDC is written here as the timer held it:"
puts $channel "# objects by their full names in the block's netlist, numbers as values."
if {[dict size $references]} {
  puts $channel "# The port budgets count from the mean clock arrival at the registers at"
  puts $channel "# this corner, so each port delay names the register clock pin nearest"
  puts $channel "# that mean with -reference_pin. That pin differs between the corners:"
  puts $channel "# read this file only with this corner's libraries and SPEF."
} else {
  puts $channel "# The clock tree is not built: the clocks are ideal and the port delays"
  puts $channel "# count from the clock edge."
}
puts $channel "#"
puts $channel "# The block was signed off with on-chip variation and with recovery,"
puts $channel "# removal and clock-gating checks enabled (in OpenSTA:"
puts $channel "# sta_recovery_removal_checks_enabled and sta_gated_clock_checks_enabled)."
puts $channel "# Its clock gates (ICGx*) were timed with the kit's sequential Liberty less"
puts $channel "# the 'when' condition of the CLK to GCLK arcs, under which OpenSTA passes no"
puts $channel "# clock through a gate whose SE is held at 1, as in shift mode (integration"
puts $channel "# notes, section 6)."
puts $channel ""
puts $channel "set_units -time $time_unit -capacitance $cap_unit"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
puts $channel ""

# Comment and blank lines of the source between the previous written
# statement and this one go above it, so banners and reasons keep their place
set previous 0
set blank 1
foreach call $::standalone::calls {
  lassign $call line command words
  if {$line > $previous} {
    for {set at $previous} {$at < $line - 1} {incr at} {
      set text [string trim [lindex $source_lines $at]]
      if {$text eq ""} {
        if {!$blank} { puts $channel "" }
        set blank 1
      } elseif {[string index $text 0] eq "#"} {
        # The source's own file banner is replaced by this file's
        if {$at < 4} continue
        puts $channel $text
        set blank 0
      }
    }
    set previous $line
  }
  puts $channel [join [concat [list $command] $words] " "]
  set blank 0
}
close $channel
file rename -force $out_file.partial $out_file

utl::info FLW 127 "[llength $::standalone::calls] constraint commands of [file tail $source_file] written to $name"
foreach pin [dict keys $references] {
  utl::info FLW 128 "port delays count from $pin"
}
