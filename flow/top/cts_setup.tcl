# Clock tree setup at the top

# Clock wires estimated on M6 and M7, where the trunk is routed
set_wire_rc -clock -layers {M6 M7}

# Macro clock pins off the tree
# The tree builder would put the SRAMs and tiles on one macro tree and
# bring every register up to the latest tile's own tree, so their pins are
# taken off here. The tree is then built for the strip's registers alone,
# and cts_repair.tcl gives the tiles a trunk of their own and hangs the
# SRAMs on the register leaves.
set ::macro_clock_pins [dict create tile {} sram {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    set kind tile
  } elseif {[string match $::env(SRAM_MASTER_PATTERN) $master]} {
    set kind sram
  } else {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  dict lappend ::macro_clock_pins $kind [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 891 [format "Clock pins of %d tiles and %d SRAMs taken off the clock nets." \
  [llength [dict get $::macro_clock_pins tile]] [llength [dict get $::macro_clock_pins sram]]]

source [file join [file dirname [info script]] .. common lock_port_buffers.tcl]
