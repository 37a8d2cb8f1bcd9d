# TAPS
# Row pieces under 6 um wide are dropped, so the routing channels behind the upper macros'
# pins hold no cells. The pin channels of the page block keep their rows.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 6
