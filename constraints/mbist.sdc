# MBIST mode

# The BIST controller runs on clk with the mission clocks, ports and test controls, so this mode shares the mission constraints.
source constraints/func.sdc
