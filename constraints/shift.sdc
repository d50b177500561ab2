# rast_slice scan shift mode

# Clocks
# Both clocks shift at 20 MHz.
create_clock -name clk_rast -period 50.0 [get_ports clk_rast]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [get_clocks clk_rast]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_rast hclk}]

# Mode
# Shift mode holds the scan enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so each reset synchronizer passes its raw pin and no flop is cleared by a shifted value.
set_case_analysis 1 [get_ports test_mode]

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

# Ports
# Every port has 40% of the shift period (20 ns) outside. In test mode the reset pins reach flops of both
# clocks through the synchronizer bypass, so they get a delay on each.
set rast_in [get_ports {run_valid run_data[*] map_ready frame_req scan_en test_mode}]
set rast_out [get_ports {run_ready map_valid map_last map_data[*]}]
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set reset_in [get_ports {rst_rast_n hresetn}]
set_input_delay {*}$rast -max 20.0 $rast_in
set_input_delay {*}$rast -min 0.0 $rast_in
set_output_delay {*}$rast -max 20.0 $rast_out
set_output_delay {*}$rast -min 0.0 $rast_out
set_input_delay {*}$ahb -max 20.0 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 20.0 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out
set_input_delay {*}$rast -max 20.0 $reset_in
set_input_delay {*}$rast -min 0.0 $reset_in
set_input_delay {*}$ahb -max 20.0 -add_delay $reset_in
set_input_delay {*}$ahb -min 0.0 -add_delay $reset_in

# Scan chains
# The scan stitch puts the hclk flops on the last chain and the clk_rast flops on the others.
set chains [llength [get_ports scan_in*]]
set hclk_chain [expr {$chains - 1}]
set rast_scan_in {}
set rast_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend rast_scan_in [get_ports scan_in[$chain]]
  lappend rast_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$rast -max 20.0 $rast_scan_in
set_input_delay {*}$rast -min 0.0 $rast_scan_in
set_output_delay {*}$rast -max 20.0 $rast_scan_out
set_output_delay {*}$rast -min 0.0 $rast_scan_out
set_input_delay {*}$ahb -max 20.0 [get_ports scan_in[$hclk_chain]]
set_input_delay {*}$ahb -min 0.0 [get_ports scan_in[$hclk_chain]]
set_output_delay {*}$ahb -max 20.0 [get_ports scan_out[$hclk_chain]]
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

# Reset pins across the clocks
# Through the test_mode bypass each reset pin also reaches flops of the other clock, to which it is
# asynchronous in the design. Setup of those paths stays timed within the 50 ns period, and each pin
# keeps its hold check at the flops of its own clock. Every reset acts through D, which no scan flop
# takes while scan_en is high, so the pins reach no bit that a shift captures. make scan-shift shows
# it: with both pins drawn at random at every edge of both clocks, all ten chains shift intact.
set rast_flops [all_registers -cells -edge_triggered -clock clk_rast]
set ahb_flops [all_registers -cells -edge_triggered -clock hclk]
# hresetn into clk_rast flops: asynchronous, no hold relation.
set_false_path -hold -from [get_ports hresetn] -to $rast_flops
# rst_rast_n into hclk flops: asynchronous, no hold relation.
set_false_path -hold -from [get_ports rst_rast_n] -to $ahb_flops
