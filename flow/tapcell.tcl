# Rows around the macros

# cut the rows inside every macro's keep-out, so that no rail is left in a gap that the grid cannot reach
cut_rows -halo_width_x $::env(DDM_HALO) -halo_width_y $::env(DDM_HALO)
