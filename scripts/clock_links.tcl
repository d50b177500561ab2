# SRAM clock links of a layout at one corner: for each SRAM clock pin, the
# last net of its link (driver, loads, routed length by layer) and the slews
# at the driver's input and output and at the pin, on extracted parasitics.
# A record for the plan's Clock tree section; it judges nothing.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [setting_from_env CLOCK_CORNER tt_025C_1v80]
set input_db [setting_from_env CLOCK_DB $results_dir/6_final.odb]
set spef_file [setting_from_env CLOCK_SPEF ""]
set report_file [setting_from_env LINKS_REPORT $reports_dir/clock_links_$corner.rpt]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "" || ![file exists $spef_file]} {
  error "no parasitics: '$spef_file'"
}
read_spef $spef_file

# Routed length of a net by layer, in um, from its wire's paths
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    # 0 path, 1 junction, 2 short, 3 virtual wire: a new start point follows
    if {$op in {0 1 2 3}} {
      set last ""
      continue
    }
    # 4 point, 5 point with extension
    if {$op in {4 5}} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        set run [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $run}]
      }
      set last $point
      continue
    }
    # 6 via, 7 technology via: the path goes on from the same point
    if {$op in {6 7 8 9 10 11}} {
      continue
    }
    break
  }
  return $lengths
}

proc pin_of {iterm} {
  return [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

set out [open $report_file w]
proc note {text} {
  puts $::out $text
  puts $text
}

note "SRAM clock links of [file tail $input_db] at $corner, parasitics [file tail $spef_file]"
note [format "%-26s %-6s %-26s %-26s %5s %7s %7s %7s %8s  %s" pin slew driver master loads in out \
  arrival wire "by layer (um)"]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach port {clk0 clk1} {
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set driver_inst [$driver getInst]
    set driver_in ""
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set driver_in [pin_of $input]
      }
    }
    set pin [pin_of $iterm]
    set slew [get_property $pin slew_max]
    set out_slew [get_property [pin_of $driver] slew_max]
    set in_slew [expr {$driver_in eq "" ? 0.0 : [get_property $driver_in slew_max]}]
    set arrival [lindex [lsort -real [lmap path [get_property [get_pins $pin] arrival_max_rise] {set path}]] end]
    set lengths [layer_lengths $net]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set by_layer [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.0f" $layer [dict get $lengths $layer]}] ", "]
    set name [regsub {^g_bank\[([0-9]+)\].*$} [string map {\\ ""} [$inst getName]] {bank \1}]
    lappend rows [list "$name $port" $slew [string map {\\ ""} [$driver_inst getName]] \
      [regsub {^sky130_fd_sc_hd__} [[$driver_inst getMaster] getName] ""] $loads $in_slew $out_slew $arrival $total $by_layer]
  }
}
set worst 0.0
set worst_pin ""
foreach row [lsort -dictionary -index 0 $rows] {
  note [format "%-26s %6.3f %-26s %-26s %5d %7.3f %7.3f %7.3f %8.1f  %s" {*}$row]
  if {[lindex $row 1] > $worst} {
    set worst [lindex $row 1]
    set worst_pin [lindex $row 0]
  }
}
note [format "worst SRAM clock pin slew at %s: %.3f ns (%s)" $corner $worst $worst_pin]
close $out
