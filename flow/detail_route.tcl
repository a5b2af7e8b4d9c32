source flow/load_late.tcl
source flow/guides.tcl

read_db $out/5_route.odb
read_corner_views
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $rc_setup

# global route again after the repairs, for the guides and the timing that routing starts from
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
global_route -critical_nets_percentage $critical_nets_percentage -guide_file $out/6_route.guide -congestion_report_file $out/6_route.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set report $out/6_route.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set route_options [list -output_drc $out/6_route.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# nets that break an antenna rule get diodes in the free rows next to their gates and
# are routed again, in four rounds at most (run 034 needed four: 579, 44, 9, 0 nets).
# inputs of SRAMs got theirs before global routing (flow/global_route.tcl). fill comes after, so that
# the diodes have room and no routed cell moves (run 020: with the fill taken out and put
# back around the repair, legalization moved 147 routed cells and the reroute stopped
# with DRT-1231).
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 0
  check_placement
  clear_guide_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $out/6_route.antenna.rpt

# plain fill cells (no decap), after routing, on their own rails
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_route.odb
