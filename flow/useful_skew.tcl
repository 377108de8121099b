# ==============================================================================
# useful_skew.tcl         Capture clocks delayed on paths short of setup
# ==============================================================================
#
# The repair stage's clock round delays whole leaf nets toward the latest
# register, and a register can stay early within its leaf. In run 022 the
# worst path after the data rounds ended at u_tracker/spine_open, whose
# clock arrived 340.6 ps at SS against a mean of 353.9 ps, with 572.1 ps of
# setup slack on the paths that it launches.
#
# Each register that ends a path under SETUP_LIMIT ps of setup slack at SS
# gets one delay buffer of MASTER ahead of its own clock pin, split off its
# leaf net, where
# - the paths that it launches keep at least the endpoint's slack after
#   the buffer's delay (UNIT ps, the delay at SS),
# - its data pin keeps HOLD_LIMIT ps of hold slack after HOLD_UNIT ps, the
#   buffer's delay at FF, and
# - a port register stays within WINDOW ps after the clock's mean arrival
#   at SS and at FF.
# The passes repeat up to PASSES times, so that a register can take more
# than one buffer. A new clock net has no extracted parasitics until it is
# routed, so its delay here is an estimate. Returns the number of buffers.

proc useful_skew_slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

proc useful_skew {setup_limit hold_limit unit hold_unit window passes master_name port_registers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 200 "no cell $master_name"
  }
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set index 0
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Path ends are taken first: an edit makes them stale
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max [expr {$setup_limit * 1e-12}]] {
      lappend pins [$path_end pin]
    }
    set done {}
    set inserted 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $done $name] || [[$inst getMaster] isBlock]} continue
      dict set done $name 1
      set clock_iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isClocked]} {
          set clock_iterm $candidate
        }
      }
      if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} continue
      set setup [useful_skew_slack $pin slack_max]
      if {$setup >= $setup_limit} continue
      set launched 1e9
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set launched [expr {min($launched, [useful_skew_slack $out slack_max])}]
      }
      set hold [useful_skew_slack $pin slack_min]
      set clock_pin [get_pins "$name/[[$clock_iterm getMTerm] getName]"]
      set slow [pin_arrival $clock_pin clk slow]
      set fast [pin_arrival $clock_pin clk fast]
      set reason ""
      if {$launched - $unit < $setup + $unit} {
        set reason [format "launched paths %.1f ps" $launched]
      } elseif {$hold - $hold_unit < $hold_limit} {
        set reason [format "hold %.1f ps" $hold]
      } elseif {[dict exists $port_registers $name] &&
                ($slow + $unit > $mean_slow + $window || $fast + $hold_unit > $mean_fast + $window)} {
        set reason [format "port register at %.1f / %.1f ps" $slow $fast]
      }
      if {$reason ne ""} {
        utl::info FLW 201 [format "%s: setup %.1f ps, left (%s)" [get_full_name $pin] $setup $reason]
        continue
      }
      set feed [$clock_iterm getNet]
      set kept [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      while {[$block findInst clkskew_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master clkskew_$index]
      set net [odb::dbNet_create $block clknet_skew_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_iterm disconnect
      $clock_iterm connect $net
      $feed setDoNotTouch $kept
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::round_nets [$feed getName] [$net getName]
      utl::info FLW 202 [format "%s: setup %.1f ps, launched paths %.1f ps, hold %.1f ps, clock %.1f / %.1f ps; delayed by %s" \
        [get_full_name $pin] $setup $launched $hold $slow $fast [$buffer getName]]
      incr index
      incr inserted
    }
    incr total $inserted
    if {$inserted == 0} break
  }
  utl::info FLW 203 "useful skew: $total delay buffers ahead of register clock pins"
  return $total
}
