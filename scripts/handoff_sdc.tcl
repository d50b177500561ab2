# Hand-off constraints of one mode, written on the final layout and timed back in sta
source [file join [file dirname [info script]] .. flow settings.tcl]

set step [setting_from_env HANDOFF_STEP write]
set mode [setting_from_env HANDOFF_MODE func]
set mode_sdc [setting_from_env HANDOFF_MODE_SDC constraints/$mode.sdc]
set handoff_sdc [setting_from_env HANDOFF_SDC build/handoff/base/rast_slice_$mode.sdc]
set spef_dir [setting_from_env HANDOFF_SPEF_DIR $results_dir/views]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# A single-corner session picks its own reference register, a little off the
# one that the hand-off picks for all corners, so port slack may move this
# much (ns) without any budget having changed.
set slack_tolerance [setting_from_env HANDOFF_SLACK_TOLERANCE 0.010]

if {$step eq "write"} {
  set input_db [setting_from_env HANDOFF_DB $results_dir/6_final.odb]

  # Every corner with its extracted parasitics
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
  }
  read_db $input_db
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/rast_slice_$corner.spef
  }

  # With all three corners loaded, at_mean_arrival picks the register that
  # lies nearest the mean arrival at every corner, so one file serves them all.
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_sdc.raw

  # Header with the mean arrivals
  set lines [list \
    "# rast_slice constraints, mode $mode, from [file tail $mode_sdc] on the final layout" \
    "# Port budgets count from the clock at their -reference_pin register, the one nearest" \
    "# the mean clock arrival at every corner. Mean arrival at the registers (ns):" \
    [format "#   %-10s %14s %14s %14s" clock {*}$corners]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set means [lmap corner $corners {format %.3f [mean_clock_arrival $clock $corner]}]
    lappend lines [format "#   %-10s %14s %14s %14s" $clock {*}$means]
  }

  # The session holds a cell library per corner, so write_sdc names the slow
  # one on every driving cell and repeats the SRAM derates once per corner.
  # Both are taken out, so that the file reads at any corner.
  set raw [open $handoff_sdc.raw]
  set seen {}
  foreach line [split [string trimright [read $raw] \n] \n] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend lines $line
  }
  close $raw
  set out [open $handoff_sdc w]
  puts $out [join $lines \n]
  close $out
  file delete $handoff_sdc.raw
  exit
}

# Timing at one corner, in sta
set corner [setting_from_env HANDOFF_CORNER tt_025C_1v80]
set netlist [setting_from_env HANDOFF_NETLIST $results_dir/6_final.v]
set reference [setting_from_env HANDOFF_REFERENCE build/handoff_dev/reference_${mode}_$corner.txt]
set spef [setting_from_env HANDOFF_SPEF $spef_dir/rast_slice_$corner.spef]

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

# Worst setup and hold slack overall and at every port
proc slack_table {} {
  set rows [list [list worst [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  return [concat $rows [lsort -index 0 $ports]]
}

if {$step eq "reference"} {
  # As sign-off reads a mode: parasitics first, so that at_mean_arrival sees
  # the extracted tree, and again after the SDC's loads.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  file mkdir [file dirname $reference]
  set out [open $reference w]
  foreach row [slack_table] {
    puts $out $row
  }
  close $out
  puts "reference $mode $corner: [llength [get_ports *]] ports written to $reference"
  exit
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# Nothing of the sign-off installation
set file [open $handoff_sdc]
set text [read $file]
close $file
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    fail "$mode: [file tail $handoff_sdc] line $line_number holds '[string trim $line]'"
  }
}

# Reads without a message
sta::redirect_string_begin
set read_error [catch {read_sdc $handoff_sdc} message]
set log [sta::redirect_string_end]
if {$read_error} {
  fail "$mode $corner: read_sdc stops: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "$mode $corner: read_sdc says: $line"
  }
}
read_spef $spef

# Same slack as the mode's own constraints
if {![file exists $reference]} {
  fail "$mode $corner: no reference timing $reference"
} else {
  set file [open $reference]
  set expected {}
  foreach row [split [string trim [read $file]] \n] {
    dict set expected [lindex $row 0] [lrange $row 1 2]
  }
  close $file
  set largest 0.0
  set compared 0
  foreach row [slack_table] {
    lassign $row name setup hold
    if {![dict exists $expected $name]} {
      fail "$mode $corner: $name has no reference slack"
      continue
    }
    foreach side {setup hold} now [list $setup $hold] was [dict get $expected $name] {
      if {"INF" in [list $now $was] || ![string is double -strict $now] || ![string is double -strict $was]} {
        if {$now ne $was} {
          fail "$mode $corner: $side slack at $name is $now against $was"
        }
        continue
      }
      set gap [expr {abs($now - $was)}]
      set largest [expr {max($largest, $gap)}]
      incr compared
      if {$gap > $slack_tolerance} {
        fail [format "%s %s: %s slack at %s is %.3f against %.3f" $mode $corner $side $name $now $was]
      }
    }
  }
  puts [format "slack %s %s: %d slacks compared, largest difference %.4f ns" $mode $corner $compared $largest]
}

if {$failures} {
  puts "handoff sdc $mode $corner: FAIL ($failures)"
  exit 1
}
puts "handoff sdc $mode $corner: PASS"
