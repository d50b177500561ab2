# Clock arrivals, skew, SRAM clock pins and clock slew of a layout at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [setting_from_env CLOCK_CORNER tt_025C_1v80]
set input_db [setting_from_env CLOCK_DB $results_dir/6_final.odb]
set spef_file [setting_from_env CLOCK_SPEF ""]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set late_bank [setting_from_env CLOCK_LATE_BANK ""]
set report_file [setting_from_env CLOCK_REPORT $reports_dir/clock_$corner.rpt]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The macro model drives dout1 to X right after the rising edge of clk1.
set dout_hold 0.0
set port0_lead_limit [setting_from_env CLOCK_PORT0_LEAD_LIMIT 0.5]
set typical_slew_limit [setting_from_env CLOCK_SLEW_LIMIT 0.150]

# One corner, both modes
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $input_db
set block [ord::get_db_block]
file mkdir [file dirname $report_file]

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set sram_library [get_name [lindex [get_libs *sram*] 0]]
define_scene shift_$corner -mode shift -liberty [list [get_name [lindex [get_libs sky130_fd_sc_hd__*] 0]] $sram_library]
set_propagated_clock [all_clocks]
set scenes [list $corner shift_$corner]
set modes [dict create $corner func shift_$corner shift]

set failures {}
set out [open $report_file w]
proc note {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# Parasitics: extracted where a SPEF is given, else estimated
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    error "no parasitics: $spef_file"
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef_file
  }
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform_dir/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set parasitics "estimated"
}

# SRAMs and the registers whose D cone holds their dout1
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_cells [get_full_name $cell] 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [string map {\\ ""} [$inst getName]]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "found [llength $macros] SRAMs, not 8"
}

proc capture_pins {macro} {
  set found {}
  foreach pin [get_pins $macro/dout1*] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne "" && [dict exists $::register_cells [get_full_name $cell]]} {
        dict set found [get_full_name $end] $end
      }
    }
  }
  return [dict values $found]
}

set captures {}
foreach macro $macros {
  set capture_list [capture_pins $macro]
  if {![llength $capture_list]} {
    error "no register captures $macro/dout1"
  }
  dict set captures $macro $capture_list
}

# Negative test: two delay cells in front of one bank's capture registers
# clock them after its clk1, which the check below must find.
if {$late_bank ne ""} {
  set macro [lindex $macros $late_bank]
  set clock_pins {}
  foreach pin [dict get $captures $macro] {
    lappend clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  foreach stage {1 2} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $clock_pins \
      -load_pins_on_diff_nets -buffer_name late_test -net_name late_test
  }
  note "negative test: capture registers of $macro clocked through two delay cells"
}

# Early and late rising arrival of a clock at a pin
proc rise_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc register_arrivals {scene clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [rise_arrival $scene $clock $pin]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

proc json_number {text key} {
  if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
    error "no $key in the path report"
  }
  return $value
}

note "Clock report of [file tail $input_db] at $corner, parasitics $parasitics"
note ""
foreach scene $scenes {
  set mode [dict get $modes $scene]
  note "Mode $mode"

  # Insertion delay and skew over the registers
  set flop_mean {}
  foreach clock {clk_rast hclk} {
    set arrivals [register_arrivals $scene $clock]
    if {![dict size $arrivals]} {
      fail "$mode: no register arrival of $clock"
      continue
    }
    set mids {}
    set earliest 1e9
    set latest -1e9
    dict for {pin times} $arrivals {
      lassign $times early late
      lappend mids [expr {($early + $late) / 2.0}]
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    dict set flop_mean $clock $mean
    note [format "  %-8s %5d registers  insertion mean %.3f min %.3f max %.3f ns  skew %.3f ns  (derated %.3f to %.3f)" \
      $clock [dict size $arrivals] $mean $low $high [expr {$high - $low}] $earliest $latest]
  }
  if {![dict exists $flop_mean clk_rast]} {
    continue
  }
  set mean [dict get $flop_mean clk_rast]

  # SRAM clock pins against the registers
  note "  SRAM clock pins, mid arrival less the clk_rast register mean (ns):"
  foreach macro $macros {
    set line [format "    %-44s" $macro]
    foreach port {clk0 clk1} {
      set arrival [rise_arrival $scene clk_rast [get_pins $macro/$port]]
      if {$arrival eq ""} {
        fail "$mode: no clk_rast arrival at $macro/$port"
        continue
      }
      lassign $arrival early late
      set offset [expr {($early + $late) / 2.0 - $mean}]
      append line [format "  %s %+.3f" $port $offset]
      if {$port eq "clk0" && $offset < -$port0_lead_limit} {
        fail [format "%s: %s/clk0 leads the registers by %.3f ns, over %.1f ns" $mode $macro [expr {-$offset}] $port0_lead_limit]
      }
    }
    note $line
  }

  # Port 1 against its capture registers
  # The data leave dout1 at the early clk1 edge plus the dout hold, and must
  # stay until the late clock of each capture register plus its hold time
  # and the uncertainty, with no credit for the shared part of the tree.
  note "  clk1 against the registers that capture dout1 (hold from the rising edge, dout hold $dout_hold ns):"
  foreach macro $macros {
    set clk1 [rise_arrival $scene clk_rast [get_pins $macro/clk1]]
    if {$clk1 eq ""} {
      continue
    }
    set clk1_early [lindex $clk1 0]
    set latest_capture -1e9
    foreach pin [dict get $captures $macro] {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
      set arrival [rise_arrival $scene clk_rast $clock_pin]
      if {$arrival ne ""} {
        set latest_capture [expr {max($latest_capture, [lindex $arrival 1])}]
      }
    }
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -through [get_pins $macro/dout1*] \
        -to [dict get $captures $macro] -endpoint_path_count 1 -group_path_count 1000 -format json -digits 6
    }
    set worst 1e9
    set worst_end ""
    set checked 0
    set start 0
    while {[set at [string first "\"type\": \"check\"" $text $start]] >= 0} {
      set next [string first "\"type\": \"check\"" $text [expr {$at + 1}]]
      set chunk [string range $text $at [expr {$next < 0 ? "end" : $next - 1}]]
      set start [expr {$at + 1}]
      if {![regexp {"endpoint": "([^"]+)"} $chunk -> endpoint]} {
        continue
      }
      set source_at [string first "\"source_path\"" $chunk]
      if {$source_at < 0 || ![regexp {"arrival": ([-0-9.e+]+)} [string range $chunk $source_at end] -> dout_arrival]} {
        continue
      }
      set path_delay [expr {([json_number $chunk data_arrival_time] - $dout_arrival) * 1e9}]
      set required [expr {([json_number $chunk required_time] + abs([json_number $chunk crpr])) * 1e9}]
      set slack [expr {$clk1_early + $dout_hold + $path_delay - $required}]
      incr checked
      if {$slack < $worst} {
        set worst $slack
        set worst_end $endpoint
      }
    }
    if {$checked == 0} {
      fail "$mode: no timed path from $macro/dout1 to its capture registers"
      continue
    }
    note [format "    %-44s clk1 early %.3f, latest capture %.3f (%+.3f), %d registers, worst hold %+.3f ns at %s" \
      $macro $clk1_early $latest_capture [expr {$clk1_early - $latest_capture}] $checked $worst $worst_end]
    if {$worst < 0} {
      fail [format "%s: clk1 of %s comes too early for %s, hold %.3f ns" $mode $macro $worst_end $worst]
    }
  }
  note ""
}

# Slew on the clock network
# Every pin on a clock net: tree cells, clock gates, register and macro clock pins.
set slew_limit ""
foreach file [list $sdc_file $shift_sdc_file] {
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
}
# Without a clock-path limit in the constraints, the sign-off limit holds at
# the typical corner.
if {$slew_limit eq "" && [string match tt_* $corner]} {
  set slew_limit $typical_slew_limit
}
set worst_slew 0.0
set worst_slew_pin ""
set over 0
set over_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      lappend over_pins [list $slew [get_full_name $pin]]
    }
  }
}
note [format "Clock slew: worst %.3f ns at %s" $worst_slew $worst_slew_pin]
if {$slew_limit eq ""} {
  note "No clock-path slew limit at this corner (set_max_transition -clock_path)."
} elseif {$over > 0} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $over_pins] 0 19] {
    note [format "  %.3f ns  %s" {*}$entry]
  }
  fail [format "%d clock pins over the %.3f ns clock-path slew limit, worst %.3f ns at %s" \
    $over $slew_limit $worst_slew $worst_slew_pin]
}

if {[llength $failures]} {
  note "clock report at $corner: [llength $failures] failures"
  close $out
  error "clock report failed at $corner"
}
note "clock report at $corner: pass"
close $out
