# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan shift holds test_mode and scan_en high, which opens every clock gate and puts
# every scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary load
# the partition's timing views are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# boundary budgets, 30% of the shift period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.3 * 40.0}]

set inputs [get_ports {ref_valid ref_data* ref_sof tile_valid tile_data* tile_sof mv_ready cfg_* bist_start rst_n scan_in*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {ref_ready tile_ready mv_valid mv_data* stat_frame_done stat_flash stat_ref_hold busy bist_busy bist_done bist_fail* scan_out*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
