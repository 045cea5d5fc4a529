# Timing repair on the global routes
# It takes the place of the flow's own repair at this step, which would pad
# hold with plain buffers.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Hold with delay cells, as after the tree
unset_dont_use $::env(HOLD_CELLS)
source $::env(HOLD_REPAIR_TCL)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
