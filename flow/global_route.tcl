source flow/load_late.tcl

read_db $out/5_cts.odb
read_corner_views
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $rc_setup
set_dont_use $dont_use

# antenna diodes at the edges of hardened blocks
# a block's abstract carries no antenna values, so the router cannot count the gate area
# behind a block's input or the wire inside the block that drives a top gate. a diode
# beside each block input and beside each top gate that a block output drives keeps those
# gates safe whatever the top's wire length.
proc place_block_diodes {master_name} {
  set names [lmap hardened $::hardened_blocks {dict get $hardened name}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $names} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set places {}
      if {[$iterm getIoType] eq "INPUT"} {
        lappend places [$iterm getBBox]
      } else {
        foreach sink [$net getITerms] {
          if {[$sink getInst] eq $inst || [$sink getIoType] ne "INPUT"} continue
          if {[[$sink getInst] getMaster] eq $master} continue
          lappend places [[$sink getInst] getBBox]
        }
      }
      foreach box $places {
        set diode [odb::dbInst_create $block $master "block_diode_$count"]
        $diode setLocation [$box xMin] [$box yMax]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "block antenna diodes: $count"
  return $count
}
if {[llength $hardened_blocks]} {
  place_block_diodes $antenna_diode
  global_connect
  detailed_placement
}

# antenna diodes at SRAM inputs
# an SRAM's LEF gives each input pin the metal that lies inside the macro behind it
# (ANTENNAPARTIALMETALAREA, and the resulting ANTENNAMAXAREACAR: up to 82.4 on the
# two-port macros' address pins). OpenROAD's antenna checker leaves that metal out, so a
# net that the router holds just under the kit's cumulative limit of 200 reads up to
# 200 + 82.4 in the deck (236.0 on BIST address bit 7 into u_ref_full1 in run 032). the
# project accepts 220 in the stricter count, so every SRAM input whose internal ratio
# exceeds 220 - 200 = 20 gets a diode beside its pin before routing; the diode joins the
# net on the layer that reaches the pin, and the deck counts no ratio above it. other
# nets keep the kit's limits (a level-wide lowered limit put 1,124 diodes on 579 nets in
# run 034).
set antenna_accepted_ratio 220.0
proc sram_pin_ratios {} {
  set ratio [dict create]
  foreach sram $::srams {
    set file [open $::sram_dir/lef/$sram.lef]
    set pin ""
    set found 0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> value]} {
        incr found
        if {![dict exists $ratio $sram $pin] || $value > [dict get $ratio $sram $pin]} {
          dict set ratio $sram $pin $value
        }
      }
    }
    close $file
    if {!$found} {
      error "antenna: $sram.lef gives no ANTENNAMAXAREACAR"
    }
  }
  return $ratio
}
proc kit_cumulative_limit {} {
  set limit 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    set limit [expr {max($limit, [[$layer getDefaultAntennaRule] getCAR])}]
  }
  if {$limit <= 0} {
    error "antenna: the technology gives no cumulative ratio limit"
  }
  return $limit
}
proc place_sram_diodes {master_name threshold} {
  set ratio [sram_pin_ratios]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $::srams} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $ratio $name $pin] || [dict get $ratio $name $pin] <= $threshold} continue
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $master "sram_diode_$count"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  puts [format "sram antenna diodes: %d (internal ratio above %.1f)" $count $threshold]
  return $count
}
if {[place_sram_diodes $antenna_diode [expr {$antenna_accepted_ratio - [kit_cumulative_limit]}]]} {
  global_connect
  detailed_placement
}

# routing layers
# Metal2 is crowded by the cells' pins, so it keeps the most room free. the clock keeps
# to the upper layers.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a few overflowing cells are left to the detailed router; the report gives their count.
# in run 024 the routed wires of the worst paths were up to five times their placed
# length (sign-off -2.7 ns at the slow corner where placement estimates gave -0.3), so
# the most critical nets, by slack on placement estimates, go first in the congestion
# iterations.
estimate_parasitics -placement
global_route -critical_nets_percentage $critical_nets_percentage -guide_file $out/5_route.guide -congestion_report_file $out/5_route.congestion.rpt -allow_congestion -verbose

check_placement -verbose

estimate_parasitics -global_routing
set report $out/5_route.timing.rpt
report_clock_skew -digits 3 > $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# repair on global-route parasitics
# the cells move, so detailed routing starts from a new global route. an incremental
# global route during repair_design stopped with GRT-0183 (run 024), so none is kept here.
# electrical repair sees every net: nets that test_mode or scan_en hold constant (the
# SRAMs' BIST data, the scan enable's tree) were passed by in run 024 and kept slews of
# up to 3.7 ns. the slew margin is the placement's, since in run 024 a margin of 20%
# left weak buffers on long nets at 1.3 to 1.5 ns, four to a path, where setup failed.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $eco_cap_margin
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out/5_route.odb
