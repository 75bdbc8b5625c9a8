# Rows stop a keep-out short of each SRAM, so the router reaches the SRAM pins, and taps go every 14 um.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
