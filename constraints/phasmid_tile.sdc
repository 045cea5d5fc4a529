# phasmid_tile constraints, in ps and fF

# The mode comes from SIGNOFF_MODE (func or shift). The flow leaves it unset
# and times func with scan_en and test_mode free, so that placement and
# repair also see the scan and test-enable paths.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
if {$mode eq "func"} {
  # Outside test the top holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # In shift every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # The flow's mode leaves both free so that repair sees the shift paths,
  # but neither changes while the core clock runs at speed. The tester
  # switches them between shift and capture, nanoseconds away from any
  # edge, so their hold checks at the core period are dropped here. Kept,
  # they made 2,064 of the 2,392 hold endpoints after the tree.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Port groups
set link_inputs [get_ports {cfg_in_* res_in_* west_in_* east_in_*}]
set link_outputs [get_ports {cfg_out_* res_out_* east_out_* west_out_*}]
set strip_inputs [get_ports {feed_* rst_n scan_en test_mode scan_in[*]}]
set strip_outputs [get_ports {tile_err[*] scan_out[*]}]

# Drivers and loads
# A neighbour's input buffer sits behind 5 um of channel (about 1 fF of
# wire). Wires to the strip are longer and get 5 fF. The timing views for
# the top are written without drivers (::timing_view), because the model
# would count a driver's delay into every arc from its port, 25 ps for the
# clock. The top times its own drivers.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $link_inputs $strip_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 2 $link_outputs
set_load 5 $strip_outputs

# The last tile's buses leave through the end column and run down it to the
# strip, up to 100 um of wire, where the timing view must still meet its
# 320 ps slew limit. Every copy therefore drives its bus outputs for 20 fF.
set_load 20 [get_ports {cfg_out_* res_out_*}]

# Port budgets
# They count from the mean clock arrival at the tile's registers once the
# tree is built, and from the ideal edge before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# East and west links and buses run flop to flop across the 5 um channel to
# the neighbour tile, whose clock pin is within 30 ps of ours. For setup, the
# two tiles' own parts and the channel (4 ps) must fit in one period less
# uncertainty and that skew: input and output delays must add up to at least
# 1176 - 30 + 30 + 4 = 1180 ps, so each side leaves the other 590 ps.
# For hold, one tile's flops can be 71 ps later than the other's: 30 ps
# between the clock pins, 5% of both 260 ps trees (26 ps) and 5% of the
# trunk that the two tiles do not share (15 ps). Both tiles' checks also
# keep 8 ps of uncertainty, so the two minimum delays must add up to at most
# 8 - 71 = -63 ps. The launching flop's own clock-to-output (about 50 ps at
# SS) covers most of the output side's 40 ps, and the input side takes 23 ps.
set link_setup [expr {($period - 30 + 30 + 4) / 2}]
set_input_delay {*}$outside -max $link_setup $link_inputs
set_input_delay {*}$outside -min -23 $link_inputs
set_output_delay {*}$outside -max $link_setup $link_outputs
set_output_delay {*}$outside -min -40 $link_outputs

# Feed, reset, scan and error bits come from and go to registers of the
# top's strip, whose clock may differ from ours by the 100 ps skew limit.
# Setup splits the period as for the links: the delays add up to at least
# 1176 - 30 + 100 + 4 = 1250 ps, 625 ps each. For hold, the strip
# register's clock-to-output and the channel (45 ps) cover part of the skew
# on inputs. On outputs nothing outside covers it, and the strip register's
# hold time (10 ps) adds to it.
set strip_setup [expr {($period - 30 + 100 + 4) / 2}]
set_input_delay {*}$outside -max $strip_setup $strip_inputs
set_input_delay {*}$outside -min [expr {45 - 100}] $strip_inputs
set_output_delay {*}$outside -max $strip_setup $strip_outputs
set_output_delay {*}$outside -min [expr {-(100 + 10)}] $strip_outputs
