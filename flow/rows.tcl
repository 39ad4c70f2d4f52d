# ROWS AROUND MACROS
# Rows shorter than 14 um between a macro's halo and its neighbour get no
# taps, so they are removed with the halos.
cut_rows -halo_width_x 40 -halo_width_y 40 -row_min_width 14
