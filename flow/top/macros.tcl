# Tile row along the north edge and SRAM strip below it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# First site edge at or east of x, counted from the core's west edge
proc on_site {x} {
  set core [[ord::get_db_block] getCoreArea]
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set sites [expr {int(ceil(($x - [$core xMin]) / double($site_width)))}]
  return [expr {[$core xMin] + $sites * $site_width}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
  set box [$inst getBBox]
  utl::info FLW 851 [format "%s (%s) %s at %.3f %.3f to %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Tile order
# Tile 0 takes the configuration bus from the strip, and every later tile
# takes it from its west neighbour's cfg_out pins.
set tiles [instances_of $block phasmid_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 852 "Expected 8 tiles, found [llength $tiles]."
}
set driver_of [dict create]
foreach tile $tiles {
  dict set driver_of [[$tile findITerm cfg_out_valid] getNet] $tile
}
set tile_row {}
foreach tile $tiles {
  if {![dict exists $driver_of [[$tile findITerm cfg_in_valid] getNet]]} {
    lappend tile_row $tile
  }
}
if {[llength $tile_row] != 1} {
  utl::error FLW 853 "The tiles do not form one configuration chain."
}
while {[llength $tile_row] < [llength $tiles]} {
  set net [[[lindex $tile_row end] findITerm cfg_out_valid] getNet]
  set next {}
  foreach tile $tiles {
    if {[[$tile findITerm cfg_in_valid] getNet] eq $net} {
      set next $tile
    }
  }
  if {$next eq ""} {
    utl::error FLW 853 "The tiles do not form one configuration chain."
  }
  lappend tile_row $next
}

# Tile row
# The die was sized for this outline, so a different one stops the flow.
set tile_master [[lindex $tile_row 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set column [expr {round($::env(END_COLUMN) * $dbu)}]
set row_width [expr {8 * $tile_width + 7 * $channel + 2 * $column}]
if {$row_width != [$die dx]} {
  utl::error FLW 854 [format "The tile row needs a die %.3f um wide, and the die is %.3f um." \
    [microns $row_width] [microns [$die dx]]]
}

# Tile and top draw their tracks alike from their own origins, so the tile's
# pins stay on the top's tracks where its origin sits on a whole number of
# track pitches of every layer that carries them.
set step_x 1
set step_y 1
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
        set step_y [expr {$step_y * $pitch / [gcd $step_y $pitch]}]
      } else {
        set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
        set step_x [expr {$step_x * $pitch / [gcd $step_x $pitch]}]
      }
    }
  }
}
if {($tile_width + $channel) % $step_x || ($column - [$die xMin]) % $step_x} {
  utl::error FLW 856 [format "Tile pitch and end column must be multiples of %.3f um." [microns $step_x]]
}
set tile_y [expr {([$core yMax] - $tile_height) / $step_y * $step_y}]
set x [expr {[$die xMin] + $column}]
foreach tile $tile_row {
  place $tile $x $tile_y R0
  set x [expr {$x + $tile_width + $channel}]
}

# Links between tiles
# A net from one tile's edge to its neighbour's crosses only the channel,
# where no cell may stand. A repair buffer on it would land in the strip and
# turn the 5 um link into a detour down the tile's side, so these nets are
# kept as they are.
set links 0
foreach tile $tile_row {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $tile_master
        && ![llength [$net getBTerms]]} {
      $net setDoNotTouch 1
      incr links
    }
  }
}
utl::info FLW 857 "$links nets between neighbouring tiles kept from repair."

# Channels and end columns
# One hard blockage covers the band of the tile row down to the strip, so no
# cell lands in a channel, an end column or the channel above the strip. The
# rows in that band go as well, or taps would be placed in them.
set strip_top [expr {$tile_y - round($::env(STRIP_CHANNEL) * $dbu)}]
create_blockage -region [list [microns [$core xMin]] [microns $strip_top] \
  [microns [$core xMax]] [microns [$core yMax]]]
set band_rows {}
foreach cell_row [$block getRows] {
  if {[[$cell_row getBBox] yMax] > $strip_top} {
    lappend band_rows $cell_row
  }
}
foreach cell_row $band_rows {
  odb::dbRow_destroy $cell_row
}

# SRAMs
set inputs [instances_of $block fakeram_256x128]
set outputs {}
set store {}
foreach sram [instances_of $block fakeram_256x64] {
  if {[string match $::env(COEFFICIENT_STORE) [$sram getName]]} {
    lappend store $sram
  } else {
    lappend outputs $sram
  }
}
if {[llength $inputs] != 4 || [llength $outputs] != 2 || [llength $store] != 1} {
  utl::error FLW 855 "Expected 4 input SRAMs, 2 output SRAMs and 1 coefficient store."
}
set sram_y [expr {[$core yMin] + round($::env(SOUTH_BAND) * $dbu)}]
set sram_column [expr {round($::env(SRAM_COLUMN) * $dbu)}]

# SRAMs that stand back to back keep 72 nm apart, the M4 spacing of wide
# metal, because their obstructions cover them whole.
set back_gap [expr {round(0.072 * $dbu)}]

# Coefficient store, pins west to the host logic
set x [on_site [expr {[$core xMin] + round($::env(HOST_WIDTH) * $dbu)}]]
place [lindex $store 0] $x $sram_y R0
set x [on_site [expr {[[[lindex $store 0] getBBox] xMax] + $back_gap}]]

# Input SRAMs as two facing pairs, index 2 * bank + half
foreach {west east} $inputs {
  place $west $x $sram_y MY
  set x [on_site [expr {[[$west getBBox] xMax] + $sram_column}]]
  place $east $x $sram_y R0
  set x [on_site [expr {[[$east getBBox] xMax] + $back_gap}]]
}

# Output SRAMs as one facing pair centred under the last tile
set sram_width [[[lindex $outputs 0] getMaster] getWidth]
set last_tile [[lindex $tile_row end] getBBox]
set x [on_site [expr {([$last_tile xMin] + [$last_tile xMax] - 2 * $sram_width - $sram_column) / 2}]]
place [lindex $outputs 0] $x $sram_y MY
set x [on_site [expr {[[[lindex $outputs 0] getBBox] xMax] + $sram_column}]]
place [lindex $outputs 1] $x $sram_y R0

foreach inst [concat $tile_row $inputs $outputs $store] {
  $inst setPlacementStatus LOCKED
}
