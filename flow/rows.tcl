# Rows around the macros

# Remove rows under the macros and their keep-out; the kit needs no tap cells
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
