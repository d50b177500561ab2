# rast_slice constraints, mode shift, from shift.sdc on the final layout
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
create_clock -name clk_rast -period 50.0000 [get_ports {clk_rast}]
set_clock_uncertainty -setup 0.3600 clk_rast
set_clock_uncertainty -hold 0.0500 clk_rast
set_propagated_clock [get_clocks {clk_rast}]
create_clock -name hclk -period 50.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.6000 hclk
set_clock_uncertainty -hold 0.0500 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {frame_req}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {frame_req}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_ready}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {rst_rast_n}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {rst_rast_n}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {rst_rast_n}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {rst_rast_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[0]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[10]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[11]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[12]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[13]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[14]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[15]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[16]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[17]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[18]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[19]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[1]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[20]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[21]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[22]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[23]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[24]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[25]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[26]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[27]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[28]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[29]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[2]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[30]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[31]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[32]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[33]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[34]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[35]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[36]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[37]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[38]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[39]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[3]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[40]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[41]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[42]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[43]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[44]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[45]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[46]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[47]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[4]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[5]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[6]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[7]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[8]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[9]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_valid}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[0]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[100]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[101]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[102]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[103]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[104]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[105]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[106]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[107]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[108]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[109]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[10]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[110]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[111]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[112]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[113]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[114]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[115]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[116]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[117]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[118]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[119]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[11]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[120]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[121]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[122]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[123]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[124]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[125]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[126]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[127]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[128]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[129]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[12]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[130]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[131]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[132]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[133]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[134]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[135]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[136]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[137]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[138]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[139]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[13]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[140]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[141]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[142]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[143]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[144]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[145]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[146]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[147]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[148]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[149]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[14]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[150]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[151]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[152]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[153]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[154]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[155]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[156]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[157]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[158]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[159]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[15]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[160]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[161]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[162]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[163]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[164]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[165]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[166]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[167]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[168]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[169]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[16]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[170]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[171]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[172]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[173]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[174]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[175]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[176]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[177]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[178]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[179]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[17]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[180]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[181]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[182]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[183]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[184]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[185]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[186]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[187]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[188]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[189]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[18]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[190]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[191]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[192]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[193]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[194]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[195]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[196]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[197]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[198]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[199]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[19]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[1]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[200]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[201]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[202]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[203]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[204]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[205]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[206]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[207]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[208]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[209]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[20]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[210]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[211]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[212]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[213]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[214]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[215]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[216]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[217]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[218]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[219]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[21]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[220]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[221]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[222]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[223]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[224]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[225]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[226]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[227]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[228]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[229]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[22]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[230]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[231]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[232]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[233]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[234]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[235]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[236]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[237]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[238]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[239]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[23]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[240]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[241]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[242]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[243]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[244]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[245]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[246]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[247]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[248]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[249]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[24]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[250]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[251]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[252]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[253]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[254]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[255]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[25]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[26]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[27]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[28]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[29]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[2]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[30]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[31]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[32]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[33]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[34]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[35]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[36]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[37]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[38]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[39]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[3]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[40]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[41]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[42]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[43]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[44]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[45]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[46]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[47]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[48]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[49]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[4]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[50]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[51]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[52]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[53]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[54]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[55]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[56]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[57]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[58]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[59]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[5]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[60]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[61]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[62]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[63]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[64]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[65]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[66]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[67]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[68]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[69]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[6]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[70]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[71]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[72]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[73]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[74]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[75]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[76]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[77]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[78]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[79]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[7]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[80]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[81]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[82]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[83]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[84]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[85]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[86]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[87]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[88]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[89]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[8]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[90]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[91]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[92]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[93]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[94]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[95]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[96]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[97]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[98]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[99]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[9]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_last}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_last}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_valid}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {map_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_ready}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {run_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_rast}] -min -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 20.0000 -clock [get_clocks {clk_rast}] -max -add_delay -reference_pin [get_pins {u_run_decoder.drop_count[14]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 20.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.last_drop_count[21]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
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
    -to [list [get_cells {g_bank[0].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[0].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[0].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[1].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[1].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[2].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[2].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[3].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[3].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[4].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[4].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[5].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[5].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[6].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[6].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_clr_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_dep_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_match_l_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_match_w_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.a_swp_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.beat_valid_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.l_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_clr_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_dep_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_high_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_low_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.r_swp_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_valid_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[0]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[10]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[11]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[12]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[13]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[14]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[15]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[16]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[17]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[18]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[19]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[1]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[20]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[21]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[22]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[23]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[24]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[25]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[26]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[27]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[28]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[29]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[2]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[30]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[31]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[3]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[4]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[5]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[6]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[7]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[8]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.raw_word[9]$_DFFE_PP_}]\
           [get_cells {g_bank[7].u_bank_lane.sat_flag$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_high.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_row_low.dep_value[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.u_sram.u_macro}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_addr_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[0]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[10]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[11]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[12]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[13]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[14]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[15]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[16]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[17]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[18]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[19]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[1]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[20]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[21]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[22]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[23]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[24]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[25]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[26]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[27]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[28]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[29]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[2]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[30]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[31]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[3]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[4]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[5]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[6]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[7]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[8]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_data_q[9]$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_dep_q$_DFF_P_}]\
           [get_cells {g_bank[7].u_bank_lane.w_write_q$_DFF_P_}]\
           [get_cells {u_bank_arbiter.dep_grant$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.drain[0]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.drain[1]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.drain[2]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.drain[3]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.owner_q[0]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.owner_q[1]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.phase[0]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.phase[1]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[0]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[10]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[11]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[12]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[13]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[14]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[15]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[16]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[17]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[18]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[19]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[1]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[20]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[21]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[22]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[23]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[24]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[25]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[26]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[27]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[28]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[29]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[2]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[30]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[31]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[3]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[4]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[5]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[6]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[7]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[8]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sat_count[9]$_DFFE_PP_}]\
           [get_cells {u_bank_arbiter.sweep_grant$_DFFE_PP_}]\
           [get_cells {u_count_crossing.held[0]$_DFF_P_}]\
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
           [get_cells {u_count_crossing.held[9]$_DFF_P_}]\
           [get_cells {u_count_crossing.req_toggle$_DFFE_PP_}]\
           [get_cells {u_count_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_ack_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.ack_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_valid$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_req_sync.q$_DFF_P_}]\
           [get_cells {u_hclk_clear_rast.stage[0]$_DFF_P_}]\
           [get_cells {u_hclk_clear_rast.stage[1]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_reset.stage[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.address[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[3]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[4]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[5]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[6]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[7]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.address[8]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.clear_done$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.clearing$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.credit[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.credit[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.credit[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.decay_shift[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.decay_shift[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.decay_shift[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.decay_shift[3]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.fill[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.fill[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.fill[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_active$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[10]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[11]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[12]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[13]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[14]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[15]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[3]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[4]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[5]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[6]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[7]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[8]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.frame_count[9]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[100]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[101]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[102]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[103]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[104]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[105]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[106]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[107]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[108]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[109]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[110]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[111]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[112]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[113]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[114]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[115]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[116]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[117]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[118]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[119]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[120]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[121]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[122]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[123]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[124]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[125]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[126]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[127]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[128]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[129]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[130]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[131]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[132]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[133]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[134]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[135]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[136]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[137]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[138]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[139]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[140]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[141]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[142]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[143]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[144]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[145]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[146]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[147]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[148]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[149]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[150]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[151]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[152]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[153]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[154]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[155]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[156]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[157]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[158]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[159]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[160]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[161]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[162]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[163]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[164]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[165]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[166]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[167]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[168]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[169]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[16]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[170]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[171]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[172]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[173]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[174]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[175]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[176]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[177]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[178]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[179]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[17]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[180]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[181]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[182]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[183]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[184]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[185]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[186]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[187]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[188]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[189]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[18]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[190]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[191]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[192]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[193]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[194]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[195]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[196]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[197]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[198]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[199]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[19]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[200]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[201]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[202]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[203]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[204]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[205]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[206]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[207]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[208]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[209]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[20]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[210]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[211]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[212]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[213]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[214]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[215]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[216]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[217]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[218]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[219]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[21]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[220]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[221]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[222]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[223]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[224]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[225]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[226]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[227]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[228]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[229]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[22]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[230]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[231]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[232]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[233]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[234]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[235]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[236]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[237]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[238]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[239]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[23]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[240]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[241]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[242]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[243]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[244]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[245]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[246]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[247]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[248]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[249]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[24]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[250]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[251]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[252]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[253]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[254]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[255]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[256]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[25]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[26]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[27]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[28]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[29]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[30]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[31]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[32]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[33]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[34]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[35]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[36]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[37]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[38]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[39]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[40]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[41]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[42]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[43]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[44]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[45]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[46]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[47]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[48]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[49]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[50]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[51]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[52]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[53]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[54]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[55]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[56]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[57]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[58]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[59]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[60]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[61]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[62]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[63]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[64]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[65]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[66]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[67]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[68]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[69]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[70]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[71]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[72]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[73]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[74]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[75]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[76]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[77]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[78]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[79]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[80]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[81]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[82]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[83]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[84]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[85]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[86]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[87]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[88]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[89]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[90]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[91]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[92]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[93]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[94]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[95]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[96]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[97]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[98]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[99]$_DFF_P_}]\
           [get_cells {u_readout_sweep.g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_readout_sweep.last_pipe[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.last_pipe[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.last_pipe[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.last_pipe[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[4]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[5]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[6]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[7]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_addr[8]$_DFF_P_}]\
           [get_cells {u_readout_sweep.op_valid$_DFF_P_}]\
           [get_cells {u_readout_sweep.read_pipe[0]$_DFF_P_}]\
           [get_cells {u_readout_sweep.read_pipe[1]$_DFF_P_}]\
           [get_cells {u_readout_sweep.read_pipe[2]$_DFF_P_}]\
           [get_cells {u_readout_sweep.read_pipe[3]$_DFF_P_}]\
           [get_cells {u_readout_sweep.read_select[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.read_select[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.read_select[2]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.read_select[3]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.read_select[4]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.read_select[5]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.sweep_request$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.write_ptr[0]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.write_ptr[1]$_DFFE_PP_}]\
           [get_cells {u_readout_sweep.write_ptr[2]$_DFFE_PP_}]\
           [get_cells {u_recip_unit.beat_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[100]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[101]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[102]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[103]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[104]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[105]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[106]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[107]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[108]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[109]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[110]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[111]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[112]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[113]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[114]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[115]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[116]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[117]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[118]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[119]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[120]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[121]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[122]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[123]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[124]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[125]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[126]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[127]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[128]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[129]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[130]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[131]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[132]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[133]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[134]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[135]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[136]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[137]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[138]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[139]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[140]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[141]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[142]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[143]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[144]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[145]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[146]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[147]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[148]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[149]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[150]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[151]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[152]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[153]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[154]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[155]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[156]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[157]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[158]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[159]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[160]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[161]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[162]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[163]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[164]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[165]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[166]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[167]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[168]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[169]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[170]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[171]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[172]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[173]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[174]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[175]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[176]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[177]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[178]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[179]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[180]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[181]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[182]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[183]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[184]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[185]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[186]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[187]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[188]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[189]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[190]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[191]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[192]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[193]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[194]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[195]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[196]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[197]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[198]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[199]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[200]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[201]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[202]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[203]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[204]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[205]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[206]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[207]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[208]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[209]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[210]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[211]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[212]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[213]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[214]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[215]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[216]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[217]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[218]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[219]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[220]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[221]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[222]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[223]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[224]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[225]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[226]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[227]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[228]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[229]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[22]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[230]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[231]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[232]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[233]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[234]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[235]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[236]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[237]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[238]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[239]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[23]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[240]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[241]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[242]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[243]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[244]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[245]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[246]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[247]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[248]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[249]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[24]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[250]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[251]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[252]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[253]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[254]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[255]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[256]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[257]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[258]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[259]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[25]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[260]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[261]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[262]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[263]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[26]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[27]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[28]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[29]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[30]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[31]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[32]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[33]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[34]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[35]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[36]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[37]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[38]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[39]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[40]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[41]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[42]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[43]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[44]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[45]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[46]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[47]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[48]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[49]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[50]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[51]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[52]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[53]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[54]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[55]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[56]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[57]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[58]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[59]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[60]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[61]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[62]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[63]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[64]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[65]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[66]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[67]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[68]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[69]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[70]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[71]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[72]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[73]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[74]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[75]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[76]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[77]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[78]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[79]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[80]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[81]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[82]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[83]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[84]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[85]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[86]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[87]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[88]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[89]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[90]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[91]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[92]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[93]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[94]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[95]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[96]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[97]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[98]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[99]$_DFF_P_}]\
           [get_cells {u_recip_unit.beat_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[22]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[23]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[24]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[25]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[26]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[27]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[28]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[29]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[30]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[31]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[32]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[33]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[34]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[35]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[36]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[37]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[38]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[39]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[40]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[41]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[42]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[43]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[44]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[45]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[46]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[47]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[48]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[49]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[50]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[51]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[52]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[53]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[54]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[55]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[56]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[57]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[58]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[59]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[60]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[61]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[62]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[63]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[64]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[65]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[66]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[67]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[68]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[69]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[70]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[71]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[72]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[73]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[74]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[75]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[76]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[77]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[78]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[79]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[80]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[81]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[82]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[83]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[84]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[85]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[86]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[87]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[88]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[89]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[90]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[91]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[92]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[93]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[94]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[95]$_DFF_P_}]\
           [get_cells {u_recip_unit.energy_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[22]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[23]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[24]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[25]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[26]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[27]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.exponent_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa1_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.mantissa2_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[22]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[23]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[24]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[25]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[26]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[27]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[28]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[29]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[30]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[31]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[32]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.out_weight[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_high3_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.product_low3_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.recip6_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_high5_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.refine_low5_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.residual4_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_high7_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_low7_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[11]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[12]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[13]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[14]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[15]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[16]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[17]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[18]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[19]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[20]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[21]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.scaled_middle7_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed2_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed3_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[10]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[7]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[8]$_DFF_P_}]\
           [get_cells {u_recip_unit.seed4_q[9]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[0]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[1]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[2]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[3]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[4]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[5]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[6]$_DFF_P_}]\
           [get_cells {u_recip_unit.valid_q[7]$_DFF_P_}]\
           [get_cells {u_run_decoder.busy$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[10]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[11]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[12]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[13]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[14]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[15]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[16]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[17]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[18]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[19]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[20]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[21]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[22]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[23]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[24]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[25]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[26]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[27]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[28]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[29]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[30]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[31]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[5]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[6]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[7]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[8]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.drop_count[9]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.next_group[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.next_group[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.next_group[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.next_group[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_column[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_column[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_column[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_column[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_column[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[10]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[11]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[5]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[6]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[7]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[8]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_end[9]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[10]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[11]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[12]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[13]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[14]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[15]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[5]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[6]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[7]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[8]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_energy[9]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_group[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_group[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_group[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_group[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[10]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[11]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[12]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[5]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[6]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[7]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[8]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_height[9]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[0]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[10]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[11]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[1]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[2]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[3]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[4]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[5]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[6]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[7]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[8]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_start[9]$_DFFE_PP_}]\
           [get_cells {u_run_decoder.out_valid$_DFF_P_}]\
           [get_cells {u_run_fifo.count[0]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.count[1]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.count[2]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.count[3]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.count[4]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[10].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[11].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[12].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[13].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[14].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[15].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[8].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[0]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[10]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[11]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[12]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[13]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[14]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[15]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[16]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[17]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[18]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[19]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[1]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[20]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[21]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[22]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[23]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[24]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[25]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[26]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[27]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[28]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[29]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[2]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[30]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[31]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[32]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[33]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[34]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[35]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[36]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[37]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[38]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[39]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[3]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[40]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[41]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[42]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[43]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[44]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[45]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[46]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[47]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[4]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[5]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[6]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[7]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[8]$_DFF_P_}]\
           [get_cells {u_run_fifo.g_entry[9].stored[9]$_DFF_P_}]\
           [get_cells {u_run_fifo.read_ptr[0]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.read_ptr[1]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.read_ptr[2]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.read_ptr[3]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.write_ptr[0]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.write_ptr[1]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.write_ptr[2]$_DFFE_PP_}]\
           [get_cells {u_run_fifo.write_ptr[3]$_DFFE_PP_}]]
set_false_path -hold\
    -from [get_ports {rst_rast_n}]\
    -to [list [get_cells {u_ahb_regs.addr_q[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[3]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[4]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[5]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[6]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[7]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[8]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.addr_q[9]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.decay[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.decay[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.decay[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.decay[3]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.dep_en$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.irq$_DFF_P_}]\
           [get_cells {u_ahb_regs.irq_enable[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.irq_enable[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.irq_enable[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.irq_status[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.irq_status[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.irq_status[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[10]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[11]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[12]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[13]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[14]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[15]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[16]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[17]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[18]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[19]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[20]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[21]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[22]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[23]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[24]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[25]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[26]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[27]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[28]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[29]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[30]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[31]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[3]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[4]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[5]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[6]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[7]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[8]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_drop_count[9]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[10]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[11]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[12]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[13]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[14]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[15]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[3]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[4]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[5]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[6]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[7]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[8]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_frame_count[9]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[10]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[11]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[12]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[13]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[14]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[15]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[16]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[17]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[18]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[19]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[20]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[21]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[22]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[23]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[24]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[25]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[26]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[27]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[28]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[29]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[30]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[31]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[3]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[4]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[5]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[6]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[7]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[8]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_sat_count[9]$_DFF_P_}]\
           [get_cells {u_ahb_regs.last_valid$_DFF_P_}]\
           [get_cells {u_ahb_regs.read_q$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.slice[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.slice[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.slice[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.write_q$_DFFE_PP_}]\
           [get_cells {u_count_crossing.ack_toggle$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_valid$_DFFE_PP_}]\
           [get_cells {u_count_crossing.dst_word[0]$_DFFE_PP_}]\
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
           [get_cells {u_count_crossing.dst_word[9]$_DFFE_PP_}]\
           [get_cells {u_count_crossing.u_req_sync.first$_DFF_P_}]\
           [get_cells {u_count_crossing.u_req_sync.q$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[0]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[1]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[2]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[3]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[4]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[5]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[6]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.held[7]$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.req_toggle$_DFFE_PP_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.first$_DFF_P_}]\
           [get_cells {u_ctrl_crossing.u_ack_sync.q$_DFF_P_}]\
           [get_cells {u_hclk_reset.stage$_DFF_P_}]\
           [get_cells {u_rast_clear_h.stage[0]$_DFF_P_}]\
           [get_cells {u_rast_clear_h.stage[1]$_DFF_P_}]]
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
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.7500 [current_design]
