# Port buffers locked where the detailed placer legalized them
#
# Timing repair moves cells along late paths and off sagging supply rails,
# and took nine of the tile's output buffers 10 to 25 um from their pins.
# Locked, they stay beside their pins; they can still be resized.

set block [ord::get_db_block]
set locked 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus LOCKED
    incr locked
  }
}
utl::info FLW 904 "$locked port buffers locked in place."
