# Hand-off views of the routed slice at one corner: SPEF, Liberty model, LEF abstract
source [file join [file dirname [info script]] settings.tcl]

set corner [setting_from_env VIEW_CORNER tt_025C_1v80]
set input_db [setting_from_env INPUT_DB $results_dir/6_final.odb]
set views_dir [setting_from_env VIEWS_DIR $results_dir/views]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_db $input_db
file mkdir $views_dir

# A model may count the port driver of the constraints into every arc, the
# clock port's too, so the views are written from a copy of the constraints
# without set_driving_cell, and the inputs are driven ideally. With
# set_input_transition alone the timer's arrivals still held the driving
# cell (0.04 ns from the clk_rast port to the trunk's root at ff, 4.6 ps at
# haddr[3]); the models of run S09's layout came out the same either way,
# since this writer tabulates the port arcs by input slew.
set view_sdc $views_dir/view_$corner.sdc
set kept {}
set dropped 0
foreach line [split [read [open $sdc_file]] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "$sdc_file: no set_driving_cell line to leave out of the views' constraints"
}
set out [open $view_sdc w]
puts -nonewline $out [join $kept "\n"]
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_input_transition 0.0 [all_inputs]

# Reset pins into synchronizers
# rst_rast_n is asynchronous to both clocks and hresetn to clk_rast, so the
# model must hold no check of them there, while hresetn keeps its hclk arcs.
# The writer drops every exception with -to or -through, so the check of
# u_hclk_clear_rast's first stage is cut instead of false-pathing it.
set_false_path -from [get_ports rst_rast_n]
set hresetn_stage [get_cells -quiet {u_hclk_clear_rast.stage[0]*}]
if {[llength $hresetn_stage] != 1} {
  error "expected one first stage of u_hclk_clear_rast, found [llength $hresetn_stage]"
}
set_disable_timing -from CLK -to D $hresetn_stage

# Parasitics
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $views_dir/rast_slice_$corner.spef
read_spef $views_dir/rast_slice_$corner.spef

# Timing model and abstract
write_timing_model -library_name rast_slice_$corner -cell_name rast_slice $views_dir/rast_slice_$corner.lib
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rast_slice.lef
}
