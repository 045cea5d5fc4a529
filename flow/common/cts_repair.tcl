# Timing repair on the built tree

source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] clock_port_buffer.tcl]

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source [file join [file dirname [info script]] hold_with_delay_cells.tcl]

detailed_placement
check_placement -verbose
