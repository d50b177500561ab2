# ECO on the routed base: the netlist patch, its placement, clock, scan and routing
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB build/flow/6_final.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set patch_file $::env(ECO_PATCH)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
set eco(rounds) 3
set eco(slew_margin) 55
set eco(diode) sky130_fd_sc_hd__diode_2
set eco(antenna_margin) 30
set eco(antenna_rounds) 3
# Fill is taken out only this far around each new cell, so that the rest of
# the base keeps its cells, names and places.
set eco(fill_window) 6.0
set eco(fill_cells) {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Corners and modes, as at the routing stage
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] route_check.tcl]
set dbu [$block getDefUnits]
set report [open $reports_dir/eco_patch.rpt w]

# Base placement
foreach inst [$block getInsts] {
  set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Patch cells and flops
source $patch_file
set touched {}
set new_insts {}
proc patch_net {ref} {
  lassign $ref kind name
  set net [$::block findNet $name]
  if {$kind eq "db" && $net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  if {$kind eq "new" && ![info exists ::created($name)]} {
    if {$net ne "NULL"} {
      error "patch makes net $name, which the database has already"
    }
    set net [odb::dbNet_create $::block $name]
    set ::created($name) 1
  }
  lappend ::touched $name
  return $net
}

proc patch_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "the database has an instance $name already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

foreach cell $eco_patch(cells) {
  lassign $cell name master connections
  set inst [patch_inst $name $master]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
}

set new_flops {}
foreach flop $eco_patch(flops) {
  lassign $flop name master d_ref q_name clock
  set twin [scan_twin_master [[ord::get_db] findMaster $master]]
  set inst [patch_inst $name [$twin getName]]
  [$inst findITerm D] connect [patch_net $d_ref]
  [$inst findITerm Q] connect [patch_net [list new $q_name]]
  lappend new_flops [list $inst $clock]
}

# Endpoints onto their new cones
set old_nets {}
foreach entry $eco_patch(reconnect) {
  lassign $entry kind name pin ref
  set net [patch_net $ref]
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch names instance $name, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  }
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}

# Sweep of dead base logic
# A net counts as dead when only antenna diodes still load it; the diodes go with it.
set removed {}
proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc remove_inst {inst} {
  lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      if {![is_diode $inst]} {
        return
      }
      lappend diodes $inst
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  foreach diode $diodes {
    remove_inst $diode
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  remove_inst $driver
  # An input can die on the way through another one, so each is found again by name.
  foreach input [lsort -unique $inputs] {
    set net [$::block findNet $input]
    if {$net ne "NULL"} {
      lappend ::touched $input
      sweep_net $net
    }
  }
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $name
    sweep_net $net
  }
}

# Flops that the new netlist drops leave their chains closed behind them.
# Once the sweep has taken their functional loads, what their outputs still
# drive is the way to the next flop of the chain, which takes the scan data
# of the flop instead.
foreach name $eco_patch(remove_flops) {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
  lappend touched [$scan_in getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  remove_inst $inst
  odb::dbNet_destroy $q_net
  foreach input [lsort -unique $inputs] {
    set net [$block findNet $input]
    if {$net ne "NULL"} {
      lappend touched $input
      sweep_net $net
    }
  }
}

# Places near the cone
# Each new cell goes to the centre of the drivers of its inputs and the loads
# of its outputs; cells that connect only to new ones follow once those have
# a place.
proc pin_centre {inst placed_var} {
  upvar $placed_var placed
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      if {[info exists placed($neighbour)]} {
        lassign $placed($neighbour) x y
      } elseif {[lsearch -exact $::new_insts $neighbour] < 0 && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      } else {
        continue
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set waiting $new_insts
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
  set left {}
  foreach inst $waiting {
    set centre [pin_centre $inst placed]
    if {$centre eq {}} {
      lappend left $inst
    } else {
      set target($inst) $centre
    }
  }
  foreach inst $waiting {
    if {[info exists target($inst)]} {
      set placed($inst) $target($inst)
    }
  }
  set waiting $left
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells connect to nothing placed, such as [[lindex $waiting 0] getName]"
}
foreach inst $new_insts {
  lassign $placed($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Clock leaves
# A new flop takes the leaf net of the nearest register on the same clock
# source, a port or a clock gate; the tree gains no cell.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|bufinv|dlygate|clkdlybuf)} $master]} {
      return [list inst [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [lsearch -exact $new_insts $inst] < 0
      && [$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend registers $inst
  }
}

proc nearest_register {x y source} {
  set ranked {}
  foreach inst $::registers {
    set box [$inst getBBox]
    lappend ranked [list [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set inst [lindex $entry 1]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    if {![info exists ::source_of($clock_net)]} {
      set ::source_of($clock_net) [clock_source $clock_net]
    }
    if {[lrange $::source_of($clock_net) 0 end] eq [lrange $source 0 end]} {
      return $inst
    }
  }
  error "no register on clock source $source"
}

# Scan chains
# A new flop enters its neighbour's chain just ahead of it, so chain ends and
# the scan ports stay as they are, and takes the neighbour's enable net.
puts $report "new flops, their clock leaf and scan neighbour"
foreach entry $new_flops {
  lassign $entry inst clock
  lassign $placed($inst) x y
  set neighbour [nearest_register $x $y $clock]
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  set scan_net [[$neighbour findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_net
  [$neighbour findITerm SCD] disconnect
  [$neighbour findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  lappend touched [$clock_net getName] [$scan_net getName] [[[$neighbour findITerm SCE] getNet] getName]
  puts $report [format "  %-40s %-44s %s" [$inst getName] [$clock_net getName] [$neighbour getName]]
}
global_connect

# Room among the fill
set window [expr {round($eco(fill_window) * $dbu)}]
set fill_rows [dict create]
foreach fill [$block getInsts] {
  if {[[$fill getMaster] getName] in $eco(fill_cells)} {
    set box [$fill getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $fill]
  }
}
set fill_removed 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y0 [expr {[$box yMin] - $window}]
  set y1 [expr {[$box yMax] + $window}]
  dict for {row fills} $fill_rows {
    if {$row >= $y1 || $row < $y0 - $window} {
      continue
    }
    set kept {}
    foreach entry $fills {
      lassign $entry fill_x0 fill_x1 fill_y1 fill
      if {$fill_x1 > $x0 && $fill_x0 < $x1 && $fill_y1 > $y0} {
        odb::dbInst_destroy $fill
        incr fill_removed
      } else {
        lappend kept $entry
      }
    }
    dict set fill_rows $row $kept
  }
}

# Legal sites for the new cells alone
proc lock_base {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::base_place([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_base]
detailed_placement
unlock $locked

# Routing of what changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
end_incremental_route eco_route
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Timing of the patch
# Synthesis timed the patch with ideal wires and an early reset, which in the
# base arrives late behind its hold cells. The routed repair may size and
# buffer the new cells and the data nets they touch; every base cell, clock
# and scan enable net is held and locked.
foreach name $touched {
  dict set open_nets $name 1
}
foreach entry $new_flops {
  foreach pin {CLK SCE} {
    dict unset open_nets [[[[lindex $entry 0] findITerm $pin] getNet] getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[info exists base_place([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set locked [lock_base]
name_routed_repair_report eco_routed_repair
source $::env(PNR_HOOKS)/routed_repair.tcl
unlock $locked
foreach object $held {
  $object setDoNotTouch 0
}

# Antennas
# Rerouted long nets can break the rule again, so repair and route repeat
# while the check finds any.
set new_diodes 0
set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
for {set round 1} {$round <= $eco(antenna_rounds) && $antenna_count > 0} {incr round} {
  set locked [lock_base]
  clear_route_markers
  incr new_diodes [llength [repair_antennas $eco(diode) -ratio_margin $eco(antenna_margin)]]
  detailed_placement
  unlock $locked
  global_connect
  check_route_overflow eco_antenna_$round
  detailed_route -output_drc $reports_dir/eco_antenna_${round}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
}
set drc_count [detailed_route_num_drvs]

# Fill and final checks
set locked [lock_base]
filler_placement -prefix ECO_FILL_ $eco(fill_cells)
unlock $locked
global_connect
check_placement
detailed_route -check_only -output_drc $reports_dir/eco_final_drc.rpt
set final_drc [detailed_route_num_drvs]
set final_antenna [check_antennas -report_file $reports_dir/eco_final_antenna.rpt]

# Moved and resized base cells
set moved 0
set resized 0
set kept 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)]} {
    if {[[$inst getMaster] getName] ni $eco(fill_cells)} {
      lappend added "$name [[$inst getMaster] getName]"
    }
    continue
  }
  incr kept
  lassign $base_place($name) x y orient master
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts $report "moved    $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $report "resized  $name $master [[$inst getMaster] getName]"
  }
}
puts $report "removed cells: [llength $removed]"
foreach entry $removed {
  puts $report "  [lindex $entry 0] [lindex $entry 1]"
}
puts $report "patch cells [expr {[llength $new_insts] - [llength $new_flops]}], patch flops [llength $new_flops],\
  antenna diodes $new_diodes, removed cells [llength $removed], fill taken out $fill_removed"
puts $report "cells added outside fill: [llength $added]"
foreach entry [lsort $added] {
  puts $report "  $entry"
}
puts $report "base cells moved $moved, resized $resized, of $kept kept"

# Base cells that the patch removed and the flops that the clock tree gains,
# by the names that the frozen check of sign-off prints
set frozen [open $reports_dir/eco_frozen.txt w]
foreach name [lsort [concat [lmap entry $removed {lindex $entry 0}] [lmap entry $new_flops {[lindex $entry 0] getName}]]] {
  puts $frozen [string map {\\ ""} $name]
}
close $frozen
# Scan chains as the shift test reads them, traced from each scan input
# through the buffers and inverter pairs on the way
proc scan_next {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [clock_source $net]
    if {[lindex $source 0] ne "inst"} {
      return [lindex $source 1]
    }
    set clock_pin [[$::block findInst [lindex $source 1]] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set chain_report [open $reports_dir/eco_scan_chains.rpt w]
foreach in_port [lreverse [port_bits $scan(in_port)]] {
  set net [[$block findBTerm $in_port] getNet]
  set chain {}
  while {1} {
    lassign [scan_next $net] flops ports
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1 || [lsearch -exact $chain [lindex $flops 0]] >= 0} {
      error "scan chain from $in_port forks or loops after [llength $chain] flops"
    }
    lappend chain [lindex $flops 0]
    set net [[[lindex $flops 0] findITerm Q] getNet]
  }
  if {[llength $ports] != 1 || ![llength $chain]} {
    error "scan chain from $in_port ends on [llength $ports] scan outputs after [llength $chain] flops"
  }
  puts $chain_report [format "%-12s %-12s %-9s %4d  %s .. %s" $in_port [lindex $ports 0] \
    [clock_port [[[lindex $chain 0] findITerm CLK] getNet]] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_report
puts $report "nets rerouted [llength $rerouted]"
puts $report "detailed route violations $drc_count, after fill $final_drc; antenna violations $antenna_count, after fill $final_antenna"
close $report
source $::env(PNR_HOOKS)/final_wiring.tcl

# Hand-off files
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat $eco(fill_cells) [list $floorplan(tap_cell)]] $results_dir/6_final.v
write_sdc -mode func $results_dir/6_final_func.sdc
write_sdc -mode shift $results_dir/6_final_shift.sdc

# Timing on extracted parasitics, max rules at ss and min rules at ff
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results_dir/eco_$corner.spef
}
foreach {scene corner} {ss_100C_1v60 ss_100C_1v60 shift_ss ss_100C_1v60 ff_n40C_1v95 ff_n40C_1v95 shift_ff ff_n40C_1v95} {
  read_spef -corner $scene $results_dir/eco_$corner.spef
}
set report [open $reports_dir/eco_patch.rpt a]
foreach scene [get_scenes *] {
  puts $report [format "eco        %-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $report

# Paths through the patch
report_checks -path_delay max -scenes ss_100C_1v60 -through [get_pins -of_objects [get_cells eco_*]] \
  -group_path_count 5 -digits 3 > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes {ff_n40C_1v95 shift_ff} -through [get_pins -of_objects [get_cells eco_*]] \
  -group_path_count 5 -digits 3 > $reports_dir/eco_hold.rpt
puts [read [open $reports_dir/eco_patch.rpt]]
