source flow/load.tcl

read_db $out/4_1_global.odb
read_timing_views slow
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use

# electrical repair on placed wires
# scan_en and test_mode are constant in both modes, and repair_design leaves constant
# nets alone, so their fanout is repaired with the case analysis lifted. a second pass on
# legal positions repairs the slews that the first one leaves at the SRAM pins.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5.0 [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
read_sdc $sdc_func

# slow-corner timing with wire estimates
estimate_parasitics -placement
set report $out/4_place.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out/4_place.odb
write_def $out/4_place.def
