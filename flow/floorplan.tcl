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
set grid_w [expr {3 * $macro_w + 2 * $floorplan(min_column_gap)}]
set core_w [snap [expr {max(sqrt($core_area * $floorplan(aspect)), $grid_w)}] $site_w]
set least_h [expr {3 * $macro_h + $floorplan(north_channel) + 3 * $floorplan(macro_top_grid)
  + [tcl::mathop::+ {*}[dict values $floorplan(min_channels)]]}]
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
# A side edge too narrow for rows with taps becomes no edge at all: the
# outer macros go flush with the core.
set side [expr {min($floorplan(side_edge), ($core_w - $grid_w) / 2.0)}]
if {$side < $floorplan(min_row_piece) + $floorplan(halo)} {
  set side 0.0
}
set column_gap [expr {($core_w - 3 * $macro_w - 2 * $side) / 2.0}]
set column_x(A) [snap [expr {$core_x0 + $side}] $site_w]
set column_x(B) [snap [expr {$column_x(A) + $macro_w + $column_gap}] $site_w]
set column_x(C) [expr {$core_x1 - $side - $macro_w}]

# Rows of macros
# Each channel gets its least height, and the height left over is shared by
# weight. Each top edge is moved up to the next grid offset, the top row's
# down, so that every channel keeps its least height.
set weights [dict create {*}$floorplan(channel_weights)]
set weight_sum [tcl::mathop::+ {*}[dict values $weights]]
set spare_h [expr {max(0.0, $core_h - $least_h)}]
foreach channel [dict keys $weights] {
  set channel_h($channel) [expr {[dict get $floorplan(min_channels) $channel]
    + $spare_h * [dict get $weights $channel] / $weight_sum}]
}
set grid $floorplan(macro_top_grid)
set offset $floorplan(macro_top_offset)
set top [expr {$core_y0 + $channel_h(south) + $macro_h}]
set row_y(1) [expr {ceil(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
set top [expr {$row_y(1) + 2 * $macro_h + $channel_h(ch12)}]
set row_y(2) [expr {ceil(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
set top [expr {$core_y1 - $floorplan(north_channel)}]
set row_y(3) [expr {floor(($top - $offset) / $grid) * $grid + $offset - $macro_h}]
if {$row_y(1) - $core_y0 < $floorplan(min_row_piece)} {
  set row_y(1) $core_y0
}

# Place the SRAMs
set row_orient [dict create {*}$floorplan(row_orient)]
foreach entry $banks slot $floorplan(bank_slots) {
  lassign $entry index inst
  set column [string index $slot 0]
  set row [string index $slot 1]
  set orient [dict get $row_orient $row]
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

# Taps
# Rows are cut back by the halo, and row pieces narrower than the tap reach
# are dropped, since they could not get a tap.
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
  -row_min_width $floorplan(min_row_piece)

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
  soft_box $x0 [expr {$y0 - $ring}] $x1 $y0
  soft_box $x0 $y1 $x1 [expr {$y1 + $ring}]
}

# Channel mouths
# Each vertical channel beside a macro is kept free of logic for a depth at
# both ends, where its wires turn into the horizontal channels. The space
# beside the open slot is no channel.
set depth $floorplan(mouth_depth)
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
    soft_box $x0 $y0 $x1 [expr {$y0 + $depth}]
    soft_box $x0 [expr {$y1 - $depth}] $x1 $y1
  }
}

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
puts $channel_report [format "columns A %.2f  B %.2f  C %.2f, gap %.2f um" \
  $column_x(A) $column_x(B) $column_x(C) [expr {$column_x(B) - $column_x(A) - $macro_w}]]
puts $channel_report [format "south band %.2f um" [expr {$row_y(1) - $core_y0}]]
puts $channel_report [format "channel 1-2 %.2f um" [expr {$row_y(2) - $row_y(1) - $macro_h}]]
puts $channel_report [format "channel 2-3 %.2f um" [expr {$row_y(3) - $row_y(2) - $macro_h}]]
puts $channel_report [format "north channel %.2f um" [expr {$core_y1 - $row_y(3) - $macro_h}]]
close $channel_report
puts [read [open $reports_dir/1_floorplan.rpt]]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
