# clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode and scan_en are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary load
# the partition's timing views are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# boundary budgets
# every input comes from a register in the top and every output goes to one through a
# clamp, so each side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {8.333 / 2}]

# streams from the top's port registers
set stream_inputs [get_ports {ref_valid ref_data* ref_sof tile_valid tile_data* tile_sof mv_ready}]
set_input_delay {*}$outside -max $budget $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# vectors and status to the top's clamps
set stream_outputs [get_ports {ref_ready tile_ready mv_valid mv_data* stat_frame_done stat_flash stat_ref_hold busy}]
set_output_delay {*}$outside -max $budget $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# configuration and bist from the top's clk-domain registers
set control_inputs [get_ports {cfg_* bist_start}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set control_outputs [get_ports {bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max $budget $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# the partition reset comes from the sequencer's register, so it is timed as a clk input
# with recovery and removal checks
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports, which carry no functional data
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
