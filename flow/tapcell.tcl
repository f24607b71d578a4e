# the kit has no tap or end cells, so only the rows under the macros and their halos are cut
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
