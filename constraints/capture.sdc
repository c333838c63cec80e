# Scan capture mode

# scan clocks, all four on one waveform and timed together as related clocks
create_clock -name scan_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {0 2000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {0 2000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {0 2000} [get_ports scan_clk3]
set_clock_uncertainty -setup 120 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# The tester's scan clock pins are skewed by up to 25 ps against each other, so each clock gets that as early and late source latency, and hold repair covers the paths between groups.
set_clock_latency -source -early -25 [get_clocks scan_clk*]
set_clock_latency -source -late 25 [get_clocks scan_clk*]

# TAP clock
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 1200 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# scan_mode is high in scan test, so each group's test clock mux passes its scan clock and rst_n drives the core reset directly.
set_case_analysis 1 [get_ports scan_mode]

# clk stays low in scan test, where the test clock muxes deselect it.
set_case_analysis 0 [get_ports clk]

source constraints/common.sdc
set scan_period 4000
set scan_budget [expr {0.45 * $scan_period}]

# stream ports, under the clock of the group that holds their pin registers
set at_west [at_mean_arrival scan_clk0]
set at_east [at_mean_arrival scan_clk3]
set_input_delay {*}$at_west -max $scan_budget [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$at_west -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$at_west -max $scan_budget [get_ports s_axis_tready]
set_output_delay {*}$at_west -min 0 [get_ports s_axis_tready]
set_input_delay {*}$at_east -max $scan_budget [get_ports m_axis_tready]
set_input_delay {*}$at_east -min 0 [get_ports m_axis_tready]
set_output_delay {*}$at_east -max $scan_budget [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$at_east -min 0 [get_ports -filter "direction == output" m_axis_*]

# scan_mode is static in capture
set_input_delay {*}$at_west -max $scan_budget [get_ports scan_mode]
set_input_delay {*}$at_west -min 0 [get_ports scan_mode]

# scan_en stays live as a data input of every group. The tester keeps a full 4 ns cycle
# without a clock edge around each change of scan_en, from the staggered shift edges to the
# common capture edge, so its paths are timed in one scan clock period.
foreach group {0 1 2 3} {
    set at_group [at_mean_arrival scan_clk$group]
    set_input_delay {*}$at_group -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$at_group -min 0 -add_delay [get_ports scan_en]
}

# chain ports, four chains per group
for {set group 0} {$group < 4} {incr group} {
    set at_group [at_mean_arrival scan_clk$group]
    set first [expr {4 * $group}]
    set chains [get_ports [list "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]" \
        "scan_in\[[expr {$first + 2}]\]" "scan_in\[[expr {$first + 3}]\]"]]
    set_input_delay {*}$at_group -max $scan_budget $chains
    set_input_delay {*}$at_group -min 0 $chains
    set chains [get_ports [list "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]" \
        "scan_out\[[expr {$first + 2}]\]" "scan_out\[[expr {$first + 3}]\]"]]
    set_output_delay {*}$at_group -max $scan_budget $chains
    set_output_delay {*}$at_group -min 0 $chains
}

source constraints/tap.sdc

# Signals between the TAP and the core pass two-flop synchronizers or are held data qualified by the synchronized count of finished runs. Each crossing keeps the mission bound of one clk period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks scan_clk*]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks scan_clk*] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks scan_clk*]
set_false_path -hold -from [get_clocks scan_clk*] -to [get_clocks tap_tck]

# rst_n is asynchronous, and in scan test it resets the core directly, so it is bounded to one scan clock period and has no hold check.
set_input_delay {*}$at_west 0 [get_ports rst_n]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
