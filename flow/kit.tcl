# kit views
set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir $kit_refs/sg13g2_sram
set srams {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# corners
set corners {slow fast typ}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C

# the SRAM fast view is characterized at -55 C, not -40 C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

foreach corner $corners {
  set cell_lib($corner) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  set sram_libs($corner) {}
  foreach sram $srams {
    lappend sram_libs($corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
  }
}

# wire parasitics for estimates
set rc_setup $platform/setRC.tcl

# cells
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_driver sg13g2_buf_4
set port_load 20.0

# routing: signals on Metal2 to Metal5, TopMetal2 left to the chip
set min_signal_layer Metal2
set max_signal_layer Metal5
set routing_setup $platform/fastroute.tcl
