# Top pins from the plan in config.mk

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bits of a plan entry, a port or a whole bus, in index order
proc port_bits {block entry} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $entry} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $entry} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 861 "Pin plan names $entry, which is no port of [$block getName]."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc plan_bits {block entries} {
  set bits {}
  foreach entry $entries {
    lappend bits {*}[port_bits $block $entry]
  }
  return $bits
}

# Tracks of a layer, across its direction, that keep a pitch from its straps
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

# Evenly spread targets from low to high, each matched to the nearest free
# track that is still unused, in order
proc spread_on_tracks {free low high count} {
  set step [expr {double($high - $low) / $count}]
  set used [dict create]
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {$low + ($k + 0.5) * $step}]
    set best {}
    foreach track $free {
      if {[dict exists $used $track]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 862 "Too few free tracks for the pin plan."
    }
    dict set used $best 1
    lappend picked $best
  }
  return $picked
}

proc span_of {instances} {
  set boxes [lmap inst $instances {$inst getBBox}]
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# SRAMs by master
set input_srams {}
set output_srams {}
set all_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend input_srams $inst
  } elseif {$master eq "fakeram_256x64" && ![string match $::env(COEFFICIENT_STORE) [$inst getName]]} {
    lappend output_srams $inst
  }
  if {[string match fakeram_* $master]} {
    lappend all_srams $inst
  }
}

# West edge, south to north over the SRAMs' height, alternating layers
set bits [plan_bits $block $::env(PIN_WEST)]
set layers $::env(PIN_WEST_LAYERS)
lassign [span_of $all_srams] - low - high
set heights {}
for {set index 0} {$index < [llength $layers]} {incr index} {
  set count [expr {([llength $bits] - $index + [llength $layers] - 1) / [llength $layers]}]
  lappend heights [spread_on_tracks [free_tracks $block [lindex $layers $index]] $low $high $count]
}
set west_x [expr {[$die xMin] / double($dbu)}]
for {set k 0} {$k < [llength $bits]} {incr k} {
  set index [expr {$k % [llength $layers]}]
  set y [lindex $heights $index [expr {$k / [llength $layers]}]]
  place_pin -pin_name [lindex $bits $k] -layer [lindex $layers $index] \
    -location [list $west_x [expr {$y / double($dbu)}]] -force_to_die_boundary
}

# South edge, each stream under its SRAMs, west to east
set layer $::env(PIN_SOUTH_LAYER)
set free [free_tracks $block $layer]
set south_y [expr {[$die yMin] / double($dbu)}]
foreach {entries srams} [list $::env(PIN_SOUTH_INPUT) $input_srams $::env(PIN_SOUTH_OUTPUT) $output_srams] {
  set bits [plan_bits $block $entries]
  lassign [span_of $srams] low - high -
  foreach name $bits x [spread_on_tracks $free $low $high [llength $bits]] {
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$x / double($dbu)}] $south_y] -force_to_die_boundary
  }
}

# Every port must have its place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 863 "Port [$bterm getName] is not in the pin plan."
  }
}
