# Row pieces shorter than 14 um get no tap, so they are dropped. The halo
# keeps cells out of the router's way to the SRAM pins.
set row_min_width 14.0
set macro_halo 1.08

tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width
