# TAPS
# Every row segment gets a tap at each end and every 25 um between. The macros sit flush or at least 14 um
# from each other and the core edges, and no rows are left between stacked macros.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
