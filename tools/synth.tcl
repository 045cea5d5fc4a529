# Synthesis with gatesyn, run by tools.mk in the flow's environment

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Cells and wires
# Scan flops are left out here and swapped in after the floorplan.
read_liberty -dont_use [concat $::env(DONT_USE_CELLS) SDF*] {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
  }
}
set_tie_cells \
  -high [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 1]] \
  -low [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 1]]

# Design
set read_options [list -top $::env(DESIGN_NAME)]
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
  foreach {name value} $::env(VERILOG_TOP_PARAMS) {
    lappend read_options -parameter $name=$value
  }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)

# Registers as written
# The sign-off RTL check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Logic is optimised across module borders, and every cell keeps its
# module's path in its name, so that reports can find each PE's cells.
set_keep_hierarchy -all -across
set_flatten_separator .

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_2_stages

# Reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

# Netlist and its constraints for the flow
write_netlist -flat -paths $results/1_2_yosys.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc
