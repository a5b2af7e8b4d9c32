source flow/load.tcl

read_db $out/3_pdn.odb
read_timing_views slow
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $routing_setup

global_placement -skip_io -density $place_density -routability_driven {*}$place_timing_driven
estimate_parasitics -placement

source flow/checks.tcl

report_design_area
write_db $out/4_1_global.odb
