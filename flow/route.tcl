# Global route, antenna repair and detailed route
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/4_cts.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set route(setup_margin) 0.05
set route(hold_margin) 0.10
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(time_limit) [setting_from_env ROUTE_TIME_LIMIT 5400]

# Corners and modes
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] route_check.tcl]

proc report_scenes {stage} {
  set report [open $::reports_dir/5_route.rpt a]
  foreach scene [get_scenes *] {
    puts $report [format "%-10s %-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $stage \
      [get_name $scene] \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $report
}
file delete $reports_dir/5_route.rpt

# Global route
set congestion_file $reports_dir/5_1_grt_congestion.rpt
file delete $congestion_file
clear_route_markers
global_route -allow_congestion -verbose -congestion_report_file $congestion_file
lassign [route_overflow $congestion_file] overflow overflow_edges
estimate_parasitics -global_routing
report_scenes grt
set report [open $reports_dir/5_route.rpt a]
puts $report "global route overflow $overflow on $overflow_edges gcell edges"
close $report

# A placement that overflows is not routed in detail: the route would not
# close, and hours of detailed routing would hide the cause.
set route(max_overflow) [setting_from_env ROUTE_MAX_OVERFLOW 0]
if {$overflow > $route(max_overflow)} {
  write_db $results_dir/5_1_grt.odb
  puts [read [open $reports_dir/5_route.rpt]]
  error "global route overflows by $overflow tracks on $overflow_edges gcell edges; see $congestion_file"
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
# The timing repair adds buffer chains after the slew repair ran; run 6_final
# of R03 had a clkbuf_1 left driving 550 um up gap B-C at 2.2 ns. Slew and
# load are repaired once more on the chains it left.
repair_design
detailed_placement
global_connect
end_incremental_route 5_1_grt_repair
estimate_parasitics -global_routing
report_scenes repair

# Antennas on the global routes
clear_route_markers
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement
global_connect
check_route_overflow 5_1_grt_antenna
write_db $results_dir/5_1_grt.odb

# Detailed route
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -droute_time_limit $route(time_limit) \
  -bottom_routing_layer met1 -top_routing_layer met4
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports_dir/5_2_route_antenna.rpt]
set report [open $reports_dir/5_route.rpt a]
puts $report "detailed route violations $drc_count, antenna violations $antenna_count"
close $report

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# Timing on extracted parasitics, max rules at ss and min rules at ff
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results_dir/5_route_$corner.spef
}
foreach {scene corner} {ss_100C_1v60 ss_100C_1v60 shift_ss ss_100C_1v60 ff_n40C_1v95 ff_n40C_1v95 shift_ff ff_n40C_1v95} {
  read_spef -corner $scene $results_dir/5_route_$corner.spef
}
report_scenes rcx
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -digits 3 \
  > $reports_dir/5_route_setup.rpt
report_checks -path_delay min -scenes {ff_n40C_1v95 shift_ff} -group_path_count 5 -digits 3 \
  > $reports_dir/5_route_hold.rpt
puts [read [open $reports_dir/5_route.rpt]]
