source flow/load_late.tcl

# one corner a session, so that each view keeps its own clock-to-output times
set corner $::env(FLOW_CORNER)
set ::flow_timing_view 1

# views are written from the routed database, or for early checks from the placed one
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "6_final"}]
set views [expr {[info exists ::env(FLOW_VIEW_DIR)] ? $::env(FLOW_VIEW_DIR) : $out}]
file mkdir $views
read_db $out/$stage.odb
read_timing_views $corner
if {$stage eq "6_final"} {
  read_constraints_after_tree $sdc_func
  read_corner_extraction $out/6_final.spef $corner
} else {
  read_sdc $sdc_func
  source $rc_setup
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# insertion delay
# write_timing_model gives the clock pin clock tree path arcs, which the top's tree
# builder balances to. the registers' mean arrival is printed beside them for the record.
set mean [mean_clock_arrival clk]
puts [format "mean clock arrival at the registers, %s corner: %.3f ns" $corner $mean]
# the top's tree builder reads the mean beside the view, to balance to it (flow/cts.tcl)
set file [open $views/${level}_$corner.mean w]
puts $file [format "%.4f" $mean]
close $file
report_clock_latency -digits 3

# write_timing_model picks each clock pin's clock tree paths by their latency with a
# hardened block's own clock tree path added, but writes only the part in this level.
# the arcs get the whole latency here, timed as write_timing_model times: underated.
if {[llength $hardened_blocks]} {
  unset_timing_derate
  set latency {}
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set edge ""
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
      } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
        set pin [get_full_name [lindex [get_property $clock sources] 0]]
        dict set latency $pin min_clock_tree_path $edge $min
        dict set latency $pin max_clock_tree_path $edge $max
      }
    }
  }
  set file [open $views/${level}_$corner.lib]
  set lines [split [read -nonewline $file] \n]
  close $file
  set pin ""
  set type ""
  set sense ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_sense : ([a-z_]+);} $line -> sense]} {
    } elseif {[regexp {timing_type : ([a-z_]+);} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && $sense eq "positive_unate" && [dict exists $latency $pin $type $edge]} {
      lset lines $index [regsub {"[^"]*"} $line "\"[dict get $latency $pin $type $edge]\""]
      set edge ""
    }
    incr index
  }
  set file [open $views/${level}_$corner.lib w]
  puts $file [join $lines \n]
  close $file
}
if {$corner ne "slow"} {
  exit
}

# the abstract blocks Metal1 to Metal5 over the whole partition, where its own signals
# will be routed, and leaves TopMetal1 to the supply straps, which are its supply pins.
# write_abstract_lef loses the signal pins when it bloats the obstructions, so the view is
# written from the database here.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set file [open $views/$level.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO $level\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $level 0 0 ;\n  SIZE $width BY $height ;"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set type [$bterm getSigType]
  puts $file "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $type ;"
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND} && $layer ne $strap_layer} continue
      lappend shapes [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    if {[llength $shapes]} {
      puts $file "    PORT\n[join $shapes \n]\n    END"
    }
  }
  puts $file "  END [$bterm getName]"
}
puts $file "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $file "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $file "  END\nEND $level\n\nEND LIBRARY"
close $file
