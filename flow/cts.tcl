# Clock trees, SRAM clock pins and timing repair after the tree
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/3_place.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

set cts(max_skew) 0.25
set cts(setup_margin) 0.05
set cts(hold_margin) 0.10
set cts(buffer_percent) 30

# Tree cells
# Clock buffers only: with inverters the builder hung inv_12 leaves on an
# inv_8 under each clock gate and took 14 levels, and both edges were slow.
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16

# Clock-pin slew
# The limit is 150 ps at the typical corner, which the slow corner reads as
# about 220 ps (0.68 of it on these buffers). The tree builder bounds only
# the register pins, so drivers of slower clock nets are sized up after it.
set cts(slew_target) 0.20
set cts(slew_rounds) 3

# SRAM clock links: a repeater at least every link_step um on the way from
# the leaf to the pin, and a smaller one at the pin.
set cts(link_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(pin_buffer) sky130_fd_sc_hd__clkbuf_8
set cts(link_step) 350.0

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

# SRAM clock pins
# The tree builder balances macro clock pins on a tree of their own, which can
# clock port 1 ahead of the registers that capture dout1, and the macro's hold
# on dout1 is not in its Liberty. The pins come off the clock before the tree
# and join the leaf net of their capture registers after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins [list $inst $name [[$iterm getNet] getName]]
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

# Tree
clock_tree_synthesis -max_skew $cts(max_skew) -apply_ndr none -no_inverters \
  -buf_list $cts(buffers) -root_buf $cts(root_buffer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late clock arrival of a register at the slow corner
proc late_clock_arrival {cell} {
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  with_output_to_variable text {report_arrival -scene ss_100C_1v60 -digits 6 $pin}
  if {[regexp {\(clk_rast \^\) r [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
    return $late
  }
  error "no clk_rast arrival at [get_full_name $pin]"
}

# Both ports of a macro hang on the leaf net of its latest capture register,
# which also clocks port 1 a little after those registers. The way from the
# leaf driver to the pin runs along the lane's channel to the pin's column
# and then beside the macro, where the vertical gaps have no rows, so the
# repeaters stand in the channel: one at the corner and others every
# link_step um back to the driver. A single buffer over 400 to 800 um gave
# 0.25 ns of slew at the typical corner.
proc link_point {x y} {
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

foreach entry $sram_clock_pins {
  lassign $entry inst name root_net
  set latest ""
  set latest_time -1e9
  foreach cell [capture_registers $inst] {
    set time [late_clock_arrival $cell]
    if {$time > $latest_time} {
      set latest $cell
      set latest_time $time
    }
  }
  if {$latest eq ""} {
    error "no capture register for [$inst getName]"
  }
  set clock_pin [get_pins -of_objects $latest -filter "is_register_clock == 1"]
  set leaf [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
  set iterm [$inst findITerm $name]
  $iterm connect $leaf
  set leaf_driver_input NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set driver_box [[$leaf_iterm getInst] getBBox]
      foreach driver_iterm [[$leaf_iterm getInst] getITerms] {
        if {[$driver_iterm isInputSignal]} {
          set leaf_driver_input $driver_iterm
        }
      }
    }
  }
  set driver_x [$driver_box xCenter]
  set driver_y [$driver_box yCenter]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set points {}
  set step [expr {round($cts(link_step) * $dbu)}]
  if {abs($pin_y - $driver_y) > $step / 8} {
    lappend points [list $pin_x $driver_y]
  }
  set run [expr {abs($pin_x - $driver_x)}]
  set pieces [expr {max(1, int(ceil(double($run) / $step)))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    lappend points [list [expr {$pin_x + ($driver_x - $pin_x) * $piece / $pieces}] $driver_y]
  }

  set macro_pin [get_pins "[string map {\\ ""} [$inst getName]]/$name"]
  set buffer [insert_buffer -buffer_cell $cts(pin_buffer) -load_pins $macro_pin -buffer_name sram_clock \
    -net_name sram_clock -location [link_point $pin_x $pin_y]]
  foreach point $points {
    set input [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $cts(link_buffer) -load_pins $input -buffer_name sram_clock \
      -net_name sram_clock -location [link_point {*}$point]]
  }

  # The first repeater stands beside the leaf driver and takes its input
  # from the same net as that driver, so that it runs level with the leaf
  # and the rest of the link adds only its own repeaters to the pin.
  set source $leaf
  if {$leaf_driver_input ne "NULL" && [$leaf_driver_input getNet] ne "NULL"} {
    set source [$leaf_driver_input getNet]
    set first [$block findInst [get_full_name $buffer]]
    foreach first_iterm [$first getITerms] {
      if {[$first_iterm isInputSignal]} {
        $first_iterm disconnect
        $first_iterm connect $source
      }
    }
  }
  puts [format "%s/%s behind %d buffers on %s (%s at %.3f ns)" [$inst getName] $name \
    [expr {[llength $points] + 1}] [$source getName] [get_full_name $latest] $latest_time]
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
