# TAPS
# The endcap is the tap cell itself, so every row segment, however short, has a tap at each end and the
# narrow bands beside the macro columns stay within the tap distance. Rows within the halo are cut.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
