# Parasitic extraction of a routed database
source flow/kit.tcl
read_db $::env(EXTRACT_ODB)

# Extract with the kit's rules, in a session of its own, since extraction reorders the
# wires and drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
file delete -force $::env(DESIGN).totCap
