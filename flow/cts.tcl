source flow/load_late.tcl

read_db $out/4_scan.odb
read_corner_views
read_sdc $sdc_func
source $rc_setup
set_dont_use $dont_use

# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so the leaves are clustered by
# eight and the trunk is buffered every cts_buffer_distance. the SRAM clock pins are
# sinks of the same tree, on a macro branch that gathers only the pins of one macro.
# cts_delay_buffer_derate sets how far that branch is delayed to the registers' latency.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size 4 -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -delay_buffer_derate $cts_delay_buffer_derate \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load
detailed_placement

# the tree builder gives a small gated branch one root buffer for all its sinks: in run
# 023 three gated roots drove 16 sinks against the kit's fanout limit of 8. such a net's
# sinks are split, west to east, into groups of at most eight, each behind a buffer of
# the driver's type placed at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![$master isCore] || [string match "*slgcp*" [$master getName]]} continue
    set ordered [lsort -integer -index 1 [lmap sink $sinks {list $sink [[[$sink getInst] getBBox] xMin]}]]
    set groups [expr {([llength $ordered] + $limit - 1) / $limit}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        set sink [lindex $entry 0]
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set box [[$sink getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {double($x) / $n / [$block getDbUnitsPerMicron]}] [expr {double($y) / $n / [$block getDbUnitsPerMicron]}]] \
        -buffer_name clksplit_$count
      incr count
    }
  }
  puts "clock fanout: $count buffers added"
}
split_clock_fanout 8
detailed_placement

# a level's own steps on the built tree, before the repairs
if {[file exists flow/${level}_cts.tcl]} {
  source flow/${level}_cts.tcl
}

# repair against the built tree
# scan_en is left free, so that the shift paths from each flop to the next one's scan
# input get hold repair at the functional period, which is shorter than the shift period.
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
# electrical repair once more: the scan chains, stitched after the resize stage, added
# a load to each register output and the scan enable's tree (run 023: data nets with a
# fanout of 10 to 16)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
detailed_placement
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# report at both corners
estimate_parasitics -placement
set report $out/5_cts.timing.rpt
report_clock_skew -digits 3 > $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out/5_cts.odb
