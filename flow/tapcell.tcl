# Rows around the macros

# Cut the rows back from every macro edge. The kit needs no well taps.
cut_rows -halo_width_x 10.08 -halo_width_y 7.56
