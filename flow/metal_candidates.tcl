# ==============================================================================
# metal_candidates.tcl    Sink pins near each spare island, with their slack
# ==============================================================================

# One corner a session, on the released database with the corner's SPEF and
# standalone SDC. For each island of the spare table, the data input pins of
# other cells within reach of it, on signal nets of at most four sinks, are
# listed with their setup and hold slack, for flow/metal_patch.py.
#
# Environment: CORNERS, METAL_DB, METAL_SPEF, METAL_SDC, METAL_LIBS,
# METAL_ISLANDS (spare_islands.csv), METAL_OUT

suppress_message ODB 383
suppress_message STA 1212

set corner $::env(CORNERS)
set channel [open $::env(METAL_LIBS)]
foreach lib [split [string trim [read $channel]] \n] {
  read_liberty $lib
}
close $channel
read_db $::env(METAL_DB)
read_spef $::env(METAL_SPEF)
read_sdc $::env(METAL_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {8 * $dbu}]

# Island boxes, in DEF units
set islands {}
set channel [open $::env(METAL_ISLANDS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "island,*" $line]} continue
  set fields [split $line ,]
  lassign [lrange $fields 6 9] x1 y1 x2 y2
  lappend islands [list [lindex $fields 0] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $channel

set out [open $::env(METAL_OUT) w]
puts $out "island\tinstance\tpin\tnet\tsinks\tdistance_um\tslack_max_ps\tslack_min_ps"
foreach island $islands {
  lassign $island name x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x1 - $reach || [$box xMin] > $x2 + $reach ||
        [$box yMax] < $y1 - $reach || [$box yMin] > $y2 + $reach} continue
    if {[string match "spare_*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {CLK SE SI}} continue
      set sinks [expr {[llength [$net getITerms]] - 1}]
      if {$sinks > 4 || [llength [$net getBTerms]]} continue
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin eq ""} continue
      set slack_max [get_property $pin slack_max]
      set slack_min [get_property $pin slack_min]
      if {![string is double -strict $slack_max] || ![string is double -strict $slack_min]} continue
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set dx [expr {max($x1 - $cx, 0, $cx - $x2)}]
      set dy [expr {max($y1 - $cy, 0, $cy - $y2)}]
      puts $out [format "%s\t%s\t%s\t%s\t%d\t%.2f\t%.1f\t%.1f" $name [$inst getName] $pin_name [$net getName] \
        $sinks [expr {hypot($dx, $dy) / $dbu}] $slack_max $slack_min]
    }
  }
}
close $out
