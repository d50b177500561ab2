# Floorplan: outline, SRAM grid, keep-outs, taps, pins and power grid
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $results_dir $reports_dir

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Cell area after scan replacement
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# SRAMs by bank index
# The bank index is the number that follows "bank" in the hierarchical name.
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} {
    error "unexpected block [$inst getName]"
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
    error "no bank index in $name"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != [llength $floorplan(bank_slots)]} {
  error "found [llength $banks] SRAMs for [llength $floorplan(bank_slots)] slots"
}

set sram [$db findMaster $sram_master]
set macro_w [um [$sram getWidth]]
set macro_h [um [$sram getHeight]]
set macro_area [expr {[llength $banks] * $macro_w * $macro_h}]

# Bank lanes
# A lane holds the cells named under its SRAM's top instance, and every gate
# whose output reaches only that lane's registers and SRAM. Gates that feed
# several lanes stay free, as do tie cells, which belong beside the pins they
# hold.
foreach entry $banks {
  lassign $entry index inst
  regexp {^([^.]+)\.} [string map {\\ ""} [$inst getName]] -> prefix
  set lane_prefix($index) $prefix
}
set lane_queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *conb* [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach index [array names lane_prefix] {
    if {[string first "$lane_prefix($index)." $name] == 0} {
      set lane_of($inst) $index
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend lane_queue [list [$iterm getNet] $index]
        }
      }
      break
    }
  }
}
foreach entry $banks {
  lassign $entry index inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend lane_queue [list [$iterm getNet] $index]
    }
  }
}
for {set i 0} {$i < [llength $lane_queue]} {incr i} {
  lassign [lindex $lane_queue $i] net index
  if {[info exists visited($net,$index)]} {
    continue
  }
  set visited($net,$index) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [info exists lane_of($inst)] || [info exists reached($inst,$index)]
        || [$master isBlock] || [$master isSequential] || [string match *conb* [$master getName]]} {
      continue
    }
    set reached($inst,$index) 1
    lappend reached_lanes($inst) $index
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend lane_queue [list [$input getNet] $index]
      }
    }
  }
}
foreach inst [array names reached_lanes] {
  if {[llength $reached_lanes($inst)] == 1} {
    set lane_of($inst) [lindex $reached_lanes($inst) 0]
  }
}

set lane_area_max 0.0
foreach inst [array names lane_of] {
  set index $lane_of($inst)
  set master [$inst getMaster]
  set twin [scan_twin_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  lappend lane_cells($index) $inst
  set lane_area($index) [expr {[info exists lane_area($index)] ? $lane_area($index) : 0.0}]
  set lane_area($index) [expr {$lane_area($index) + [um [$master getWidth]] * [um [$master getHeight]]}]
  set lane_area_max [expr {max($lane_area_max, $lane_area($index))}]
}

# Each lane gets a strip along its SRAM's read edge, as deep as the largest
# lane needs at the lane density.
set lane_depth [expr {$lane_area_max / ($macro_w * $floorplan(lane_density))}]

# Outline from utilization and aspect
foreach lib [$db getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [um [$site getWidth]]
set row_h [um [$site getHeight]]
set core_area [expr {$macro_area + $cell_area * 100.0 / $floorplan(utilization)}]

# Gaps between columns
# The port 0 pins sit on a macro's west edge unless its column is mirrored.
# A gap that a column's write bus runs through is wider by the bus.
foreach column {A B C} {
  set write_side($column) [expr {$column in $floorplan(mirrored_columns) ? "east" : "west"}]
}
foreach {gap west east} {AB A B BC B C} {
  set gap_w($gap) [expr {$floorplan(min_column_gap) + [dict get $floorplan(extra_gap) $gap]}]
  if {$write_side($west) eq "east"} {
    set gap_w($gap) [expr {$gap_w($gap) + $floorplan(write_bus_width)}]
  }
  if {$write_side($east) eq "west"} {
    set gap_w($gap) [expr {$gap_w($gap) + $floorplan(write_bus_width)}]
  }
}
set gcell $floorplan(macro_top_grid)
set grid_w [expr {3 * $macro_w + $gap_w(AB) + $gap_w(BC) + 2 * $floorplan(side_edge) + 2 * $gcell}]
set core_w [snap [expr {max(sqrt($core_area * $floorplan(aspect)), $grid_w)}] $site_w]
set lane_depth [expr {ceil($lane_depth / $row_h) * $row_h}]

# Lane strips by channel: a row whose read edge faces north puts its strip
# in the channel above it.
set channel_below {1 south 2 ch12 3 ch23}
set channel_above {1 ch12 2 ch23 3 north}
set row_orient [dict create {*}$floorplan(row_orient)]
set strips [dict create south 0 ch12 0 ch23 0 north 0]
foreach row {1 2 3} {
  if {[dict get $row_orient $row] in {R0 MY}} {
    dict incr strips [dict get $channel_above $row]
  } else {
    dict incr strips [dict get $channel_below $row]
  }
}
foreach channel [dict keys $strips] {
  set least_channel($channel) [expr {[dict get $floorplan(min_channels) $channel]
    + [dict get $strips $channel] * ($lane_depth + $floorplan(read_ring) - $floorplan(soft_halo))}]
}
set least_h [expr {3 * $macro_h + 3 * $floorplan(macro_top_grid)
  + $least_channel(south) + $least_channel(ch12) + $least_channel(ch23) + $least_channel(north)}]
set core_h [expr {ceil(max($core_area / $core_w, $least_h) / $row_h) * $row_h}]
set margin_x [snap $floorplan(core_margin) $site_w]
set margin_y [snap $floorplan(core_margin) $row_h]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $margin_x}]
set die_h [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Columns
# The vertical edges of the macros lie on the router's gcell lines, which
# the macro width (99 gcells) allows, so that no gcell beside a macro is
# partly blocked. A part-blocked gcell at the foot of a gap had two thirds
# of its tracks and overflowed. The core leaves room for two columns to be
# moved out to the next line.
set spare_w [expr {($core_w - $grid_w) / 2.0}]
set side $floorplan(side_edge)
set column_x(A) [snap [expr {ceil(($core_x0 + $side) / $gcell) * $gcell}] $site_w]
set column_x(B) [snap [expr {ceil(($column_x(A) + $macro_w + $gap_w(AB) + $spare_w) / $gcell) * $gcell}] $site_w]
set column_x(C) [snap [expr {floor(($core_x1 - $side - $macro_w) / $gcell) * $gcell}] $site_w]
set gap_w(AB) [expr {$column_x(B) - $column_x(A) - $macro_w}]
set gap_w(BC) [expr {$column_x(C) - $column_x(B) - $macro_w}]
set gap_west(A) [expr {$column_x(A) - $core_x0}]
set gap_west(B) $gap_w(AB)
set gap_west(C) $gap_w(BC)
set gap_east(A) $gap_w(AB)
set gap_east(B) $gap_w(BC)
set gap_east(C) [expr {$core_x1 - $column_x(C) - $macro_w}]

# Rows of macros
# Each channel gets its least height, and the height left over is shared by
# weight. Each top edge is moved up to the next grid offset, the top row's
# down, so that every channel keeps its least height.
set weights [dict create {*}$floorplan(channel_weights)]
set weight_sum [tcl::mathop::+ {*}[dict values $weights]]
set spare_h [expr {max(0.0, $core_h - $least_h)}]
foreach channel [dict keys $weights] {
  set channel_h($channel) [expr {$least_channel($channel) + $spare_h * [dict get $weights $channel] / $weight_sum}]
}
set grid $floorplan(macro_top_grid)
set offset $floorplan(macro_top_offset)
set top [expr {$core_y0 + $channel_h(south) + $macro_h}]
set row_y(1) [expr {ceil(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
set top [expr {$row_y(1) + 2 * $macro_h + $channel_h(ch12)}]
set row_y(2) [expr {ceil(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
set top [expr {$core_y1 - $least_channel(north)}]
set row_y(3) [expr {floor(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
if {$row_y(1) - $core_y0 < $floorplan(min_row_piece)} {
  set row_y(1) $core_y0
}

# Place the SRAMs
foreach entry $banks slot $floorplan(bank_slots) {
  lassign $entry index inst
  set column [string index $slot 0]
  set row [string index $slot 1]
  set orient [dict get $row_orient $row]
  if {$column in $floorplan(mirrored_columns)} {
    set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
  }
  place_macro -macro_name [$inst getName] \
    -location [list $column_x($column) $row_y($row)] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo $floorplan(halo)
  set h [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $h $h $h $h
  set slot_of($column$row) $inst
  puts [format "bank %d  %s  %-3s  (%.2f %.2f)  top %.2f  %s" $index $slot $orient \
    $column_x($column) $row_y($row) [expr {$row_y($row) + $macro_h}] [$inst getName]]
}

# Lane regions
# Each lane's cells stay in a strip along its SRAM's read edge, just past
# the soft ring, which keeps the read data path to the W register short.
# The port 0 register keeps to a band of rows next to the read edge on the
# strip's write side, so that its bus leaves through the channel that was
# widened for it. The legalizer gives a site to one region only, so the
# lane's own region is the strip without that band. Other cells may use
# both.
set write_corners {}
set ring [expr {round($floorplan(read_ring) * $dbu)}]
set depth [expr {round($lane_depth * $dbu)}]
set band [expr {round($floorplan(write_band_rows) * $row_h * $dbu)}]
set reach [expr {round($macro_w * $floorplan(write_register_reach) * $dbu)}]
foreach entry $banks slot $floorplan(bank_slots) {
  lassign $entry index inst
  set box [$inst getBBox]
  set column [string index $slot 0]
  if {[$inst getOrient] in {R0 MY}} {
    set y0 [expr {[$box yMax] + $ring}]
    set y1 [expr {$y0 + $depth}]
    set band_y0 $y0
    set band_y1 [expr {$y0 + $band}]
    set rest_y0 $band_y1
    set rest_y1 $y1
  } else {
    set y1 [expr {[$box yMin] - $ring}]
    set y0 [expr {$y1 - $depth}]
    set band_y0 [expr {$y1 - $band}]
    set band_y1 $y1
    set rest_y0 $y0
    set rest_y1 $band_y0
  }
  if {$write_side($column) eq "west"} {
    set write_x0 [$box xMin]
    set write_x1 [expr {$write_x0 + $reach}]
    set other_x0 $write_x1
    set other_x1 [$box xMax]
  } else {
    set write_x1 [$box xMax]
    set write_x0 [expr {$write_x1 - $reach}]
    set other_x0 [$box xMin]
    set other_x1 $write_x0
  }

  if {$write_side($column) eq "west"} {
    set corner_x0 [$box xMin]
    set corner_x1 [expr {$corner_x0 + round($floorplan(write_corner_width) * $dbu)}]
  } else {
    set corner_x1 [$box xMax]
    set corner_x0 [expr {$corner_x1 - round($floorplan(write_corner_width) * $dbu)}]
  }
  set corner_h [expr {round($floorplan(write_corner_rows) * $row_h * $dbu)}]
  if {[$inst getOrient] in {R0 MY}} {
    set corner_y0 $band_y0
    set corner_y1 [expr {$band_y0 + $corner_h}]
  } else {
    set corner_y1 $band_y1
    set corner_y0 [expr {$band_y1 - $corner_h}]
  }
  lappend write_corners [list [um $corner_x0] [um $corner_y0] [um $corner_x1] [um $corner_y1]]

  set lane_region [odb::dbRegion_create $block lane_$index]
  odb::dbBox_create $lane_region $other_x0 $y0 $other_x1 $y1
  odb::dbBox_create $lane_region $write_x0 $rest_y0 $write_x1 $rest_y1
  set lane_group [odb::dbGroup_create $lane_region lane_$index]
  set write_region [odb::dbRegion_create $block lane_${index}_write]
  odb::dbBox_create $write_region $write_x0 $band_y0 $write_x1 $band_y1
  set write_group [odb::dbGroup_create $write_region lane_${index}_write]

  foreach cell $lane_cells($index) {
    set name [string map {\\ ""} [$cell getName]]
    set group $lane_group
    foreach register $floorplan(write_registers) {
      if {[string first ".$register" $name] > 0} {
        set group $write_group
      }
    }
    $group addInst $cell
  }
}
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# Soft halos
proc soft_box {x0 y0 x1 y1} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}
set ring $floorplan(soft_halo)
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  soft_box [expr {$x0 - $ring}] [expr {$y0 - $ring}] $x0 [expr {$y1 + $ring}]
  soft_box $x1 [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]
  set below $ring
  set above $ring
  if {[[lindex $entry 1] getOrient] in {R0 MY}} {
    set above $floorplan(read_ring)
  } else {
    set below $floorplan(read_ring)
  }
  soft_box $x0 [expr {$y0 - $below}] $x1 $y0
  soft_box $x0 $y1 $x1 [expr {$y1 + $above}]
}

# Vertical channels
# Every vertical channel beside a macro, side channels included, holds
# routes only: it has no rows, and a soft blockage marks it. Without rows
# there are no rails, so the grid puts no rail vias under its met4 straps
# there, which took about a third of the met2 tracks of a strap's gcell.
# The space beside the open slot is no channel.
proc cut_rows_across {x0 y0 x1 y1} {
  set x0 [expr {round($x0 * $::dbu)}]
  set y0 [expr {round($y0 * $::dbu)}]
  set x1 [expr {round($x1 * $::dbu)}]
  set y1 [expr {round($y1 * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    set first [expr {($x1 - $row_x0 + $step - 1) / $step}]
    set east_sites [expr {($row_x1 - $row_x0) / $step - $first}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site [expr {$row_x0 + $first * $step}] $row_y \
        $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach row {1 2 3} {
  set sides [list edge]
  set edges [list $core_x0]
  foreach column {A B C} {
    set x $column_x($column)
    lappend sides [expr {[info exists slot_of($column$row)] ? "macro" : "open"}]
    lappend edges $x [expr {$x + $macro_w}]
  }
  lappend sides edge
  lappend edges $core_x1
  set y0 $row_y($row)
  set y1 [expr {$y0 + $macro_h}]
  for {set i 0} {$i < 4} {incr i} {
    if {"open" in [lrange $sides $i [expr {$i + 1}]]} {
      continue
    }
    set x0 [lindex $edges [expr {2 * $i}]]
    set x1 [lindex $edges [expr {2 * $i + 1}]]
    soft_box $x0 $y0 $x1 $y1
    cut_rows_across $x0 $y0 $x1 $y1
  }
}

# Gap feet
# Where a gap between two columns meets channel 1-2 or 2-3, the buses that
# climb the gap cross those that run along the channel, next to the corners
# where the write buses turn. Logic placed there took the tracks that they
# need (run R09). The gap's width is route-only over the whole channel but
# for a band of rows round the channel's middle, where the clock trunk has
# its nodes.
set half_band [expr {$floorplan(gap_band_rows) * $row_h / 2.0}]
foreach {low high} {1 2 2 3} {
  set y0 [expr {$row_y($low) + $macro_h}]
  set y1 $row_y($high)
  if {$high == 3} {
    set middle [expr {($y0 + $floorplan(soft_halo) + $y1 - $floorplan(read_ring) - $lane_depth) / 2.0}]
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
  }
  foreach {west east} {A B B C} {
    set x0 [expr {$column_x($west) + $macro_w}]
    set x1 $column_x($east)
    foreach {box_y0 box_y1} [list $y0 [expr {$middle - $half_band}] [expr {$middle + $half_band}] $y1] {
      soft_box $x0 $box_y0 $x1 $box_y1
      cut_rows_across $x0 $box_y0 $x1 $box_y1
    }
  }
}

# Write-bus corners
# The corner of each strip where the write bus turns holds routes only.
foreach corner $write_corners {
  soft_box {*}$corner
  cut_rows_across {*}$corner
}

# Taps
# Rows are cut back by the halo, and row pieces narrower than the tap reach
# are dropped, since they could not get a tap.
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
  -row_min_width $floorplan(min_row_piece)

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# Figures
set channel_report [open $reports_dir/1_floorplan.rpt w]
puts $channel_report [format "die %.2f x %.2f um, aspect %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
puts $channel_report [format "core %.2f x %.2f um at (%.2f %.2f)" $core_w $core_h $core_x0 $core_y0]
puts $channel_report [format "cell area after scan replacement %.0f um2" $cell_area]
puts $channel_report [format "macro area %.0f um2" $macro_area]
puts $channel_report [format "utilization %.2f %%" \
  [expr {100.0 * $cell_area / ($core_w * $core_h - $macro_area)}]]
puts $channel_report [format "columns A %.2f  B %.2f  C %.2f, gaps A-B %.2f  B-C %.2f, sides %.2f  %.2f um" \
  $column_x(A) $column_x(B) $column_x(C) $gap_w(AB) $gap_w(BC) $gap_west(A) $gap_east(C)]
puts $channel_report [format "lane strips %.2f um deep at %.0f %%, lane cells %s um2" $lane_depth \
  [expr {100.0 * $floorplan(lane_density)}] [join [lmap index [lsort -integer [array names lane_area]] {
    format %.0f $lane_area($index)}] " "]]
puts $channel_report [format "south band %.2f um" [expr {$row_y(1) - $core_y0}]]
puts $channel_report [format "channel 1-2 %.2f um" [expr {$row_y(2) - $row_y(1) - $macro_h}]]
puts $channel_report [format "channel 2-3 %.2f um" [expr {$row_y(3) - $row_y(2) - $macro_h}]]
puts $channel_report [format "north channel %.2f um" [expr {$core_y1 - $row_y(3) - $macro_h}]]
close $channel_report
puts [read [open $reports_dir/1_floorplan.rpt]]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
