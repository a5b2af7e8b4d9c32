source flow/load.tcl

read_physical_views
read_timing_views slow
read_verilog $out/1_synth.v
link_design $level
read_sdc $sdc_func

# die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# the platform's tracks for Metal1 to Metal5 miss the cells' 0.48 um site and 0.42 um pin
# grid, so those layers get tracks on that grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# netlist
# abc's buffers are removed and placement repair buffers again from the placed wires
remove_buffers
scan_replace

# scan_en selects the scan input of every flop. until the chains are stitched, each scan
# input is looped from its own flop's output so that it carries a timed path.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  $scan_input connect [[$inst findITerm Q] getNet]
  incr flops
}
puts "scan flops on scan_en: $flops"

# clock gates from synthesis have SCE tied low; scan_en opens them while shifting
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL"} continue
  set driver [$tie_net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low 0]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "clock gates on scan_en: $gates"

# macros
source flow/${level}_macros.tcl
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins
foreach {region patterns} $pin_regions {
  set_io_pin_constraint -region $region -pin_names [lmap port [get_ports $patterns] {get_full_name $port}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

report_design_area
write_db $out/2_floorplan.odb
