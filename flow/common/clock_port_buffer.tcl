# Clock buffer beside the clock pin, after the tree is built
#
# The tree's root buffers stand amid the registers they serve, 76 um (top)
# to 78 um (tile) from the clock pin. The timing view would hold that wire
# in the pin's lumped capacitance, which the driver outside sees without
# resistive shielding, and which moves the view's clock arrival against
# the block's by up to 4 ps at SS. A buffer of the tree's largest size
# beside the pin takes every load of the port's net, so the wire lies
# behind it, inside the view's arcs. It delays every register of the level
# alike, so the balance within the level stays as it was.

set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set buffer [odb::dbInst_create $block $master clkbuf_port_[$bterm getName]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_port_[$bterm getName]]
    $net setSigType CLOCK
    # The top's trunk cells are don't-touch, which bars reconnecting them.
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm connect $net
      $load setDoNotTouch $held
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    utl::info FLW 903 "Clock buffer at port [$bterm getName], before [llength $loads] loads."
  }
}
global_connect
