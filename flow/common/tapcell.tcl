# Well taps and row ends

# Every 20 um along a row, well inside the kit's 30 um reach
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
