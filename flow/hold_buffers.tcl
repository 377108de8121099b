# ==============================================================================
# hold_buffers.tcl        Hold buffers that the clock round made needless
# ==============================================================================
#
# The clock tree and global route stages repair hold with a 15 ps margin
# against the tree as it then stands. The repair stage's clock round then
# delays most leaves (run 020: 13,189 registers from 283.1 to 385.9 ps at
# SS, 146 delay buffers), and the input delays, which count from a
# reference pin at the clock's mean arrival, move with them. Hold buffers
# bought against the earlier tree stay on their paths, and the setup repair
# sizes them up but does not take them out. In run 020, after the clock
# round, eight hold buffers lay on the input link2_cpl_valid, whose path to
# u_tracker/cpl_context_q[19] had -68.7 ps of setup slack at SS and 69.7 ps
# of hold slack at FF; the stage ended at -40.7 ps on that path.
#
# Each hold buffer on a path under the setup limit at SS is taken out here,
# worst setup slack first, and put back if the hold slack of a pin that it
# drove then falls under the hold limit. A net that gains loads has no
# extracted parasitics until it is routed again, so its wire delay is left
# out of the hold check, which makes the check stricter, not looser.

# Hold buffers (named hold<N> by the hold repair) that the repair may change
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lappend found $inst
  }
  return $found
}

# Worst hold slack over the pins in LOADS ({instance pin} pairs), in ps
proc loads_hold_slack {loads} {
  set worst ""
  foreach load $loads {
    lassign $load inst_name pin_name
    set slack [get_property [get_pins $inst_name/$pin_name] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Takes out the hold buffers on paths with less than SETUP_LIMIT ps of setup
# slack where the hold slack stays at HOLD_LIMIT ps or more, and adds the net
# that now drives each one's loads to ::round_nets, to be routed again.
# Returns the number taken out.
proc remove_needless_hold_buffers {setup_limit hold_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [hold_buffers] {
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup_limit} {
      lappend candidates [list [$inst getName] $slack]
    }
  }
  set removed 0
  set restored 0
  foreach entry [lsort -real -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    # Earlier removals change the slack
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$setup eq "INF" || $setup >= $setup_limit} continue
    set in_net [[$inst findITerm A] getNet]
    set out_iterm [$inst findITerm Y]
    set out_net [$out_iterm getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] ||
        [$in_net isSpecial] || [$out_net isSpecial]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set out_name [$out_net getName]
    set load_iterms {}
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lappend load_iterms $iterm
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    if {[llength $loads] == 0} continue

    # Taken out by database edits, which the incremental global route and
    # the timer follow as they follow the repair's own edits. remove_buffers
    # merges the two nets' global routes instead, and stopped this stage
    # with GRT-0703 (a route that misses a pin) on run 020's routed database
    # (run 021).
    foreach iterm $load_iterms {
      $iterm disconnect
      $iterm connect $in_net
    }
    # The round's list of locked cells must not hold the destroyed one
    set at [lsearch -exact $::round_locked $inst]
    if {$at >= 0} {
      set ::round_locked [lreplace $::round_locked $at $at]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set after [loads_hold_slack $loads]
    if {$after ne "" && $after < $hold_limit} {
      # Put back, on the same place and loads
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block $out_name]
      foreach iterm $load_iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $new_net
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::round_nets [$in_net getName] $out_name
      incr restored
      continue
    }
    lappend ::round_nets [$in_net getName]
    incr removed
  }
  utl::info FLW 181 [format "hold buffers: %d on paths under %.1f ps of setup slack at SS; %d taken out, %d put back for hold under %.1f ps" \
    [llength $candidates] $setup_limit $removed $restored $hold_limit]
  return $removed
}
