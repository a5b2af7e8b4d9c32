source flow/load_late.tcl

read_db $out/4_scan.odb
read_corner_views
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use

# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so the leaves are clustered by
# eight and the trunk is buffered every cts_buffer_distance. the SRAM clock pins are
# sinks of the same tree, on a macro branch that gathers only the pins of one macro.
# cts_delay_buffer_derate sets how far that branch is delayed to the registers' latency.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size 4 -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -delay_buffer_derate $cts_delay_buffer_derate \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load
detailed_placement

# repair against the built tree
# scan_en is left free, so that the shift paths from each flop to the next one's scan
# input get hold repair at the functional period, which is shorter than the shift period.
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# report at both corners
estimate_parasitics -placement
set report $out/5_cts.timing.rpt
report_clock_skew -digits 3 > $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out/5_cts.odb
