# Macro obstructions back in their masters

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(COMMON_FLOW)/macro_obstructions.tcl
restore_macro_obstructions
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
