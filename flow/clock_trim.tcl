# Clock group trim on the routed database, sourced by flow/eco_route.tcl
#
# The tree stage evens out its groups (the lane, front and channel taps and
# the clock gates) with delay cells in front of each, aimed from arrivals on
# estimated wires. Three things move the groups after that aim, and none can
# be taken back there: a delay cell in its real net can land later than its
# nominal delay asked; the clock-slew sizing after the links changes whole
# trees; and the legalization after the tree stage's repair moved leaf
# buffers in the packed lane strips by up to 293 um. At run S09 the group
# centres lay 0.40 ns apart at ss, and the register skew was 0.566 ns. A trim
# at the tree stage brought the groups within 0.08 ns there, but the
# placement that followed overflowed global route by one track on a known
# edge in channel 1-2 (run R25), so the trim works here, on extracted wires,
# where it changes only delay cells, the links' first nets and their routes
# (run record "R25 to R28: the clock skew and what the SRAM links allow").
#
# Each SRAM clock link started on its lane tap's net and so moved with any
# change to the tap's delay cells; raising a tap moved bank 4's clk1 0.185 ns
# later and cost its read path setup (run R26). The trim first moves each
# link, with its own delay cells, to the net that feeds the tap's delay
# cells, so that it still shares the trunk with its lane but no longer
# follows the tap.
#
# Each group's centre is the middle of its registers' rising arrivals at ss,
# the raw_word groups counted with their lead. The aim is the latest centre
# that a group can reach by its two nearest delay cells alone. Each cell's
# masters are measured in turn with the other kept, and the pair whose summed
# changes land nearest the aim is put in; it stays if it measures nearer than
# the cells as they were. A group that is still early by more than add_limit
# gets one more delay cell in front of its tap or gate in the first round.
# Each link is then fitted the same way to its arrival before the trim,
# moved with its lane's mean (clk0) or with its bank's raw_word groups
# (clk1), so that the clk0 lag and the dout1 rule keep their margins; a link
# may take up to link_adds more cells. The changed cells are placed legally,
# their nets and the links' moved nets routed again, and the next round is
# measured on a new extraction.

set trim(scene) ss_100C_1v60
set trim(raw_lead) 0.25
set trim(add_limit) 0.03
set trim(link_adds) 6
set trim(rounds) 2
set trim(add_master) sky130_fd_sc_hd__clkbuf_1
set trim(masters) {}
foreach name {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1
  clkdlybuf4s18_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2} {
  lappend trim(masters) sky130_fd_sc_hd__$name
}

proc trim_plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc trim_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trim_input_iterm {inst} {
  foreach name {CLK A} {
    if {[set iterm [$inst findITerm $name]] ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

set trim_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] ne $sram_master} {
    dict set trim_registers [get_full_name $cell] 1
  }
}

# Register clock pins below a net, through buffers and gates
proc trim_tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [trim_plain $inst]
    if {[dict exists $::trim_registers $name]} {
      lappend found [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {[set next [trim_output_net $inst]] ne "NULL"} {
      lappend found {*}[trim_tree_registers $next]
    }
  }
  return $found
}

# Mid rising arrival at the trim's corner, and the clock that it comes from
proc trim_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::trim(scene) -digits 6 $pin}
  if {[regexp {\((clk_rast|hclk) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  error "no clock arrival at [get_full_name $pin]"
}

# The registers at the two ends of a group's spread
proc trim_ends {inst} {
  set low ""
  set high ""
  foreach pin [trim_tree_registers [trim_output_net $inst]] {
    lassign [trim_arrival $pin] clock mid
    if {$low eq "" || $mid < [lindex $low 1]} {
      set low [list $pin $mid]
    }
    if {$high eq "" || $mid > [lindex $high 1]} {
      set high [list $pin $mid]
    }
  }
  if {$low eq ""} {
    error "no register below [$inst getName]"
  }
  return [list $clock [lindex $low 0] [lindex $high 0]]
}

proc trim_centre {unit} {
  lassign $unit name inst clock low high lead
  return [expr {([lindex [trim_arrival $low] 1] + [lindex [trim_arrival $high] 1]) / 2.0 + $lead}]
}

# The delay cells in front of a tap or gate, nearest first, up to count
proc trim_pads {inst count} {
  set pads {}
  while {[llength $pads] < $count} {
    set driver ""
    foreach iterm [[[trim_input_iterm $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} {
      break
    }
    lappend pads $driver
    set inst $driver
  }
  return $pads
}

proc trim_swap {pad master} {
  if {[[$pad getMaster] getName] ne $master} {
    replace_cell [get_cells [trim_plain $pad]] $master
  }
}

# Measured change of each master in the place of each delay cell, the other
# kept; returns the earliest centre that they reach, or with an aim puts in
# the pair nearest it and returns the centre measured.
proc trim_fit {unit pads aim {lower_only {}}} {
  set kept [lmap pad $pads {[$pad getMaster] getName}]
  set base [trim_centre $unit]
  set steps {}
  foreach pad $pads was $kept {
    set step {}
    foreach master $::trim(masters) {
      trim_swap $pad $master
      set change [expr {[trim_centre $unit] - $base}]
      if {$pad ni $lower_only || $change <= 0.0 || $master eq $was} {
        dict set step $master $change
      }
    }
    trim_swap $pad $was
    lappend steps $step
  }
  set combos {{}}
  foreach step $steps {
    set longer {}
    foreach combo $combos {
      foreach master [dict keys $step] {
        lappend longer [concat $combo [list $master]]
      }
    }
    set combos $longer
  }
  set best $kept
  set best_guess $base
  set low $base
  foreach combo $combos {
    set guess $base
    foreach master $combo step $steps {
      set guess [expr {$guess + [dict get $step $master]}]
    }
    set low [expr {min($low, $guess)}]
    if {$aim ne "low" && abs($guess - $aim) < abs($best_guess - $aim)} {
      set best $combo
      set best_guess $guess
    }
  }
  if {$aim eq "low"} {
    return $low
  }
  foreach pad $pads master $best {
    trim_swap $pad $master
  }
  set centre [trim_centre $unit]
  if {abs($centre - $aim) >= abs($base - $aim)} {
    foreach pad $pads master $kept {
      trim_swap $pad $master
    }
    return $base
  }
  return $centre
}

# One more delay cell in front of a tap or gate, on the driver's net
set trim_count 0
proc trim_add {inst} {
  set master [[ord::get_db] findMaster $::trim(add_master)]
  set input [trim_input_iterm $inst]
  set net [$input getNet]
  set name clock_pad_trim_[incr ::trim_count]
  set pad [odb::dbInst_create $::block $master $name]
  set box [$inst getBBox]
  $pad setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $::block ${name}_out]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $pad_net
  $inst setDoNotTouch $kept
  return $pad
}

# Fits one group or link to its aim. A group early by more than add_limit
# after the fit gets one more delay cell in the first round, a link up to
# link_adds in any round. Returns whether it changed.
proc trim_unit {unit aim round {adds 1}} {
  set name [lindex $unit 0]
  set inst [lindex $unit 1]
  set before [trim_centre $unit]
  set centre $before
  if {[llength [set pads [trim_pads $inst 2]]]} {
    set centre [trim_fit $unit $pads $aim]
  }
  for {set added 0} {$added < $adds && $aim - $centre > $::trim(add_limit)} {incr added} {
    trim_add $inst
    set centre [trim_fit $unit [trim_pads $inst 2] $aim]
  }
  if {abs($centre - $before) > 0.002} {
    puts [format "  clock trim %-40s %.3f to %.3f ns, aim %.3f" $name $before $centre $aim]
    return 1
  }
  return 0
}

# The net that feeds a tap's delay cells, driven by the trunk
proc trim_trunk_net {inst} {
  while {1} {
    set net [[trim_input_iterm $inst] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} {
      return $net
    }
    set inst $driver
  }
}

# Moves an SRAM clock link from its lane tap's net to the net that feeds
# the tap's delay cells, so that the tap's cells no longer move the link.
# The link's own delay cells (each driving the link alone) move with it.
# Returns the two nets that changed.
proc trim_rewire_link {first} {
  set top $first
  while {1} {
    set net [[trim_input_iterm $top] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match clock_pad* [$driver getName]] && [llength [$net getITerms]] == 2} {
      set top $driver
      continue
    }
    break
  }
  if {$driver eq "" || ![string match clk_rast_tap_lane_* [$driver getName]]} {
    error "link [$first getName] does not start on a lane tap's net"
  }
  set trunk [trim_trunk_net $driver]
  set input [trim_input_iterm $top]
  set kept [$top isDoNotTouch]
  $top setDoNotTouch 0
  $input disconnect
  $input connect $trunk
  $top setDoNotTouch $kept
  return [list $net $trunk]
}

proc trim_report {units stage} {
  foreach clock {clk_rast hclk} {
    set centres {}
    foreach unit $units {
      if {[lindex $unit 2] eq $clock} {
        lappend centres [list [lindex $unit 0] [trim_centre $unit]]
      }
    }
    set centres [lsort -real -index 1 $centres]
    puts [format "clock trim %s %s: group centres %.3f to %.3f ns (%.3f) at ss, raw_word groups with their lead" \
      $clock $stage [lindex $centres 0 1] [lindex $centres end 1] \
      [expr {[lindex $centres end 1] - [lindex $centres 0 1]}]]
    foreach entry [concat [lrange $centres 0 1] [lrange $centres end-1 end]] {
      puts [format "  %-44s %.3f ns" {*}$entry]
    }
  }
}

# SRAM clock links: the first cell of each, with the macro's pin as its one
# end
set trim_links {}
foreach inst [$block getInsts] {
  if {[regexp {^sram_clock_([0-9]+)_(clk[01])_0$} [$inst getName] -> bank pin_name]} {
    set pin [get_pins "g_bank\[$bank\].u_bank_lane.u_sram.u_macro/$pin_name"]
    lappend trim_links [list link_${bank}_$pin_name $inst clk_rast $pin $pin 0.0]
  }
}
if {[llength $trim_links] != 16} {
  error "found [llength $trim_links] SRAM clock links, not 16"
}

# Groups: every tap but the gates' own, and every clock gate
set trim_units {}
foreach inst [$block getInsts] {
  set name [trim_plain $inst]
  if {[regexp {^(clk_rast|hclk)_tap_(.+)$} $name -> tap_clock group] && $group ne "gates"} {
    set lead [expr {[string match lane_*_raw_* $group] ? $trim(raw_lead) : 0.0}]
  } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set group $name
    set lead 0.0
  } else {
    continue
  }
  lappend trim_units [list $group $inst {*}[trim_ends $inst] $lead]
}
puts "clock trim: [llength $trim_units] groups"
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Arrival of each link's pin before the trim, and the mean of each lane's
# groups, which clk0 follows
proc trim_lane_mean {bank} {
  set sum 0.0
  foreach part {q0 q1 q2 q3} {
    set sum [expr {$sum + [trim_centre [dict get $::trim_by_name lane_${bank}_$part]]}]
  }
  return [expr {$sum / 4.0}]
}
# A link's aim: its arrival before the trim, moved with its lane's mean
# (clk0) or with its bank's raw_word groups (clk1), so that the clk0 lag and
# the clk1 rule keep the margins that the tree stage gave them
proc trim_link_aim {link} {
  lassign [dict get $::link_aims [lindex $link 0]] aim bank pin_name lane_mean
  if {$pin_name eq "clk0"} {
    return [expr {$aim + [trim_lane_mean $bank] - $lane_mean}]
  }
  return [expr {$aim + [trim_raw_mean $bank] - [dict get $::raw_means $bank]}]
}
set trim_by_name {}
foreach unit $trim_units {
  dict set trim_by_name [lindex $unit 0] $unit
}
source $::env(PNR_HOOKS)/extract_for_timing.tcl
set link_aims {}
foreach link $trim_links {
  regexp {^link_([0-9]+)_(clk[01])$} [lindex $link 0] -> bank pin_name
  dict set link_aims [lindex $link 0] [list [trim_centre $link] $bank $pin_name [trim_lane_mean $bank]]
}

proc trim_raw_mean {bank} {
  return [expr {([trim_centre [dict get $::trim_by_name lane_${bank}_raw_west]] +
    [trim_centre [dict get $::trim_by_name lane_${bank}_raw_east]]) / 2.0}]
}
set raw_means {}
foreach bank {0 1 2 3 4 5 6 7} {
  dict set raw_means $bank [trim_raw_mean $bank]
}
set trim_rewired {}
foreach link $trim_links {
  foreach net [trim_rewire_link [lindex $link 1]] {
    if {$net ni $trim_rewired} {
      lappend trim_rewired $net
    }
  }
}
puts "clock trim: 16 SRAM clock links moved to their lanes' trunk nets ([llength $trim_rewired] nets)"
source $::env(PNR_HOOKS)/extract_for_timing.tcl

# One aim for each clock, from the first extraction
set trim_aims {}
foreach clock {clk_rast hclk} {
  set aim -1e9
  foreach unit $trim_units {
    if {[lindex $unit 2] ne $clock} {
      continue
    }
    set pads [trim_pads [lindex $unit 1] 2]
    set reach [expr {[llength $pads] ? [trim_fit $unit $pads low] : [trim_centre $unit]}]
    set aim [expr {max($aim, $reach)}]
  }
  dict set trim_aims $clock $aim
  puts [format "clock trim %s: aim %.3f ns at ss" $clock $aim]
}

set trim_changed_total 0
for {set round 1} {$round <= $trim(rounds)} {incr round} {
  source $::env(PNR_HOOKS)/extract_for_timing.tcl
  trim_report $trim_units "round $round, before"
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set changed 0
  foreach clock {clk_rast hclk} {
    set aim [dict get $trim_aims $clock]
    foreach unit $trim_units {
      lassign $unit name inst unit_clock
      if {$unit_clock ne $clock} {
        continue
      }
      if {[trim_unit $unit $aim $round [expr {$round == 1 ? 1 : 0}]]} {
        incr changed
      }
    }
  }
  foreach link $trim_links {
    if {[trim_unit $link [trim_link_aim $link] $round $trim(link_adds)]} {
      incr changed
    }
  }
  puts "clock trim round $round: $changed groups changed"
  incr trim_changed_total $changed
  if {$changed == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_connect
  set touched $trim_rewired
  set trim_rewired {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        continue
      }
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
  end_incremental_route 5_3_eco_trim
  detailed_route -output_drc $reports_dir/5_3_eco_trim_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  puts "clock trim round $round: [llength $touched] nets routed again"
}
source $::env(PNR_HOOKS)/extract_for_timing.tcl
trim_report $trim_units after
set worst_link 0.0
foreach link $trim_links {
  set off [expr {[trim_centre $link] - [trim_link_aim $link]}]
  puts [format "  clock trim %-40s %+.3f ns from its aim" [lindex $link 0] $off]
  set worst_link [expr {max($worst_link, abs($off))}]
}
puts [format "clock trim links: worst %.3f ns from their aims at ss" $worst_link]
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "clock trim: $trim_count delay cells added, $trim_changed_total group changes"
