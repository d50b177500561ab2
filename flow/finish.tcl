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

# Spare cells
# The spares take free sites of the routed layout, and only their tie nets
# are routed, so that the logic, the trees and their routes stay as the
# repair closed them. Added before the tree, they moved the repair enough
# for the strips of row 2 to overflow (runs K01 to K03).
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
source [file join [file dirname [info script]] route_check.tcl]
global_route -start_incremental
source [file join [file dirname [info script]] spares.tcl]
end_incremental_route 6_spares
detailed_route -output_drc $reports_dir/6_spares_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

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
