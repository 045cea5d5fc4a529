# Pin placement from the plan in config.mk

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Port bits of a plan entry: a port, a bus, or a bus range such as d[0:87]
proc bus_bits {block entry} {
  set low 0
  set high inf
  if {![regexp {^(\w+)\[(\d+)(?::(\d+))?\]$} $entry -> name low high]} {
    set name $entry
  } elseif {$high eq ""} {
    set high $low
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name
        && $index >= $low && $index <= $high} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 801 "Pin plan names $entry, which is no port of [$block getName]."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Tracks of a layer that keep a pitch clear of its own supply straps
proc free_tracks {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Nearest unused track to each target, in order
proc pick_tracks {free targets} {
  set used [dict create]
  set picked {}
  foreach target $targets {
    set best {}
    foreach track $free {
      if {[dict exists $used $track]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 802 "Too few free tracks for the pin plan."
    }
    dict set used $best 1
    lappend picked $best
  }
  return $picked
}

proc spread {low high count} {
  set step [expr {double($high - $low) / $count}]
  set targets {}
  for {set k 0} {$k < $count} {incr k} {
    lappend targets [expr {round($low + ($k + 0.5) * $step)}]
  }
  return $targets
}

set corner [expr {round($::env(PIN_CORNER_KEEPOUT) * $dbu)}]

# East and west pairs
# Bit i of a west:east pair lies at one height on both edges. The pairs are
# spread over the height in the order given, south first, alternating
# between the side layers.
set pairs {}
foreach pair $::env(PIN_PAIRS) {
  lassign [split $pair :] west east
  set west_bits [bus_bits $block $west]
  set east_bits [bus_bits $block $east]
  if {[llength $west_bits] != [llength $east_bits]} {
    utl::error FLW 803 "$west and $east differ in width."
  }
  foreach west_bit $west_bits east_bit $east_bits {
    lappend pairs [list $west_bit $east_bit]
  }
}

set layers $::env(PIN_SIDE_LAYERS)
set layer_count [llength $layers]
set targets [spread [expr {[$die yMin] + $corner}] [expr {[$die yMax] - $corner}] [llength $pairs]]
set heights {}
foreach layer $layers {
  set index [lsearch $layers $layer]
  set own_targets {}
  for {set k $index} {$k < [llength $targets]} {incr k $layer_count} {
    lappend own_targets [lindex $targets $k]
  }
  dict set heights $layer [pick_tracks [free_tracks $block $layer] $own_targets]
}

set west_x [expr {[$die xMin] / double($dbu)}]
set east_x [expr {[$die xMax] / double($dbu)}]
set k 0
foreach pair $pairs {
  set layer [lindex $layers [expr {$k % $layer_count}]]
  set y [expr {[lindex [dict get $heights $layer] [expr {$k / $layer_count}]] / double($dbu)}]
  place_pin -pin_name [lindex $pair 0] -layer $layer -location [list $west_x $y] -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer $layer -location [list $east_x $y] -force_to_die_boundary
  incr k
}

# South edge, clock at the centre
set south_layer $::env(PIN_SOUTH_LAYER)
set pitch [[$tech findLayer $south_layer] getPitchX]
set free [free_tracks $block $south_layer]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [lindex [pick_tracks $free [list $centre]] 0]
set free [lsearch -all -inline -not $free $clock_x]

set west {}
foreach entry $::env(PIN_SOUTH_WEST) {
  lappend west {*}[bus_bits $block $entry]
}
set east {}
foreach entry $::env(PIN_SOUTH_EAST) {
  lappend east {*}[bus_bits $block $entry]
}
set targets [concat \
  [spread [expr {[$die xMin] + $corner}] [expr {$clock_x - 4 * $pitch}] [llength $west]] \
  [spread [expr {$clock_x + 4 * $pitch}] [expr {[$die xMax] - $corner}] [llength $east]]]

set south_y [expr {[$die yMin] / double($dbu)}]
place_pin -pin_name $::env(PIN_CLOCK) -layer $south_layer \
  -location [list [expr {$clock_x / double($dbu)}] $south_y] -force_to_die_boundary
foreach name [concat $west $east] x [pick_tracks $free $targets] {
  place_pin -pin_name $name -layer $south_layer \
    -location [list [expr {$x / double($dbu)}] $south_y] -force_to_die_boundary
}

# Every port must have its place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 804 "Port [$bterm getName] is not in the pin plan."
  }
}
