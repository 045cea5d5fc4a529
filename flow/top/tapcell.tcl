# Well taps and row ends
# Rows stop SRAM_ROW_HALO short of every macro, which keeps cells clear of
# the SRAM pin edges. A tap every 20 um keeps each cell within the kit's
# 30 um reach, as in the tile.

lassign $::env(SRAM_ROW_HALO) halo_x halo_y
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
