source flow/load.tcl

read_db $out/3_pdn.odb
read_timing_views slow
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $routing_setup

# the first placement ignores the pins, which the floorplan spread without knowing where their
# cells would go. they are then placed again within their regions, next to their cells, and the
# second placement takes them into account. its timing-driven buffering stays virtual, since
# the resize stage repairs from the placed wires.
global_placement -skip_io -density $place_density -routability_driven
foreach {region patterns} $pin_regions {
  set_io_pin_constraint -region $region -pin_names [lmap port [get_ports $patterns] {get_full_name $port}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance
global_placement -density $place_density -routability_driven {*}$place_timing_driven -keep_resize_below_overflow 0
estimate_parasitics -placement

source flow/checks.tcl

report_design_area
write_db $out/4_1_global.odb
