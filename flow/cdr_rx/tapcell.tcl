# Row cuts

# Cut the rows 2 um clear of every macro
# The SRAMs' pins sit on the edge that faces the strip, so cells must not abut that edge.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
