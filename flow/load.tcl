# ==============================================================================
# load.tcl                Stage loader for the flow scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

proc load_stage {database {sdc_file ""}} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib_file
    }
  }
  read_db $database

  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  read_constraints $sdc_file

  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis, so they take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns about an object that matches nothing, which would leave a
# constraint silently missing, so any warning from the SDC stops the stage.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc_file: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc_file: [llength $warnings] SDC warnings, first: [lindex $warnings 0]"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }

  # check_setup does not count an output port without an output delay as an
  # unconstrained endpoint, so each output with a path is checked here
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -to $port -unconstrained -path_delay max] {
      if {[$path_end is_unconstrained]} {
        utl::error FLW 5 "output [get_full_name $port] is unconstrained"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_supplies
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    utl::error FLW 4 "$floating supply pins are not connected"
  }
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every macro inside the core, in R0 or MY, and clear of every other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 17 "[$inst getName] is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 16 "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        utl::error FLW 18 "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc stage_path {name} {
  file mkdir $::env(STAGE_DIR)
  return [file join $::env(STAGE_DIR) $name]
}
