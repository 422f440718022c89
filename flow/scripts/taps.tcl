source flow/scripts/open.tcl

# Rows stop a little short of the memories, and every row, the short ones in the channels too, gets taps
# at its ends and at most 25 um apart.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_db $::env(STAGE_OUTPUT)
