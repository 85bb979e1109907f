# Rows cut round the macros, taps every 14 um
# Pieces of row under 20 um, as in the inset strips beside the macros, are
# dropped, since too short a piece gets no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20
