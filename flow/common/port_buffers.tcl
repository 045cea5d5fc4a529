# Port buffers beside their pins, after global placement
#
# The placer puts a port's buffer between its pin and the pin's far end,
# up to 115 um from the pin. The timing view then holds that wire in the
# port's pin capacitance, a lumped load, which the driver outside sees
# without resistive shielding: in the layouts of run make-signoff-6 the
# tile's view read an input's hold slack at SS 7.4 ps better than the
# block did. With the buffer at the pin, the wire lies behind it, inside
# the view's arcs. Each signal port whose net joins one buffer gets that
# buffer moved beside its pin, inside the core, and its net marked
# don't-touch, so that later repair neither buffers the net nor removes
# the buffer. An input that the flow left unbuffered, with logic on its
# net (the top's out_ready feeds one gate), gets a buffer of its own
# first. The detailed placer then legalizes the buffers. Clock ports and
# ports with no load or a macro's pin are listed and left.

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [lindex [get_lib_cells */$::env(SCAN_PORT_BUFFER)] 0]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

set moved 0
set added 0
set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in $clock_ports} {
    lappend left $name
    continue
  }
  set insts [lmap iterm [$net getITerms] {$iterm getInst}]
  if {![llength $insts] || [llength [lsearch -all -inline -not -exact \
        [lmap inst $insts {[$inst getMaster] isBlock}] 0]]} {
    lappend left $name
    continue
  }
  if {[llength $insts] == 1 && [is_buffer [lindex $insts 0]]} {
    set inst [lindex $insts 0]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer \
      -net [get_nets -of_objects [get_ports $name]] -buffer_name port_buffer -net_name port_net]]
    incr added
  } else {
    lappend left $name
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
}
if {$added} {
  global_connect
}
utl::info FLW 901 "$moved port buffers moved beside their pins, $added of them new."
if {[llength $left]} {
  utl::info FLW 902 "Ports left as placed: [join $left {, }]"
}
