# ECO on the routed base as a metal-only change: the patch on spare cells, clock, scan and routing
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB build/flow/6_final.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set patch_file $::env(ECO_PATCH)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco(fill_cells) {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set eco(refine_passes) 3
set eco(front_reach) 150.0
# A spare further than this from the centre of its neighbours fails the stage.
set eco(spare_reach) 200.0
# Slew threshold on the flow's extraction, below the constraints' 0.75 ns
# to leave room for sign-off's own.
set eco(slew_limit) 0.70
set eco(slew_rounds) 4
set eco(buffers) {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
# A buffer further than this from the driver would only move the long wire.
set eco(buffer_reach) 80.0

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
source $patch_file

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Spare pool
# A spare is free while every input is on a tie net of the pool and no
# output is connected.
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match "$::spare(prefix)_*_low" [$net getName]]}]
}

set free_spares [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match "$spare(prefix)_*" [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $spare(tie)} {
    lappend tie_cells $inst
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        set free 0
      }
    } elseif {![is_tie_net [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $master $inst
  }
}
if {![llength $tie_cells]} {
  error "the base has no spare tie cell"
}

proc nearest_tie {x y} {
  set best ""
  foreach tie $::tie_cells {
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return $best
}

proc tie_net {value x y} {
  set tie [nearest_tie $x $y]
  $tie setDoNotTouch 0
  set iterm [$tie findITerm [expr {$value ? "HI" : "LO"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string range [$tie getName] 0 end-4]_high"]
    $iterm connect $net
  }
  $net setDoNotTouch 0
  lappend ::touched [$net getName]
  return $net
}

# Patch items: gates, then new registers on spare scan flops
set touched {}
set items {}
foreach cell $eco_patch(cells) {
  lassign $cell name master connections
  lappend items [list $name $master $connections]
}
set new_flop_names {}
foreach flop $eco_patch(flops) {
  lassign $flop name master d_ref q_name clock
  set twin [[scan_twin_master [[ord::get_db] findMaster $master]] getName]
  lappend items [list $name $twin [list D $d_ref Q [list new $q_name]]]
  set flop_clock($name) $clock
  lappend new_flop_names $name
}

# Places that each item's nets already reach: drivers of the database nets
# it reads, and the endpoints that take its new nets
set endpoint_points [dict create]
foreach entry $eco_patch(reconnect) {
  lassign $entry kind name pin ref
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch names instance $name, which the database lacks"
    }
    dict lappend endpoint_points [lindex $ref 1] [centre $inst]
  }
}
foreach item $items {
  lassign $item name master connections
  foreach {pin ref} $connections {
    lassign $ref kind net_name
    if {$kind eq "new"} {
      dict lappend readers $net_name $name
    }
  }
}

proc item_points {item} {
  lassign $item name master connections
  set points {}
  foreach {pin ref} $connections {
    lassign $ref kind net_name
    if {$kind eq "db"} {
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        error "patch names net $net_name, which the database lacks"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    } elseif {$kind eq "new"} {
      if {[dict exists $::endpoint_points $net_name]} {
        lappend points {*}[dict get $::endpoint_points $net_name]
      }
      if {[info exists ::driver_of($net_name)] && [info exists ::assigned($::driver_of($net_name))]} {
        lappend points [centre $::assigned($::driver_of($net_name))]
      }
      if {[dict exists $::readers $net_name]} {
        foreach reader [dict get $::readers $net_name] {
          if {$reader ne $name && [info exists ::assigned($reader)]} {
            lappend points [centre $::assigned($reader)]
          }
        }
      }
    }
  }
  return $points
}

foreach item $items {
  lassign $item name master connections
  foreach {pin ref} $connections {
    if {[lindex $ref 0] eq "new" && $pin in {Y X Q}} {
      set driver_of([lindex $ref 1]) $name
    }
  }
}

proc take_spare {name master x y} {
  if {![dict exists $::free_spares $master] || ![llength [dict get $::free_spares $master]]} {
    error "no free spare $master for $name"
  }
  set best ""
  foreach inst [dict get $::free_spares $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set left [lsearch -exact -all -inline -not [dict get $::free_spares $master] $best]
  dict set ::free_spares $master $left
  set ::assigned($name) $best
  return $best
}

proc give_back {name master} {
  dict lappend ::free_spares $master $::assigned($name)
  unset ::assigned($name)
}

proc mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Spares for the items
# Items whose nets reach placed cells go first, each to the free spare of its
# type nearest their centre; the others follow round by round. Refinement
# passes then give each item back and take the nearest spare to the centre
# of all its neighbours.
set waiting $items
for {set round 0} {$round < 40 && [llength $waiting]} {incr round} {
  set left {}
  set ready {}
  foreach item $waiting {
    set points [item_points $item]
    if {[llength $points]} {
      lappend ready [list $item [mean $points]]
    } else {
      lappend left $item
    }
  }
  foreach entry $ready {
    lassign $entry item point
    take_spare [lindex $item 0] [lindex $item 1] {*}$point
  }
  set waiting $left
}
if {[llength $waiting]} {
  error "[llength $waiting] patch items connect to nothing placed, such as [lindex $waiting 0 0]"
}
for {set pass 0} {$pass < $eco(refine_passes)} {incr pass} {
  foreach item $items {
    lassign $item name master connections
    give_back $name $master
    take_spare $name $master {*}[mean [item_points $item]]
  }
}

# Connections
proc patch_net {ref inst} {
  lassign $ref kind name
  if {$kind eq "tie"} {
    return [tie_net $name {*}[centre $inst]]
  }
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

# Spares, tie cells and tie nets are held against repair in the base.
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
      lappend ::touched [$net getName]
      $iterm disconnect
    }
  }
}

set reach [expr {round($eco(spare_reach) * $dbu)}]
foreach item $items {
  lassign [mean [item_points $item]] x y
  lassign [centre $assigned([lindex $item 0])] sx sy
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  set spare_distance([lindex $item 0]) $distance
  if {$distance > $reach} {
    error "spare [$assigned([lindex $item 0]) getName] for [lindex $item 0] lies\
      [expr {$distance / double($dbu)}] um from its neighbours, beyond $eco(spare_reach) um"
  }
}

set used {}
foreach item $items {
  lassign $item name master connections
  set inst $assigned($name)
  release_spare $inst
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [patch_net $ref $inst]
  }
  lappend used [list $name $inst]
}

# Endpoints onto their new cones
set old_nets {}
foreach entry $eco_patch(reconnect) {
  lassign $entry kind name pin ref
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    set net [patch_net $ref $inst]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set net [patch_net $ref [nearest_tie [$box xCenter] [$box yCenter]]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  }
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}

# Cut of dead base logic
# A net is dead once only diodes load it. Its driver loses its output and is
# cut, and every input of the cut gate moves to the nearest tie net, so that
# no input floats and the nets that stay alive keep only their own loads
# (run K05 left three cut inputs on a live net, whose slew then passed the
# limit). Every cell stays in place.
set cut {}
set cut_cells [dict create]
proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc tie_input {iterm} {
  set tie [[nearest_tie {*}[centre [$iterm getInst]]] findITerm LO]
  [$tie getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect [$tie getNet]
  lappend ::touched [[$tie getNet] getName]
}

proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  set tied {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      if {![is_diode $inst] && ![dict exists $::cut_cells [$inst getName]]} {
        return
      }
      lappend tied $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  foreach iterm $tied {
    tie_input $iterm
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
  dict set ::cut_cells [$driver getName] 1
  lappend ::cut [list [$driver getName] [[$driver getMaster] getName]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_tie_net [$iterm getNet]]} {
      tie_input $iterm
    }
  }
  # An input can die on the way through another one, so each is found again by name.
  foreach input [lsort -unique $inputs] {
    set net [$::block findNet $input]
    if {$net ne "NULL" && ![is_tie_net $net]} {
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
if {[llength $eco_patch(remove_flops)]} {
  error "the patch drops registers, which this stage does not cut"
}

# New registers
set new_flops {}
foreach name $new_flop_names {
  lappend new_flops [list $assigned($name) $flop_clock($name)]
  set placed($assigned($name)) [centre $assigned($name)]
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

set new_insts [lmap entry $new_flops {lindex $entry 0}]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [lsearch -exact $new_insts $inst] < 0
      && [$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"
      && ![is_tie_net [[$inst findITerm CLK] getNet]]} {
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


# Routing of what changed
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

# Slew of the change
# A spare gate of the smallest drive that feeds a few spread loads can pass
# the slew limit (run K05: 1.12 ns from a nor3_1 into three loads), so the
# nearest free spare buffer takes the loads of each net whose slew on
# extracted wires passes the threshold, and the net is routed again. The
# net from the driver to that buffer is measured again in the next round,
# since a buffer 64 um away still left 0.85 ns there (run K07).
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set slew_fixes {}
set slew_unfixed {}
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.max.calibre
  write_spef $results_dir/eco_slew.spef
  read_spef -corner ss_100C_1v60 $results_dir/eco_slew.spef
  set over {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [is_tie_net $net] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
        || [info exists unfixed_net($name)]} {
      continue
    }
    set slew [net_slew $net]
    if {$slew > $eco(slew_limit)} {
      lappend over [list $net $slew]
    }
  }
  puts "slew round $round: [llength $over] nets over $eco(slew_limit) ns"
  foreach entry $over {
    puts [format "  %-40s %6.3f" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  if {![llength $over]} {
    break
  }
  if {$round > $eco(slew_rounds)} {
    foreach entry $over {
      lappend slew_unfixed [list [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    break
  }
  global_route -start_incremental
  foreach entry $over {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [centre [$driver getInst]] x y
    set buffer ""
    set reach [expr {round($eco(buffer_reach) * $dbu)}]
    foreach master $eco(buffers) {
      foreach inst [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
        lassign [centre $inst] bx by
        if {abs($bx - $x) + abs($by - $y) <= $reach} {
          set buffer [take_spare "slew_[llength $slew_fixes]" $master $x $y]
          break
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer eq ""} {
      lappend slew_unfixed [list [$net getName] $slew]
      set unfixed_net([$net getName]) 1
      continue
    }
    release_spare $buffer
    set buffered [odb::dbNet_create $block eco_slew_net_[llength $slew_fixes]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lappend used [list "slew_[llength $slew_fixes]" $buffer]
    set spare_distance(slew_[llength $slew_fixes]) [expr {abs([lindex [centre $buffer] 0] - $x) + abs([lindex [centre $buffer] 1] - $y)}]
    lappend slew_fixes [list [$net getName] $slew [llength $loads] [$buffer getName] [[$buffer getMaster] getName]]
    foreach name [list [$net getName] [$buffered getName]] {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  end_incremental_route eco_slew_$round
  detailed_route -output_drc $reports_dir/eco_slew_${round}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}
set drc_count [detailed_route_num_drvs]
set rerouted {}
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend rerouted $name
  }
}
set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]

# Final checks
global_connect
check_placement
detailed_route -check_only -output_drc $reports_dir/eco_final_drc.rpt
set final_drc [detailed_route_num_drvs]
set final_antenna [check_antennas -report_file $reports_dir/eco_final_antenna.rpt]

# Base cells moved, resized, added or removed, fill included
set moved 0
set resized 0
set kept 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)]} {
    lappend added "$name [[$inst getMaster] getName]"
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
set removed [expr {[array size base_place] - $kept}]
puts $report "cut cells: [llength $cut]"
foreach entry $cut {
  puts $report "  [lindex $entry 0] [lindex $entry 1]"
}

# Spares taken, by type, and the longest routed net of the change
set taken [dict create]
puts $report "spares taken: [llength $used]"
foreach entry $used {
  lassign $entry name inst
  dict incr taken [[$inst getMaster] getName]
  lassign [centre $inst] x y
  puts $report [format "  %-16s %-26s %-30s %9.1f %9.1f %7.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$spare_distance($name) / double($dbu)}]]
}
dict for {master count} $taken {
  puts $report [format "  taken %-32s %d" $master $count]
}
set front_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_front_register $name]} {
    lappend front_points [centre $inst]
  }
}
set home [mean $front_points]
set reach [expr {round($eco(front_reach) * $dbu)}]
set near [dict create]
dict for {master spares} $free_spares {
  foreach inst $spares {
    lassign [centre $inst] x y
    if {abs($x - [lindex $home 0]) + abs($y - [lindex $home 1]) <= $reach} {
      dict incr near $master
    }
  }
}
puts $report [format "free spares within %.0f um of the hand-over registers of %s (%.1f, %.1f):" $eco(front_reach) $spare(front_module) \
  [expr {[lindex $home 0] / double($dbu)}] [expr {[lindex $home 1] / double($dbu)}]]
dict for {master count} $near {
  puts $report [format "  near  %-32s %d" $master $count]
}
# Longest wire of the change: of the nets that it made, and of the base
# nets that it routed again
set longest(new) {0 ""}
set longest(base) {0 ""}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set kind [expr {[info exists created($name)] || [string match eco_slew_net_* $name] ? "new" : "base"}]
  set length [[$net getWire] getLength]
  if {$length > [lindex $longest($kind) 0]} {
    set longest($kind) [list $length $name]
  }
}
foreach kind {new base} {
  lassign $longest($kind) length name
  puts $report [format "longest rerouted %s net %s, %.1f um" $kind $name [expr {$length / double($dbu)}]]
}
foreach entry $slew_unfixed {
  puts $report [format "slew left over %.2f ns: %s %.3f ns" $eco(slew_limit) {*}$entry]
}
puts $report "slew fixes: [llength $slew_fixes]"
foreach fix $slew_fixes {
  lassign $fix name slew loads buffer master
  puts $report [format "  %-40s %6.3f ns  %2d loads  %s %s" $name $slew $loads $buffer $master]
}
puts $report "cells added [llength $added], removed $removed, moved $moved, resized $resized, of $kept kept"
foreach entry $added {
  puts $report "  added $entry"
}

# Registers that the clock tree gains, by the names that the frozen check of sign-off prints
set frozen [open $reports_dir/eco_frozen.txt w]
foreach name [lsort [lmap entry $new_flops {[lindex $entry 0] getName}]] {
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
puts $report "detailed route violations $drc_count, at the final check $final_drc; antenna violations $antenna_count, at the final check $final_antenna"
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
set patch_cells [get_cells [lmap entry $used {[lindex $entry 1] getName}]]
report_checks -path_delay max -scenes ss_100C_1v60 -through [get_pins -of_objects $patch_cells] \
  -group_path_count 5 -digits 3 > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes {ff_n40C_1v95 shift_ff} -through [get_pins -of_objects $patch_cells] \
  -group_path_count 5 -digits 3 > $reports_dir/eco_hold.rpt
puts [read [open $reports_dir/eco_patch.rpt]]
