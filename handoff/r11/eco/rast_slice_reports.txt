Reports of the final stages, collected by make handoff (flow/handoff.mk)
== eco_patch.rpt
new flops, their clock leaf and scan neighbour
  u_bank_arbiter.sharing$_DFFE_PP_         clknet_leaf_0_clk_rast_tap_front_q3_n_out    u_bank_arbiter.drain\[2\]$_DFFE_PP_
removed cells: 39
  _38561_ sky130_fd_sc_hd__o21ai_0
  rebuffer8521 sky130_fd_sc_hd__inv_1
  rebuffer8520 sky130_fd_sc_hd__inv_1
  _38562_ sky130_fd_sc_hd__o21ai_0
  rebuffer5931 sky130_fd_sc_hd__inv_2
  rebuffer5930 sky130_fd_sc_hd__inv_1
  _38554_ sky130_fd_sc_hd__o21ai_2
  _38568_ sky130_fd_sc_hd__nor2_1
  _38572_ sky130_fd_sc_hd__nor2b_1
  _38571_ sky130_fd_sc_hd__a21oi_1
  _38577_ sky130_fd_sc_hd__a32o_1
  _38576_ sky130_fd_sc_hd__nand2_1
  _38579_ sky130_fd_sc_hd__a32o_1
  _38578_ sky130_fd_sc_hd__xnor2_1
  _38583_ sky130_fd_sc_hd__a22o_1
  _38567_ sky130_fd_sc_hd__inv_1
  _38582_ sky130_fd_sc_hd__a21oi_1
  _38580_ sky130_fd_sc_hd__o21ai_0
  _38581_ sky130_fd_sc_hd__nor2_1
  _38584_ sky130_fd_sc_hd__a32o_1
  _38566_ sky130_fd_sc_hd__nand2_1
  _38565_ sky130_fd_sc_hd__a21oi_1
  _38557_ sky130_fd_sc_hd__o21ai_0
  _38556_ sky130_fd_sc_hd__a21oi_1
  _38677_ sky130_fd_sc_hd__o21ai_0
  _38676_ sky130_fd_sc_hd__nand2_1
  _38675_ sky130_fd_sc_hd__nor2_1
  _38570_ sky130_fd_sc_hd__o21ai_0
  _38563_ sky130_fd_sc_hd__nand2_1
  _38564_ sky130_fd_sc_hd__nand3_1
  hold18815 sky130_fd_sc_hd__dlygate4sd2_1
  _38689_ sky130_fd_sc_hd__nand3_1
  _38560_ sky130_fd_sc_hd__or3_2
  _38555_ sky130_fd_sc_hd__inv_1
  _38559_ sky130_fd_sc_hd__o21ai_0
  _38558_ sky130_fd_sc_hd__nor2_1
  hold18553 sky130_fd_sc_hd__clkbuf_1
  rebuffer6179 sky130_fd_sc_hd__buf_2
  _21769_ sky130_fd_sc_hd__o41ai_1
patch cells 72, patch flops 1, antenna diodes 0, removed cells 39, fill taken out 282
cells added outside fill: 83
  eco_cell_1 sky130_fd_sc_hd__mux2i_1
  eco_cell_101 sky130_fd_sc_hd__o22ai_1
  eco_cell_103 sky130_fd_sc_hd__nand2_1
  eco_cell_105 sky130_fd_sc_hd__a32o_1
  eco_cell_107 sky130_fd_sc_hd__a31oi_1
  eco_cell_109 sky130_fd_sc_hd__nor2_1
  eco_cell_11 sky130_fd_sc_hd__nand2_2
  eco_cell_111 sky130_fd_sc_hd__nand4_1
  eco_cell_113 sky130_fd_sc_hd__nand4_1
  eco_cell_115 sky130_fd_sc_hd__nand4_1
  eco_cell_117 sky130_fd_sc_hd__inv_1
  eco_cell_119 sky130_fd_sc_hd__o21ai_0
  eco_cell_121 sky130_fd_sc_hd__o32ai_1
  eco_cell_123 sky130_fd_sc_hd__inv_1
  eco_cell_125 sky130_fd_sc_hd__nand3_1
  eco_cell_127 sky130_fd_sc_hd__o21ai_0
  eco_cell_129 sky130_fd_sc_hd__nand2_1
  eco_cell_13 sky130_fd_sc_hd__inv_2
  eco_cell_131 sky130_fd_sc_hd__o21ai_1
  eco_cell_133 sky130_fd_sc_hd__nand2_1
  eco_cell_135 sky130_fd_sc_hd__a32o_1
  eco_cell_137 sky130_fd_sc_hd__nand4b_1
  eco_cell_139 sky130_fd_sc_hd__nand2b_1
  eco_cell_141 sky130_fd_sc_hd__nand3_1
  eco_cell_143 sky130_fd_sc_hd__inv_1
  eco_cell_15 sky130_fd_sc_hd__a21oi_1
  eco_cell_17 sky130_fd_sc_hd__nand3b_1
  eco_cell_19 sky130_fd_sc_hd__inv_1
  eco_cell_21 sky130_fd_sc_hd__nand2_1
  eco_cell_23 sky130_fd_sc_hd__nor2_1
  eco_cell_25 sky130_fd_sc_hd__nor4_1
  eco_cell_27 sky130_fd_sc_hd__nand2_1
  eco_cell_29 sky130_fd_sc_hd__o21ai_0
  eco_cell_3 sky130_fd_sc_hd__inv_1
  eco_cell_31 sky130_fd_sc_hd__a32oi_1
  eco_cell_33 sky130_fd_sc_hd__nor2_1
  eco_cell_35 sky130_fd_sc_hd__nor2_1
  eco_cell_37 sky130_fd_sc_hd__a21o_1
  eco_cell_39 sky130_fd_sc_hd__inv_2
  eco_cell_41 sky130_fd_sc_hd__nor3_1
  eco_cell_43 sky130_fd_sc_hd__o221ai_1
  eco_cell_45 sky130_fd_sc_hd__inv_2
  eco_cell_47 sky130_fd_sc_hd__nand2_1
  eco_cell_49 sky130_fd_sc_hd__nor2_1
  eco_cell_5 sky130_fd_sc_hd__o21ai_0
  eco_cell_51 sky130_fd_sc_hd__nand2b_1
  eco_cell_53 sky130_fd_sc_hd__nor3b_1
  eco_cell_55 sky130_fd_sc_hd__nor3_1
  eco_cell_57 sky130_fd_sc_hd__nand2b_1
  eco_cell_59 sky130_fd_sc_hd__or3_2
  eco_cell_61 sky130_fd_sc_hd__nand2_1
  eco_cell_63 sky130_fd_sc_hd__o31ai_1
  eco_cell_65 sky130_fd_sc_hd__o21ai_0
  eco_cell_67 sky130_fd_sc_hd__inv_1
  eco_cell_69 sky130_fd_sc_hd__or3_1
  eco_cell_7 sky130_fd_sc_hd__or3_1
  eco_cell_71 sky130_fd_sc_hd__o2bb2ai_1
  eco_cell_73 sky130_fd_sc_hd__o21ai_0
  eco_cell_75 sky130_fd_sc_hd__inv_1
  eco_cell_77 sky130_fd_sc_hd__nand2_1
  eco_cell_79 sky130_fd_sc_hd__a21o_1
  eco_cell_81 sky130_fd_sc_hd__a211oi_1
  eco_cell_83 sky130_fd_sc_hd__nand2_1
  eco_cell_85 sky130_fd_sc_hd__nor2_1
  eco_cell_87 sky130_fd_sc_hd__o22ai_1
  eco_cell_89 sky130_fd_sc_hd__o21ai_1
  eco_cell_9 sky130_fd_sc_hd__nor4_1
  eco_cell_91 sky130_fd_sc_hd__o21ai_1
  eco_cell_93 sky130_fd_sc_hd__inv_2
  eco_cell_95 sky130_fd_sc_hd__inv_2
  eco_cell_97 sky130_fd_sc_hd__nor3_1
  eco_cell_99 sky130_fd_sc_hd__a211oi_1
  load_slew19335 sky130_fd_sc_hd__buf_1
  load_slew19336 sky130_fd_sc_hd__buf_2
  load_slew19337 sky130_fd_sc_hd__buf_1
  load_slew19338 sky130_fd_sc_hd__buf_1
  load_slew19339 sky130_fd_sc_hd__buf_2
  load_slew19340 sky130_fd_sc_hd__buf_1
  load_slew19341 sky130_fd_sc_hd__buf_1
  load_slew19342 sky130_fd_sc_hd__buf_2
  load_slew19343 sky130_fd_sc_hd__buf_1
  load_slew19344 sky130_fd_sc_hd__buf_1
  u_bank_arbiter.sharing$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1
base cells moved 0, resized 0, of 133559 kept
nets rerouted 101
detailed route violations 0, after fill 0; antenna violations 0, after fill 0
eco        ss_100C_1v60   setup wns   0.230 tns     0.000  hold wns   0.196 tns     0.000
eco        ff_n40C_1v95   setup wns   2.214 tns     0.000  hold wns   0.031 tns     0.000
eco        shift_ss       setup wns  10.271 tns     0.000  hold wns   0.196 tns     0.000
eco        shift_ff       setup wns  11.490 tns     0.000  hold wns   0.031 tns     0.000
