# synthesis
# the partition's views come from its routed database; FLOW_CORE_VIEWS may name the
# folder of its placed views for a trial of the top before the partition is routed
set core_views [expr {[info exists ::env(FLOW_CORE_VIEWS)] ? $::env(FLOW_CORE_VIEWS) : "build/flow/me_core"}]
set hardened_blocks [list [dict create name me_core \
  lef $core_views/me_core.lef \
  lib_slow $core_views/me_core_slow.lib \
  lib_fast $core_views/me_core_fast.lib \
  lib_typ $core_views/me_core_typ.lib]]
set clock_period 8.333
set black_boxes {me_core}
set kept_modules {
  me_apb_regs me_config_cdc me_status_cdc me_event_cdc me_sequencer me_ownership me_edge_stage me_port_in me_port_out
}
set clock_gate_min_registers 8

# constraints
set sdc_func constraints/unadilla_me.func.sdc
set sdc_shift constraints/unadilla_me.shift.sdc

# floorplan
# the core is 469 rows tall (3540.00 x 1772.82 um, the outline for 53% utilization with
# run 024's cell areas, README "Outline"). the partition fills the first 444 rows, the
# next one is cut so that no rail touches the partition, and the always-on strip has the
# last 24 rows (90.72 um).
set die_width 3559.2
set die_height 1787.94
set core_margin_x 9.6
set core_margin_y 7.56
set utilization_target 53
set utilization_tolerance 1.0
set macro_orientations {R0}
set partition_gap_x 25.2
set macro_halo_x 25.2
set macro_halo_y 1.0
set channel_min 40.0

# pins: streams on the west and east edges within the strip, the rest on the north edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_distance 0.84
set pin_regions {
  left:1691-1779 {ref_* tile_*}
  right:1691-1779 {mv_* stat_*}
  top:20-3539 {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq vdd_me_req vdd_me_good test_mode scan_en scan_in* scan_out*}
}

# power grid
set power_net VDD
set ground_net VSS
set extra_supply_nets {VDD_ME}
set macro_supply_pins {VDD_ME {^VDD_ME$}}
set rail_width 0.44
# the strap offset follows the partition's ground straps
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 50.4

# placement
set place_density 0.55
set place_timing_driven -timing_driven
set max_wire_length 500
set slew_margin 60
set setup_margin 0.2

# scan
set scan_stitched 0
set scan_chains {clk 1 pclk 1}
# the top's scan outputs leave the chip, so each gets a port buffer like its other outputs
set scan_port_buffer sg13g2_buf_1

# clock tree
set cts_cluster_diameter 60
set cts_macro_cluster_diameter 100
# the tree builder delays the top's registers towards the partition's latest clock tree
# path; flow/unadilla_me_cts.tcl then takes delay buffers off their trunk until they
# arrive with the partition's registers on average
set cts_delay_buffer_derate 1.0
set cts_buffer_distance 200
# run 023 left hold misses of 0.2 ns at the top with a margin of 0.05
set hold_margin 0.1

# routing
# Metal2 carries most pin access, so global routing leaves it the most room
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# share of nets, the most critical first, that global routing routes ahead of the rest
set critical_nets_percentage 10

# repair margins at global route and on the routed database
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.05
# no repairs on the routed top: there repair_timing stopped OpenROAD with a segmentation
# fault in the global router's callback on a resized cell (run 024), and the top's
# routed database had no electrical miss and hold slack left (+0.043 ns)
set eco_repairs 0
