# Reroute of the nets that sign-off's antenna checker finds after the routed repair
# Each such net so far ran on met4 along a macro edge into a met4 SRAM pin.
# It is routed again with met4 taken away around its path, except in the
# gcells at its macro pins, so that the long run takes a lower layer and
# climbs to the pin only at its end.
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/5_3_eco.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set reroute(margin) 40.0
set reroute(pin_clearance) 7.0

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] route_check.tcl]
set dbu [$block getDefUnits]

set names [split [string trim [read [open $::env(ANTENNA_NETS)]]] "\n"]
if {![llength $names]} {
  error "no nets to reroute in $::env(ANTENNA_NETS)"
}

proc um_box {x0 y0 x1 y1} {
  return [list [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
    [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

set nets {}
set margin [expr {round($reroute(margin) * $dbu)}]
set clear [expr {round($reroute(pin_clearance) * $dbu)}]
foreach name $names {
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend nets $net
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set macro_pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $box
    }
  }
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], $x0 - $margin)}]
  set y0 [expr {max([$die yMin], $y0 - $margin)}]
  set x1 [expr {min([$die xMax], $x1 + $margin)}]
  set y1 [expr {min([$die yMax], $y1 + $margin)}]

  # met4 goes in the box, but for a window round each macro pin
  set boxes [list [list $x0 $y0 $x1 $y1]]
  foreach pin $macro_pins {
    set px0 [expr {[$pin xMin] - $clear}]
    set py0 [expr {[$pin yMin] - $clear}]
    set px1 [expr {[$pin xMax] + $clear}]
    set py1 [expr {[$pin yMax] + $clear}]
    set cut {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$px0 >= $bx1 || $px1 <= $bx0 || $py0 >= $by1 || $py1 <= $by0} {
        lappend cut $box
        continue
      }
      if {$px0 > $bx0} { lappend cut [list $bx0 $by0 $px0 $by1] }
      if {$px1 < $bx1} { lappend cut [list $px1 $by0 $bx1 $by1] }
      set mx0 [expr {max($bx0, $px0)}]
      set mx1 [expr {min($bx1, $px1)}]
      if {$py0 > $by0} { lappend cut [list $mx0 $by0 $mx1 $py0] }
      if {$py1 < $by1} { lappend cut [list $mx0 $py1 $mx1 $by1] }
    }
    set boxes $cut
  }
  foreach box $boxes {
    set_global_routing_region_adjustment [um_box {*}$box] -layer met4 -adjustment 1.0
  }
  puts [format "reroute %s: %d macro pins, met4 taken from %d boxes" $name [llength $macro_pins] [llength $boxes]]
}

global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
end_incremental_route 5_3_eco_reroute
detailed_route -output_drc $reports_dir/5_3_eco_reroute_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
set report [open $reports_dir/5_3_eco.rpt a]
puts $report "antenna reroute of [llength $nets] nets, detailed route violations [detailed_route_num_drvs]"
close $report

write_db $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def
