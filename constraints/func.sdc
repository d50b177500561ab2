# rast_slice functional mode

# Clocks
# The high phase of clk_rast may be 45% to 55% of the period at the pin. The read data of every bank
# lane leave the SRAM after the falling edge, so the latest falling edge (6.6 ns) is the one timed here.
create_clock -name clk_rast -period 12.0 -waveform {0.0 6.6} [get_ports clk_rast]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [get_clocks clk_rast]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_rast hclk}]

# Mode
# Functional mode holds the scan enable low: the clock gates follow their enables and no flop shifts.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so every reset comes from its synchronizer and not from the raw pin.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own arcs get twice the derate of the cells.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Slew limit
# The run-time SRAM Liberty drops the 0.04 ns limit of the address and mask pins, which no cell meets at ss.
# This limit takes its place on the macro pins, and keeps every other net well inside the cells' 1.5 ns.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports map_*]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set rast [at_mean_arrival clk_rast]
set ahb [at_mean_arrival hclk]

# Run stream
set run_in [get_ports {run_valid run_data[*]}]
set_input_delay {*}$rast -max 4.8 $run_in
set_input_delay {*}$rast -min 0.0 $run_in
set_output_delay {*}$rast -max 4.8 [get_ports run_ready]
set_output_delay {*}$rast -min 0.0 [get_ports run_ready]

# Map stream and frame request
set map_in [get_ports {map_ready frame_req}]
set map_out [get_ports {map_valid map_last map_data[*]}]
set_input_delay {*}$rast -max 6.0 $map_in
set_input_delay {*}$rast -min 0.0 $map_in
set_output_delay {*}$rast -max 6.0 $map_out
set_output_delay {*}$rast -min 0.0 $map_out

# AHB-Lite port and interrupt
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb -max 9.0 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 9.0 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out

# Test ports
# The scan stitch puts the hclk flops on the last chain and the clk_rast flops on the others.
set chains [llength [get_ports scan_in*]]
set hclk_chain [expr {$chains - 1}]
set rast_test_in [get_ports {scan_en test_mode}]
set rast_test_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend rast_test_in [get_ports scan_in[$chain]]
  lappend rast_test_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$rast -max 4.8 $rast_test_in
set_input_delay {*}$rast -min 0.0 $rast_test_in
set_output_delay {*}$rast -max 4.8 $rast_test_out
set_output_delay {*}$rast -min 0.0 $rast_test_out
set_input_delay {*}$ahb -max 8.0 [get_ports scan_in[$hclk_chain]]
set_input_delay {*}$ahb -min 0.0 [get_ports scan_in[$hclk_chain]]
set_output_delay {*}$ahb -max 8.0 [get_ports scan_out[$hclk_chain]]
set_output_delay {*}$ahb -min 0.0 [get_ports scan_out[$hclk_chain]]

# Crossings
# Registers of one clock whose names fit one of the patterns
proc crossing_registers {clock patterns} {
  set found {}
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

# Control loop, hclk to clk_rast, and the acknowledge of the counter loop
set held_to_rast [crossing_registers hclk *held*]
set word_in_rast [crossing_registers clk_rast *dst_word*]
set toggle_to_rast [crossing_registers hclk {*req_toggle* *ack_toggle*}]
set sync_in_rast [crossing_registers clk_rast {*req_sync* *ack_sync*}]
# A held word stands still from its load until its toggle has passed two synchronizer stages,
# so it only has to arrive within 12 ns (one clk_rast period), whatever the clock latencies.
set_max_delay 12.0 -ignore_clock_latency -from $held_to_rast -to $word_in_rast
# The held word is read two receiving cycles after it settles, so no hold relation exists between the clocks.
set_false_path -hold -from $held_to_rast -to $word_in_rast
# A toggle enters a two-stage synchronizer; the bound keeps its wire well inside the resolution time.
set_max_delay 12.0 -ignore_clock_latency -from $toggle_to_rast -to $sync_in_rast
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from $toggle_to_rast -to $sync_in_rast

# Counter loop, clk_rast to hclk, and the acknowledge of the control loop
set held_to_ahb [crossing_registers clk_rast *held*]
set word_in_ahb [crossing_registers hclk *dst_word*]
set toggle_to_ahb [crossing_registers clk_rast {*req_toggle* *ack_toggle*}]
set sync_in_ahb [crossing_registers hclk {*req_sync* *ack_sync*}]
# A held word stands still from its load until its toggle has passed two synchronizer stages,
# so it only has to arrive within 12 ns (one clk_rast period), whatever the clock latencies.
set_max_delay 12.0 -ignore_clock_latency -from $held_to_ahb -to $word_in_ahb
# The held word is read two receiving cycles after it settles, so no hold relation exists between the clocks.
set_false_path -hold -from $held_to_ahb -to $word_in_ahb
# A toggle enters a two-stage synchronizer; the bound keeps its wire well inside the resolution time.
set_max_delay 12.0 -ignore_clock_latency -from $toggle_to_ahb -to $sync_in_ahb
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from $toggle_to_ahb -to $sync_in_ahb

# Reset inputs
set rast_reset_stages [concat [crossing_registers clk_rast {u_rast_reset[./]*}] [crossing_registers hclk {u_rast_clear_h[./]*}]]
set ahb_reset_stages [crossing_registers clk_rast {u_hclk_clear_rast[./]*}]
# rst_rast_n is asynchronous to both clocks and only enters reset synchronizers, so its wire is bounded instead of timed.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_rast_n] -to $rast_reset_stages
# Asynchronous pin: no hold relation to either clock.
set_false_path -hold -from [get_ports rst_rast_n] -to $rast_reset_stages
# hresetn is timed against hclk, but it also enters the clk_rast synchronizer, to which it is asynchronous.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to $ahb_reset_stages
# Asynchronous to clk_rast: no hold relation.
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_stages
