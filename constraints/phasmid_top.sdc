# phasmid_top constraints, in ps and fF

# Mode
# Sign-off sets func or shift. Unset, the flow times func with scan_en and
# test_mode left free, so that placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1176
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# scan_en and test_mode are held at 0 in func mode and at 1 in shift mode,
# where every flop shifts, every clock gate is open and the SRAMs are off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# SRAMs
# The SRAM models come in a typical view only, so their arcs take 10% each
# way in place of the 5% above.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Clock crossings
# clk and pclk are asynchronous. Every path between them ends on a two-flop
# synchronizer, or on a register that loads held data only after a
# synchronized request or acknowledge. One core period bounds the wire and
# logic on these paths, so that the held data settle before the handshake
# that qualifies them arrives. Hold is not checked across, because the
# clocks have no phase relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asserted asynchronously and reach only the first
# stages of reset synchronizers (rst_n also the core-in-reset flag's
# synchronizer in the pclk domain). They get no input delay. Their wires are
# bounded to one core period, and hold is not checked, because they have no
# phase relation to either clock.
set resets [get_ports {rst_n presetn}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Input stream
# The channel estimator is adjacent, and its share of each cycle is 420 ps
# both ways, in_ready included.
set outside [at_mean_arrival clk]
set in_inputs [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay {*}$outside -max 420 $in_inputs
set_input_delay {*}$outside -min 0 $in_inputs
set_output_delay {*}$outside -max 420 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream
# The demapper is farther away and takes 590 ps both ways, out_ready included.
set out_outputs [get_ports {out_valid out_first out_last out_data[*]}]
set_output_delay {*}$outside -max 590 $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs
set_input_delay {*}$outside -max 590 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Interrupt
# irq is a level output of a pclk register and goes to the host's interrupt
# controller beside the APB, so it takes the APB output budget.
set_output_delay {*}$outside -max 4500 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]

# Scan
# Chains 0 to 7 shift on clk and chain 8 on pclk, and the tester takes 40%
# of a cycle on either side. The budgets hold in func mode too, where the
# scan inputs of the chain heads still carry their setup and hold checks.
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max [expr {0.4 * $pclk_period}] [get_ports scan_in[8]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[8]]
set_output_delay {*}$outside -max [expr {0.4 * $pclk_period}] [get_ports scan_out[8]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[8]]

# Scan enable and test mode
# Both are static while the clocks run in every sign-off mode. The flow
# leaves them free and gives them a fifth of a core cycle outside, so that
# their buffer trees across the strip are built and hold-checked.
if {$mode eq "flow"} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
