# Mission mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 1200 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# scan_mode is low in mission mode, so the test clock muxes pass clk and the reset synchronizer is in the path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low outside scan test, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set at_clk [at_mean_arrival clk]

# input stream
set stream_in [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$at_clk -max 560 $stream_in
set_input_delay {*}$at_clk -min 0 $stream_in
set_output_delay {*}$at_clk -max 560 [get_ports s_axis_tready]
set_output_delay {*}$at_clk -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$at_clk -max 470 [get_ports m_axis_tready]
set_input_delay {*}$at_clk -min 0 [get_ports m_axis_tready]
set_output_delay {*}$at_clk -max 470 $stream_out
set_output_delay {*}$at_clk -min 0 $stream_out

# scan ports
set scan_budget [expr {0.45 * 1176}]
set_input_delay {*}$at_clk -max $scan_budget [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$at_clk -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$at_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

source constraints/tap.sdc

# Signals between the TAP and the core pass two-flop synchronizers (start request, count of finished runs, error flag) or are held data qualified by the synchronized count (pass flags). Each crossing is bounded to one clk period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# rst_n is asynchronous and enters only the reset synchronizer, so it is bounded to one clk period and has no hold check.
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
