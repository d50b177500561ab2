# rast_slice constraints, mode func, from func.sdc on the final layout
# Port budgets count from the clock at their -reference_pin register, the one nearest
# the mean clock arrival at every corner. Mean arrival at the registers (ns):
#   clock        ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
#   clk_rast            3.666          2.029          1.354
#   hclk                1.399          0.781          0.529
###############################################################################
# Created by write_sdc
###############################################################################
current_design rast_slice
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_rast -period 12.0000 -waveform {0.0000 6.6000} [get_ports {clk_rast}]
set_clock_uncertainty -setup 0.3600 clk_rast
set_clock_uncertainty -hold 0.0500 clk_rast
set_propagated_clock [get_clocks {clk_rast}]
create_clock -name hclk -period 20.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.6000 hclk
set_clock_uncertainty -hold 0.0500 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {frame_req}]
set_input_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {frame_req}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_ready}]
set_input_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[0]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[10]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[11]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[12]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[13]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[14]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[15]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[16]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[17]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[18]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[19]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[1]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[20]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[21]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[22]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[23]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[24]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[25]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[26]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[27]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[28]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[29]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[2]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[30]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[31]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[32]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[33]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[34]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[35]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[36]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[37]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[38]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[39]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[3]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[40]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[41]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[42]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[43]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[44]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[45]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[46]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[47]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[4]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[5]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[6]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[7]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[8]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[9]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_valid}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[0]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[100]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[101]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[102]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[103]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[104]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[105]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[106]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[107]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[108]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[109]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[10]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[110]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[111]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[112]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[113]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[114]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[115]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[116]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[117]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[118]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[119]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[11]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[120]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[121]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[122]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[123]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[124]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[125]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[126]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[127]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[128]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[129]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[12]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[130]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[131]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[132]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[133]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[134]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[135]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[136]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[137]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[138]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[139]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[13]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[140]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[141]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[142]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[143]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[144]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[145]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[146]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[147]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[148]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[149]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[14]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[150]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[151]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[152]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[153]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[154]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[155]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[156]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[157]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[158]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[159]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[15]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[160]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[161]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[162]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[163]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[164]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[165]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[166]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[167]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[168]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[169]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[16]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[170]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[171]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[172]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[173]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[174]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[175]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[176]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[177]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[178]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[179]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[17]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[180]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[181]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[182]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[183]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[184]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[185]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[186]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[187]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[188]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[189]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[18]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[190]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[191]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[192]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[193]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[194]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[195]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[196]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[197]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[198]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[199]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[19]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[1]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[200]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[201]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[202]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[203]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[204]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[205]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[206]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[207]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[208]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[209]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[20]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[210]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[211]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[212]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[213]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[214]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[215]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[216]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[217]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[218]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[219]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[21]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[220]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[221]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[222]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[223]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[224]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[225]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[226]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[227]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[228]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[229]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[22]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[230]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[231]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[232]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[233]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[234]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[235]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[236]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[237]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[238]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[239]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[23]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[240]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[241]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[242]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[243]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[244]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[245]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[246]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[247]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[248]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[249]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[24]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[250]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[251]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[252]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[253]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[254]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[255]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[25]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[26]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[27]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[28]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[29]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[2]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[30]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[31]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[32]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[33]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[34]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[35]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[36]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[37]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[38]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[39]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[3]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[40]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[41]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[42]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[43]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[44]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[45]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[46]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[47]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[48]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[49]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[4]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[50]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[51]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[52]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[53]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[54]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[55]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[56]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[57]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[58]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[59]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[5]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[60]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[61]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[62]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[63]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[64]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[65]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[66]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[67]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[68]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[69]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[6]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[70]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[71]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[72]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[73]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[74]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[75]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[76]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[77]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[78]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[79]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[7]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[80]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[81]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[82]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[83]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[84]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[85]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[86]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[87]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[88]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[89]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[8]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[90]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[91]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[92]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[93]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[94]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[95]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[96]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[97]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[98]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[99]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[9]}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_last}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_last}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_valid}]
set_output_delay 6.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_ready}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 4.8000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_count_crossing.ack_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.req_toggle$_DFFE_PP_}]]\
    -to [list [get_cells {u_count_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_ack_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.q$_DFF_P_}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_count_crossing.held[0]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[10]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[11]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[12]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[13]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[14]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[15]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[16]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[17]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[18]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[19]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[1]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[20]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[21]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[22]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[23]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[24]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[25]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[26]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[27]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[28]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[29]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[2]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[30]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[31]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[32]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[33]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[34]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[35]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[36]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[37]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[38]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[39]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[3]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[40]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[41]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[42]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[43]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[44]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[45]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[46]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[47]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[48]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[49]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[4]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[50]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[51]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[52]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[53]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[54]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[55]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[56]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[57]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[58]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[59]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[5]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[60]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[61]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[62]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[63]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[64]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[65]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[66]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[67]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[68]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[69]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[6]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[70]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[71]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[72]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[73]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[74]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[75]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[76]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[77]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[78]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[79]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[7]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[80]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[81]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[8]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[9]$_DFF_P_}]]\
    -to [list [get_cells {u_count_crossing.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[41]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[42]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[43]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[44]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[45]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[46]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[47]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[48]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[49]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[50]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[51]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[52]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[53]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[54]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[55]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[56]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[57]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[58]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[59]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[60]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[61]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[62]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[63]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[64]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[65]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[66]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[67]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[68]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[69]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[70]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[71]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[72]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[73]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[74]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[75]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[76]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[77]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[78]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[79]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[80]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[81]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[9]$_DFFE_PP_}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_count_crossing.req_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.ack_toggle$_DFFE_PP_}]]\
    -to [list [get_cells {u_count_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_req_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.q$_DFF_P_}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ctrl_crossing.held[0]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[1]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[2]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[3]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[4]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[5]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[6]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[7]$_DFF_P_}]]\
    -to [list [get_cells {u_ctrl_crossing.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[7]$_DFFE_PP_}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {hresetn}]\
    -to [list [get_cells {u_hclk_clear_rast.stage[0]$_DFF_P_}]\
           [get_cells {u_hclk_clear_rast.stage[1]$_DFF_P_}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_rast_n}]\
    -to [list [get_cells {u_rast_clear_h.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_clear_h.stage[1]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[1]$_DFF_P_}]] 12.0000
set_false_path -hold\
    -from [list [get_cells {u_count_crossing.ack_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.req_toggle$_DFFE_PP_}]]\
    -to [list [get_cells {u_count_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_ack_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.q$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_cells {u_count_crossing.held[0]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[10]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[11]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[12]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[13]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[14]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[15]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[16]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[17]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[18]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[19]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[1]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[20]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[21]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[22]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[23]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[24]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[25]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[26]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[27]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[28]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[29]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[2]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[30]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[31]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[32]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[33]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[34]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[35]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[36]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[37]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[38]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[39]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[3]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[40]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[41]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[42]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[43]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[44]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[45]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[46]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[47]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[48]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[49]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[4]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[50]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[51]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[52]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[53]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[54]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[55]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[56]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[57]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[58]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[59]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[5]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[60]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[61]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[62]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[63]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[64]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[65]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[66]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[67]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[68]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[69]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[6]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[70]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[71]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[72]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[73]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[74]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[75]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[76]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[77]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[78]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[79]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[7]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[80]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[81]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[8]$_DFF_P_}]\
           [get_cells {u_count_crossing.held[9]$_DFF_P_}]]\
    -to [list [get_cells {u_count_crossing.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[41]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[42]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[43]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[44]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[45]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[46]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[47]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[48]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[49]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[50]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[51]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[52]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[53]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[54]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[55]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[56]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[57]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[58]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[59]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[60]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[61]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[62]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[63]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[64]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[65]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[66]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[67]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[68]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[69]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[70]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[71]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[72]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[73]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[74]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[75]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[76]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[77]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[78]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[79]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[80]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[81]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[9]$_DFFE_PP_}]]
set_false_path -hold\
    -from [list [get_cells {u_count_crossing.req_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.ack_toggle$_DFFE_PP_}]]\
    -to [list [get_cells {u_count_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_req_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.q$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_cells {u_ctrl_crossing.held[0]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[1]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[2]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[3]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[4]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[5]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[6]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[7]$_DFF_P_}]]\
    -to [list [get_cells {u_ctrl_crossing.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[7]$_DFFE_PP_}]]
set_false_path -hold\
    -from [get_ports {hresetn}]\
    -to [list [get_cells {u_hclk_clear_rast.stage[0]$_DFF_P_}]\
           [get_cells {u_hclk_clear_rast.stage[1]$_DFF_P_}]]
set_false_path -hold\
    -from [get_ports {rst_rast_n}]\
    -to [list [get_cells {u_rast_clear_h.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_clear_h.stage[1]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[1]$_DFF_P_}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0100 [get_ports {hreadyout}]
set_load -pin_load 0.0100 [get_ports {hresp}]
set_load -pin_load 0.0100 [get_ports {irq}]
set_load -pin_load 0.0200 [get_ports {map_last}]
set_load -pin_load 0.0200 [get_ports {map_ready}]
set_load -pin_load 0.0200 [get_ports {map_valid}]
set_load -pin_load 0.0100 [get_ports {run_ready}]
set_load -pin_load 0.0100 [get_ports {hrdata[31]}]
set_load -pin_load 0.0100 [get_ports {hrdata[30]}]
set_load -pin_load 0.0100 [get_ports {hrdata[29]}]
set_load -pin_load 0.0100 [get_ports {hrdata[28]}]
set_load -pin_load 0.0100 [get_ports {hrdata[27]}]
set_load -pin_load 0.0100 [get_ports {hrdata[26]}]
set_load -pin_load 0.0100 [get_ports {hrdata[25]}]
set_load -pin_load 0.0100 [get_ports {hrdata[24]}]
set_load -pin_load 0.0100 [get_ports {hrdata[23]}]
set_load -pin_load 0.0100 [get_ports {hrdata[22]}]
set_load -pin_load 0.0100 [get_ports {hrdata[21]}]
set_load -pin_load 0.0100 [get_ports {hrdata[20]}]
set_load -pin_load 0.0100 [get_ports {hrdata[19]}]
set_load -pin_load 0.0100 [get_ports {hrdata[18]}]
set_load -pin_load 0.0100 [get_ports {hrdata[17]}]
set_load -pin_load 0.0100 [get_ports {hrdata[16]}]
set_load -pin_load 0.0100 [get_ports {hrdata[15]}]
set_load -pin_load 0.0100 [get_ports {hrdata[14]}]
set_load -pin_load 0.0100 [get_ports {hrdata[13]}]
set_load -pin_load 0.0100 [get_ports {hrdata[12]}]
set_load -pin_load 0.0100 [get_ports {hrdata[11]}]
set_load -pin_load 0.0100 [get_ports {hrdata[10]}]
set_load -pin_load 0.0100 [get_ports {hrdata[9]}]
set_load -pin_load 0.0100 [get_ports {hrdata[8]}]
set_load -pin_load 0.0100 [get_ports {hrdata[7]}]
set_load -pin_load 0.0100 [get_ports {hrdata[6]}]
set_load -pin_load 0.0100 [get_ports {hrdata[5]}]
set_load -pin_load 0.0100 [get_ports {hrdata[4]}]
set_load -pin_load 0.0100 [get_ports {hrdata[3]}]
set_load -pin_load 0.0100 [get_ports {hrdata[2]}]
set_load -pin_load 0.0100 [get_ports {hrdata[1]}]
set_load -pin_load 0.0100 [get_ports {hrdata[0]}]
set_load -pin_load 0.0200 [get_ports {map_data[255]}]
set_load -pin_load 0.0200 [get_ports {map_data[254]}]
set_load -pin_load 0.0200 [get_ports {map_data[253]}]
set_load -pin_load 0.0200 [get_ports {map_data[252]}]
set_load -pin_load 0.0200 [get_ports {map_data[251]}]
set_load -pin_load 0.0200 [get_ports {map_data[250]}]
set_load -pin_load 0.0200 [get_ports {map_data[249]}]
set_load -pin_load 0.0200 [get_ports {map_data[248]}]
set_load -pin_load 0.0200 [get_ports {map_data[247]}]
set_load -pin_load 0.0200 [get_ports {map_data[246]}]
set_load -pin_load 0.0200 [get_ports {map_data[245]}]
set_load -pin_load 0.0200 [get_ports {map_data[244]}]
set_load -pin_load 0.0200 [get_ports {map_data[243]}]
set_load -pin_load 0.0200 [get_ports {map_data[242]}]
set_load -pin_load 0.0200 [get_ports {map_data[241]}]
set_load -pin_load 0.0200 [get_ports {map_data[240]}]
set_load -pin_load 0.0200 [get_ports {map_data[239]}]
set_load -pin_load 0.0200 [get_ports {map_data[238]}]
set_load -pin_load 0.0200 [get_ports {map_data[237]}]
set_load -pin_load 0.0200 [get_ports {map_data[236]}]
set_load -pin_load 0.0200 [get_ports {map_data[235]}]
set_load -pin_load 0.0200 [get_ports {map_data[234]}]
set_load -pin_load 0.0200 [get_ports {map_data[233]}]
set_load -pin_load 0.0200 [get_ports {map_data[232]}]
set_load -pin_load 0.0200 [get_ports {map_data[231]}]
set_load -pin_load 0.0200 [get_ports {map_data[230]}]
set_load -pin_load 0.0200 [get_ports {map_data[229]}]
set_load -pin_load 0.0200 [get_ports {map_data[228]}]
set_load -pin_load 0.0200 [get_ports {map_data[227]}]
set_load -pin_load 0.0200 [get_ports {map_data[226]}]
set_load -pin_load 0.0200 [get_ports {map_data[225]}]
set_load -pin_load 0.0200 [get_ports {map_data[224]}]
set_load -pin_load 0.0200 [get_ports {map_data[223]}]
set_load -pin_load 0.0200 [get_ports {map_data[222]}]
set_load -pin_load 0.0200 [get_ports {map_data[221]}]
set_load -pin_load 0.0200 [get_ports {map_data[220]}]
set_load -pin_load 0.0200 [get_ports {map_data[219]}]
set_load -pin_load 0.0200 [get_ports {map_data[218]}]
set_load -pin_load 0.0200 [get_ports {map_data[217]}]
set_load -pin_load 0.0200 [get_ports {map_data[216]}]
set_load -pin_load 0.0200 [get_ports {map_data[215]}]
set_load -pin_load 0.0200 [get_ports {map_data[214]}]
set_load -pin_load 0.0200 [get_ports {map_data[213]}]
set_load -pin_load 0.0200 [get_ports {map_data[212]}]
set_load -pin_load 0.0200 [get_ports {map_data[211]}]
set_load -pin_load 0.0200 [get_ports {map_data[210]}]
set_load -pin_load 0.0200 [get_ports {map_data[209]}]
set_load -pin_load 0.0200 [get_ports {map_data[208]}]
set_load -pin_load 0.0200 [get_ports {map_data[207]}]
set_load -pin_load 0.0200 [get_ports {map_data[206]}]
set_load -pin_load 0.0200 [get_ports {map_data[205]}]
set_load -pin_load 0.0200 [get_ports {map_data[204]}]
set_load -pin_load 0.0200 [get_ports {map_data[203]}]
set_load -pin_load 0.0200 [get_ports {map_data[202]}]
set_load -pin_load 0.0200 [get_ports {map_data[201]}]
set_load -pin_load 0.0200 [get_ports {map_data[200]}]
set_load -pin_load 0.0200 [get_ports {map_data[199]}]
set_load -pin_load 0.0200 [get_ports {map_data[198]}]
set_load -pin_load 0.0200 [get_ports {map_data[197]}]
set_load -pin_load 0.0200 [get_ports {map_data[196]}]
set_load -pin_load 0.0200 [get_ports {map_data[195]}]
set_load -pin_load 0.0200 [get_ports {map_data[194]}]
set_load -pin_load 0.0200 [get_ports {map_data[193]}]
set_load -pin_load 0.0200 [get_ports {map_data[192]}]
set_load -pin_load 0.0200 [get_ports {map_data[191]}]
set_load -pin_load 0.0200 [get_ports {map_data[190]}]
set_load -pin_load 0.0200 [get_ports {map_data[189]}]
set_load -pin_load 0.0200 [get_ports {map_data[188]}]
set_load -pin_load 0.0200 [get_ports {map_data[187]}]
set_load -pin_load 0.0200 [get_ports {map_data[186]}]
set_load -pin_load 0.0200 [get_ports {map_data[185]}]
set_load -pin_load 0.0200 [get_ports {map_data[184]}]
set_load -pin_load 0.0200 [get_ports {map_data[183]}]
set_load -pin_load 0.0200 [get_ports {map_data[182]}]
set_load -pin_load 0.0200 [get_ports {map_data[181]}]
set_load -pin_load 0.0200 [get_ports {map_data[180]}]
set_load -pin_load 0.0200 [get_ports {map_data[179]}]
set_load -pin_load 0.0200 [get_ports {map_data[178]}]
set_load -pin_load 0.0200 [get_ports {map_data[177]}]
set_load -pin_load 0.0200 [get_ports {map_data[176]}]
set_load -pin_load 0.0200 [get_ports {map_data[175]}]
set_load -pin_load 0.0200 [get_ports {map_data[174]}]
set_load -pin_load 0.0200 [get_ports {map_data[173]}]
set_load -pin_load 0.0200 [get_ports {map_data[172]}]
set_load -pin_load 0.0200 [get_ports {map_data[171]}]
set_load -pin_load 0.0200 [get_ports {map_data[170]}]
set_load -pin_load 0.0200 [get_ports {map_data[169]}]
set_load -pin_load 0.0200 [get_ports {map_data[168]}]
set_load -pin_load 0.0200 [get_ports {map_data[167]}]
set_load -pin_load 0.0200 [get_ports {map_data[166]}]
set_load -pin_load 0.0200 [get_ports {map_data[165]}]
set_load -pin_load 0.0200 [get_ports {map_data[164]}]
set_load -pin_load 0.0200 [get_ports {map_data[163]}]
set_load -pin_load 0.0200 [get_ports {map_data[162]}]
set_load -pin_load 0.0200 [get_ports {map_data[161]}]
set_load -pin_load 0.0200 [get_ports {map_data[160]}]
set_load -pin_load 0.0200 [get_ports {map_data[159]}]
set_load -pin_load 0.0200 [get_ports {map_data[158]}]
set_load -pin_load 0.0200 [get_ports {map_data[157]}]
set_load -pin_load 0.0200 [get_ports {map_data[156]}]
set_load -pin_load 0.0200 [get_ports {map_data[155]}]
set_load -pin_load 0.0200 [get_ports {map_data[154]}]
set_load -pin_load 0.0200 [get_ports {map_data[153]}]
set_load -pin_load 0.0200 [get_ports {map_data[152]}]
set_load -pin_load 0.0200 [get_ports {map_data[151]}]
set_load -pin_load 0.0200 [get_ports {map_data[150]}]
set_load -pin_load 0.0200 [get_ports {map_data[149]}]
set_load -pin_load 0.0200 [get_ports {map_data[148]}]
set_load -pin_load 0.0200 [get_ports {map_data[147]}]
set_load -pin_load 0.0200 [get_ports {map_data[146]}]
set_load -pin_load 0.0200 [get_ports {map_data[145]}]
set_load -pin_load 0.0200 [get_ports {map_data[144]}]
set_load -pin_load 0.0200 [get_ports {map_data[143]}]
set_load -pin_load 0.0200 [get_ports {map_data[142]}]
set_load -pin_load 0.0200 [get_ports {map_data[141]}]
set_load -pin_load 0.0200 [get_ports {map_data[140]}]
set_load -pin_load 0.0200 [get_ports {map_data[139]}]
set_load -pin_load 0.0200 [get_ports {map_data[138]}]
set_load -pin_load 0.0200 [get_ports {map_data[137]}]
set_load -pin_load 0.0200 [get_ports {map_data[136]}]
set_load -pin_load 0.0200 [get_ports {map_data[135]}]
set_load -pin_load 0.0200 [get_ports {map_data[134]}]
set_load -pin_load 0.0200 [get_ports {map_data[133]}]
set_load -pin_load 0.0200 [get_ports {map_data[132]}]
set_load -pin_load 0.0200 [get_ports {map_data[131]}]
set_load -pin_load 0.0200 [get_ports {map_data[130]}]
set_load -pin_load 0.0200 [get_ports {map_data[129]}]
set_load -pin_load 0.0200 [get_ports {map_data[128]}]
set_load -pin_load 0.0200 [get_ports {map_data[127]}]
set_load -pin_load 0.0200 [get_ports {map_data[126]}]
set_load -pin_load 0.0200 [get_ports {map_data[125]}]
set_load -pin_load 0.0200 [get_ports {map_data[124]}]
set_load -pin_load 0.0200 [get_ports {map_data[123]}]
set_load -pin_load 0.0200 [get_ports {map_data[122]}]
set_load -pin_load 0.0200 [get_ports {map_data[121]}]
set_load -pin_load 0.0200 [get_ports {map_data[120]}]
set_load -pin_load 0.0200 [get_ports {map_data[119]}]
set_load -pin_load 0.0200 [get_ports {map_data[118]}]
set_load -pin_load 0.0200 [get_ports {map_data[117]}]
set_load -pin_load 0.0200 [get_ports {map_data[116]}]
set_load -pin_load 0.0200 [get_ports {map_data[115]}]
set_load -pin_load 0.0200 [get_ports {map_data[114]}]
set_load -pin_load 0.0200 [get_ports {map_data[113]}]
set_load -pin_load 0.0200 [get_ports {map_data[112]}]
set_load -pin_load 0.0200 [get_ports {map_data[111]}]
set_load -pin_load 0.0200 [get_ports {map_data[110]}]
set_load -pin_load 0.0200 [get_ports {map_data[109]}]
set_load -pin_load 0.0200 [get_ports {map_data[108]}]
set_load -pin_load 0.0200 [get_ports {map_data[107]}]
set_load -pin_load 0.0200 [get_ports {map_data[106]}]
set_load -pin_load 0.0200 [get_ports {map_data[105]}]
set_load -pin_load 0.0200 [get_ports {map_data[104]}]
set_load -pin_load 0.0200 [get_ports {map_data[103]}]
set_load -pin_load 0.0200 [get_ports {map_data[102]}]
set_load -pin_load 0.0200 [get_ports {map_data[101]}]
set_load -pin_load 0.0200 [get_ports {map_data[100]}]
set_load -pin_load 0.0200 [get_ports {map_data[99]}]
set_load -pin_load 0.0200 [get_ports {map_data[98]}]
set_load -pin_load 0.0200 [get_ports {map_data[97]}]
set_load -pin_load 0.0200 [get_ports {map_data[96]}]
set_load -pin_load 0.0200 [get_ports {map_data[95]}]
set_load -pin_load 0.0200 [get_ports {map_data[94]}]
set_load -pin_load 0.0200 [get_ports {map_data[93]}]
set_load -pin_load 0.0200 [get_ports {map_data[92]}]
set_load -pin_load 0.0200 [get_ports {map_data[91]}]
set_load -pin_load 0.0200 [get_ports {map_data[90]}]
set_load -pin_load 0.0200 [get_ports {map_data[89]}]
set_load -pin_load 0.0200 [get_ports {map_data[88]}]
set_load -pin_load 0.0200 [get_ports {map_data[87]}]
set_load -pin_load 0.0200 [get_ports {map_data[86]}]
set_load -pin_load 0.0200 [get_ports {map_data[85]}]
set_load -pin_load 0.0200 [get_ports {map_data[84]}]
set_load -pin_load 0.0200 [get_ports {map_data[83]}]
set_load -pin_load 0.0200 [get_ports {map_data[82]}]
set_load -pin_load 0.0200 [get_ports {map_data[81]}]
set_load -pin_load 0.0200 [get_ports {map_data[80]}]
set_load -pin_load 0.0200 [get_ports {map_data[79]}]
set_load -pin_load 0.0200 [get_ports {map_data[78]}]
set_load -pin_load 0.0200 [get_ports {map_data[77]}]
set_load -pin_load 0.0200 [get_ports {map_data[76]}]
set_load -pin_load 0.0200 [get_ports {map_data[75]}]
set_load -pin_load 0.0200 [get_ports {map_data[74]}]
set_load -pin_load 0.0200 [get_ports {map_data[73]}]
set_load -pin_load 0.0200 [get_ports {map_data[72]}]
set_load -pin_load 0.0200 [get_ports {map_data[71]}]
set_load -pin_load 0.0200 [get_ports {map_data[70]}]
set_load -pin_load 0.0200 [get_ports {map_data[69]}]
set_load -pin_load 0.0200 [get_ports {map_data[68]}]
set_load -pin_load 0.0200 [get_ports {map_data[67]}]
set_load -pin_load 0.0200 [get_ports {map_data[66]}]
set_load -pin_load 0.0200 [get_ports {map_data[65]}]
set_load -pin_load 0.0200 [get_ports {map_data[64]}]
set_load -pin_load 0.0200 [get_ports {map_data[63]}]
set_load -pin_load 0.0200 [get_ports {map_data[62]}]
set_load -pin_load 0.0200 [get_ports {map_data[61]}]
set_load -pin_load 0.0200 [get_ports {map_data[60]}]
set_load -pin_load 0.0200 [get_ports {map_data[59]}]
set_load -pin_load 0.0200 [get_ports {map_data[58]}]
set_load -pin_load 0.0200 [get_ports {map_data[57]}]
set_load -pin_load 0.0200 [get_ports {map_data[56]}]
set_load -pin_load 0.0200 [get_ports {map_data[55]}]
set_load -pin_load 0.0200 [get_ports {map_data[54]}]
set_load -pin_load 0.0200 [get_ports {map_data[53]}]
set_load -pin_load 0.0200 [get_ports {map_data[52]}]
set_load -pin_load 0.0200 [get_ports {map_data[51]}]
set_load -pin_load 0.0200 [get_ports {map_data[50]}]
set_load -pin_load 0.0200 [get_ports {map_data[49]}]
set_load -pin_load 0.0200 [get_ports {map_data[48]}]
set_load -pin_load 0.0200 [get_ports {map_data[47]}]
set_load -pin_load 0.0200 [get_ports {map_data[46]}]
set_load -pin_load 0.0200 [get_ports {map_data[45]}]
set_load -pin_load 0.0200 [get_ports {map_data[44]}]
set_load -pin_load 0.0200 [get_ports {map_data[43]}]
set_load -pin_load 0.0200 [get_ports {map_data[42]}]
set_load -pin_load 0.0200 [get_ports {map_data[41]}]
set_load -pin_load 0.0200 [get_ports {map_data[40]}]
set_load -pin_load 0.0200 [get_ports {map_data[39]}]
set_load -pin_load 0.0200 [get_ports {map_data[38]}]
set_load -pin_load 0.0200 [get_ports {map_data[37]}]
set_load -pin_load 0.0200 [get_ports {map_data[36]}]
set_load -pin_load 0.0200 [get_ports {map_data[35]}]
set_load -pin_load 0.0200 [get_ports {map_data[34]}]
set_load -pin_load 0.0200 [get_ports {map_data[33]}]
set_load -pin_load 0.0200 [get_ports {map_data[32]}]
set_load -pin_load 0.0200 [get_ports {map_data[31]}]
set_load -pin_load 0.0200 [get_ports {map_data[30]}]
set_load -pin_load 0.0200 [get_ports {map_data[29]}]
set_load -pin_load 0.0200 [get_ports {map_data[28]}]
set_load -pin_load 0.0200 [get_ports {map_data[27]}]
set_load -pin_load 0.0200 [get_ports {map_data[26]}]
set_load -pin_load 0.0200 [get_ports {map_data[25]}]
set_load -pin_load 0.0200 [get_ports {map_data[24]}]
set_load -pin_load 0.0200 [get_ports {map_data[23]}]
set_load -pin_load 0.0200 [get_ports {map_data[22]}]
set_load -pin_load 0.0200 [get_ports {map_data[21]}]
set_load -pin_load 0.0200 [get_ports {map_data[20]}]
set_load -pin_load 0.0200 [get_ports {map_data[19]}]
set_load -pin_load 0.0200 [get_ports {map_data[18]}]
set_load -pin_load 0.0200 [get_ports {map_data[17]}]
set_load -pin_load 0.0200 [get_ports {map_data[16]}]
set_load -pin_load 0.0200 [get_ports {map_data[15]}]
set_load -pin_load 0.0200 [get_ports {map_data[14]}]
set_load -pin_load 0.0200 [get_ports {map_data[13]}]
set_load -pin_load 0.0200 [get_ports {map_data[12]}]
set_load -pin_load 0.0200 [get_ports {map_data[11]}]
set_load -pin_load 0.0200 [get_ports {map_data[10]}]
set_load -pin_load 0.0200 [get_ports {map_data[9]}]
set_load -pin_load 0.0200 [get_ports {map_data[8]}]
set_load -pin_load 0.0200 [get_ports {map_data[7]}]
set_load -pin_load 0.0200 [get_ports {map_data[6]}]
set_load -pin_load 0.0200 [get_ports {map_data[5]}]
set_load -pin_load 0.0200 [get_ports {map_data[4]}]
set_load -pin_load 0.0200 [get_ports {map_data[3]}]
set_load -pin_load 0.0200 [get_ports {map_data[2]}]
set_load -pin_load 0.0200 [get_ports {map_data[1]}]
set_load -pin_load 0.0200 [get_ports {map_data[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[9]}]
set_load -pin_load 0.0100 [get_ports {scan_out[8]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_rast}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {frame_req}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsel}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwrite}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_rast_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_valid}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[31]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[30]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[29]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[28]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[27]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[26]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[25]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[24]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[23]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[22]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[21]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[20]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[19]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[18]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[17]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[16]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[15]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[14]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[13]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[12]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[47]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[46]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[45]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[44]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[43]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[42]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[41]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[40]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[39]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[38]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[37]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[36]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[35]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[34]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[33]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[32]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[31]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[30]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[29]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[28]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[27]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[26]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[25]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[24]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[23]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[22]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[21]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[20]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[19]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[18]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[17]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[16]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[15]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[14]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[13]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[12]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {run_data[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.7500 [current_design]
