# Hold repair with the kit's delay cells, sourced by the repair steps

# Output ports keep their drivers. Resized into delay cells, 56 of the
# tile's link drivers gave the neighbour's inputs up to 446 ps of slew
# against 297 (top sign-off on the RTL of d705005), so hold repair pads
# the paths ahead of them.
# Input ports' buffers stand at their pins and drive the wire to their
# loads (port_buffers.tcl), so they keep their cells too, and hold repair
# pads behind them.
set port_nets [get_nets -quiet -of_objects [all_outputs]]
set port_drivers [get_cells -quiet -of_objects \
  [get_pins -quiet -of_objects $port_nets -filter "direction == output"]]
set input_nets [get_nets -quiet -of_objects [all_inputs]]
set input_buffers [get_cells -quiet -of_objects \
  [get_pins -quiet -of_objects $input_nets -filter "direction == input"]]

# Port nets that port_buffers.tcl marked stay marked afterwards, so only
# the nets and cells marked here are released.
set held_nets {}
foreach net $port_nets {
  if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
    lappend held_nets $net
  }
}
set held_cells {}
foreach cell [concat $port_drivers $input_buffers] {
  if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    lappend held_cells $cell
  }
}
set_dont_touch $held_nets
set_dont_touch $held_cells

# The barred list keeps the kit's delay cells out, or the resizer would take
# them as small buffers on ports and data paths. Hold repair alone may use
# them, since one does the work of four or five buffers on the port paths
# that the skew budgets leave short.
unset_dont_use $::env(HOLD_CELLS)
source $::env(HOLD_REPAIR_TCL)
set_dont_use $::env(DONT_USE_CELLS)

unset_dont_touch $held_cells
unset_dont_touch $held_nets
