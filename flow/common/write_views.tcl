# DEF and netlist of one stage, for tools that can't read the database
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(RESULTS_DIR)/$::env(STAGE).v
