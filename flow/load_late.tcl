source flow/load.tcl

# clock tree and fill
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_buffer sg13g2_dlygate4sd3_1
set antenna_diode sg13g2_antennanp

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
