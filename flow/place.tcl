# Placement: timing-driven global placement, repair and legalization
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results_dir/2_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $reports_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every port that switches gets its own buffer, so the outside load and drive
# meet one cell and the port timing does not move with the logic behind it.
buffer_ports -inputs -outputs

# The scan_en tree goes in before the placer's own repair, which would
# otherwise buffer the 5,500 enable pins by the func constraints, where
# scan_en is a constant. The loads stand where the stitch's placement put them.
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Global placement from the stitched order
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 with a neighbour abutting its west edge breaks npc.2 too (run S02, five markers).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
# Routability-driven placement swells cells where the routes will crowd;
# it only starts once the estimated overflow passes the check level, which
# is set low because the few tracks over were all in lane B2 (run G16).
global_placement -timing_driven -routability_driven -routability_check_overflow $place(routability_check) \
  -skip_initial_place -density $place(density) -random_seed $place(seed)

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# Legalization
detailed_placement
optimize_mirroring
check_placement

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $reports_dir/3_place_timing.rpt
set timing_report [open $reports_dir/3_place_summary.rpt w]
puts $timing_report [format "corner %s  worst slack %.3f ns  tns %.3f ns" $place(report_corner) \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $timing_report

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog -remove_cells [list $floorplan(tap_cell)] $results_dir/3_place.v

# Local density per channel
# Boxes come from the macro outlines: the horizontal channels across the
# core, and the vertical gaps in each macro row, named by their neighbours.
proc box_density {name x0 y0 x1 y1} {
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$w > 0 && $h > 0} {
      set row_area [expr {$row_area + double($w) * $h}]
    }
  }
  set cell_area 0.0
  foreach inst $::placed_cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    }
  }
  set scale [expr {double($::dbu) * $::dbu}]
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts $::density_report [format "%-16s %8.1f x %6.1f um  rows %9.0f um2  cells %9.0f um2  %5.1f %%" \
    $name [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}] \
    [expr {$row_area / $scale}] [expr {$cell_area / $scale}] $density]
}

set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $floorplan(tap_cell)} {
    lappend placed_cells $inst
  }
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes {lindex $box 1}]]
set column_lefts [lsort -integer -unique [lmap box $macro_boxes {lindex $box 0}]]
set column_names [lrange {A B C D E F} 0 [expr {[llength $column_lefts] - 1}]]
set macro_h [expr {[lindex $macro_boxes 0 3] - [lindex $macro_boxes 0 1]}]
set macro_w [expr {[lindex $macro_boxes 0 2] - [lindex $macro_boxes 0 0]}]

set density_report [open $reports_dir/3_place_density.rpt w]
set channel_names [list "south band"]
for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
  lappend channel_names "channel $row-[expr {$row + 1}]"
}
lappend channel_names "north channel"
set y [$core yMin]
foreach bottom [concat $row_bottoms [list [$core yMax]]] name $channel_names {
  box_density $name [$core xMin] $y [$core xMax] $bottom
  set y [expr {$bottom + $macro_h}]
}
set row 1
foreach bottom $row_bottoms {
  set west "edge"
  set x [$core xMin]
  foreach left $column_lefts column $column_names {
    set filled 0
    foreach box $macro_boxes {
      if {[lindex $box 0] == $left && [lindex $box 1] == $bottom} {
        set filled 1
      }
    }
    if {!$filled} {
      continue
    }
    box_density "row $row $west|$column" $x $bottom $left [expr {$bottom + $macro_h}]
    set west $column
    set x [expr {$left + $macro_w}]
  }
  box_density "row $row $west|edge" $x $bottom [$core xMax] [expr {$bottom + $macro_h}]
  incr row
}
close $density_report
puts [read [open $reports_dir/3_place_density.rpt]]

# Congestion, measured on this session's copy
foreach {layer adjustment} $place(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $reports_dir/3_place_congestion.rpt
