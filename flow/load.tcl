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
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect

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
# Output
# ------------------------------------------------------------------------------

proc stage_path {name} {
  file mkdir $::env(STAGE_DIR)
  return [file join $::env(STAGE_DIR) $name]
}
