# Fill, final checks and the hand-off database, netlist and constraints
source [file join [file dirname [info script]] settings.tcl]

set input_db [setting_from_env INPUT_DB $results_dir/5_route.odb]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $input_db
set block [ord::get_db_block]
file mkdir $results_dir $reports_dir

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]

# Filler cells
filler_placement $fill_cells
global_connect

# Stub rows at the empty row heights, after the fill
source [file join [file dirname [info script]] rows.tcl]
check_placement

# Final checks
detailed_route -check_only -output_drc $reports_dir/6_final_drc.rpt
set report [open $reports_dir/6_final.rpt w]
puts $report "routing violations [detailed_route_num_drvs]"
puts $report "antenna violations [check_antennas -report_file $reports_dir/6_final_antenna.rpt]"
close $report
source $::env(PNR_HOOKS)/final_wiring.tcl

# Hand-off files
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $floorplan(tap_cell)]] $results_dir/6_final.v
write_sdc -mode func $results_dir/6_final_func.sdc
write_sdc -mode shift $results_dir/6_final_shift.sdc
puts [read [open $reports_dir/6_final.rpt]]
