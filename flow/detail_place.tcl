source flow/load.tcl

read_db $out/4_2_resize.odb
read_timing_views slow
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use

# repair_timing strings rebuffer cells one behind another on side branches and later
# finds them on critical paths; a rebuffer whose only load is another rebuffer is removed.
# remove_buffers without names would strip every buffer, so an empty list is skipped.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]]} {
      lappend names [$inst getName]
    }
  }
  puts "rebuffers in chains: [llength $names]"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# setup repair, again after legalization has moved the new cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose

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
