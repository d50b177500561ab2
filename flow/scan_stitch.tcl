# Scan chains stitched by location after a first global placement
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results_dir/2_1_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $reports_dir

# First placement, for the order of the chains only
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 with a neighbour abutting its west edge breaks npc.2 too (run S02, five markers).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
global_placement -density $place(density) -random_seed $place(seed)

# Connectivity procs
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|bufinv|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers and ports that reach a D pin within a few gates
proc data_sources {net depth} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    return {}
  }
  lassign $driver kind object
  if {$kind eq "port"} {
    return [list [list port $object]]
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [list flop $inst]]
  }
  if {$depth == 0} {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[data_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $sources
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "no clock root for [$inst getName]"
    }
    set domain($inst) $root
    lappend flops $inst
    lappend domain_flops($root) $inst
  }
}

# Synchronizer stages
# A first stage takes data from a register on another clock, or straight
# from an asynchronous pin. A second stage takes a first stage's output
# through at most one gate. Flops matched by name in the settings count too.
proc buffered_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {} || [lindex $driver 0] eq "port"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![regexp {__(clk)?(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

foreach inst $flops {
  set sync_stage($inst) 0
  set d_net [[$inst findITerm D] getNet]
  lassign [buffered_driver $d_net] kind object
  if {$kind eq "port" && $object in $scan(async_ports)} {
    set sync_stage($inst) 1
  }
  foreach source [data_sources $d_net $scan(sync_cone_depth)] {
    lassign $source kind object
    if {$kind eq "flop" && [info exists domain($object)] && $domain($object) ne $domain($inst)} {
      set sync_stage($inst) 1
    }
  }
  foreach pattern $scan(sync_patterns) {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set sync_stage($inst) 1
    }
  }
}
foreach inst $flops {
  if {$sync_stage($inst) != 0} {
    continue
  }
  foreach source [data_sources [[$inst findITerm D] getNet] 1] {
    lassign $source kind object
    if {$kind eq "flop" && [info exists sync_stage($object)] && $sync_stage($object) == 1
        && $domain($object) eq $domain($inst)} {
      set sync_stage($inst) 2
    }
  }
}

# Chains per clock, in proportion to the flops and at least one each
# Chains are numbered in the clock order of the settings, which the
# constraints of the scan ports follow.
set chain_ports [llength [port_bits $scan(in_port)]]
foreach clock [array names domain_flops] {
  if {$clock ni $scan(clock_order)} {
    error "flops on clock $clock, which has no chains"
  }
}
set domains {}
foreach clock $scan(clock_order) {
  if {[info exists domain_flops($clock)]} {
    lappend domains $clock
  }
}
set total [llength $flops]
set assigned 0
foreach clock $domains {
  set chains($clock) [expr {max(1, int(floor($chain_ports * [llength $domain_flops($clock)] / double($total))))}]
  incr assigned $chains($clock)
}
while {$assigned < $chain_ports} {
  set best [lindex $domains 0]
  foreach clock $domains {
    if {[llength $domain_flops($clock)] / double($chains($clock)) >
        [llength $domain_flops($best)] / double($chains($best))} {
      set best $clock
    }
  }
  incr chains($best)
  incr assigned
}
if {$assigned > $chain_ports} {
  error "$assigned chains needed for [llength $domains] clocks, $chain_ports ports"
}

# Order by location
# Flops are read along horizontal strips, east and west by turns, and each
# clock's path is cut into chains of equal length.
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Removes a net that drives nothing, and its driver once all of that
# driver's outputs are unloaded, back through the driver's inputs.
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isSequential]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] {
    remove_dead_cone $input
  }
}

proc can_end_chain {inst} {
  if {$::sync_stage($inst)} {
    return 0
  }
  set q_net [[$inst findITerm Q] getNet]
  return [expr {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0}]
}

# Moves the nearest flop that may end a chain to the given end.
proc settle_end {chain from_end} {
  if {$from_end} {
    set chain [lreverse $chain]
  }
  set index 0
  while {$index < [llength $chain] && ![can_end_chain [lindex $chain $index]]} {
    incr index
  }
  if {$index == [llength $chain]} {
    error "no flop may end a chain"
  }
  set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
  if {$from_end} {
    set chain [lreverse $chain]
  }
  return $chain
}

set strip [expr {round($scan(strip_height) * $dbu)}]
set scan_inputs [lreverse [port_bits $scan(in_port)]]
set scan_outputs [lreverse [port_bits $scan(out_port)]]
set chain_index 0
set chain_report [open $reports_dir/2_scan_chains.rpt w]
foreach clock $domains {
  set path [serpentine $domain_flops($clock) $strip]
  set count $chains($clock)
  set length [expr {int(ceil([llength $path] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $path [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set chain [settle_end [settle_end $chain 0] 1]

    # Scan input to the first flop
    set in_term [$block findBTerm [lindex $scan_inputs $chain_index]]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $in_net
    }
    set previous $in_net

    # Flop to flop
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q_term [$inst findITerm Q]
      set previous [$q_term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q_term connect $previous
      }
    }

    # Last flop to the scan output, whose tie and buffers go
    set out_term [$block findBTerm [lindex $scan_outputs $chain_index]]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_cone $old_net
    }

    puts $chain_report [format "%-12s %-12s %-9s %4d  %s .. %s" \
      [$in_term getName] [$out_term getName] $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}
set sync_count 0
foreach inst $flops {
  if {$sync_stage($inst)} {
    incr sync_count
  }
}
puts $chain_report "synchronizer stages kept off chain ends: $sync_count"
close $chain_report
puts [read [open $reports_dir/2_scan_chains.rpt]]

write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
