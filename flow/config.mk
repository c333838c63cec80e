# Flow settings

# design
export DESIGN       = nlm
export LANES       ?= 16
export THREADS     ?= 8
export RTL_DIR     ?= rtl
export BUILD       ?= build/flow

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACROS       = fakeram_256x128 fakeram7_64x28
export VT_LIST     ?= L R
# the clock path alone uses SLVT: test clock muxes, clock gates and clock buffers
export CLOCK_VT    ?= SL

# synthesis
export CLOCK_PERIOD = 1176
# ABC maps for a shorter delay than the period, leaving room for wires and scan flops
export ABC_TARGET   = 900
export DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export ABC_DRIVER   = BUFx2_ASAP7_75t_L
export ABC_LOAD     = 3.898

# floorplan
export CORE_UTIL    = 0.53
export ASPECT_RATIO = 1.3
export DIE_MARGIN   = 2.16
export CHANNEL      = 10.0
export MACRO_HALO   = 1.0
export TAP_CELL     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# power grid
export MESH_WIDTH   = 1.96
export MESH_PITCH   = 10.0

# spare cells (specification, Spare cells)
export SPARE_VT      = R
export SPARE_ROW_A   = DFFHQNx1 XOR2x2 NAND2x1 OAI21x1 TIELOx1
export SPARE_ROW_B   = BUFx4 INVx2 NOR2x1 AND2x2 OR2x2 AOI21x1 TIEHIx1
export SPARE_PITCH   = 16.0
export SPARE_CLEARANCE = 2.0
export SPARE_SOUTH_BAND = 5.4
export SPARE_SPACING = 24.0
export SPARE_CLUSTERS = 191

# placement
export PLACE_DENSITY = 0.62
export PLACED_UTIL_MAX = 0.65
export MIN_LAYER    = M2
export MAX_LAYER    = M7

# CI checks; shift and capture join once the chains and test clock muxes are in
export CI_MODES     = func mbist flow

# scan
export SCAN_GROUPS  = 4
export CHAINS_PER_GROUP = 4
export SCAN_EXCLUDED = $(BUILD)/scan/excluded.txt
