# Timing repair on the built tree

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
