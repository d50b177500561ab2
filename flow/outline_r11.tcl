# Outline r11: sizes that differ from release 1.0's

# Lane strips
set floorplan(lane_density) 0.65
set place(density) 0.65

# Side channels and the write-bus gap
set floorplan(side_edge) 34.5
set floorplan(write_bus_width) 24.0

# Horizontal channels
set floorplan(min_channels) {south 22 ch12 54 ch23 54 north 16}
