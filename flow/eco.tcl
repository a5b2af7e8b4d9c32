source flow/load_late.tcl
source flow/guides.tcl
source flow/eco_detours.tcl

# one step of the repair rounds on the routed database (flow/eco.sh): extract, or repair
set step $::env(FLOW_ECO_STEP)
set db_file $::env(FLOW_ECO_DB)
set spef $::env(FLOW_ECO_SPEF)

read_db $db_file
if {$step eq "extract"} {
  # the typical corner too, for sign-off's clock-pin slew limit, which holds there
  define_corners slow fast typ
  foreach corner {slow fast typ} {
    foreach lib [concat [list $cell_lib($corner)] $sram_libs($corner)] {
      read_liberty -corner $corner $lib
    }
    foreach hardened $hardened_blocks {
      read_liberty -corner $corner [dict get $hardened lib_$corner]
    }
  }
} else {
  read_corner_views
}
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $rc_setup
set_dont_use $dont_use
set block [ord::get_db_block]

# electrical limits are checked one corner at a time. with several corners loaded,
# report_check_types and sta's violation counts left out u_tile0.u_macro/B_DOUT[4] at
# 64.6 fF against 64 at the slow corner, which report_check_types -corner slow lists and
# sign-off failed (run 029).
set eco_corners [expr {$step eq "extract" ? {slow fast typ} : {slow fast}}]
proc corner_violators {corner {checks {-max_slew -max_capacitance -max_fanout}}} {
  # the list of violators, and the worst pin of each check, which can be a violator that
  # the list leaves out (B_DOUT[4] above: -0.0006 pF of slack)
  sta::redirect_string_begin
  report_check_types {*}$checks -violators -corner $corner -max_count 100000 -no_line_splits -digits 4
  report_check_types {*}$checks -corner $corner -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set lines 0
  set read 0
  foreach line [split $text \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    incr lines
    # a fanout row can come without its slack (9 loads against 8 in run 034)
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+(\s+[-0-9.]+)?\s+\(VIOLATED\)$} $line -> name]} {
      incr read
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  if {$read != $lines} {
    error "eco: [expr {$lines - $read}] electrical violations at the $corner corner not read: $text"
  }
  return $pins
}
proc electrical_misses {} {
  set pins {}
  foreach corner $::eco_corners {
    foreach pin [corner_violators $corner] {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  llength $pins
}

proc report_state {tag} {
  puts "eco: $tag"
  foreach corner $::eco_corners {
    puts "eco: electrical misses at the $corner corner: [corner_violators $corner]"
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

if {$step eq "extract"} {
  # one extraction, scaled for each corner as sign-off scales it. the setup and hold
  # figures are judged as sign-off judges them, on the same views and the same
  # parasitics; electrical limits with test_mode free, as the repairs see them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast typ} {
    read_corner_extraction $spef $corner -corner $corner
  }
  report_state "extracted [file tail $db_file]"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  unset_case_analysis [get_ports test_mode]
  set misses [electrical_misses]

  # register clock pins over sign-off's 150 ps at the typical corner, less a 5 ps margin
  # (run 027: 153.08 ps at one pin). the drivers of their nets go to the next repair step.
  set clock_slew_limit 0.145
  set clock_pins 0
  set clock_drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "eco: no slew at [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise_early, $rise_late, $fall_early, $fall_late)}]
    if {$slew <= $clock_slew_limit} continue
    incr clock_pins
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [[$iterm getInst] getName] $slew
      }
    }
  }
  puts "eco: $clock_pins register clock pins over $clock_slew_limit ns at the typical corner, on [dict size $clock_drivers] nets"
  set file [open [file rootname $spef].clock w]
  puts $file [dict keys $clock_drivers]
  close $file
  incr misses $clock_pins

  if {[info exists eco_repairs] && !$eco_repairs} {
    set verdict kept
  } elseif {$misses == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    set verdict met
  } else {
    set verdict missed
  }
  set file [open $::env(FLOW_ECO_STATUS) w]
  puts $file [format "%s %d %.3f %.3f" $verdict $misses $setup_slack $hold_slack]
  close $file
  exit
}

if {$step ne "repair"} {
  error "eco: unknown step $step"
}

# repairs on the last round's extraction. only new and resized cells move. fill goes
# first, so that they find room.
set round $::env(FLOW_ECO_ROUND)
remove_fillers
# each cell's place, master, orientation and the nets on its pins, to find what changed
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# every net gets the incremental global route's estimate first, and the extraction then
# replaces it on the nets that it holds, so that the nets that the repairs add or change
# are timed on their new global routes until the next round's extraction judges them.
# with the extraction alone they were timed with pin loads (EST-0027): in a trial round
# on run 026's database, repair_design put an sg13g2_buf_1 on a new net that routed to
# 0.107 pF, the repairs read +0.037 ns and the round's extraction -0.525 ns. a placement
# estimate under the incremental route stops it with EST-0104.
estimate_parasitics -global_routing

# the global-route estimate is scaled to the extraction, on the nets of the paths that
# the repairs will work on. unscaled, it read a net of run 029's first try at 0.218 pF
# that the extraction put at 0.301 pF, and that try's worst path 0.30 ns better than the
# extraction did; once a repair touched nets of that path, they were timed on the
# estimate, the repairs read +0.061 ns and the round's extraction -0.125 ns. a ratio
# over a sample of all nets of 0.02 pF or more was 1.13 at the slow corner, too little
# for such nets. the wire capacitance of the nets on the paths that miss the repair's
# setup margin is read under the extraction and under the estimate, and each corner's
# layer capacitance is scaled by the ratio of the sums, for the nets that the repairs add
# or change; the extraction is then read again for every other net.
proc wire_capacitance {names corner} {
  set caps {}
  foreach name $names {
    sta::redirect_string_begin
    set failed [catch {report_net -corner $corner -digits 5 $name} message]
    set text [sta::redirect_string_end]
    if {$failed || ![regexp {Wire capacitance: *([0-9.]+)} $text -> cap]} {
      error "eco: no wire capacitance for net $name at the $corner corner: $message"
    }
    lappend caps $cap
  }
  return $caps
}
proc read_extraction {} {
  global spef
  foreach corner {slow fast} {
    read_corner_extraction $spef $corner -corner $corner
  }
}
read_extraction
set sample {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -corner slow] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set name [get_full_name $net]
    if {[lsearch -exact $sample $name] < 0 && ![regexp {[][*?\\]} $name]} {
      lappend sample $name
    }
  }
}
# the rounds after the first have few failing paths: below 20 nets of 0.02 pF or more,
# every tenth signal net joins the sample
set long 0
foreach cap [wire_capacitance $sample slow] {
  if {$cap >= 0.02} {
    incr long
  }
}
if {$long < 20} {
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[incr index] % 10 == 0 && ![regexp {[][*?\\]} [$net getName]]} {
      lappend sample [$net getName]
    }
  }
}
set extracted [dict create]
foreach corner {slow fast} {
  dict set extracted $corner [wire_capacitance $sample $corner]
}
estimate_parasitics -global_routing
set estimated [dict create]
foreach corner {slow fast} {
  dict set estimated $corner [wire_capacitance $sample $corner]
}
set layer_rc {}
set file [open $rc_setup]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
    lappend layer_rc $layer [list $res $cap]
  }
}
close $file
if {[llength $layer_rc] != 8} {
  error "eco: $rc_setup gives no resistance and capacitance for Metal2 to Metal5"
}
foreach corner {slow fast} {
  set sum_estimated 0.0
  set sum_extracted 0.0
  set nets 0
  foreach estimate [dict get $estimated $corner] extraction [dict get $extracted $corner] {
    if {$estimate >= 0.02} {
      set sum_estimated [expr {$sum_estimated + $estimate}]
      set sum_extracted [expr {$sum_extracted + $extraction}]
      incr nets
    }
  }
  if {$nets < 20} {
    error "eco: only $nets sampled nets of 0.02 pF or more to scale the estimate by"
  }
  set ratio [expr {$sum_extracted / $sum_estimated}]
  puts [format "eco: estimate scaled by %.3f at the %s corner, from %d nets of 0.02 pF or more (%d sampled, %d on the paths)" \
    $ratio $corner $nets [llength $sample] $long]
  foreach {layer rc} $layer_rc {
    lassign $rc res cap
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $ratio}] -corner $corner
  }
}
read_extraction
report_state "round $round, before"

# useful skew. a register that misses the setup margin as
# the capture register gets its clock later through up to three buffers in series on its
# clock pin, one at a time, while each one raises that slack, its own paths as the launch
# register keep the margin, hold into it keeps the hold margin at both corners, and its
# clock stays within 0.3 ns of the mean arrival (sign-off holds port registers to 0.5 ns).
# run 029's last miss was such a path: u_bist/_3661_ (fail[3]) was clocked 0.19 ns before
# the mean and 0.31 ns before its launch register, at the end of about 20 wire buffers
# whose nets stopped every round's repairs with RSZ-0074.
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e30
  }
  get_property [lindex $paths 0] slack
}
# the clock's arrival at the pin at the slow corner, midway between early and late, as the
# constraints' clock_arrival procedures measure the mean
proc clock_arrival_of {clock_pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  sta::time_sta_ui [dict get $arrivals clk slow]
}
proc skew_state {endpoint clock_pin cell} {
  list [worst_slack_of -to $endpoint -path_delay max -corner slow] \
    [expr {min([worst_slack_of -from $clock_pin -path_delay max -corner slow], [worst_slack_of -from $clock_pin -path_delay max -corner fast])}] \
    [expr {min([worst_slack_of -to $cell -path_delay min -corner slow], [worst_slack_of -to $cell -path_delay min -corner fast])}] \
    [clock_arrival_of $clock_pin]
}
proc delay_capture_clocks {tag} {
  global eco_setup_margin hold_margin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set latest [expr {[mean_clock_arrival clk slow] + 0.3}]
  # the endpoints first: a path object does not outlive a change to the netlist
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set count 0
  set registers 0
  foreach endpoint $endpoints {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    lassign [skew_state $endpoint $clock_pin $cell] slack launch hold arrival
    set name [$inst getName]
    set added 0
    while {$added < 3 && $slack < $eco_setup_margin} {
      set old_net [$clock_iterm getNet]
      set buffer [odb::dbInst_create $block $master eco_skew_${tag}_$count]
      set net [odb::dbNet_create $block eco_skew_net_${tag}_$count]
      $net setSigType CLOCK
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm X] connect $net
      set location [$inst getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      lassign [skew_state $endpoint $clock_pin $cell] new_slack new_launch new_hold new_arrival
      if {$new_slack < $slack + 0.01 || $new_launch < min($launch, $eco_setup_margin) ||
          $new_hold < min($hold, $hold_margin) || $new_arrival eq "" || $new_arrival > $latest} {
        puts [format "eco: no clock delay kept at %s: setup %.3f, launch %.3f, hold %.3f, clock %s ns" \
          $name $new_slack $new_launch $new_hold $new_arrival]
        $clock_iterm disconnect
        $clock_iterm connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        break
      }
      puts [format "eco: clock of %s delayed through %s: setup %.3f to %.3f, launch %.3f, hold %.3f, clock %.3f ns" \
        $name [$buffer getName] $slack $new_slack $new_launch $new_hold $new_arrival]
      lassign [list $new_slack $new_launch $new_hold $new_arrival] slack launch hold arrival
      incr added
      incr count
    }
    if {$added} {
      incr registers
    }
  }
  puts "eco: $count clock delay buffers on $registers registers"
}


# as at global route, electrical repair sees the nets that test_mode holds constant
unset_case_analysis [get_ports {scan_en test_mode}]

# the repairs stop with RSZ-0074 on a net whose incremental global route reaches only
# some of its pins (run 027's second and third rounds: u_bist/net50015, before
# repair_design reached the slew misses). such a net and its driver are kept as they
# are, and the repair starts again. they are released after it, since in run 028's
# second round three of the nets so kept lay on the worst setup path.
proc repair_past_partial_routes {command} {
  set kept_objects {}
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch $command message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $log -> net_name]} {
      puts "eco: [lindex $command 0] stopped: $message"
      break
    }
    puts "eco: [lindex $command 0] stopped on $net_name, which is kept as it is"
    set net [get_nets $net_name]
    set_dont_touch $net
    lappend kept_objects $net
    set drivers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $drivers]} {
      set_dont_touch $drivers
      lappend kept_objects $drivers
    }
  }
  if {$attempt > 10} {
    puts "eco: [lindex $command 0] stopped on ten nets"
  }
  foreach object $kept_objects {
    unset_dont_touch $object
  }
}

proc repair_electrical {} {
  global eco_slew_margin eco_cap_margin
  repair_past_partial_routes [list repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
}

# a driver still over its slew or capacitance limit gets a buffer beside it for all its
# loads (run 026 and the trials: u_tile0.u_macro/B_DOUT[5], an SRAM output, at 80 fF
# against 64). a buffer of this ECO's that still misses is sized up instead.
proc buffer_violating_drivers {tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach corner $::eco_corners {
    lappend names {*}[corner_violators $corner {-max_slew -max_capacitance}]
  }
  set nets {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set buffered 0
  set resized 0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set index [lsearch -exact $sizes $master]
    if {[string match eco_* [$inst getName]] && $index >= 0} {
      if {$index + 1 < [llength $sizes]} {
        replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$index + 1}]]
        incr resized
      }
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_${tag}_$buffered -net_name eco_${tag}_net_$buffered
    incr buffered
  }
  puts "eco: $buffered slew and capacitance buffers, $resized sized up"
}

repair_electrical
buffer_violating_drivers electrical_${round}

# repair_design left a net with 16 loads on one SRAM's B_BM pins over the fanout limit
# of 8 (run 026, wire47230), with all its loads on one instance. such a net's loads are
# split here into groups of eight, each behind a buffer at the group's centre.
set max_fanout 8
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found_a xa ya
    lassign [$b getAvgXY] found_b xb yb
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
  }}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
    set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
      lappend pins [get_pins [$iterm getName]]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name eco_fanout_${round}_$split -net_name eco_fanout_net_${round}_$split
    incr split
  }
}
puts "eco: $split fanout buffers"

read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
# without buffer removal: taking out a buffer stops repair_timing with GRT-0013 when the
# net that it merges is one of the routed database's that the incremental route does not
# hold (u_search/u_vector_field/net60700, in run 027's first ECO and in a setup pass
# ahead of repair_design in run 028's first round, whose extraction then read -0.501 ns
# against the session's +0.052 ns).
# a few misses left by the last round: the repairs of runs 029 and 030 read such a path
# met on the estimate (u_bist/_3661_, +0.053 ns after a pin swap) that the next extraction
# put under 0 again (-0.032 ns), so the clock delays are tried first on the extraction.
# they follow the electrical repairs: made ahead of repair_design, they stopped it with
# EST-0104 (run 031).
# detours on the failing paths are cut ahead of the setup repair, which sizes and buffers
# a detour but keeps its route (flow/eco_detours.tcl)
cut_detours $round
set missing [find_timing_paths -path_delay max -corner slow -group_path_count 11 -endpoint_path_count 1 -slack_max 0]
if {[llength $missing] && [llength $missing] <= 10} {
  delay_capture_clocks ${round}_early
}
repair_past_partial_routes [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal]

# and where the setup repair stops
delay_capture_clocks $round
repair_past_partial_routes [list repair_timing -hold -hold_margin $hold_margin -allow_setup_violations]

# the timing repairs' cells held to the electrical limits too: in run 027 the first
# round's extraction found 6 slew pins over, with test_mode free, that no repair had met
unset_case_analysis [get_ports {scan_en test_mode}]
repair_electrical
buffer_violating_drivers electrical_${round}_late
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
# the buffers of that repair are sized for setup once more: in run 036's first try its
# fanout repair put a sg13g2_buf_1 on the worst path in each round, after the setup repair
# had met the estimate (+0.032 and +0.069 ns, then -0.501 and -0.405 ns)
repair_past_partial_routes [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal]

# clock nets over the slew limit at the typical corner in the last extraction. a driver
# is sized up within the tree's buffers, and a driver of the largest size gets a copy
# beside it, with the same input, for the eastern half of its sinks, so that the sinks
# keep their depth in the tree.
set clock_file [file rootname $spef].clock
if {![file exists $clock_file]} {
  error "eco: $clock_file is missing"
}
set file [open $clock_file]
set clock_drivers [read $file]
close $file
set resized 0
set copied 0
foreach name $clock_drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set index [lsearch -exact $clock_buffers [$master getName]]
  if {$index < 0} {
    puts "eco: clock driver $name ([$master getName]) is not one of the tree's buffers"
    continue
  }
  if {$index + 1 < [llength $clock_buffers]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
    incr resized
    continue
  }
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set east [lrange $sinks [expr {[llength $sinks] / 2}] end]
  if {![llength $east] || [llength $sinks] < 2} {
    puts "eco: clock driver $name has one sink"
    continue
  }
  set copy [odb::dbInst_create $block $master eco_clock_${round}_$copied]
  set net [odb::dbNet_create $block eco_clock_net_${round}_$copied]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach sink $east {
    lassign $sink iterm px py
    $iterm disconnect
    $iterm connect $net
    incr x $px
    incr y $py
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $copy setLocation [expr {$x / [llength $east]}] [expr {$y / [llength $east]}]
  $copy setPlacementStatus PLACED
  incr copied
}
puts "eco: $resized clock drivers sized up, $copied copied"
report_state "round $round, repaired"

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

# only the nets whose pins changed or moved are routed again (a trial on run 026's
# database: 47 cells, 94 nets, routed clean in 9 minutes, against 38 for every net). a
# cell counts as changed when its place, master, orientation or the net on any of its
# pins changed, or when it was removed; the nets on its pins before and after are both
# routed again. a pin swap or a cloned gate moves loads between nets without moving a
# cell, and the trials' first count, by place and master alone, missed them.
set touched [dict create]
set changed 0
proc touch_net {name} {
  upvar touched touched
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} return
  dict set touched $name $net
}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  dict set now $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  foreach net_name [lindex $state 3] { if {$net_name ne ""} { touch_net $net_name } }
  if {[dict exists $before $name]} {
    foreach net_name [lindex [dict get $before $name] 3] { if {$net_name ne ""} { touch_net $net_name } }
  }
}
dict for {name state} $before {
  if {[dict exists $now $name]} continue
  incr changed
  foreach net_name [lindex $state 3] { if {$net_name ne ""} { touch_net $net_name } }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, changed or moved, [dict size $touched] nets to route again"
global_route -end_incremental -guide_file $out/6_eco.r$round.guide

set route_options [list -output_drc $out/6_eco.r$round.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
  repair_antennas -ratio_margin 0
  check_placement
  clear_guide_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $out/6_eco.r$round.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_ECO_RESULT)
