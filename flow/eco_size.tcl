# sizing on the extraction, after the repair rounds (flow/eco_size.sh)
#
# the repair rounds time the nets that they change on the global route's estimate, and on
# run 036's partition that estimate read the last paths 0.12 ns better than the next
# extraction did (rounds 1 and 2: +0.057 and +0.059 ns repaired, -0.109 and -0.062 ns
# extracted). the setup repair then left them alone, since they met its margin: the
# vector-field read into u_search/u_candidates, through three sg13g2_nand3_1 of 0.19 to
# 0.57 ns. here each cell on a path that misses setup on the extraction, with an arc of
# 0.15 ns or more, is swapped for the next stronger cell of its kind in place. a swap
# keeps the nets, so the extraction still times them, and a swap is kept only where the
# endpoint's slack rises and neither the worst setup nor the worst hold slack falls.
# the swapped cells are legalized with every other cell locked, their nets are routed
# again, and the result goes to an extraction of its own (flow/eco.tcl, step extract).

source flow/load_late.tcl
source flow/guides.tcl

set spef $::env(FLOW_ECO_SPEF)
read_db $::env(FLOW_ECO_DB)
read_corner_views
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $rc_setup
set_dont_use $dont_use
foreach corner {slow fast} {
  read_corner_extraction $spef $corner -corner $corner
}
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set size_min_delay 0.15
set size_steps {1 2 4 8 16}

proc size_worst_to {endpoint} {
  set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e30
  }
  get_property [lindex $paths 0] slack
}

# the next stronger master of a combinational cell, or an empty string
proc size_stronger {inst} {
  global size_steps
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> kind size]} {
    return ""
  }
  # registers, clock gates, hold delay cells and diodes keep their size
  if {[regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|antenna|fill|decap|tie)} $kind]} {
    return ""
  }
  foreach step $size_steps {
    if {$step <= $size} continue
    set master [[ord::get_db] findMaster ${kind}_$step]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# the cells to try, the slowest first: {delay name endpoint}
proc size_candidates {tried} {
  global size_min_delay
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL"} {
          set inst [$iterm getInst]
          set delay [expr {$arrival - $previous}]
          if {$delay >= $size_min_delay && ![$inst isDoNotTouch] && ![dict exists $tried [$inst getName]] &&
              [size_stronger $inst] ne ""} {
            lappend candidates [list $delay [$inst getName] $endpoint]
          }
        }
      }
      set previous $arrival
    }
  }
  set seen [dict create]
  set unique {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {![dict exists $seen [lindex $candidate 1]]} {
      dict set seen [lindex $candidate 1] 1
      lappend unique $candidate
    }
  }
  return $unique
}

set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -slack_max 0]
if {![llength $failing]} {
  puts "eco: setup met on the extraction, nothing sized"
  write_db $::env(FLOW_ECO_RESULT)
  exit
}

# each cell's place, master and orientation, to find what changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set tried [dict create]
set sized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set kept 0
  foreach candidate [size_candidates $tried] {
    lassign $candidate delay name endpoint
    dict set tried $name 1
    set inst [$block findInst $name]
    set master [size_stronger $inst]
    set old_master [$inst getMaster]
    set slack [size_worst_to $endpoint]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    $inst swapMaster $master
    set new_slack [size_worst_to $endpoint]
    set new_setup [sta::worst_slack -max]
    set new_hold [sta::worst_slack -min]
    if {$new_slack > $slack + 0.002 && $new_setup >= $setup && $new_hold >= min($hold, $hold_margin)} {
      puts [format "eco: %s (%.3f ns) sized to %s: slack at %s %.3f to %.3f ns, worst %.3f to %.3f ns" \
        $name $delay [$master getName] $endpoint $slack $new_slack $setup $new_setup]
      incr kept
      incr sized
    } else {
      $inst swapMaster $old_master
    }
  }
  if {!$kept} break
}
puts "eco: $sized cells sized up on the extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets of every cell whose place, master or orientation changed are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -guide_file $out/6_size.guide

set route_options [list -output_drc $out/6_size.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
  repair_antennas -ratio_margin 0
  check_placement
  clear_guide_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $out/6_size.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_ECO_RESULT)
