# Timing repair on the built tree

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Hold with delay cells
# The barred list keeps the kit's delay cells out, or the resizer would take
# them as small buffers on ports and data paths. Hold repair alone may use
# them, since one does the work of four or five buffers on the port paths
# that the skew budgets leave short.
unset_dont_use $::env(HOLD_CELLS)
source $::env(HOLD_REPAIR_TCL)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
