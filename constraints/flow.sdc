# Repair constraints

source constraints/func.sdc

# Free scan_en, so that the timer sees both the D and the SI checks of the scan flops and passes the clock through the clock gates, and hold repair covers the shift paths.
unset_case_analysis [get_ports scan_en]

# scan_en changes only with the full 4 ns tester cycle around it, so its paths get three clk cycles (3.53 ns), the most that stays within that cycle.
set_multicycle_path 3 -setup -from [get_ports scan_en]
set_multicycle_path 2 -hold -from [get_ports scan_en]

# In capture mode the tester skews the scan clock pins by up to 25 ps against each other,
# which the capture constraints give as early and late source latency: a port path there
# loses 50 ps of hold slack that mission mode does not see. Every port's minimum delay is
# lowered by that much here, so that hold repair covers the ports in every mode.
set at_clk [at_mean_arrival clk]
set port_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_tready scan_in*}]
set port_outputs [get_ports -filter "direction == output" {s_axis_tready m_axis_* scan_out*}]
set_input_delay {*}$at_clk -min -50 $port_inputs
set_output_delay {*}$at_clk -min -50 $port_outputs
