# Taps and end caps

# Cut the rows 4 um from the partitions and the fill buffer, which takes the rows out of the
# 8 um channels, and drop the narrow pieces left at the west end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 2 \
  -row_min_width 3
