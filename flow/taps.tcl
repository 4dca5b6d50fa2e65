# Well taps and end caps

# Row pieces narrower than ROW_MIN_WIDTH, such as those in the gap between
# the tile columns, would get no tap, so they are dropped and stay empty.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)
