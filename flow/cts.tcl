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
# The limit is 150 ps at the typical corner. A clkbuf_16 reaches it at
# about 0.12 pF, so no trunk net is much longer than 400 um of met3.
set cts(slew_target) 0.20
set cts(slew_rounds) 3

# Trunks
# Each clock runs on a trunk of placed clkbuf_16 repeaters to tap buffers,
# one for each group of sinks: the clock gates, the free registers of the
# front end (south and in channel 1-2) and each bank lane. The tree builder
# then works only below the taps and behind the gates. Trunk nodes are
# {name parent x y} in um, and no trunk net is much over 450 um of wire.
# The lane strips are regions packed near full, so the trunk and the lane
# taps run in the free rows between them: channel 1-2 at y 541 um, channel
# 2-3 at y 1075 um. The trunk climbs to channel 2-3 through gaps A-B and
# B-C, which have no rows, so each climbing net has one load.
set trunk(clk_rast) {
  root_west  port       905   30
  root_mid   port       905   30
  root_east  port       905   30
  west_feed  root_west  830  320
  gap_ab     west_feed  804  541
  climb_ab   west_feed  804  541
  west_1     gap_ab     480  541
  upper_ab   climb_ab   804 1075
  upper_west upper_ab   480 1075
  upper_mid  upper_ab   830 1075
  south      root_mid  1050  250
  north      south     1180  420
  hub        north     1180  541
  east_feed  root_east 1200  100
  east_rise  east_feed 1500  250
  gap_bc     east_rise 1580  541
  climb_bc   east_rise 1580  541
  east_1     gap_bc    1900  541
  upper_bc   climb_bc  1580 1075
  upper_east upper_bc  1880 1075
}
set trunk(hclk) {
  root       port       905   40
}

# Taps: group, the trunk node that feeds it, and the y of its row band
# (empty: the centre of its sinks). Each lane has a tap for each half of
# its strip: a root over the whole 680 um strip gave 0.25 ns of slew at tt.
# The front end's registers in channel 1-2 have one for each quarter of
# column B, for the same reason (0.19 ns with halves).
set taps(clk_rast) {
  gates        south      {}
  front        south      {}
  channel_0    hub        541
  channel_1    hub        541
  channel_2    hub        541
  channel_3    hub        541
  upper        upper_mid  1075
  lane_0_west  west_1     541
  lane_0_east  west_1     541
  lane_2_west  west_1     541
  lane_2_east  west_1     541
  lane_3_west  hub        541
  lane_3_east  hub        541
  lane_1_west  east_1     541
  lane_1_east  east_1     541
  lane_4_west  east_1     541
  lane_4_east  east_1     541
  lane_5_west  upper_west 1075
  lane_5_east  upper_west 1075
  lane_6_west  upper_mid  1075
  lane_6_east  upper_mid  1075
  lane_7_west  upper_east 1075
  lane_7_east  upper_east 1075
}
set taps(hclk) {
  gates      root       {}
  front      root       {}
}

# Delay cells that even out the taps and gates, and the SRAM links, with
# their delay at ss in a short net
set cts(pad_cells) {
  sky130_fd_sc_hd__clkbuf_2 0.23
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.53
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.93
}

# SRAM clock links
# clk1 comes this much after the latest register that captures dout1, and
# every ps of it is lost again on the dout1 to W path at ss: 0.25 ns here
# left that path 0.161 ns short (run R05), 0.18 ns met it and kept the clk1
# rule at +0.043 ns at ff (run R06). Likewise
# clk0 this much after the mean of its lane, at the fast corner. A repeater at least every
# link_step um; the last one stands in the channel at the pin's column.
set cts(clk1_lag) 0.18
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
  read_sdc -mode shift $::shift_sdc_file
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

# Registers whose D cone holds a macro's dout1
proc capture_registers {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set found {}
  foreach pin [get_pins -quiet "$name/dout1*"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne "" && [dict exists $::register_cells [get_full_name $cell]]} {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $found]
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
    return front
  }
  if {[regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank]} {
    set box [$::lane_box($bank) getBBox]
    set side [expr {[[$inst getBBox] xCenter] < [$box xCenter] ? "west" : "east"}]
    return lane_${bank}_$side
  }
  if {[[$inst getBBox] yCenter] < $::row_one_top} {
    return front
  }
  set box [$::lane_box(3) getBBox]
  if {[[$inst getBBox] yCenter] > [$box yMax]} {
    return upper
  }
  set part [expr {4 * ([[$inst getBBox] xCenter] - [$box xMin]) / ([$box xMax] - [$box xMin])}]
  return channel_[expr {max(0, min(3, int($part)))}]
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
  foreach {name parent x y} $trunk($clock) {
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
    set y [expr {$band eq "" ? $sy / [llength $sinks] / $dbu : $band}]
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

for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach unit $pad_units {
    lassign $unit clock name inst x y
    set centre [expr {[arrival_mid $clock $sample($clock/$name)] + $centre_offset($clock/$name)}]
    incr added [add_pad $inst $x $y [expr {[dict get $clock_centre $clock] - $centre}]]
  }
  puts "tap padding round $round: $added delay cells"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# SRAM clock links
# Each pin gets a chain of repeaters from the tap of the lane half that
# holds its latest capture register (clk1) or that is nearer to it (clk0),
# so that the link shares the trunk with its registers. The chain runs
# along the row band to the pin's column, then across the macro's edge (or
# up a gap or side channel, where nothing can stand) to the pin. Delay
# cells at the start bring the pin to its target.
proc lane_side {inst x} {
  return [expr {$x < [[$inst getBBox] xCenter] ? "west" : "east"}]
}

set links {}
set link_targets {}
foreach entry $sram_clock_pins {
  lassign $entry inst name
  regexp {^g_bank\[([0-9]+)\]} [plain_name $inst] -> bank
  lassign [[$inst findITerm $name] getAvgXY] found pin_x pin_y
  if {$name eq "clk1"} {
    set latest -1e9
    foreach cell [capture_registers $inst] {
      set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      set time [arrival_mid clk_rast $pin $cts(link_scene)]
      if {$time > $latest} {
        set latest $time
        set side [lane_side $inst [[[$block findInst [get_full_name $cell]] getBBox] xCenter]]
      }
    }
    set target [expr {$latest + $cts(clk1_lag)}]
  } else {
    set side [lane_side $inst $pin_x]
    set mids {}
    foreach half {west east} {
      lassign [dict get $tap_cells clk_rast lane_${bank}_$half] tap
      lappend mids {*}[lmap pin [tree_registers [output_net $tap]] {arrival_mid clk_rast $pin $cts(link_scene)}]
    }
    set target [expr {[tcl::mathop::+ {*}$mids] / [llength $mids] + $cts(clk0_lag)}]
  }
  dict set link_targets $bank/$name $target
  lassign [dict get $tap_cells clk_rast lane_${bank}_$side] tap parent tap_x tap_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set run [expr {abs($pin_x - $tap_x)}]
  set pieces [expr {max(1, int(ceil($run / $cts(link_step))))}]
  set net [output_net $tap]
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
  set macro_pin [get_pins "[plain_name $inst]/$name"]
  lappend links [list $bank $name $inst $first $macro_pin $tap_x $tap_y]
}
estimate_parasitics -placement

for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach link $links {
    lassign $link bank name inst first macro_pin tap_x tap_y
    set need [expr {[dict get $link_targets $bank/$name] - [arrival_mid clk_rast $macro_pin $cts(link_scene)]}]
    incr added [add_pad $first $tap_x $tap_y $need $cts(link_scale)]
  }
  puts "link padding round $round: $added delay cells"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach link $links {
  lassign $link bank name inst first macro_pin
  puts [format "%s/%s at %.3f ns, target %.3f ns" [$inst getName] $name [arrival_mid clk_rast $macro_pin $cts(link_scene)] \
    [dict get $link_targets $bank/$name]]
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

# Repair: setup at ss, hold at ff, both modes
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(buffer_percent)
detailed_placement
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
