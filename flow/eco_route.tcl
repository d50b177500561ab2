# Repair on the routed database: timing, hold and slew on extracted parasitics
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/5_route.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
set eco(rounds) 3
# The repair holds slew to the Liberty limit (1.5 ns) and not to the 0.75 ns
# that the constraints set on the whole design; run S02 found 50 pins between
# the two. A margin of 55% of the Liberty limit brings its target to 0.675
# ns: at half, a buf_2 left driving 435 um up gap B-C read 0.78 ns once
# extracted for sign-off (run S06).
set eco(slew_margin) 55
set eco(diode) sky130_fd_sc_hd__diode_2
set eco(antenna_margin) 30

# Corners and modes, as at the routing stage
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# Repair rounds
# The timing repair of the routing stage works on global-route estimates, and
# long buffer chains it adds in the route-only gaps came out up to 2.2 ns of
# slew once extracted (run S01). The place-and-route tool's own routed repair
# (a hook in tools/) repairs slew, setup and hold on extracted parasitics.
# and2_0 mirrored in x
# Its implant reaches its drawn west edge, which placement keeps a free
# site beside. Placed as S or FN that edge faces east, and one such cell
# broke npc.2 against its east neighbour (run S06). Those cells are flipped
# to FS or N (MX or R0) in their row, keeping their site, and their nets
# routed again.
set flip {R180 MX MY R0}
set flipped_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0" || ![dict exists $flip [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setOrient [dict get $flip [$inst getOrient]]
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $flipped_nets} {
      lappend flipped_nets $net
    }
  }
}
puts "and2_0 flipped: [llength $flipped_nets] nets to route again"
if {[llength $flipped_nets]} {
  global_route -start_incremental
  foreach net $flipped_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  end_incremental_route 5_3_eco_flip
  detailed_route -output_drc $reports_dir/5_3_eco_flip_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}

# Clock nets on extracted wires
# The tree builder hangs up to eight clkbuf_16 inputs on its upper nets, and
# some nets of the output FIFO's gated trees (u_readout_sweep) reach the limit of
# 150 ps at tt once routed: 0.153 ns at the level-2 buffers of output-FIFO
# entry 4's tree in run S08, where their driver was already a clkbuf_16.
# On these nets tt reads 0.59 to 0.62 of ss with max rules, so a builder's
# net over split_slew at ss (about 0.142 ns at tt) keeps its driver for one
# half of its loads, split along the longer side of their spread, and a
# second clkbuf_16 on the same input drives the other half from their
# centre. The nets that this touches are routed again, before the routed
# repair, so that it times and repairs against the new clock arrivals.
# Splitting at the tree stage instead changed the repair after the tree, and
# global route then overflowed by one track at the south-east corner of B2.
set eco(split_slew) 0.235
set eco(split_buffer) sky130_fd_sc_hd__clkbuf_16
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc iterm_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]]
}
# The second buffer loads the net above, which can then be split in turn.
set eco(split_rounds) 3
set split_count 0
set split_master [[ord::get_db] findMaster $eco(split_buffer)]
for {set round 1} {$round <= $eco(split_rounds)} {incr round} {
  source $::env(PNR_HOOKS)/extract_for_timing.tcl
  # Nets of the builder's trees, and the halves of earlier splits, by the
  # net that feeds their driver
  set children {}
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || !([string match clknet_* [$net getName]]
        || [string match clkbuf_split_*_out [$net getName]])} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $eco(split_buffer) || [llength $loads] < 2} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    dict lappend children [$parent getName] [list $net $driver $loads]
    if {[set worst [net_worst_slew $net]] > $eco(split_slew)} {
      dict set over [$parent getName] [$net getName] $worst
    }
  }
  # A net over the limit is split with every sibling net that hangs on the
  # same parent, so that the loads of one tree level stay even and its
  # branches keep their balance. Split alone, the halves of a net reached
  # their leaf buffers 0.07 to 0.09 ns ahead of an unsplit sibling's, and
  # that made the widest spreads inside a gated group (output-FIFO entries 1
  # and 3, 0.16 and 0.17 ns at ss in run R28). Run R30.
  set splits {}
  dict for {parent nets} $over {
    foreach child [dict get $children $parent] {
      lassign $child net driver loads
      set name [$net getName]
      set worst [expr {[dict exists $nets $name] ? [dict get $nets $name] : [net_worst_slew $net]}]
      lappend splits [list $net $driver $loads $worst]
    }
  }
  if {$splits eq {}} {
    break
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set split_nets {}
  foreach entry $splits {
    lassign $entry net driver loads worst
    set xs [lmap iterm $loads {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $loads {[[$iterm getInst] getBBox] yMin}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {
      list $iterm [lindex [[$iterm getInst] getLocation] $index]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set moved [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    set input [[$driver findITerm A] getNet]
    set name clkbuf_split_[incr split_count]
    set clone [odb::dbInst_create $block $split_master $name]
    lassign [iterm_centre $moved] cx cy
    $clone setLocation [expr {$cx - [$split_master getWidth] / 2}] [expr {$cy - [$split_master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${name}_out]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend split_nets $net $input $clone_net
    puts [format "clock split round %d: %s at %.3f ns, %d loads to %s" $round [$net getName] $worst \
      [llength $moved] $name]
  }
  global_route -start_incremental
  detailed_placement
  global_connect
  set touched $split_nets
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  end_incremental_route 5_3_eco_split
  detailed_route -output_drc $reports_dir/5_3_eco_split_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  puts "clock split round $round: [llength $splits] nets split, [llength $touched] nets routed again"
}
puts "clock nets split on extracted wires: $split_count"

# SRAM clk0 link ends
# Each clk0 link ends in a climb of about 500 um up a gap or side channel,
# where its clkbuf_16 put out up to 0.113 ns and the pin read 0.151 ns at tt
# (run N22). clkinv_16 rises in 0.063 ns into 0.075 pF against 0.095 ns for
# clkbuf_16, so the last buffer of each link becomes an inverter pair on the
# routed database. Made at the tree stage, the pair moved the placement, and
# the repair on global routes then overflowed the strip of lane 3 (runs L01
# to L04). The link's first buffer stays, because a clkinv_8 there loaded the
# delay cells in front of it to 0.239 ns (run L01).
set link_end_masters [lmap name {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} {
  [ord::get_db] findMaster $name
}]
set link_ends {}
foreach inst [$block getInsts] {
  if {![regexp {^sram_clock_[0-9]+_clk0_[0-9]+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk0" && [[[$iterm getInst] getMaster] getName] eq $sram_master} {
      lappend link_ends $inst
    }
  }
}
if {[llength $link_ends] != 8} {
  error "found [llength $link_ends] clk0 link ends, not 8"
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set link_nets {}
foreach inst $link_ends {
  set name [$inst getName]
  regexp {^(.*)_([0-9]+)$} $name -> stem piece
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  lassign $link_end_masters small_master large_master
  set small [odb::dbInst_create $block $small_master $name]
  set large [odb::dbInst_create $block $large_master ${stem}_[expr {$piece + 1}]]
  set middle [odb::dbNet_create $block ${name}_inverted]
  $middle setSigType CLOCK
  $large setOrient $orient
  $large setLocation $x $y
  $small setOrient $orient
  $small setLocation [expr {$x - [$small_master getWidth]}] $y
  foreach cell [list $small $large] {
    $cell setPlacementStatus PLACED
  }
  [$small findITerm A] connect $input
  [$small findITerm Y] connect $middle
  [$large findITerm A] connect $middle
  [$large findITerm Y] connect $output
  lappend link_nets $input $middle $output
  puts "clk0 link end $name: [$small_master getName] and [$large_master getName]"
}
global_route -start_incremental
detailed_placement
global_connect
set touched $link_nets
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
end_incremental_route 5_3_eco_link_ends
detailed_route -output_drc $reports_dir/5_3_eco_link_ends_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
foreach inst [$block getInsts] {
  if {[regexp {^sram_clock_[0-9]+_clk0_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "clk0 link ends: [llength $link_ends] links, [llength $touched] nets routed again"

source [file join [file dirname [info script]] clock_trim.tcl]

name_routed_repair_report 5_3_eco_routed_repair
source $::env(PNR_HOOKS)/routed_repair.tcl

# Slew on extracted wires
# The routed repair judged its new buffers on its own estimate: a buf_2 it
# put at the foot of gap B-C drove 435 um up the gap at 0.82 ns once
# sign-off extracted it (runs S06 and S07). Every buffer that still drives a
# pin over slew_check at ss on extracted wires takes the next size, and the
# nets of the cells that this moves are routed again.
set eco(slew_check) 0.68
set buffer_sizes {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
source $::env(PNR_HOOKS)/extract_for_timing.tcl
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || $worst <= $eco(slew_check)} {
    continue
  }
  set size [lsearch $buffer_sizes [[$driver getMaster] getName]]
  if {$size >= 0 && $size < [llength $buffer_sizes] - 1} {
    replace_cell [get_cells [string map {\\ ""} [$driver getName]]] [lindex $buffer_sizes [expr {$size + 1}]]
    incr upsized
  }
}
puts "buffers sized up for extracted slew: $upsized"
if {$upsized} {
  global_route -start_incremental
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set before [dict get $places [$inst getName]]
    if {[lindex $before 0] ne [$inst getLocation] || [lindex $before 1] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
          lappend touched $net
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  end_incremental_route 5_3_eco_slew
  detailed_route -output_drc $reports_dir/5_3_eco_slew_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  puts "nets routed again after sizing: [llength $touched]"
}

# Antennas of the repaired nets
# Every routed repair ends with antenna repair and a detailed route of what
# it changed. The make step then judges the result with sign-off's own
# antenna checker (flow/antenna_check.tcl), reroutes what that finds
# (flow/antenna_reroute.tcl) and fails the stage on anything left.
clear_route_markers
repair_antennas $eco(diode) -ratio_margin $eco(antenna_margin)
detailed_placement
global_connect
check_route_overflow 5_3_eco_antenna
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports_dir/5_3_eco_antenna.rpt]

write_db $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def

# Timing on extracted parasitics, max rules at ss and min rules at ff
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results_dir/5_3_eco_$corner.spef
}
foreach {scene corner} {ss_100C_1v60 ss_100C_1v60 shift_ss ss_100C_1v60 ff_n40C_1v95 ff_n40C_1v95 shift_ff ff_n40C_1v95} {
  read_spef -corner $scene $results_dir/5_3_eco_$corner.spef
}
set report [open $reports_dir/5_3_eco.rpt w]
puts $report "detailed route violations $drc_count, antenna violations $antenna_count"
foreach scene [get_scenes *] {
  puts $report [format "eco        %-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $report
puts [read [open $reports_dir/5_3_eco.rpt]]
