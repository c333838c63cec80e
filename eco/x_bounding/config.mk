# X-bounding ECO settings

# one AND gate for each read-data bit, held by ~scan_mode | tap_trst_n
export XB_GATE_CELL    = AND2x2_ASAP7_75t_R
export XB_INVERT_CELL  = INVx2_ASAP7_75t_R
export XB_HOLD_CELL    = OR2x6_ASAP7_75t_R

# buffer tree from the hold gate to the AND gates, behind repeaters from the south edge
export XB_REPEATER_CELL = BUFx12f_ASAP7_75t_R
export XB_REPEATERS     = 2
export XB_LEAF_CELL    = BUFx4_ASAP7_75t_R
export XB_BRANCH_CELL  = BUFx4_ASAP7_75t_R
export XB_LEAF_LOADS   = 32
export XB_BRANCH_LOADS = 8

# Vt swaps only where mission setup falls under this, in ps
export XB_SETUP_MARGIN = 15
