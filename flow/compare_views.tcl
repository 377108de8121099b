# ==============================================================================
# compare_views.tcl       Hand-off views against the block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db [stage_path final.odb]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lef_file $::env(LEF_FILE)
set out_dir $::env(COMPARE_DIR)
set report $::env(COMPARE_REPORT)
set corners {slow fast}

# A model figure more optimistic than the block's by more than this fails.
# 5 ps covers the interpolation of the model's load table and the different
# input slew of a scalar check; a larger gap hides a miss at the chip.
set tolerance 5.0

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "compare_views: miss: $text"
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc shape_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return "$layer ([microns $x1] [microns $y1] [microns $x2] [microns $y2])"
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# pins: name -> {use {layer x1 y1 x2 y2} ...}, obstructions: {layer x1 y1 x2 y2} ...
set pins {}
set obstructions {}
set size {}
set pin ""
set in_obs 0
set layer ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin use SIGNAL
    dict set pins $pin shapes {}
  } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$pin ne "" && $line eq "END $pin"} {
    set pin ""
  } elseif {$line eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "END"} {
    set in_obs 0
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set shape [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$in_obs} {
      lappend obstructions $shape
    } elseif {$pin ne ""} {
      dict with pins $pin {lappend shapes $shape}
    }
  }
}
close $channel

# ------------------------------------------------------------------------------
# Outline and pins against the floorplan
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
if {[llength $size] != 2 || round([lindex $size 0] * $dbu) != $die_width || round([lindex $size 1] * $dbu) != $die_height} {
  miss "LEF size $size, die [microns $die_width] x [microns $die_height]"
}

proc edge_of {x1 y1 x2 y2} {
  if {$y1 == 0} { return south }
  if {$y2 == $::die_height} { return north }
  if {$x2 == $::die_width} { return east }
  if {$x1 == 0} { return west }
  return inside
}

# Pin shapes of the database, one list of shapes per port
set floorplan {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set floorplan [$bterm getName] [lsort $shapes]
}

dict for {name shapes} $floorplan {
  if {![dict exists $pins $name]} {
    miss "port $name has no pin in the LEF"
  } elseif {[lsort [dict get $pins $name shapes]] ne $shapes} {
    miss "pin $name is [shape_text [lindex [dict get $pins $name shapes] 0]] in the LEF, [shape_text [lindex $shapes 0]] in the floorplan"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $floorplan $name]} {
    miss "LEF pin $name is not a port of the block"
  }
}

# Interfaces by edge, in the order that flow/floorplan.tcl places them: west
# to east on the north and south edges, north to south on the east edge
set groups {
  link0       south M5 {link0_*}
  link1       south M5 {link1_*}
  link2       south M5 {link2_*}
  link3       south M5 {link3_*}
  flush_req   north M5 {flush_req_*}
  clocks      north M5 {clk rst_n}
  flush_ack   north M5 {flush_ack_*}
  apb         east  M4 {apb_*}
  apb_clocks  east  M4 {pclk presetn}
  scan        east  M4 {scan_en test_mode scan_in* scan_out*}
}

set lef_rows {}
set previous_edge ""
set previous_end ""
set previous_group ""
foreach {group edge layer patterns} $groups {
  set along {}
  set wrong {}
  dict for {name record} $pins {
    if {[dict get $record use] ne "SIGNAL"} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    foreach shape [dict get $record shapes] {
      lassign $shape shape_layer x1 y1 x2 y2
      set shape_edge [edge_of $x1 $y1 $x2 $y2]
      if {$shape_edge ne $edge || $shape_layer ne $layer} {
        lappend wrong "$name ($shape_edge, $shape_layer)"
      }
      lappend along [expr {$edge eq "east" ? -($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    }
  }
  if {[llength $along] == 0} {
    miss "no LEF pin of $group"
    continue
  }
  if {[llength $wrong]} {
    miss "$group pins off the $edge edge or $layer: [join $wrong {, }]"
  }
  set along [lsort -real $along]
  set pitch ""
  for {set index 1} {$index < [llength $along]} {incr index} {
    set step [expr {[lindex $along $index] - [lindex $along [expr {$index - 1}]]}]
    set pitch [expr {$pitch eq "" ? $step : min($pitch, $step)}]
  }
  set layer_pitch [[$tech findLayer $layer] getPitch]
  if {$pitch ne "" && $pitch < $layer_pitch} {
    miss "$group pins [microns $pitch] um apart, below the $layer pitch"
  }

  # Each group lies wholly past the one before it on the same edge
  if {$edge eq $previous_edge && [lindex $along 0] <= $previous_end} {
    miss "$group overlaps or precedes $previous_group on the $edge edge"
  }
  set previous_edge $edge
  set previous_end [lindex $along end]
  set previous_group $group

  set first [microns [expr {abs([lindex $along 0])}]]
  set last [microns [expr {abs([lindex $along end])}]]
  lappend lef_rows [list $group $edge $layer [llength $along] "$first to $last" \
                      [expr {$pitch eq "" ? "--" : [microns $pitch]}] [expr {[llength $wrong] ? "no" : "yes"}]]
}

# ------------------------------------------------------------------------------
# Obstructions and supply pins
# ------------------------------------------------------------------------------

set obstruction_layers {}
foreach shape $obstructions {
  dict lappend obstruction_layers [lindex $shape 0] [lrange $shape 1 end]
}
set obstruction_rows {}
for {set level 1} {$level <= 9} {incr level} {
  set layer M$level
  if {![dict exists $obstruction_layers $layer]} {
    miss "no obstruction on $layer"
    lappend obstruction_rows [list $layer -- 0.0]
    continue
  }
  set area 0.0
  set extent {}
  foreach box [dict get $obstruction_layers $layer] {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    lappend extent "[microns $x1] [microns $y1] [microns $x2] [microns $y2]"
  }
  set share [expr {100.0 * $area / (double($die_width) * $die_height)}]
  lappend obstruction_rows [list $layer [join $extent {; }] [format %.1f $share]]
}

set supply_rows {}
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net]} {
    miss "no supply pin $net in the LEF"
    continue
  }
  if {[dict get $pins $net use] ne $use} {
    miss "$net is USE [dict get $pins $net use] in the LEF"
  }
  set shapes [dict get $pins $net shapes]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne "M9"} {
    miss "$net pin shapes on $layers, expected M9 only"
  }
  set widths [lsort -unique [lmap shape $shapes {microns [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
  set centres [lsort -real [lmap shape $shapes {expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}}]]
  set pitch [expr {[llength $centres] > 1 ? [microns [expr {[lindex $centres 1] - [lindex $centres 0]}]] : "--"}]
  lappend supply_rows [list $net $use [join $layers] [llength $shapes] [join $widths] $pitch]
}

# ------------------------------------------------------------------------------
# Copies and parasitics
# ------------------------------------------------------------------------------

# The views' SDC files are no copies: each is written for its mode and
# corner by flow/standalone_sdc.tcl and timed against the project's SDC by
# make check-sdc

set views_dir [stage_path views]
set copy_rows {}
foreach {view source} [list \
    pfe.gds [stage_path final.gds] \
    pfe.v [stage_path final.v]] {
  set copy [file join $views_dir $view]
  if {![file exists $copy] || [catch {exec cmp -s $source $copy}]} {
    miss "$view differs from [file tail $source] or is missing"
    lappend copy_rows [list $view [file tail $source] no]
  } else {
    lappend copy_rows [list $view [file tail $source] yes]
  }
}

# Every net with a route and at least two pins is in each corner's SPEF
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach corner $corners {
  set spef [file join $views_dir pfe_$corner.spef]
  set nets 0
  if {[file exists $spef]} {
    catch {exec grep -c {^\*D_NET} $spef} nets
  }
  if {$nets < $routed} {
    miss "pfe_$corner.spef holds $nets nets, $routed are routed"
  }
  lappend copy_rows [list pfe_$corner.spef "$routed routed nets" "$nets nets"]
}

# ------------------------------------------------------------------------------
# Timing model against the block
# ------------------------------------------------------------------------------

proc read_timing {file} {
  set figures {}
  set notes {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[string match "# macro_ports*" $line] || [string match "# insertion*" $line]} {
      lappend notes [lrange $fields 0 end]
    } elseif {![string match "#*" $line]} {
      lassign $fields port figure clock value macro
      dict set figures "$port $figure" [list $clock $value $macro]
    }
  }
  close $channel
  return [list $figures $notes]
}

# Positive where the model asks less of the chip than the block needs
proc optimism {figure flat model} {
  switch $figure {
    setup        { expr {$flat - $model} }
    hold         { expr {$flat - $model} }
    output_late  { expr {$flat - $model} }
    output_early { expr {$model - $flat} }
  }
}

# The model's insertion delay of each clock, min and max clock tree path
proc model_insertion {lib_file} {
  set found {}
  set clock ""
  set type ""
  set channel [open $lib_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
      set clock $pin
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> type]} {
    } elseif {$type ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set found $clock $type [format %.1f $value]
      set type ""
    }
  }
  close $channel
  return $found
}

set timing_rows {}
set timing_notes {}
foreach corner $corners {
  foreach view {flat model} {
    set file [file join $out_dir timing_${view}_$corner.tsv]
    if {![file exists $file]} {
      miss "no $view timing at $corner ($file)"
      set $view {{} {}}
    } else {
      set $view [read_timing $file]
    }
  }
  set notes [lmap note [lindex $flat 1] {string trimright [join [lrange $note 1 end] {, }] {, }}]
  set model_file [file join [stage_path views] pfe_$corner.lib]
  if {![file exists $model_file]} {
    miss "no model at $corner ($model_file)"
  } else {
    dict for {clock range} [model_insertion $model_file] {
      lappend notes "model $clock clock tree path, min [dict get $range min], max [dict get $range max]"
    }
  }
  dict set timing_notes $corner $notes
  dict for {key record} [lindex $flat 0] {
    lassign $key port figure
    lassign $record clock flat_value macro
    set model_value -
    if {[dict exists [lindex $model 0] $key]} {
      set model_value [lindex [dict get [lindex $model 0] $key] 1]
    }
    if {$flat_value eq "-" && $model_value eq "-"} {
      set difference --
    } elseif {$flat_value eq "-" || $model_value eq "-"} {
      miss "$port $figure at $corner: block $flat_value, model $model_value"
      set difference --
    } else {
      set difference [format %+.1f [expr {$model_value - $flat_value}]]
      set gap [optimism $figure $flat_value $model_value]
      if {$gap > $tolerance} {
        miss [format "%s %s at %s: model optimistic by %.1f ps (block %s, model %s)" \
                $port $figure $corner $gap $flat_value $model_value]
      }
    }
    dict set timing_rows $key $corner [list $clock $flat_value $model_value $difference $macro]
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc rst_table {headers rows} {
  set widths {}
  foreach header $headers {
    lappend widths [string length $header]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] " "]
  set lines [list $rule [string trimright [format $format {*}$headers]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set timing_table {}
dict for {key by_corner} $timing_rows {
  lassign $key port figure
  set row [list $port $figure [lindex [dict get $by_corner slow] 0]]
  foreach corner $corners {
    if {[dict exists $by_corner $corner]} {
      lassign [dict get $by_corner $corner] clock flat_value model_value difference macro
      lappend row $flat_value $model_value $difference
    } else {
      lappend row -- -- --
    }
  }
  lappend row [lindex [dict get $by_corner slow] 4]
  lappend timing_table $row
}

set channel [open $report.partial w]
puts $channel "Port timing, model against block (ps)"
puts $channel "-------------------------------------\n"
puts $channel [rst_table {Port Figure Clock "SS block" "SS model" "SS diff" "FF block" "FF model" "FF diff" Macro} $timing_table]
puts $channel ""
puts $channel "Block figures at the flat block's clock sinks are early and late arrivals"
puts $channel "with the SDC's derates; the model's clock tree paths are nominal.\n"
foreach corner $corners {
  foreach note [dict get $timing_notes $corner] {
    puts $channel "* $corner: $note"
  }
}
puts $channel "\nPins against the floorplan"
puts $channel "--------------------------\n"
puts $channel [rst_table {Group Edge Layer Pins "Span (um)" "Pitch (um)" "Edge and layer"} $lef_rows]
puts $channel "\nObstructions"
puts $channel "------------\n"
puts $channel [rst_table {Layer "Rectangles (um)" "Share of die (%)"} $obstruction_rows]
puts $channel "\nSupply pins"
puts $channel "-----------\n"
puts $channel [rst_table {Net Use Layer Shapes "Width (um)" "Pitch (um)"} $supply_rows]
puts $channel "\nCopies and parasitics"
puts $channel "---------------------\n"
puts $channel [rst_table {View Source Equal} $copy_rows]
puts $channel "\nMisses"
puts $channel "------\n"
if {[llength $misses]} {
  foreach text $misses {
    puts $channel "* $text"
  }
} else {
  puts $channel "None."
}
close $channel
file rename -force $report.partial $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $misses]} {
  puts "compare_views: FAIL [llength $misses] misses, table in $report"
  exit 1
}
puts "compare_views: PASS, table in $report"
