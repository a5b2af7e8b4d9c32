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
# many of the kit's gates come in one size only, and repair_timing does not buffer a net
# with one load, so a weak gate on a long wire is left to these passes. they cut wires at
# max_wire_length and hold slews well under the library's 2.5 ns with slew_margin.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
repair_tie_fanout -separation 5.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5.0 [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
detailed_placement

read_sdc $sdc_func
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/4_2_resize.odb
