# Placed design against the flow's rules: every endpoint constrained, macros legal, supplies connected
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Unconstrained endpoints
# An asynchronous input has no input delay, so the timer lists its synchronizer's D pin as
# unconstrained; it passes here when a set_max_delay bounds it, as the constraints require.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set open_endpoints {}
set bounded 0
set spares 0
set unclocked 0

# Spare flops have their clock pin on a tie cell until a change takes them.
proc tied_clock {pin} {
  if {![regexp {/CLK$} [get_full_name $pin]]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set other {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> unclocked]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$pin eq ""} {
    lappend other $line
    continue
  }
  if {[tied_clock $pin]} {
    incr spares
    continue
  }
  with_output_to_variable path {report_checks -to $pin -format end}
  if {[string match "*max_delay*" $path]} {
    incr bounded
  } else {
    lappend open_endpoints $line
  }
}
if {$unclocked != $spares} {
  lappend other "$unclocked unclocked register pins, of which $spares are spare flops with their clock tied"
}
if {[llength $open_endpoints] || [llength $other]} {
  foreach line [lrange [concat $open_endpoints $other] 0 9] {
    fail "timing setup: $line"
  }
} else {
  puts "PASS timing setup: every endpoint constrained ($bounded bounded by set_max_delay), every register clocked\
    but $spares spare flops with their clock tied, no loop"
}

# Legal placement of every cell
if {[catch {check_placement -verbose} why]} {
  fail "placement: $why"
} else {
  puts "PASS placement: check_placement finds every cell legal"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
    incr bad_macros
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    fail "macro $name is off the manufacturing grid"
    incr bad_macros
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr bad_macros
    }
  }
}
if {!$bad_macros} {
  puts "PASS macros: [llength $macros] fixed, inside the core, on the grid, apart"
}

# Supply pins: every power and ground pin of every instance on a net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      if {$open_supplies < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    } elseif {[$net getSigType] ne $type} {
      if {$open_supplies < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins in all are unconnected or on the wrong net"
} else {
  puts "PASS supplies: every power and ground pin on a net of its kind"
}

puts "check_place: $failures failed"
if {$failures} {
  exit 1
}
