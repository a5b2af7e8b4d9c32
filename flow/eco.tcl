source flow/load_late.tcl

read_db $out/6_route.odb
read_corner_views
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $rc_setup
set_dont_use $dont_use
set block [ord::get_db_block]
set eco_slew_margin 20
set eco_cap_margin 20

# timing on the extracted wires
# the extraction serves one corner, so its SPEF is read for both
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/6_eco.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_eco.before.spef
}
puts "before the change:"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# slew and capacitance repair
# routing detours round the SRAM stacks that placement could not see leave long nets.
# each is buffered, only new and resized cells move, and the nets whose pins changed or
# moved are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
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
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/6_eco.drc.rpt -verbose 1
check_antennas -report_file $out/6_eco.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_eco.odb
