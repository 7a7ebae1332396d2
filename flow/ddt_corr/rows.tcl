# ROWS
# Rows stop 4 um short of every macro, where the memory grid's halo begins.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
