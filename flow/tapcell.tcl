# The stock script drops rows shorter than its limit beside macros, which would leave the pin
# channels between the macros without taps. Here every row piece that holds a tap and a cell is
# kept. Rows stop at the keep-out strips along the macros' pin edges, so no end cap lands in one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(HAE_MACRO_KEEPOUT) \
  -halo_width_y 0 \
  -row_min_width 2
