source flow/load.tcl

# clock tree and fill
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_buffer sg13g2_dlygate4sd3_1
set antenna_diode sg13g2_antennanp

# from the clock tree on, the repairs time with the standard-cell views that sign-off
# reads: the platform's Liberty (revision 0.1.3), not the kit's library folder (0.1.4).
# on run 026's routed partition, with sign-off's parasitics, the kit's views read -0.622
# ns at the slow corner and the platform's -0.444 ns, sign-off's own figure to the ps.
foreach corner $corners {
  set cell_lib($corner) $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
}

# sign-off times each corner on a scaling of one extraction: its SPEF's C_UNIT makes the
# capacitance 1.12 times the extracted at the slow corner (maximum C) and 0.88 times at
# the fast one (minimum C); resistance stays. the flow reads its own extraction the same
# way. run 026's routed partition read -0.063 ns at the slow corner with the extraction
# unscaled, and -0.444 ns scaled, as sign-off did.
set extraction_cap_scale {slow 1.12 fast 0.88 typ 1}
proc read_corner_extraction {spef corner args} {
  set scale [dict get $::extraction_cap_scale $corner]
  set scaled [file rootname $spef].$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[exec grep -c "^\\*C_UNIT $scale PF\$" $scaled] != 1} {
    error "$spef has no C_UNIT of 1 PF to scale"
  }
  read_spef {*}$args $scaled
}

# slow and fast views in one session, for the repairs after the clock tree
proc read_corner_views {} {
  global cell_lib sram_libs hardened_blocks
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $sram_libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach block $hardened_blocks {
      read_liberty -corner $corner [dict get $block lib_$corner]
    }
  }
}

# the SDC's port budgets count from the registers' mean clock arrival once the tree stands
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
