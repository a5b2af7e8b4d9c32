# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode and scan_en are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board load
# the timing views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk interface
set clk_outside [at_mean_arrival clk]

set west_inputs [get_ports {ref_valid ref_data* ref_sof tile_valid tile_data* tile_sof}]
set_input_delay {*}$clk_outside -max 3.3 $west_inputs
set_input_delay {*}$clk_outside -min 0.0 $west_inputs
set_input_delay {*}$clk_outside -max 3.3 [get_ports mv_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports mv_ready]

set stream_outputs [get_ports {ref_ready tile_ready mv_valid mv_data* stat_*}]
set_output_delay {*}$clk_outside -max 3.8 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# the power request and the clk-domain scan ports get half the period
set clk_half [expr {8.333 / 2}]
set_output_delay {*}$clk_outside -max $clk_half [get_ports vdd_me_req]
set_output_delay {*}$clk_outside -min 0.0 [get_ports vdd_me_req]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$clk_outside -max $clk_half $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$clk_outside -max $clk_half $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# pclk interface
set pclk_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

set pclk_half [expr {20.0 / 2}]
set_output_delay {*}$pclk_outside -max $pclk_half [get_ports {irq scan_out[9]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {irq scan_out[9]}]
set_input_delay {*}$pclk_outside -max $pclk_half [get_ports {scan_in[9]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[9]}]

# asynchronous inputs
# rst_n and vdd_me_good are sampled by synchronizers on clk, and presetn by one on pclk.
# each starts at its sampling clock with no delay and is bound to one period of that
# clock, so that its assertion reaches every register within a cycle; hold has no
# meaning without a launching clock.
set_input_delay {*}$clk_outside 0.0 [get_ports {rst_n vdd_me_good}]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n vdd_me_good}]
set_false_path -hold -from [get_ports {rst_n vdd_me_good}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# configuration reaches clk as a copy that is qualified by a synchronized toggle, and
# status reaches pclk through synchronizers. a path that crosses is bound to one period
# of the capturing clock, so that the copy is stable before the toggle is seen; its hold
# check has no meaning between asynchronous clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
