# Repair constraints

source constraints/func.sdc

# Free scan_en, so that the timer sees both the D and the SI checks of the scan flops and passes the clock through the clock gates, and hold repair covers the shift paths.
unset_case_analysis [get_ports scan_en]

# scan_en changes only with the full 4 ns tester cycle around it, so its paths get three clk cycles (3.53 ns), the most that stays within that cycle.
set_multicycle_path 3 -setup -from [get_ports scan_en]
set_multicycle_path 2 -hold -from [get_ports scan_en]
