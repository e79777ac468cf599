# Routing tracks

# Put the signal layers on the cell grid, 0.48 um across and 0.42 um up, so that
# every cell pin lies on a track of each layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Supply layer of the block pins
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
