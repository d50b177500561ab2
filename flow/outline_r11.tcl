# Outline r11: sizes that differ from release 1.0's

# Lane strips
# At 65% a strip is 40.8 um deep and the read-to-sum wires shorten. At 70%
# global route overflowed by 18 tracks at the ends of the port 0 bands (run
# N3). The placer's density follows, so a strip holds its lane.
set floorplan(lane_density) 0.65
set place(density) 0.65

# Side channels and gaps
# The worst cuts of run S21 filled 46% of the side channels and 65% of gap
# A-B. At 29 um the west side overflowed beside the foot of row 2 (runs N19
# and N20). Gap B-C, at 83%, keeps its width, which it now gets without the
# extra gcell.
set floorplan(side_edge) 34.5
set floorplan(write_bus_width) 24.0
set floorplan(extra_gap) {AB 0.0 BC 0.0}

# Horizontal channels
# Channel 1-2 keeps 62 um of routes besides its strips, more than its cut
# demand needs, because the strips of row 2 overflowed with the channel at
# 156 um (runs N4, N8 and N10). The south band and north channel filled 44%
# and 40% of their tracks in run S21.
set floorplan(min_channels) {south 22 ch12 62 ch23 54 north 16}
