# Routing tracks on the cells' grid

# Sites are 0.48 um wide and rows 3.78 um (nine 0.42 um steps) high, so
# tracks at these pitches meet every cell pin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

make_tracks TopMetal1
make_tracks TopMetal2
