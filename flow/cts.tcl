# Clock trees, SRAM clock pins and timing repair after the tree
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/3_place.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

set cts(setup_margin) 0.05
set cts(hold_margin) 0.10
set cts(buffer_percent) 30

# Tree cells
# Clock buffers only: with inverters the builder hung inv_12 leaves on an
# inv_8 under each clock gate and took 14 levels, and both edges were slow.
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(trunk_buffer) sky130_fd_sc_hd__clkbuf_16

# Clock-pin slew
# The limit is 150 ps at the typical corner, about 0.20 ns at ss, where the
# tree is built. A clkbuf_16 reaches it at about 0.12 pF, so no trunk net is
# much longer than 400 um of met3.
set cts(slew_target) 0.19
set cts(slew_rounds) 3

# Trunks
# Each clock runs on a trunk of placed clkbuf_16 repeaters to tap buffers,
# one for each group of sinks: the clock gates, the free registers of the
# front end (south and in channel 1-2) and each bank lane. The tree builder
# then works only below the taps and behind the gates. Trunk nodes are
# {name parent x y}, with x and y given by the anchors below, which come
# from the placed macros, so that the trunk follows the floorplan. No trunk
# net is much over 450 um of wire.
# The lane strips are regions packed near full, so the trunk and the lane
# taps run in the free rows between them: ch12 is the middle of channel 1-2,
# between its two strips, and ch23 the middle of the band between row 2's
# top and the strips of channel 2-3. The trunk climbs to channel 2-3
# through gaps A-B and B-C, which have no rows, so each climbing net has one
# load.
set trunk(clk_rast) {
  root_west  port       port_x       port_y
  root_mid   port       port_x       port_y
  root_east  port       port_x       port_y
  west_feed  root_west  open_west    row1_mid
  gap_ab     west_feed  gap_ab       ch12
  climb_ab   west_feed  gap_ab       ch12
  west_1     gap_ab     col_a        ch12
  upper_ab   climb_ab   gap_ab       ch23
  upper_west upper_ab   col_a        ch23
  upper_mid  upper_ab   open_west    ch23
  south      root_mid   open_south   row1_mid
  front_hub  root_mid   open_mid     row1_mid
  front_west front_hub  open_west_q  row1_mid
  front_east front_hub  open_east_q  row1_mid
  north      south      open_mid     row1_top
  hub        north      open_mid     ch12
  east_feed  root_east  open_mid     port_rise
  east_rise  east_feed  open_east    row1_mid
  gap_bc     east_rise  gap_bc       ch12
  climb_bc   east_rise  gap_bc       ch12
  east_1     gap_bc     col_c        ch12
  upper_bc   climb_bc   gap_bc       ch23
  upper_east upper_bc   col_c        ch23
}
set trunk(hclk) {
  root       port       port_x       port_y
}

# Taps: group, the trunk node that feeds it, and its row band (empty: the
# centre of its sinks). Each lane has a tap for each quarter of its
# registers in x order: with halves of the strip, the net from the tree's
# first buffer to its leaves spanned 340 um and reached 0.178 ns at tt (run
# R10). The front end's registers in channel 1-2 have one for each quarter
# of column B, and those in the open slot one for each quarter of theirs
# (one tap for all 656 gave 0.166 ns at tt in run R12), for the same reason.
# The registers that take a lane's read data raw (raw_word) have taps of
# their own, for each half of the strip, clocked early (below).
set taps(clk_rast) {
  gates        south      {}
  front_q0_s   front_west {}
  front_q0_n   front_west {}
  front_q1_s   front_west {}
  front_q1_n   front_west {}
  front_q2_s   front_east {}
  front_q2_n   front_east {}
  front_q3_s   front_east {}
  front_q3_n   front_east {}
  channel_0    hub        ch12
  channel_1    hub        ch12
  channel_2    hub        ch12
  channel_3    hub        ch12
  upper        upper_mid  ch23
}
# Each lane half has a trunk node of its own over the middle of that half,
# so that no trunk net carries more than three taps: the hub with all six
# of B2's taps besides the channel's reached 0.181 ns at tt (run R11).
set lane_feeds {
  0 west_1 col_a ch12  2 west_1 col_a ch12  3 north col_b ch12  1 east_1 col_c ch12  4 east_1 col_c ch12
  5 upper_west col_a ch23  6 upper_mid col_b ch23  7 upper_east col_c ch23
}
foreach {bank parent column band} $lane_feeds {
  lappend trunk(clk_rast) lane_${bank}_west $parent ${column}_west $band lane_${bank}_east $parent ${column}_east $band
  foreach part {q0 q1 raw_west} {
    lappend taps(clk_rast) lane_${bank}_$part lane_${bank}_west $band
  }
  foreach part {q2 q3 raw_east} {
    lappend taps(clk_rast) lane_${bank}_$part lane_${bank}_east $band
  }
}
set taps(hclk) {
  gates       root      {}
  front_west  root      {}
  front_east  root      {}
}

# Delay cells that even out the taps and gates, and the SRAM links, with
# their delay at ss in a short net
set cts(pad_cells) {
  sky130_fd_sc_hd__clkbuf_1 0.15
  sky130_fd_sc_hd__clkbuf_2 0.23
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.53
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.93
}

# SRAM clock links
# clk0 comes this much after the mean of its lane, at the fast corner. A
# repeater at least every link_step um; the last one stands in the channel
# at the pin's column.
set cts(clk0_lag) -0.05
set cts(link_step) 300.0

# The links are matched at the fast corner, where the rule is tightest:
# the check takes clk1 early and the capture clock late (0.14 ns apart
# there at equal mid arrivals), and dout1 reaches the registers only about
# 0.06 ns after clk1. Cells take about 0.45 of their ss delay there.
set cts(link_scene) ff_n40C_1v95
set cts(link_scale) 0.45

# Corners: ss for setup, ff for hold; the SRAM has its typical view at both
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $slow_lib
read_liberty -corner ff_n40C_1v95 $fast_lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $sram_lib
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $results_dir $reports_dir

# Both modes, so that repair sees hold in scan shift
proc read_modes {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift [flow_shift_sdc $::shift_sdc_file]
}

proc define_shift_scenes {} {
  set sram_library [get_name [lindex [get_libs *sram*] 0]]
  define_scene shift_ss -mode shift -liberty [list sky130_fd_sc_hd__ss_100C_1v60 $sram_library]
  define_scene shift_ff -mode shift -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 $sram_library]
}

read_modes
define_shift_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 with a neighbour abutting its west edge breaks npc.2 too (run S02, five markers).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# SRAM clock pins
# The tree builder balances macro clock pins on a tree of their own, which can
# clock port 1 ahead of the registers that capture dout1, and the macro's hold
# on dout1 is not in its Liberty. The pins come off the clock before the tree
# and get links of their own from the trunk after it.
set sram_clock_pins {}
set row_one_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set row_one_top [expr {min($row_one_top, [[$inst getBBox] yMax])}]
  regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank
  set lane_box($bank) $inst
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins [list $inst $name]
    $iterm disconnect
  }
}

# Trunk anchors (um) from the macros of the floorplan
# Columns A to C and rows 1 to 3 are told apart by the macros' lower-left
# corners. The open slot is the one position of the grid with no macro.
proc bbox_um {box} {
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}
set macro_boxes [lmap bank [lsort -integer [array names lane_box]] {bbox_um [$lane_box($bank) getBBox]}]
set column_x0 [lsort -real -unique [lmap box $macro_boxes {lindex $box 0}]]
set row_y0 [lsort -real -unique [lmap box $macro_boxes {lindex $box 1}]]
if {[llength $column_x0] != 3 || [llength $row_y0] != 3} {
  error "expected a 3 x 3 macro grid, found [llength $column_x0] columns and [llength $row_y0] rows"
}
set macro_w [expr {[lindex $macro_boxes 0 2] - [lindex $macro_boxes 0 0]}]
set macro_h [expr {[lindex $macro_boxes 0 3] - [lindex $macro_boxes 0 1]}]
lassign $column_x0 col_a0 col_b0 col_c0
lassign $row_y0 row1_y0 row2_y0 row3_y0
set open_x0 ""
foreach x $column_x0 {
  set filled 0
  foreach box $macro_boxes {
    if {[lindex $box 0] == $x && [lindex $box 1] == $row1_y0} {
      set filled 1
    }
  }
  if {!$filled} {
    set open_x0 $x
  }
}
if {$open_x0 eq ""} {
  error "no open slot in the first macro row"
}
set strip_depth 0.0
foreach region [$block getRegions] {
  if {[regexp {^lane_[0-9]+$} [$region getName]]} {
    foreach box [$region getBoundaries] {
      set strip_depth [expr {max($strip_depth, ([$box yMax] - [$box yMin]) / double($dbu))}]
    }
  }
}
# The roots stand in the south band above their pins, hclk's a row higher.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set root_height {clk_rast 25.0 hclk 35.0}
set anchor(port_rise) [expr {$core_y0 + 95.0}]
set anchor(col_a) [expr {$col_a0 + $macro_w / 2.0}]
set anchor(col_c) [expr {$col_c0 + $macro_w / 2.0}]
foreach column {a b c} x0 [list $col_a0 $col_b0 $col_c0] {
  set anchor(col_${column}_west) [expr {$x0 + $macro_w / 4.0}]
  set anchor(col_${column}_east) [expr {$x0 + 3.0 * $macro_w / 4.0}]
}
set anchor(gap_ab) [expr {($col_a0 + $macro_w + $col_b0) / 2.0}]
set anchor(gap_bc) [expr {($col_b0 + $macro_w + $col_c0) / 2.0}]
set anchor(open_west) [expr {$open_x0 + 20.0}]
set anchor(open_south) [expr {$open_x0 + 0.27 * $macro_w}]
set anchor(open_mid) [expr {$open_x0 + 0.47 * $macro_w}]
set anchor(open_west_q) [expr {$open_x0 + $macro_w / 4.0}]
set anchor(open_east_q) [expr {$open_x0 + 3.0 * $macro_w / 4.0}]
set anchor(open_east) [expr {$open_x0 + $macro_w - 45.0}]
set anchor(row1_mid) [expr {$row1_y0 + $macro_h / 2.0}]
set anchor(row1_top) [expr {$row1_y0 + $macro_h - 36.0}]
set anchor(ch12) [expr {($row1_y0 + $macro_h + $row2_y0) / 2.0}]
set anchor(ch23) [expr {($row2_y0 + $macro_h + $floorplan(soft_halo) + $row3_y0 - $floorplan(read_ring)
  - $strip_depth) / 2.0}]
foreach name [lsort [array names anchor]] {
  puts [format "anchor %-10s %8.1f um" $name $anchor($name)]
}

set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_cells [get_full_name $cell] 1
}

proc um_point {x y} {
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A cell centred on x y (um), input on net_in, output on a new net
proc add_clock_cell {name master_name x y net_in} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [um_point $x $y] cx cy
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # The net takes a name of its own: a netlist with a cell and a wire of one
  # name cannot be read back.
  set net_out [add_clock_net ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net_in
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net_out
    }
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock input of a buffer or a clock gate
proc input_pin {inst} {
  foreach name {CLK A} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_pins "[plain_name $inst]/$name"]
    }
  }
  error "no clock input on [$inst getName]"
}

# Sink groups
# Bank lane registers go by name, clock gates by cell, and the other
# registers by whether they sit below or above the first macro row's top.
proc sink_group {clock iterm} {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    return gates
  }
  if {$clock eq "hclk"} {
    return [expr {[[$inst getBBox] xCenter] < $::hclk_cut ? "front_west" : "front_east"}]
  }
  if {[regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank]} {
    set box [$::lane_box($bank) getBBox]
    set x [[$inst getBBox] xCenter]
    if {[string match {*.raw_word\[*} [plain_name $inst]]} {
      return lane_${bank}_raw_[expr {$x < [$box xCenter] ? "west" : "east"}]
    }
    set part 0
    foreach cut $::lane_cuts($bank) {
      if {$x >= $cut} {
        incr part
      }
    }
    return lane_${bank}_q$part
  }
  if {[[$inst getBBox] yCenter] < $::row_one_top} {
    set part 0
    foreach cut $::front_cuts {
      if {[[$inst getBBox] xCenter] >= $cut} {
        incr part
      }
    }
    return front_q${part}_[expr {[[$inst getBBox] yCenter] < $::front_ycut ? "s" : "n"}]
  }
  set box [$::lane_box(3) getBBox]
  if {[[$inst getBBox] yCenter] > [$box yMax]} {
    return upper
  }
  set part [expr {4 * ([[$inst getBBox] xCenter] - [$box xMin]) / ([$box xMax] - [$box xMin])}]
  return channel_[expr {max(0, min(3, int($part)))}]
}

# Lane quarters hold equal numbers of registers: the lanes of column C use
# little of the strip's far end.
set lane_xs {}
foreach iterm [[[$block findBTerm clk_rast] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank]
      && ![string match {*.raw_word\[*} [plain_name $inst]]} {
    dict lappend lane_xs $bank [[$inst getBBox] xCenter]
  }
}
set front_xs {}
set front_ys {}
foreach iterm [[[$block findBTerm clk_rast] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^g_bank\[} [plain_name $inst]] && ![string match *sdlclkp* [[$inst getMaster] getName]]
      && [[$inst getBBox] yCenter] < $row_one_top} {
    lappend front_xs [[$inst getBBox] xCenter]
    lappend front_ys [[$inst getBBox] yCenter]
  }
}
set front_xs [lsort -integer $front_xs]
set front_cuts [lmap quarter {1 2 3} {lindex $front_xs [expr {$quarter * [llength $front_xs] / 4}]}]
set front_ys [lsort -integer $front_ys]
set front_ycut [lindex $front_ys [expr {[llength $front_ys] / 2}]]
set hclk_xs [lsort -integer [lmap iterm [[[$block findBTerm hclk] getNet] getITerms] {
  [[$iterm getInst] getBBox] xCenter}]]
set hclk_cut [lindex $hclk_xs [expr {[llength $hclk_xs] / 2}]]
dict for {bank xs} $lane_xs {
  set xs [lsort -integer $xs]
  set count [llength $xs]
  set lane_cuts($bank) [lmap quarter {1 2 3} {lindex $xs [expr {$quarter * $count / 4}]}]
}

# Trunks and taps
set tree_nets {}
set tap_cells {}
set gate_nets {}
set pad_units {}
foreach clock {clk_rast hclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set groups {}
  foreach iterm [$port_net getITerms] {
    dict lappend groups [sink_group $clock $iterm] $iterm
  }
  set nodes [dict create port $port_net]
  set anchor(port_x) [expr {[[[$block findBTerm $clock] getBBox] xCenter] / double($dbu)}]
  set anchor(port_y) [expr {$core_y0 + [dict get $root_height $clock]}]
  foreach {name parent x y} $trunk($clock) {
    set x $anchor($x)
    set y $anchor($y)
    set inst [add_clock_cell ${clock}_trunk_$name $cts(trunk_buffer) $x $y [dict get $nodes $parent]]
    dict set nodes $name [output_net $inst]
  }
  foreach {group parent band} $taps($clock) {
    if {![dict exists $groups $group]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set sinks [dict get $groups $group]
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set sx [expr {$sx + [$box xCenter]}]
      set sy [expr {$sy + [$box yCenter]}]
    }
    set x [expr {$sx / [llength $sinks] / $dbu}]
    set y [expr {$band eq "" ? $sy / [llength $sinks] / $dbu : $anchor($band)}]
    set tap [add_clock_cell ${clock}_tap_$group $cts(trunk_buffer) $x $y [dict get $nodes $parent]]
    set tap_net [output_net $tap]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap_net
      set inst [$iterm getInst]
      if {$group eq "gates"} {
        lappend gate_nets [output_net $inst]
        set box [$inst getBBox]
        lappend pad_units [list $clock [$inst getName] $inst [expr {[$box xCenter] / $dbu}] \
          [expr {[$box yCenter] / $dbu}]]
      }
    }
    lappend tree_nets $tap_net
    dict set tap_cells $clock $group [list $tap [dict get $nodes $parent] $x $y]
    if {$group ne "gates"} {
      lappend pad_units [list $clock $group $tap $x $y]
    }
    puts [format "%s tap %-8s %4d sinks at %6.0f %6.0f from %s" $clock $group [llength $sinks] $x $y $parent]
  }
}
detailed_placement

# Trees below the taps and behind the gates
set cts_nets [lmap net [concat $tree_nets $gate_nets] {$net getName}]
clock_tree_synthesis -clk_nets $cts_nets -apply_ndr none -no_inverters \
  -buf_list $cts(buffers) -root_buf $cts(trunk_buffer)
set_propagated_clock [all_clocks]

# The builder puts clkbuf_16 at leaves of a handful of registers, and six
# such inputs on one net took the nets above the leaves of the output FIFO's
# gated trees to 0.153 ns at tt on estimated wires. A leaf of up to
# small_leaf registers takes a clkbuf_8, whose input is half the load. The
# same for every tree buffer of up to 12 loads (run R16) made the lane trees
# worse (0.159 ns at tt, skew 0.703 ns at ss) and was dropped.
# Nets whose clkbuf_16 driver still reads over the limit are split on the
# routed database (flow/eco_route.tcl, clock nets on extracted wires).
set cts(small_leaf) 12
set small_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set net [output_net $inst]
  if {$net ne "NULL" && [llength [$net getITerms]] - 1 <= $cts(small_leaf)} {
    replace_cell [get_cells [plain_name $inst]] sky130_fd_sc_hd__clkbuf_8
    incr small_leaves
  }
}
puts "leaves of up to $cts(small_leaf) registers set to clkbuf_8: $small_leaves"
estimate_parasitics -placement

# Mid rising arrival at the slow corner
proc arrival_mid {clock pin {scene ss_100C_1v60}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no $clock arrival at [get_full_name $pin]"
}

# Register clock pins below a net, through buffers and gates
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {[dict exists $::register_cells $name]} {
      lappend found [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {[set next [output_net $inst]] ne "NULL"} {
      lappend found {*}[tree_registers $next]
    }
  }
  return $found
}

# Taps and gates are evened out by delay cells in front of them. The
# registers of each sit at a spread that the trunk does not change, so the
# centre of the spread is kept as an offset from one of its registers, and
# each centre is moved to the latest one. A delay cell goes in while it
# brings the centre closer to its aim.
proc pick_pad {need scale} {
  set best ""
  set best_error [expr {abs($need)}]
  foreach {master delay} $::cts(pad_cells) {
    set delay [expr {$delay * $scale}]
    if {abs($need - $delay) < $best_error} {
      set best $master
      set best_error [expr {abs($need - $delay)}]
    }
  }
  return $best
}

proc add_pad {inst x y need {scale 1.0}} {
  set cell [pick_pad $need $scale]
  if {$cell eq ""} {
    return 0
  }
  insert_buffer -buffer_cell $cell -load_pins [input_pin $inst] -buffer_name clock_pad -net_name clock_pad \
    -location [list $x $y]
  puts [format "  %s before %s for %.3f ns" [regsub {^sky130_fd_sc_hd__} $cell ""] [$inst getName] $need]
  return 1
}

set clock_centre {}
foreach unit $pad_units {
  lassign $unit clock name inst
  set unit_pins [tree_registers [output_net $inst]]
  set mids [lmap pin $unit_pins {arrival_mid $clock $pin}]
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  set sample($clock/$name) [lindex $unit_pins 0]
  set centre_offset($clock/$name) [expr {($low + $high) / 2.0 - [lindex $mids 0]}]
  set centre [expr {($low + $high) / 2.0}]
  if {![dict exists $clock_centre $clock] || $centre > [dict get $clock_centre $clock]} {
    dict set clock_centre $clock $centre
  }
  puts [format "%s %-40s registers %.3f to %.3f ns" $clock $name $low $high]
}

# The raw_word registers take dout1 straight from the macro, so they bind
# the clk1 rule below. Clocked this much ahead of the lane, at ss, they let
# clk1 come earlier, and every ps of that is gained on the read path from
# dout1 to the W register. Their own paths have a full cycle to spare.
set cts(raw_lead) 0.25

for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach unit $pad_units {
    lassign $unit clock name inst x y
    set centre [expr {[arrival_mid $clock $sample($clock/$name)] + $centre_offset($clock/$name)}]
    set aim [dict get $clock_centre $clock]
    if {[string match lane_*_raw_* $name]} {
      set aim [expr {$aim - $cts(raw_lead)}]
    }
    incr added [add_pad $inst $x $y [expr {$aim - $centre}]]
  }
  puts "tap padding round $round: $added delay cells"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# SRAM clock links
# Each pin gets a chain of repeaters from the tap of the lane quarter
# nearest to it, so that the link shares the trunk with its registers. The
# chain runs along the row band to the pin's column, then across the
# macro's edge (or up a gap or side channel, where nothing can stand) to the
# pin. Delay cells at the start bring the pin to its target.
#
# clk0 aims at the mean of its lane, less clk0_lag. clk1 aims at the dout1
# rule of scripts/clock_report.tcl: dout1 may change from the early rising
# edge of clk1, and must stay until the late clock of every capture
# register plus its hold time, with no credit for the shared tree. The link
# gets delay until the worst such margin at the fast corner, where the rule
# is tightest, is clk1_margin.
set cts(clk1_margin) 0.06

proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp {\(clk_rast \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no clk_rast arrival at [get_full_name $pin]"
}

proc json_number {text key} {
  if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
    error "no $key in the path report"
  }
  return $value
}

proc capture_endpoints {inst} {
  set name [plain_name $inst]
  set found {}
  foreach pin [get_pins -quiet "$name/dout1*"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne "" && [dict exists $::register_cells [get_full_name $cell]]} {
        dict set found [get_full_name $end] $end
      }
    }
  }
  return [dict values $found]
}

proc dout_hold_margin {inst scene} {
  set name [plain_name $inst]
  set clk1_early [lindex [rise_arrival $scene [get_pins $name/clk1]] 0]
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -through [get_pins $name/dout1*] \
      -to [capture_endpoints $inst] -endpoint_path_count 1 -group_path_count 1000 -format json -digits 6
  }
  set worst 1e9
  set start 0
  while {[set at [string first "\"type\": \"check\"" $text $start]] >= 0} {
    set next [string first "\"type\": \"check\"" $text [expr {$at + 1}]]
    set chunk [string range $text $at [expr {$next < 0 ? "end" : $next - 1}]]
    set start [expr {$at + 1}]
    set source_at [string first "\"source_path\"" $chunk]
    if {$source_at < 0 || ![regexp {"arrival": ([-0-9.e+]+)} [string range $chunk $source_at end] -> dout_arrival]} {
      continue
    }
    set path_delay [expr {([json_number $chunk data_arrival_time] - $dout_arrival) * 1e9}]
    set required [expr {([json_number $chunk required_time] + abs([json_number $chunk crpr])) * 1e9}]
    set worst [expr {min($worst, $clk1_early + $path_delay - $required)}]
  }
  if {$worst == 1e9} {
    error "no timed path from $name/dout1 to its capture registers"
  }
  return $worst
}

set links {}
foreach entry $sram_clock_pins {
  lassign $entry inst name
  regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank
  lassign [[$inst findITerm $name] getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set nearest 1e12
  foreach part {q0 q1 q2 q3} {
    lassign [dict get $tap_cells clk_rast lane_${bank}_$part] tap parent x y
    if {abs($x - $pin_x) < $nearest} {
      set nearest [expr {abs($x - $pin_x)}]
      lassign [list $tap $x $y] tap_cell tap_x tap_y
    }
  }
  set run [expr {abs($pin_x - $tap_x)}]
  set pieces [expr {max(1, int(ceil($run / $cts(link_step))))}]
  set net [output_net $tap_cell]
  set first ""
  for {set piece 0} {$piece <= $pieces} {incr piece} {
    set x [expr {$tap_x + ($pin_x - $tap_x) * $piece / $pieces}]
    set cell [add_clock_cell sram_clock_${bank}_${name}_$piece $cts(trunk_buffer) $x $tap_y $net]
    set net [output_net $cell]
    if {$first eq ""} {
      set first $cell
    }
  }
  [$inst findITerm $name] connect $net
  lappend links [list $bank $name $inst $first [get_pins "[plain_name $inst]/$name"] $tap_x $tap_y]
}
estimate_parasitics -placement

set clk0_targets {}
foreach {bank parent column band} $lane_feeds {
  set mids {}
  foreach part {q0 q1 q2 q3} {
    lassign [dict get $tap_cells clk_rast lane_${bank}_$part] tap
    lappend mids {*}[lmap pin [tree_registers [output_net $tap]] {arrival_mid clk_rast $pin $cts(link_scene)}]
  }
  dict set clk0_targets $bank [expr {[tcl::mathop::+ {*}$mids] / [llength $mids] + $cts(clk0_lag)}]
}

proc link_need {bank name inst macro_pin} {
  if {$name eq "clk0"} {
    return [expr {[dict get $::clk0_targets $bank] - [arrival_mid clk_rast $macro_pin $::cts(link_scene)]}]
  }
  return [expr {$::cts(clk1_margin) - [dout_hold_margin $inst $::cts(link_scene)]}]
}

for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach link $links {
    lassign $link bank name inst first macro_pin tap_x tap_y
    incr added [add_pad $first $tap_x $tap_y [link_need $bank $name $inst $macro_pin] $cts(link_scale)]
  }
  puts "link padding round $round: $added delay cells"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach link $links {
  lassign $link bank name inst first macro_pin
  if {$name eq "clk1"} {
    puts [format "%s/clk1 at %.3f ns, dout1 rule margin %+.3f ns at %s" [$inst getName] \
      [arrival_mid clk_rast $macro_pin $cts(link_scene)] [dout_hold_margin $inst $cts(link_scene)] $cts(link_scene)]
  } else {
    puts [format "%s/clk0 at %.3f ns, target %.3f ns" [$inst getName] [arrival_mid clk_rast $macro_pin $cts(link_scene)] \
      [dict get $clk0_targets $bank]]
  }
}
detailed_placement
global_connect

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock-net slew
# A driver whose net is over the target at any pin gets the next size up.
set clock_sizes {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

for {set round 1} {$round <= $cts(slew_rounds)} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_slew $net] <= $cts(slew_target)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set size [lsearch $clock_sizes $master]
      set next [lindex $clock_sizes [expr {$size + 1}]]
      if {$size >= 0 && [regsub {_[0-9]+$} $next ""] eq [regsub {_[0-9]+$} $master ""]} {
        replace_cell [get_cells [string map {\\ ""} [$driver getName]]] $next
        incr resized
      }
    }
  }
  puts "clock slew round $round: $resized drivers sized up"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

proc report_scenes {stage} {
  set report [open $::reports_dir/4_cts.rpt a]
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report [format "%-10s %-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $stage $name \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $report
}
file delete $reports_dir/4_cts.rpt
report_scenes tree

# Repair leaves the trunks, taps, delay cells and links as built.
foreach inst [$block getInsts] {
  if {[regexp {^(clk_rast|hclk)_(trunk|tap)_|^sram_clock_|^clock_pad} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The tree's cells keep their places through the repair. In the packed lane
# strips the repair moved 61 of the tree's 880 cells by over 20 um, leaf and
# level-1 buffers by up to 150 um (run R28's tree stage), which stretched
# their nets after the builder had balanced them. The moves come from the
# repair's own steps: locking the tree only for the legalization after it
# changed nothing. Locked from here on, the tree stays where the builder put
# it (run R29).
proc tree_cells {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $::register_cells [plain_name $inst]]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}
set locked_tree [tree_cells]
foreach inst $locked_tree {
  $inst setPlacementStatus LOCKED
}
puts "[llength $locked_tree] tree cells locked through the repair"

# Repair: setup at ss, hold at ff, both modes
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(buffer_percent)
detailed_placement
foreach inst $locked_tree {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
estimate_parasitics -placement
report_scenes repair

# Reports
report_clock_latency > $reports_dir/4_cts_latency.rpt
report_clock_skew >> $reports_dir/4_cts_latency.rpt
report_clock_skew -hold >> $reports_dir/4_cts_latency.rpt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $reports_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes {ff_n40C_1v95 shift_ff} -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $reports_dir/4_cts_hold.rpt
puts [read [open $reports_dir/4_cts.rpt]]

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
