# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Strip rails and straps
# They repeat the tile's grid. The M9 straps of the mesh below are the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps and the mesh under the bumps
# The straps repeat every fifth of the bump pitch, VDD and VSS half a strap
# pitch apart, so that each rail's straps cross under every bump of that
# rail. An offset places a strap's centre line and counts from the core's
# corner.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 5.0}]
lassign $::env(BUMP_ORIGIN) bump_x bump_y
proc mesh_offset {bump corner pitch} {
  set offset [expr {fmod($bump - $corner, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
foreach {layer width corner bump} [list M7 0.544 $core_x $bump_x M8 1.6 $core_y $bump_y M9 1.6 $core_x $bump_x] {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $width}] -starts_with POWER \
    -offset [mesh_offset $bump $corner $mesh_pitch]
}

# Vias
# Default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The M7 straps land on the tiles' M6 pins. The halo keeps the strip's rails
# and M5 and M6 straps out of the channels and end columns, which carry the
# tiles' edge pins on M4 and M6.
set column $::env(END_COLUMN)
set strip_channel $::env(STRIP_CHANNEL)
set north [expr {([$die yMax] - [$core yMax]) / double($dbu)}]
define_pdn_grid -name tiles -macro -cells {^phasmid_tile$} -voltage_domains CORE \
  -halo [list $column $strip_channel $column $north]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply stripes run across them on M4 and meet the strip's M5 straps.
define_pdn_grid -name srams -macro -cells {^fakeram_} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
