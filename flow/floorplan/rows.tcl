# Rows are cut around every macro, which gives each one its 20 um halo
cut_rows -halo_width_x 20 -halo_width_y 20
