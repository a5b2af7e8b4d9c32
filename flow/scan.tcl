source flow/load.tcl

set from $::env(FLOW_SCAN_FROM)
set to $::env(FLOW_SCAN_TO)
read_db $out/$from.odb
set block [ord::get_db_block]
set start [clock milliseconds]

# clock port of a flop's clock net, through clock gates, buffers and inverters.
# an inverter on the way gives the port a trailing ~, so that a falling-edge flop never
# joins a rising-edge chain.
proc clock_root {net} {
  global clock_gate_cell clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input "NULL"
    if {$master eq $clock_gate_cell} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input [[$inst findITerm A] getNet]
    }
    if {$input ne "NULL"} {
      set root [clock_root $input]
      if {[string match sg13g2_inv_* $master]} {
        set root [expr {[string match *~ $root] ? [string range $root 0 end-1] : "$root~"}]
      }
    } else {
      set root "?[$inst getName]"
    }
  }
  set clock_roots($key) $root
  return $root
}

# pins that a net drives through buffers and inverters, scan inputs left out
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend loads {*}[functional_loads [$pin getNet]]
        }
      }
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [concat $loads [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# every flop a scan flop, grouped by clock
set groups [dict create]
set first_stages {}
set named_stages 0
set failures {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    lappend failures "[$inst getName] ($master) has no scan input"
    continue
  }
  if {![string match sg13g2_sdf* $master]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend groups $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # a synchronizer's first stage drives only its second stage, so it ends no chain. the
  # first stages are found by name, and since synthesis renames those that reset to one,
  # also as flops whose output reaches only one other flop's data input.
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  if {[regexp {stage1(\\?\[[0-9]+\\?\])?$} [$output getName]]} {
    lappend first_stages [$inst getName]
    incr named_stages
  } elseif {[llength [set loads [functional_loads $output]]] == 1 && [string match */D [lindex $loads 0]]} {
    lappend first_stages [$inst getName]
  }
}
dict for {clock flops} $groups {
  puts "scan flops on $clock: [llength $flops]"
  if {![dict exists $scan_chains $clock]} {
    lappend failures "flops on $clock, which has no chain"
  }
}
foreach {clock count} $scan_chains {
  if {![dict exists $groups $clock] || [llength [dict get $groups $clock]] < $count} {
    lappend failures "too few flops on $clock for $count chains"
  }
}
puts "flops kept from chain ends: [llength $first_stages], $named_stages of them named stage1"

# scan ports without loads take the chains, in the order of the settings
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index]} continue
  set net [$bterm getNet]
  if {$direction eq "in" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend free_inputs [list $index $bterm]
  }
  if {$direction eq "out"} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $tie_low 0]} {
      lappend free_outputs [list $index $bterm]
    }
  }
}
set free_inputs [lsort -integer -index 0 $free_inputs]
set free_outputs [lsort -integer -index 0 $free_outputs]
if {[lmap port $free_inputs {lindex $port 0}] ne [lmap port $free_outputs {lindex $port 0}]} {
  lappend failures "free scan inputs ([lmap port $free_inputs {lindex $port 0}]) and outputs ([lmap port $free_outputs {lindex $port 0}]) differ"
}
set wanted 0
foreach {clock count} $scan_chains {
  incr wanted $count
}
if {[llength $free_inputs] != $wanted} {
  lappend failures "$wanted chains wanted, [llength $free_inputs] free scan port pairs"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "scan: $failure"
  }
  error "scan: [llength $failures] problems before stitching"
}

# functional connections before stitching
proc connections {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set pins "[$inst getName]/$pin" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}
set before [connections $block]

# order: each chain takes a slice of its group's flops, sorted by x, and runs down the
# slice's west half and up its east half in horizontal strips, alternating direction from
# strip to strip, so that it starts and ends at the north edge. a strip is
# sqrt(3 area / flops) tall, which makes a step about as long along the strip as between strips.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc strips {flops downward} {
  global row_height
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set height [expr {max(sqrt(3.0 * $width * max($high - $low, $row_height) / [llength $flops]), $row_height)}]
  set keyed {}
  foreach flop $flops {
    set strip [expr {int((($downward ? $high - [lindex $flop 2] : [lindex $flop 2] - $low)) / $height)}]
    set along [expr {$strip % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $strip $along {*}$flop]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $flop 2 end}]
}

# where flops gather at both ends of a strip, as in the channels between macros, strips
# cross the gap to and fro. two crossings in the same direction become two short steps by
# reversing the part of the chain between them (a 2-opt move on the longest steps).
proc step {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc untangle {order} {
  for {set round 0} {$round < 1000} {incr round} {
    set steps {}
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      lappend steps [list $index [step [lindex $order $index] [lindex $order $index+1]]]
    }
    set longest [lsort -integer -index 0 [lrange [lsort -integer -decreasing -index 1 $steps] 0 39]]
    set best 0
    foreach first $longest {
      set i [lindex $first 0]
      foreach second $longest {
        set j [lindex $second 0]
        if {$j <= $i} continue
        set gain [expr {[lindex $first 1] + [lindex $second 1] - [step [lindex $order $i] [lindex $order $j]] \
          - [step [lindex $order $i+1] [lindex $order $j+1]]}]
        if {$gain > $best} {
          set best $gain
          set move [list $i $j]
        }
      }
    }
    if {$best == 0} break
    lassign $move i j
    set order [concat [lrange $order 0 $i] [lreverse [lrange $order $i+1 $j]] [lrange $order $j+1 end]]
  }
  return $order
}

set chains {}
set ports $free_inputs
foreach {clock count} $scan_chains {
  set flops [lsort -integer -index 1 [dict get $groups $clock]]
  set total [llength $flops]
  set taken 0
  for {set slice 0} {$slice < $count} {incr slice} {
    set size [expr {($total - $taken) / ($count - $slice)}]
    set members [lrange $flops $taken [expr {$taken + $size - 1}]]
    incr taken $size
    set half [expr {($size + 1) / 2}]
    set order [untangle [concat [strips [lrange $members 0 [expr {$half - 1}]] 1] [strips [lrange $members $half end] 0]]]
    set order [lmap flop $order {lindex $flop 0}]

    # the last flop that is no first stage moves to the end
    set last [llength $order]
    while {[incr last -1] >= 0 && [[lindex $order $last] getName] in $first_stages} {}
    if {$last < 0} {
      error "scan: a chain on $clock has only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set ports [lassign $ports port]
    lassign $port index scan_in
    lappend chains [list $index $clock $scan_in [$block findBTerm "scan_out\[$index\]"] $order]
  }
}

# the floorplan looped each scan input from its own output, and placement repair may have
# put buffers on that loop. a buffer left without loads goes with it.
proc release_loop {net output name} {
  global removed_buffers
  while {$net ne $output} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "scan: the scan input of $name was on [$net getName], not on its own output"
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend removed_buffers [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set net $input
  }
}

# stitching: scan input, each flop's scan input from the output of the one before, and
# the last output to the scan output in place of its tie cell
set removed_ties {}
set removed_buffers {}
set new_nets 0
foreach chain $chains {
  lassign $chain index clock scan_in scan_out order
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    set looped [$scan_data getNet]
    set output [$inst findITerm Q]
    if {$looped ne "NULL"} {
      $scan_data disconnect
      release_loop $looped [$output getNet] [$inst getName]
    }
    $scan_data connect $previous
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_q"]
      $output connect $previous
      incr new_nets
    }
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    lappend removed_ties [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "tie cells removed: [llength $removed_ties]"
puts "output nets made for scan: $new_nets"
puts "loop buffers removed: [llength $removed_buffers]"

# the scan pins were placed before they had loads. each moves along its edge to the free
# track nearest the end of its chain, within its pin region.
proc move_pin {bterm x} {
  global block pin_regions pin_distance dbu
  set name [$bterm getName]
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set edge ""
  foreach {region patterns} $pin_regions {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        regexp {^(\w+):([0-9.]+)-([0-9.]+)$} $region -> edge low high
      }
    }
  }
  if {$edge ni {top bottom} || [$box yMax] != ($edge eq "top" ? [$die yMax] : [$die yMin])} {
    error "scan: $name stands on no north or south pin region"
  }
  set others {}
  foreach other [$block getBTerms] {
    set other_box [$other getBBox]
    if {$other ne $bterm && [$other_box yMin] == [$box yMin]} {
      lappend others [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    }
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set spots {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track >= $low * $dbu && $track <= $high * $dbu} {
      lappend spots [list [expr {abs($track - $x)}] $track]
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    set track [lindex $spot 1]
    set free 1
    foreach other $others {
      if {abs($other - $track) < $pin_distance * $dbu} {
        set free 0
        break
      }
    }
    if {$free} {
      place_pin -pin_name $name -layer [$layer getName] -placed_status \
        -location [list [expr {double($track) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
      return
    }
  }
  error "scan: no free track for $name"
}

foreach chain $chains {
  lassign $chain index clock scan_in scan_out order
  foreach {bterm inst} [list $scan_in [lindex $order 0] $scan_out [lindex $order end]] {
    set box [$inst getBBox]
    move_pin $bterm [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc distance {bterm x y} {
  set box [$bterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# checks: each chain traced from its scan input, and every other connection as before
foreach chain $chains {
  lassign $chain index clock scan_in scan_out order
  set net [$scan_in getNet]
  set length 0
  set wire 0
  set longest 0
  set x [expr {([[$scan_in getBBox] xMin] + [[$scan_in getBBox] xMax]) / 2}]
  set y [expr {([[$scan_in getBBox] yMin] + [[$scan_in getBBox] yMax]) / 2}]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      error "scan: chain $index leaves $clock at [$inst getName]"
    }
    set box [$inst getBBox]
    set step [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set wire [expr {$wire + $step}]
    set longest [expr {max($longest, $step)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {[lsearch -exact [$net getBTerms] $scan_out] < 0 || $length != [llength [lindex $chain 4]]} {
    error "scan: chain $index traces $length flops and does not reach [$scan_out getName]"
  }
  if {[[lindex $order end] getName] in $first_stages} {
    error "scan: chain $index ends on a synchronizer first stage"
  }
  set step [distance $scan_out $x $y]
  set wire [expr {$wire + $step}]
  set longest [expr {max($longest, $step)}]
  puts [format "chain %d on %s: %d flops, %.0f um from pin to pin, longest step %.0f um" \
    $index $clock $length [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}

set after [connections $block]
set changed 0
dict for {pin net} $before {
  if {![dict exists $after $pin]} {
    if {[file dirname $pin] ni [concat $removed_ties $removed_buffers]} {
      puts "scan: $pin is gone"
      incr changed
    }
  } elseif {[dict get $after $pin] ne $net && !($net eq "" && [string match */Q $pin])} {
    puts "scan: $pin moved from $net to [dict get $after $pin]"
    incr changed
  }
}
if {$changed} {
  error "scan: $changed functional connections changed"
}
puts "functional connections unchanged: [dict size $before] pins"

# a level whose scan outputs leave the chip gets a buffer at each, as its other outputs
# got in the resize stage: the chains reach those ports only here, after buffer_ports,
# which in run 023 left the top's scan_out[8] and scan_out[9] on their flops' outputs.
if {[info exists scan_port_buffer] && $scan_port_buffer ne ""} {
  set master [[ord::get_db] findMaster $scan_port_buffer]
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out order
    set net [$scan_out getNet]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  global_connect
  detailed_placement
  puts "scan output buffers: [llength $chains]"
}

# chain order for the DEF and the shift test: a chain line, then its flops in shift order
set file [open $out/$to.chains w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock scan_in scan_out order
  puts $file "chain $index $clock [$scan_in getName] [$scan_out getName] [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName] SCD Q"
  }
}
close $file

puts "scan: stitched in [expr {([clock milliseconds] - $start) / 1000.0}] s"
write_db $out/$to.odb
write_def $out/$to.def
write_verilog $out/$to.v
