# synthesis
set hardened_blocks {}
set clock_period 8.333
set black_boxes {}
# the specification's units keep their hierarchy. modules below them are flattened, so
# that constants from a unit reach into them: lanes that a lane row never enables then
# lose their registers instead of keeping clock gates that are tied off. the unit reset
# synchronizers are kept as well, since flattened they merge into one flop that drives
# every unit's reset tree.
set kept_modules {
  me_intake me_ref_encoder me_tile_encoder me_admission
  me_search me_scheduler me_window me_lane_row me_select me_candidates me_vector_field me_flash me_output
  me_bist me_reset_sync
}
set clock_gate_min_registers 8

# constraints
set sdc_func constraints/me_core.func.sdc
set sdc_shift constraints/me_core.shift.sdc

# floorplan
# the rows leave one row free at the north and south edges, so that the Metal1 rails of
# the outer rows stay inside the block. the outline is the one that gives 53% utilization
# of the top's core with run 024's cell areas (README, "Outline"): the top's core of
# 3540.00 x 1772.82 um less the always-on strip, the cut row and the gaps at the sides.
set die_width 3489.6
set die_height 1678.32
set core_margin_x 0.0
set core_margin_y 3.78
set utilization_target 53
set macro_orientations {R0 MX}
set macro_channel 160.0
# run 025: with the leftover height shared out evenly (channels of 250 um), the placer
# filled the deeper pockets between the pairs, whose only way out is the open end, and
# clock nets crossing two SRAMs routed to 0.46 pF (setup -4.7, hold -2.2 ns at global
# route). channels stay at macro_channel, the channel above the south row takes the rest,
# and a soft blockage keeps the placer out of that rest (trial at global route: setup
# -1.351, hold -0.284 ns; with even channels and every channel blocked -1.383, -0.014,
# total -190 against -66 ns).
set macro_channels fixed
set macro_pocket_blockage base
# run 025: with a soft blockage the legalizer put repair buffers in that rest below u_mv0;
# their nets to cells above the SRAM crossed it on Metal5 against its supply stripes (63
# to 117 shorts after the antenna rounds). the blockage is hard where no SRAM pins face
# it (below u_mv0), and stays soft under u_ref_quarter's pins (flow/me_core_macros.tcl).
set macro_pocket_blockage_type hard
set macro_back_gap 7.56
set macro_halo_x 20.0
set macro_halo_y 4.0
set channel_min 40.0

# pins, all on the north edge: streams at the west end, vectors and status at the east end.
# the SRAM columns reach the north edge of the core (x 0 to 703 and 2705 to 3490), so
# the pins lie between them, where their wires meet logic at once.
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_distance 1.0
set pin_regions {
  top:730-1400 {ref_valid ref_data* ref_sof ref_ready tile_valid tile_data* tile_sof tile_ready}
  top:1430-2260 {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* bist_* busy}
  top:2290-2690 {mv_valid mv_data* mv_ready stat_frame_done stat_flash stat_ref_hold}
}

# power grid
set power_net VDD_ME
set ground_net VSS
set extra_supply_nets {}
set macro_supply_pins {VDD_ME {^VDD!$} VDD_ME {^VDDARRAY!$} VSS {^VSS!$}}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 50.4
set strap_offset 12.6
set sram_strap_layer Metal5
set sram_strap_width 1.8
set sram_strap_pitch 25.2
set sram_strap_offset 5.0
set sram_pin_band 35.0
set sram_pin_band_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}

# placement
# run 023: the lane rows lie between the two halves of the window, and the vertical
# tracks across them ran out at a density of 0.58. global routing then took nets of
# 130 um round by 2,000 um (0.5 pF on a nand3_1) and clock nets the same way. a lower
# density spreads the logic into the free area east of the centre.
set place_density 0.46
set place_timing_driven -timing_driven
set max_wire_length 500
set slew_margin 60
set setup_margin 0.2

# scan
set scan_stitched 0
set scan_chains {clk 8}
# sign-off's port buffer check (run 026) wants a buffer between each output port and its
# driver, so the chains' last flops drive their scan_out ports through one, as at the top
set scan_port_buffer sg13g2_buf_1

# clock tree
set cts_cluster_diameter 60
set cts_macro_cluster_diameter 100
# the SRAMs' branch is not delayed: in run 021 its delay buffers were legalized on both
# sides of the west column's SRAM stack, each hop was routed round the stack with up to
# 0.8 pF, and the SRAM clocks arrived up to 9.5 ns late. an SRAM clocked ahead of the
# registers gives its read path, which binds, more time.
set cts_delay_buffer_derate 0
set cts_buffer_distance 200
# run 023 missed hold by 0.59 ns at sign-off with a margin of 0.05, most of it from
# detoured clock nets; the margin is raised for what remains after the spreading.
set hold_margin 0.1

# routing
# Metal2 carries most pin access, so global routing leaves it the most room. run 023's
# detours crossed the lane rows vertically, so Metal2 gives global routing half its
# tracks, not 35%.
set routing_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# share of nets, the most critical first, that global routing routes ahead of the rest
set critical_nets_percentage 10

# repair margins at global route and on the routed database
set eco_slew_margin 40
set eco_cap_margin 20
set eco_setup_margin 0.05
