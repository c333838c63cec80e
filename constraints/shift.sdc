# Scan shift mode

# scan clocks, one per group, with rising edges 1 ns apart
create_clock -name scan_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 120 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# TAP clock
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 1200 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# scan_mode is high in scan test, so each group's test clock mux passes its scan clock and rst_n drives the core reset directly.
set_case_analysis 1 [get_ports scan_mode]

# clk stays low in scan test, where the test clock muxes deselect it.
set_case_analysis 0 [get_ports clk]

# scan_en is high throughout shift, so every scan flop and clock gate is in its test state.
set_case_analysis 1 [get_ports scan_en]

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

# test controls
set_input_delay {*}$at_west -max $scan_budget [get_ports {scan_mode scan_en}]
set_input_delay {*}$at_west -min 0 [get_ports {scan_mode scan_en}]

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

# The clock gates' test enable (scan_en, on SE of every ICG by construction of the clock-gate wrapper) holds them open through shift, so their functional enables are not sampled. They keep a bound of one shift period, since some are driven from other scan groups, and have no hold check. The scan shift simulation shifts every chain through the gated registers.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set_max_delay $scan_period -ignore_clock_latency -to $gate_enables
set_false_path -hold -to $gate_enables

# Every macro's chip enable is forced low while scan_en is high (an AND in its wrapper), so its address, write enable and data inputs are not sampled in shift. They keep a bound of one shift period, since their drivers sit in other scan groups, and have no hold check.
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name != clk && name != ce_in"]
set_max_delay $scan_period -ignore_clock_latency -to $macro_inputs
set_false_path -hold -to $macro_inputs

# With scan_en high every scan flop takes SI: the SDFH Liberty's next state is D with SE low and SI with SE high, so D is not sampled in shift. Besides its D checks conditioned on SE low, the Liberty has an unconditioned setup and hold arc on D, which would time the functional paths between groups, whose edges are 1 ns apart, as if they had to settle in 1 ns (-258 ps in run route-1). So the D inputs of the scan flops keep a bound of one shift period and have no hold check. The scan shift simulation loads random patterns into every chain, so that the functional logic toggles while it shifts, and compares each bit shifted out.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
set_max_delay $scan_period -ignore_clock_latency -to $scan_data_pins
set_false_path -hold -to $scan_data_pins
