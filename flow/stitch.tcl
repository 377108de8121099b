# ==============================================================================
# stitch.tcl              Scan chain stitching by location
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage [stage_path 5_global.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Back from a clock pin through clock gates and buffers to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  utl::error FLW 40 "no clock port found for [$inst getName]"
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Flops whose D is reached from a net through combinational cells
proc flops_fed_by {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  lsort -unique $found
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 41 "[$inst getName] is not a scan flop"
  }
  lappend flops $inst
  set domain($inst) [clock_port $inst]
  if {$domain($inst) ni {clk pclk}} {
    utl::error FLW 42 "[$inst getName] is clocked from $domain($inst)"
  }
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# The crossing check fails a chain that leaves a synchronizer's first stage
# for any flop but its own second stage, so each pair is stitched as one
# unit. The second stage is found as the only flop that the first feeds.
array set follower {}
array set followed {}
foreach inst $flops {
  if {![regexp {(^|/)stage1\M} [$inst getName]]} continue
  set fed [flops_fed_by [[$inst findITerm QN] getNet]]
  if {[llength $fed] != 1} {
    utl::error FLW 43 "synchronizer stage [$inst getName] feeds [llength $fed] flops, not one"
  }
  set second [lindex $fed 0]
  if {$domain($second) ne $domain($inst) || [info exists followed($second)]} {
    utl::error FLW 44 "[$second getName] cannot follow [$inst getName]"
  }
  set follower($inst) $second
  set followed($second) $inst
}
utl::info FLW 45 "[array size follower] synchronizer pairs kept together"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc unit_weight {inst} {
  expr {[info exists ::follower($inst)] ? 2 : 1}
}

# Cut units sorted by one coordinate into groups of about equal flop count
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [unit_weight [lindex $unit 0]]
  }
  set groups {}
  set group {}
  set taken 0
  foreach unit $units {
    set limit [expr {double($total) * ([llength $groups] + 1) / $count}]
    if {[llength $group] && $taken + 0.5 * [unit_weight [lindex $unit 0]] > $limit} {
      lappend groups $group
      set group {}
    }
    lappend group $unit
    incr taken [unit_weight [lindex $unit 0]]
  }
  lappend groups $group
  return $groups
}

# Serpentine through columns of one half strip, from east to west or back.
# The column width balances the run along each column against the steps
# between neighbours, assuming an even spread of flops.
proc serpentine {units westward} {
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set width [expr {$x_max - $x_min + 1}]
  set column_width [expr {max(2.0 * $::dbu, sqrt(3.0 * $width * $height / [llength $units]))}]

  set keyed {}
  foreach unit $units {
    lassign $unit inst x y
    set distance [expr {$westward ? $x_max - $x : $x - $x_min}]
    set column [expr {int($distance / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap entry $keyed {lindex $entry 2}
}

# Each strip is walked west along one half and back east along the other,
# starting in the half nearer the scan input, so both ends sit at the east
# edge where the ports are
proc strip_order {units input_y} {
  set units [lsort -integer -index 2 $units]
  lassign [split_units $units 2] lower upper
  set lower_y [lindex [lindex $lower [expr {[llength $lower] / 2}]] 2]
  set upper_y [lindex [lindex $upper [expr {[llength $upper] / 2}]] 2]
  if {[llength $upper] && abs($upper_y - $input_y) < abs($lower_y - $input_y)} {
    lassign [list $upper $lower] lower upper
  }

  set order [serpentine $lower 1]
  if {[llength $upper]} {
    lappend order {*}[serpentine $upper 0]
  }

  set flops {}
  foreach inst $order {
    lappend flops $inst
    if {[info exists ::follower($inst)]} {
      lappend flops $::follower($inst)
    }
  }
  return $flops
}

proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

foreach clock {clk pclk} {
  set units($clock) {}
}
foreach inst $flops {
  if {[info exists followed($inst)]} continue
  lappend units($domain($inst)) [list $inst {*}[center $inst]]
}

# Chains 0 to 6 take the core clock in strips from north to south, in the
# order of their ports, and chain 7 takes the APB clock
set clock_of_chain [list clk clk clk clk clk clk clk pclk]
set strips [lreverse [split_units [lsort -integer -index 2 $units(clk)] 7]]
if {[llength $strips] != 7} {
  utl::error FLW 46 "core clock flops fill [llength $strips] strips, not 7"
}
for {set index 0} {$index < 7} {incr index} {
  set chain($index) [strip_order [lindex $strips $index] [port_y "scan_in\[$index\]"]]
}
set chain(7) [strip_order $units(pclk) [port_y "scan_in\[7\]"]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Past any port buffer to the net that the first flop takes
proc scan_input_net {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {[$net getITermCount] == 1} {
    set load [lindex [$net getITerms] 0]
    if {![is_buffer [$load getInst]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

for {set index 0} {$index < 8} {incr index} {
  set previous [scan_input_net $index]
  if {[$previous getITermCount] != 0} {
    utl::error FLW 47 "scan_in\[$index\] already drives logic"
  }
  foreach inst $chain($index) {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through buffers, so the buffer next to the tie
  # cell takes the last QN instead, and the tie goes once it loads nothing
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie [net_driver [$buffer_input getNet]]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
      if {[$tie_net getITermCount] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
      set driver done
      break
    }
    set driver $tie
  }
  if {$driver ne "done"} {
    utl::error FLW 48 "scan_out\[$index\] is not driven from a tie cell through buffers"
  }
}

# ------------------------------------------------------------------------------
# Chain check
# ------------------------------------------------------------------------------

# Walk every chain through the database from port to port
set visited 0
array set on_chain {}
for {set index 0} {$index < 8} {incr index} {
  set net [scan_input_net $index]
  set clock [lindex $clock_of_chain $index]
  set length 0
  set previous NULL
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 50 "chain $index forks to [llength $next] scan inputs at net [$net getName]"
    }
    set inst [lindex $next 0]
    if {[info exists on_chain($inst)]} {
      utl::error FLW 51 "[$inst getName] is on chain $index and chain $on_chain($inst)"
    }
    if {$domain($inst) ne $clock} {
      utl::error FLW 52 "chain $index ($clock) holds [$inst getName] on $domain($inst)"
    }
    if {$previous ne "NULL" && [info exists follower($previous)] && $follower($previous) ne $inst} {
      utl::error FLW 53 "chain $index leaves synchronizer stage [$previous getName] for [$inst getName]"
    }
    set on_chain($inst) $index
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    incr length
  }

  if {$previous ne "NULL" && [info exists follower($previous)]} {
    utl::error FLW 53 "chain $index ends on synchronizer stage [$previous getName]"
  }

  # Back from scan_out through its buffers to the last flop
  set driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [$driver getInst] ne $previous} {
    utl::error FLW 54 "chain $index does not reach scan_out\[$index\]"
  }
  if {$length != [llength $chain($index)]} {
    utl::error FLW 55 "chain $index has $length flops from port to port, [llength $chain($index)] planned"
  }
  incr visited $length
}
if {$visited != [llength $flops]} {
  utl::error FLW 56 "[expr {[llength $flops] - $visited}] scan flops are on no chain"
}

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

set table [open [stage_path scan_chains.txt] w]
puts $table [format "%-6s %-6s %-7s %-12s %-50s %s" chain clock length wire_um first last]
for {set index 0} {$index < 8} {incr index} {
  set wire 0
  set previous [lindex $chain($index) 0]
  foreach inst [lrange $chain($index) 1 end] {
    lassign [center $previous] x1 y1
    lassign [center $inst] x2 y2
    set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $inst
  }
  puts $table [format "%-6d %-6s %-7d %-12.0f %-50s %s" $index [lindex $clock_of_chain $index] \
    [llength $chain($index)] [expr {$wire / double($dbu)}] \
    [[lindex $chain($index) 0] getName] [[lindex $chain($index) end] getName]]
}
close $table
utl::info FLW 57 "[llength $flops] scan flops stitched into 8 chains"

check_constraints
connect_supplies
write_db [stage_path 5_stitched.odb]
