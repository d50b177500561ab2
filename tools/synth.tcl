# Synthesis of rast_slice at ss_100C_1v60
# Words: output folder, run-time kit folder, SDC, RTL files.
lassign $argv out_dir kit_dir sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

set pdk [file join $::env(PDK_ROOT) $::env(PDK)]
set cells [file join $pdk libs.ref sky130_fd_sc_hd]
set platform [file join $::env(FLOW_HOME) platforms sky130hd]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Libraries and LEF
# The macro's Liberty comes last because the first file sets the time unit.
read_liberty [file join $cells lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty [file join $kit_dir ${sram}_TT_1p8V_25C.lib]
read_lef [file join $platform lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
read_lef [file join $kit_dir $sram.lef]

# Cells the flow must not get
# Probe cells carry metal on every layer, and lpflow cells belong to power domains the slice lacks.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell}
# Scan flops are swapped in after the floorplan, so synthesis must leave every flop a plain dfxtp.
# Enable flops are barred too, because their scan twin sedfxtp costs twice the delay of sdfxtp.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}
# Delay cells stay for hold repair in layout.
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}

# Design and register rules
read_rtl -top rast_slice {*}$sources
# A counting run keeps every module, for cells and area by unit; its netlist is not used.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
  set_keep_hierarchy -all
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $sdc
# Synthesis builds for a late derate 5% above the layout's, as room for the wires of the macro channels.
set_timing_derate -late 1.10 -cell_delay
# The instantiated clock gates stay as placed, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical * -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]

synthesize -stages [file join $out_dir stages]

# No flop may have an asynchronous set or clear, since scan takes plain sdfxtp.
set async [get_cells * -filter {ref_name =~ sky130_fd_sc_hd__dfr* || ref_name =~ sky130_fd_sc_hd__dfs* || ref_name =~ sky130_fd_sc_hd__dfbb*}]
if {[llength $async]} {
  error "[llength $async] flops with an asynchronous set or clear, such as [get_full_name [lindex $async 0]]"
}

write_netlist [file join $out_dir rast_slice.v]

# Reports
report_results > [file join $out_dir results.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir checks.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_design_area > [file join $out_dir area.txt]

# Flops by top-level instance (gates of a flat netlist carry no instance path)
set flops [dict create]
foreach cell [get_cells * -filter {ref_name =~ sky130_fd_sc_hd__df*}] {
  set name [get_full_name $cell]
  dict incr flops [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
}
set report [open [file join $out_dir flops.txt] w]
dict for {unit count} $flops {
  puts $report [format "%-32s %6d" $unit $count]
}
close $report
