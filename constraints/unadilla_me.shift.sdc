# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan shift holds test_mode and scan_en high, which opens every clock gate, passes the
# clamps and puts every scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board load
# the timing views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# every port gets 30% of the shift period, against the clock of its chain
set budget [expr {0.3 * 40.0}]

set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {ref_valid ref_data* ref_sof tile_valid tile_data* tile_sof mv_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set clk_outputs [get_ports {ref_ready tile_ready mv_valid mv_data* stat_* vdd_me_req scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

set pclk_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[9]}]
set_input_delay {*}$pclk_outside -max $budget $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set pclk_outputs [get_ports {prdata* pready pslverr irq scan_out[9]}]
set_output_delay {*}$pclk_outside -max $budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# asynchronous inputs
# rst_n and vdd_me_good are sampled on clk and presetn on pclk. each starts at its
# sampling clock with no delay and is bound to one shift period; hold has no meaning
# without a launching clock.
set_input_delay {*}$clk_outside 0.0 [get_ports {rst_n vdd_me_good}]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n vdd_me_good presetn}]
set_false_path -hold -from [get_ports {rst_n vdd_me_good presetn}]

# clock crossings
# no chain crosses between clk and pclk, so a crossing carries functional data only. it
# is bound to one shift period, and its hold check has no meaning between the two
# tester clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
