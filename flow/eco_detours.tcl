# detours on failing setup paths, cut on the routed database (flow/eco.tcl, repair step).
#
# a detour is a run of buffers and inverters on a failing path that leaves a cell's
# neighbourhood and comes back to it: in run 036 the partition's worst path left
# u_search/u_vector_field/_1855_ in the channel between the upper motion-vector SRAMs,
# went 450 um down through a buffer tree to an inverter in the lower channel, and came
# back up through two more buffers to gates beside the register, about 1,260 um of wire
# and 1.4 ns for cells 82 um apart; the repairs sized its buffers but kept the route
# (-0.463 ns in the first extraction, -0.086 ns after three rounds).
#
# for each path that misses the setup margin, the driver pins along it are taken in order.
# a cell b is fed from an earlier driver a when every cell after a up to b is a buffer or
# an inverter, the path's wire between them runs at least 300 um and three times their
# distance apart further than that distance. b's input is then taken from a's net, through
# a new inverter beside b where the cells between them invert. the cells between keep their
# other loads; those left with none are removed. the longest detour of each path is cut,
# and kept only if the endpoint's slack rises.

set detour_min_um 300.0
set detour_ratio 3.0
set detour_inverter sg13g2_inv_4
# a net that feeds a cut takes one more load: one at Liberty's fanout limit of 8 is not
# used, since the electrical repair after the setup repair then put a sg13g2_buf_1 on it
# (run 036's first try: u_window/fanout63134 and fanout63175 on the worst path, which
# fell from +0.069 ns on the estimate to -0.440 ns)
set detour_max_loads 8
set detour_rejected [dict create]

proc detour_cell_kind {inst} {
  # buffer, inverter or other; hold delay cells and the clock tree are left alone
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return inverter
  }
  return other
}

proc detour_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc detour_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the cut of one path, or an empty list: {driver-net cell inverted travel direct endpoint}
proc detour_of_path {path} {
  global detour_min_um detour_ratio detour_max_loads
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      # a port starts the path: nothing before it can be cut
      set drivers {}
      continue
    }
    set inst [$iterm getInst]
    lappend drivers [list $iterm $inst [detour_centre $inst]]
  }
  set best {}
  set best_saving 0
  set count [llength $drivers]
  for {set a 0} {$a < $count - 1} {incr a} {
    lassign [lindex $drivers $a] a_iterm a_inst a_place
    set a_net [$a_iterm getNet]
    if {$a_net eq "NULL" || [$a_net isDoNotTouch]} continue
    set loads 0
    foreach iterm [$a_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $detour_max_loads} continue
    set travel 0.0
    set inverted 0
    set previous $a_place
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $drivers $b] b_iterm b_inst b_place
      set kind [detour_cell_kind $b_inst]
      if {$kind eq "other" || [$b_inst isDoNotTouch]} break
      set travel [expr {$travel + [detour_distance $previous $b_place]}]
      set previous $b_place
      set direct [detour_distance $a_place $b_place]
      set saving [expr {$travel - $direct}]
      # the first cell back from the detour, which feeds all that follows it
      if {$saving >= $detour_min_um && $travel >= $detour_ratio * $direct} {
        if {$saving > $best_saving} {
          set best [list [$a_net getName] [$b_inst getName] $inverted $travel $direct [get_full_name [get_property $path endpoint]]]
          set best_saving $saving
        }
        break
      }
      # the parity of the cells between a and the next candidate b
      if {$kind eq "inverter"} {
        set inverted [expr {!$inverted}]
      }
    }
  }
  return $best
}

proc cut_detours_once {tag} {
  global eco_setup_margin detour_inverter
  set block [ord::get_db_block]
  # the cuts are found first: a path object does not outlive a change to the netlist
  set cuts [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    set cut [detour_of_path $path]
    if {[llength $cut] && ![dict exists $cuts [lindex $cut 1]] && ![dict exists $::detour_rejected [lindex $cut 1]]} {
      dict set cuts [lindex $cut 1] $cut
    }
  }
  set made 0
  set removed 0
  dict for {cell cut} $cuts {
    lassign $cut net_name cell inverted travel direct endpoint
    set inst [$block findInst $cell]
    set source [$block findNet $net_name]
    if {$inst eq "NULL" || $source eq "NULL"} continue
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} continue
    set old_net [$input getNet]
    if {[$old_net getName] eq $net_name} continue
    set before [worst_slack_of -to [get_pins $endpoint] -path_delay max -corner slow]
    set worst_before [sta::worst_slack -max]
    $input disconnect
    set inverter ""
    if {$inverted} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $detour_inverter] eco_detour_${tag}_$made]
      set net [odb::dbNet_create $block eco_detour_net_${tag}_$made]
      [$inverter findITerm A] connect $source
      [$inverter findITerm Y] connect $net
      $input connect $net
      set location [$inst getLocation]
      $inverter setLocation [lindex $location 0] [lindex $location 1]
      $inverter setPlacementStatus PLACED
    } else {
      $input connect $source
    }
    set after [worst_slack_of -to [get_pins $endpoint] -path_delay max -corner slow]
    set worst_after [sta::worst_slack -max]
    if {$after <= $before || $worst_after < $worst_before} {
      puts [format "eco: detour at %s not cut: %.0f um of wire to %.0f, slack at %s %.3f to %.3f ns, worst %.3f to %.3f ns" \
        $cell $travel $direct $endpoint $before $after $worst_before $worst_after]
      $input disconnect
      if {$inverter ne ""} {
        set net [[$inverter findITerm Y] getNet]
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $net
      }
      $input connect $old_net
      # not tried again in a later pass, whose worst slack would already count the change
      # that this one undid (the undone connection leaves the source net's parasitics
      # to be estimated again)
      dict set ::detour_rejected $cell 1
      continue
    }
    puts [format "eco: detour at %s cut, fed from %s%s: %.0f um of wire to %.0f, slack at %s %.3f to %.3f ns" \
      $cell $net_name [expr {$inverted ? " through an inverter" : ""}] $travel $direct $endpoint $before $after]
    incr made
    # the cells left without loads go, back along the old chain
    set net $old_net
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$loads || $driver eq ""} break
      set cell_inst [$driver getInst]
      if {[detour_cell_kind $cell_inst] eq "other" || [$cell_inst isDoNotTouch]} break
      set next "NULL"
      foreach iterm [$cell_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell_inst
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  puts "eco: $made detours cut, $removed cells left without loads removed"
  return $made
}

# a cut shows the path's next worst route to the same endpoint, which can hold a detour of
# its own (run 036: u_vector_field/_1857_ beside _1855_): up to three passes
proc cut_detours {tag} {
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![cut_detours_once ${tag}_$pass]} break
  }
}
