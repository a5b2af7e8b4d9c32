source flow/load_late.tcl

read_db $out/6_size.odb
global_connect

# the routed level, its netlist and its parasitics for the hand-off
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "final: $unrouted nets have no wires"
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
report_design_area
