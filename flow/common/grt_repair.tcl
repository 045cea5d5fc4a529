# Timing repair on the global routes
# It takes the place of the flow's own repair at this step, which would pad
# hold with plain buffers.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source [file join [file dirname [info script]] hold_with_delay_cells.tcl]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
