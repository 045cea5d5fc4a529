# Tile trunk, SRAMs on the register tree, balance, then the usual repair

set ::block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

# Trunk cells stand in the top row of the strip, under the tile row.
set ::trunk_y 0
foreach cell_row [$::block getRows] {
  set y [[$cell_row getBBox] yMin]
  if {$y > $::trunk_y} {
    set ::trunk_y $y
    set ::trunk_orient [$cell_row getOrient]
  }
}

# Instances and nets share one name space in Verilog, so a trunk cell and
# its net take the tree builder's prefixes (clkbuf_, clknet_).
proc trunk_buffer {name x} {
  set inst [odb::dbInst_create $::block $::trunk_master clkbuf_$name]
  $inst setOrient $::trunk_orient
  $inst setLocation [expr {round($x - [$::trunk_master getWidth] / 2)}] $::trunk_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells clkbuf_$name
  return $inst
}

proc pin_x {iterm} {
  return [lindex [$iterm getAvgXY] 1]
}

# H-tree from the middle of a group of pins, halved at each level, so that
# every pin is the same length of wire and the same cells from its root
proc h_tree {pins name} {
  set buffer [trunk_buffer $name [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}]]
  set net [[$buffer findITerm Y] getNet]
  if {[llength $pins] == 2} {
    foreach pin $pins {
      $pin connect $net
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    [h_tree [lrange $pins 0 [expr {$half - 1}]] ${name}_0] connect $net
    [h_tree [lrange $pins $half end] ${name}_1] connect $net
  }
  return [$buffer findITerm A]
}

# Tile trunk
# The tiles' clock pins lie in a row at their south edges, so the H-tree
# runs along the strip's top row. A line of repeaters, no further apart
# than the tree's first branch, brings the clock from the port to its root.
set ::trunk_cells {}
set tile_pins {}
foreach entry [dict get $::macro_clock_pins tile] {
  lassign $entry pin clock_name
  lappend tile_pins [list [pin_x $pin] $pin]
}
set tile_pins [lmap entry [lsort -integer -index 0 $tile_pins] {lindex $entry 1}]
set count [llength $tile_pins]
if {$count < 2 || ($count & ($count - 1))} {
  utl::error FLW 895 "The tile trunk is an H-tree and needs a power of two of tiles, not $count."
}
set first_x [pin_x [lindex $tile_pins 0]]
set last_x [pin_x [lindex $tile_pins end]]
set root [h_tree $tile_pins trunk]

set clock_net [$::block findNet $clock_name]
set port [lindex [$clock_net getBTerms] 0]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_x [expr {($first_x + $last_x) / 2}]
set branch [expr {($last_x - $first_x) / 4}]
set repeaters [expr {int(ceil(abs($root_x - $port_x) / double($branch))) - 1}]
set net $clock_net
for {set k 1} {$k <= $repeaters} {incr k} {
  set buffer [trunk_buffer trunk_head_$k [expr {$port_x + $k * ($root_x - $port_x) / ($repeaters + 1)}]]
  [$buffer findITerm A] connect $net
  set net [[$buffer findITerm Y] getNet]
}
$root connect $net
set trunk_head [expr {$repeaters ? [[$::block findInst clkbuf_trunk_head_1] findITerm A] : $root}]
utl::info FLW 896 "Tile trunk: [llength $::trunk_cells] buffers, $repeaters of them repeaters from the port."

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer, so that it is clocked with the
# registers of that leaf. Hung on the leaf itself, two SRAMs slowed its
# edges past the 60 ps clock slew limit at the typical corner. Leaves are
# reached from the clock through buffers alone: an SRAM behind a clock
# gate would miss edges.
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
proc leaf_drivers {root register_clock_pins} {
  set drivers {}
  set queue [list [list $root ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set registers 0
    foreach iterm [$net getITerms] {
      if {[dict exists $register_clock_pins $iterm]} {
        incr registers
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {![$iterm isInputSignal] || $cell eq "" || ![get_property [lindex $cell 0] is_buffer]
          || [string match clkbuf_trunk* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] $inst]
        }
      }
    }
    if {$registers && $driver ne ""} {
      lappend drivers $driver
    }
  }
  return $drivers
}

set sram_index 0
foreach entry [dict get $::macro_clock_pins sram] {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance inf
  foreach driver [leaf_drivers [$::block findNet $root_name] $register_clock_pins] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 894 "No leaf buffer of $root_name for [[$pin getInst] getName]."
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set master [$best getMaster]
  set buffer [odb::dbInst_create $::block $master clkbuf_sram_$sram_index]
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clknet_sram_$sram_index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  utl::info FLW 893 [format "%s clocked beside leaf buffer %s, %.1f um away." \
    [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr sram_index
}

# Balance
# A tile's registers are clocked TILE_CLOCK_LATENCY after its pin, so the
# strip's registers must be that much later than the tile pins on average.
# Buffers go in at the root of whichever side is early until the next one
# would overshoot.
set tile_sta_pins [lmap pin $tile_pins {sta::db_to_sta_pin $pin}]
foreach clock [all_clocks] {
  if {[$port getName] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
    set tile_clock $clock
  }
}
set strip_sta_pins {}
foreach pin [all_registers -clock $tile_clock -edge_triggered -clock_pins] {
  if {[lsearch -exact $tile_sta_pins $pin] < 0} {
    lappend strip_sta_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc balance_gap {tile_pins strip_pins} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $tile_pins] + $::env(TILE_CLOCK_LATENCY) - [mean_arrival $strip_pins]}]
}

set pad_cell [lindex $::env(CTS_BUF_LIST) 0]
set gap [balance_gap $tile_sta_pins $strip_sta_pins]
set strip_early [expr {$gap > 0}]
set step 0
set pads 0
while {($strip_early ? $gap : -$gap) > $step / 2 && $pads < 40} {
  if {$strip_early} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $trunk_head} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
  } else {
    set loads [list [sta::db_to_sta_pin $trunk_head]]
  }
  set pad [insert_buffer -buffer_cell $pad_cell -load_pins $loads -buffer_name clkbuf_pad -net_name clknet_pad]
  lappend ::trunk_cells [get_full_name $pad]
  if {!$strip_early} {
    set trunk_head [[$::block findInst [get_full_name $pad]] findITerm A]
  }
  set last $gap
  set gap [balance_gap $tile_sta_pins $strip_sta_pins]
  set step [expr {abs($last - $gap)}]
  incr pads
}
utl::info FLW 897 [format "Balanced with %d buffers: tile registers %.1f ps from the strip's on average." $pads $gap]

# Supplies of the new cells
global_connect

# The trunk is built by hand, so repair keeps off it.
foreach name $::trunk_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

source [file join [file dirname [info script]] .. common cts_repair.tcl]
