# Register clock arrivals by tree group: each tap or clock gate of the clock
# trunk with the registers below it, at one corner on extracted parasitics.
# A report for the record of the tree (run record "R25 to R28: the clock
# skew and what the SRAM links allow"); it judges nothing.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [setting_from_env CLOCK_CORNER ss_100C_1v60]
set input_db [setting_from_env CLOCK_DB $results_dir/6_final.odb]
set spef_file [setting_from_env CLOCK_SPEF ""]
set report_file [setting_from_env CLOCK_GROUPS_REPORT $reports_dir/clock_groups_$corner.rpt]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $input_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![file exists $spef_file]} {
  error "no parasitics: $spef_file"
}
read_spef $spef_file

# The group of a register: the first tap, clock gate or SRAM link met on
# the way up its clock net
proc group_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input ""
    foreach name {CLK GCLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      error "no clock input on [$inst getName]"
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set name [string map {\\ ""} [$driver getName]]
    if {[regexp {^(clk_rast|hclk)_tap_(.+)$} $name -> clock group]} {
      return $group
    }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return $name
    }
    set inst $driver
  }
  error "no tap or gate above [$inst getName]"
}

set groups {}
foreach clock {clk_rast hclk} {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    if {[get_property $cell ref_name] eq $sram_master} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "no $clock arrival at $name"
    }
    dict lappend groups [list $clock [group_of $inst]] [expr {($early + $late) / 2.0}]
  }
}

set rows {}
dict for {key mids} $groups {
  lassign $key clock group
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  lappend rows [list $clock $group [llength $mids] $low [expr {($low + $high) / 2.0}] $high]
}
set out [open $report_file w]
puts $out "Register clock arrivals by tree group, $corner, [file tail $input_db], parasitics [file tail $spef_file]"
puts $out "Mid rising arrival (ns); raw_word groups are clocked ahead of their lane on purpose."
puts $out [format "%-9s %-44s %6s %7s %7s %7s" clock group regs low centre high]
foreach row [lsort -real -index 4 $rows] {
  puts $out [format "%-9s %-44s %6d %7.3f %7.3f %7.3f" {*}$row]
}
foreach clock {clk_rast hclk} {
  foreach kind {all non-raw} {
    set low 1e9
    set high -1e9
    set centres {}
    foreach row $rows {
      lassign $row row_clock group count row_low centre row_high
      if {$row_clock ne $clock || ($kind eq "non-raw" && [string match lane_*_raw_* $group])} {
        continue
      }
      set low [expr {min($low, $row_low)}]
      set high [expr {max($high, $row_high)}]
      lappend centres $centre
    }
    if {[llength $centres]} {
      puts $out [format "%s, %s groups: registers %.3f to %.3f ns (%.3f), group centres %.3f to %.3f ns (%.3f)" \
        $clock $kind $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$centres] \
        [tcl::mathfunc::max {*}$centres] [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]]
    }
  }
}
close $out
puts [read [open $report_file]]
