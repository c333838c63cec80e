# TAP ports

set tck_period [get_property [get_clocks tap_tck] period]
set tck_budget [expr {0.45 * $tck_period}]
set at_tck [at_mean_arrival tap_tck]

# test access port
set_input_delay {*}$at_tck -max $tck_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$at_tck -max $tck_budget [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$at_tck -min 0 [get_ports {tap_tdo tap_tdo_en}]

# tap_trst_n resets the TAP flops asynchronously. Its release is bounded to half a tap_tck period, because the TDO flops work on the falling edge, and it has no hold check.
set_input_delay {*}$at_tck 0 [get_ports tap_trst_n]
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]
