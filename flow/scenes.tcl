# Corners and modes of the routed stages: ss and ff, func and shift, on INPUT_DB
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $slow_lib
read_liberty -corner ff_n40C_1v95 $fast_lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $sram_lib
read_db $input_db
set block [ord::get_db_block]
file mkdir $results_dir $reports_dir

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift [flow_shift_sdc $shift_sdc_file]
set sram_library [get_name [lindex [get_libs *sram*] 0]]
define_scene shift_ss -mode shift -liberty [list sky130_fd_sc_hd__ss_100C_1v60 $sram_library]
define_scene shift_ff -mode shift -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 $sram_library]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 with a neighbour abutting its west edge breaks npc.2 too (run S02, five markers).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Routing resources
# Layer adjustments that routed a flat sky130hd block with SRAMs; the
# placement's own congestion measurement uses the same values.
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
