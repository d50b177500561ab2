# Signal pins on the south edge, west to east

# Run stream, clock and reset, AHB-Lite, map stream in bit-plane order,
# frame request, interrupt, then test
set pin_names {}
foreach port {run_valid run_ready run_data clk_rast rst_rast_n
              hclk hresetn hsel haddr htrans hwrite hsize hwdata hready
              hreadyout hresp hrdata
              map_valid map_last map_ready map_data frame_req irq scan_en test_mode} {
  lappend pin_names {*}[port_bits $port]
}
foreach scan_input [lreverse [port_bits $scan(in_port)]] \
        scan_output [lreverse [port_bits $scan(out_port)]] {
  lappend pin_names $scan_input $scan_output
}

# Every signal port is listed once
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [string map {\\ ""} [$bterm getName]]
  }
}
if {[lsort $pin_names] ne [lsort $ports]} {
  error "pin list and ports differ"
}

# Spread under the open slot, on the layer's tracks
# The front end and the output FIFO sit in the open slot, so the map stream
# leaves the slot straight down and no wide bus runs along the south band.
set layer [[ord::get_db_tech] findLayer $pins(layer)]
set track_grid [$block findTrackGrid $layer]
set track_origin [um [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [um [lindex [$track_grid getGridPatternX 0] 2]]

foreach column {A B C} {
  if {"${column}1" ni $floorplan(bank_slots)} {
    set open_column $column
    break
  }
}
set pin_x0 [expr {max($core_x0, $column_x($open_column) - $gap_west($open_column) / 2.0)}]
set pin_x1 [expr {min($core_x1, $column_x($open_column) + $macro_w + $gap_east($open_column) / 2.0)}]
set step [expr {($pin_x1 - $pin_x0) / [llength $pin_names]}]
if {$step < $pins(min_pitch)} {
  error "pin pitch [format %.2f $step] um under $pins(min_pitch) um"
}

set x [expr {$pin_x0 + $step / 2.0}]
foreach name $pin_names {
  set track [expr {round(($x - $track_origin) / $track_pitch)}]
  place_pin -pin_name $name -layer $pins(layer) \
    -location [list [expr {$track_origin + $track * $track_pitch}] 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}
