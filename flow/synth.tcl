# Synthesis
yosys -import

set out $::env(BUILD)/synth
file mkdir $out

# Read the kit cells and the SRAM macros as black boxes
set liberty {}
foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
set macro_liberty {}
foreach macro $::env(MACROS) {
    lappend macro_liberty $::env(LIB_DIR)/$macro.lib
}
foreach file [concat $liberty $macro_liberty] {
    read_liberty -lib -overwrite $file
}

# Elaborate the RTL
read_slang -D SYNTHESIS --top $::env(DESIGN) -G LANES=$::env(LANES) --ignore-assertions \
    {*}[lsort [glob $::env(RTL_DIR)/*.v]]
hierarchy -check -top $::env(DESIGN)

# Flatten and map every RTL array to registers word by word before the coarse passes, whose
# memory passes merge words into wide rows (memory_share) and then name each flop after the
# row and a flattened bit, such as entry_cover[0][10] for entry_cover[1][2]. Mapped here,
# each flop takes its word's name, as the RTL has it.
synth -flatten -top $::env(DESIGN) -noabc -run :coarse
yosys proc
yosys flatten
memory_collect
memory_map
synth -flatten -top $::env(DESIGN) -noabc -run coarse:fine

# Map carry chains to Kogge-Stone adders, since ripple compares miss the period
synth -top $::env(DESIGN) -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name every flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Reduce every flop to a type that the kit has, and name the flops that this rebuilds (those
# with a synchronous reset, for one) in the same way, so that dfflibmap maps every flop in
# place under its register's name
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DFFSR_PNN_} 01 \
    -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_N_} 01
yosys rename -wire -suffix _reg t:*DFF* n:$* %i

# Map flops to the primary Vt without DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set primary [lindex $::env(VT_LIST) 0]
dfflibmap -liberty [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_*.lib] {*}$dont_use
opt
setundef -zero

# Map logic for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
set lib_args {}
foreach file $liberty {
    lappend lib_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
    -constr $out/abc.constr -D $::env(ABC_TARGET)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
tee -o $out/check.rpt check
foreach file $macro_liberty {
    lappend lib_args -liberty $file
}
tee -o $out/stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
