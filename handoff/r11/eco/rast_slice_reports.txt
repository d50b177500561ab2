Reports of the final stages, collected by make handoff (flow/handoff.mk)
== eco_patch.rpt
new flops, their clock leaf and scan neighbour
  spare_front1_4_12                        clknet_leaf_4_clk_rast_tap_front_q1_n_out    u_recip_unit.beat_q\[149\]$_DFF_P_
cut cells: 39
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
spares taken: 113
  eco_cell_1       spare_front1_0_1           sky130_fd_sc_hd__inv_2            1015.0     330.5     9.8
  eco_cell_2       spare_front1_4_4           sky130_fd_sc_hd__nor2_1            991.5     363.1    11.4
  eco_cell_3       spare_front3_0_1           sky130_fd_sc_hd__inv_2             968.5     365.8    26.5
  eco_cell_4       spare_front1_3_5           sky130_fd_sc_hd__nor2_1           1020.5     330.5    14.2
  eco_cell_5       spare_front0_4_1           sky130_fd_sc_hd__nand2_1           952.9     346.8    26.4
  eco_cell_6       spare_front1_4_7           sky130_fd_sc_hd__a21oi_1          1005.6     335.9    15.4
  eco_cell_7       spare_front1_2_0           sky130_fd_sc_hd__inv_2            1017.8     330.5    18.8
  eco_cell_8       spare_front0_1_0           sky130_fd_sc_hd__inv_2             957.0     346.8    37.6
  eco_cell_9       spare_front1_0_3           sky130_fd_sc_hd__nand2_1          1016.4     330.5    13.1
  eco_cell_10      spare_front1_3_0           sky130_fd_sc_hd__inv_2            1031.5     333.2    15.4
  eco_cell_11      spare_tile_4_1_6           sky130_fd_sc_hd__nand3_1          1027.2     357.7    37.8
  eco_cell_12      spare_tile_4_1_0           sky130_fd_sc_hd__inv_2            1039.8     333.2    16.2
  eco_cell_13      spare_tile_4_1_7           sky130_fd_sc_hd__a21oi_1          1039.6     327.8    31.7
  eco_cell_14      spare_front1_1_5           sky130_fd_sc_hd__nor2_1           1015.0     335.9    27.2
  eco_cell_15      spare_front3_2_0           sky130_fd_sc_hd__inv_2            1004.0     376.7    27.1
  eco_cell_16      spare_front1_3_4           sky130_fd_sc_hd__nor2_1           1017.8     335.9     8.1
  eco_cell_17      spare_front1_1_6           sky130_fd_sc_hd__nand3_1          1015.2     306.0    41.9
  eco_cell_18      spare_front3_1_6           sky130_fd_sc_hd__nand3_1          1015.7     379.4    32.2
  eco_cell_19      spare_front3_3_0           sky130_fd_sc_hd__inv_2            1006.7     382.2    15.3
  eco_cell_20      spare_front1_4_5           sky130_fd_sc_hd__nor2_1            991.1     349.5    15.0
  eco_cell_21      spare_front1_2_6           sky130_fd_sc_hd__nand3_1          1015.2     333.2    20.6
  eco_cell_22      spare_front1_1_3           sky130_fd_sc_hd__nand2_1           992.5     295.1    28.1
  eco_cell_23      spare_front1_1_1           sky130_fd_sc_hd__inv_2            1017.3     311.4    24.6
  eco_cell_24      spare_front1_2_8           sky130_fd_sc_hd__o21ai_1           990.4     322.3    11.5
  eco_cell_25      spare_front1_3_3           sky130_fd_sc_hd__nand2_1           992.5     349.5    22.6
  eco_cell_26      spare_front2_4_2           sky130_fd_sc_hd__nand2_1           927.1     409.4    50.7
  eco_cell_27      spare_front2_1_7           sky130_fd_sc_hd__nor3_1            966.9     365.8    21.5
  eco_cell_28      spare_front1_0_2           sky130_fd_sc_hd__nand2_1          1015.0     327.8    26.5
  eco_cell_29      spare_front1_4_0           sky130_fd_sc_hd__inv_2             987.4     360.4    17.2
  eco_cell_30      spare_front3_0_3           sky130_fd_sc_hd__nand2_1           966.7     371.3    25.3
  eco_cell_31      spare_front1_2_7           sky130_fd_sc_hd__nor3_1            990.4     360.4     9.9
  eco_cell_32      spare_front1_4_3           sky130_fd_sc_hd__nor2_1            988.8     360.4    16.8
  eco_cell_33      spare_front1_0_0           sky130_fd_sc_hd__inv_2             965.3     314.2     2.2
  eco_cell_34      spare_front1_4_9           sky130_fd_sc_hd__o22ai_1           962.5     316.9    11.7
  eco_cell_35      spare_front0_3_7           sky130_fd_sc_hd__nor3_1            963.2     322.3    31.7
  eco_cell_36      spare_front2_1_4           sky130_fd_sc_hd__nor2_1            951.5     365.8    28.1
  eco_cell_37      spare_front0_3_0           sky130_fd_sc_hd__inv_2             958.4     349.5    12.3
  eco_cell_38      spare_front1_2_4           sky130_fd_sc_hd__nor2_1            989.7     349.5     6.3
  eco_cell_39      spare_front1_4_8           sky130_fd_sc_hd__o21ai_1           978.4     335.9    17.2
  eco_cell_40      spare_front1_0_6           sky130_fd_sc_hd__nand3_1           994.5     284.2    52.7
  eco_cell_41      spare_front1_2_9           sky130_fd_sc_hd__o21ai_1          1003.7     330.5    26.4
  eco_cell_42      spare_tile_4_1_4           sky130_fd_sc_hd__nor2_1           1035.7     357.7    43.2
  eco_cell_43      spare_front1_1_7           sky130_fd_sc_hd__nor3_1           1019.8     306.0    35.5
  eco_cell_44      spare_front0_4_3           sky130_fd_sc_hd__nor2_1            954.3     346.8    38.7
  eco_cell_45      spare_front3_1_5           sky130_fd_sc_hd__nor2_1           1016.8     376.7    34.7
  eco_cell_46      spare_front1_3_6           sky130_fd_sc_hd__nand3_1          1017.1     333.2    21.0
  eco_cell_47      spare_tile_4_1_5           sky130_fd_sc_hd__nor2_1           1041.7     335.9    25.6
  eco_cell_48      spare_tile_4_1_2           sky130_fd_sc_hd__nand2_1          1024.7     365.8    11.7
  eco_cell_49      spare_front3_2_1           sky130_fd_sc_hd__nand2_1          1004.0     382.2    13.3
  eco_cell_50      spare_front2_0_7           sky130_fd_sc_hd__nor3_1            962.3     390.3    12.3
  eco_cell_51      spare_front3_0_5           sky130_fd_sc_hd__nor2_1            992.9     363.1    12.5
  eco_cell_52      spare_front2_1_2           sky130_fd_sc_hd__nand2_1           965.3     374.0    22.0
  eco_cell_53      spare_front3_2_8           sky130_fd_sc_hd__o21ai_1           969.7     376.7    20.7
  eco_cell_54      spare_front3_2_2           sky130_fd_sc_hd__nand2_1          1002.1     384.9    17.3
  eco_cell_55      spare_front2_3_7           sky130_fd_sc_hd__nor3_1            956.3     395.8     9.9
  eco_cell_56      spare_front3_0_2           sky130_fd_sc_hd__nand2_1           969.9     365.8    12.0
  eco_cell_57      spare_front2_2_2           sky130_fd_sc_hd__nand2_1           913.3     363.1    13.6
  eco_cell_58      spare_front2_1_1           sky130_fd_sc_hd__inv_2             946.5     368.6    24.8
  eco_cell_59      spare_front2_1_3           sky130_fd_sc_hd__nand2_1           949.7     360.4    13.5
  eco_cell_60      spare_front3_0_6           sky130_fd_sc_hd__nand3_1          1018.0     398.5    42.1
  eco_cell_61      spare_front3_0_4           sky130_fd_sc_hd__nor2_1            968.1     371.3    15.9
  eco_cell_62      spare_front0_3_5           sky130_fd_sc_hd__nor2_1            951.0     341.4    19.4
  eco_cell_63      spare_front0_3_4           sky130_fd_sc_hd__nor2_1            949.7     341.4    13.5
  eco_cell_64      spare_front1_4_2           sky130_fd_sc_hd__nand2_1           976.8     335.9     8.1
  eco_cell_65      spare_front0_1_3           sky130_fd_sc_hd__nand2_1           961.2     311.4    15.2
  eco_cell_66      spare_front0_3_8           sky130_fd_sc_hd__o21ai_1           951.3     360.4    18.4
  eco_cell_67      spare_front1_4_6           sky130_fd_sc_hd__nand3_1           972.0     355.0     9.3
  eco_cell_68      spare_front3_0_10          sky130_fd_sc_hd__o22ai_1           964.4     390.3    33.7
  eco_cell_69      spare_front3_1_3           sky130_fd_sc_hd__nand2_1          1004.9     374.0    10.1
  eco_cell_70      spare_front3_2_5           sky130_fd_sc_hd__nor2_1           1005.3     382.2     4.1
  eco_cell_71      spare_front3_1_2           sky130_fd_sc_hd__nand2_1          1024.2     379.4    15.5
  eco_cell_72      spare_front2_1_6           sky130_fd_sc_hd__nand3_1           966.9     374.0    17.8
  eco_cell_73      spare_front1_4_1           sky130_fd_sc_hd__nand2_1           970.4     355.0    23.8
  eco_cell_74      spare_front1_2_2           sky130_fd_sc_hd__nand2_1           974.0     335.9    13.9
  eco_cell_75      spare_front3_2_7           sky130_fd_sc_hd__nor3_1            994.5     382.2    25.8
  eco_cell_76      spare_front1_3_2           sky130_fd_sc_hd__nand2_1          1016.4     335.9    22.2
  eco_cell_77      spare_front1_0_9           sky130_fd_sc_hd__o21ai_1          1005.1     327.8    25.8
  eco_cell_78      spare_front2_4_5           sky130_fd_sc_hd__nor2_1            941.9     398.5     9.2
  eco_cell_79      spare_front3_1_4           sky130_fd_sc_hd__nor2_1           1017.3     382.2    13.6
  eco_cell_80      spare_front3_0_8           sky130_fd_sc_hd__a21oi_1          1015.7     382.2    13.6
  eco_cell_81      spare_front0_1_6           sky130_fd_sc_hd__nand3_1           951.3     295.1    66.8
  eco_cell_82      spare_front0_0_10          sky130_fd_sc_hd__o22ai_1           926.2     314.2    42.3
  eco_cell_83      spare_front3_0_9           sky130_fd_sc_hd__o21ai_1           969.7     371.3    36.7
  eco_cell_84      spare_front1_2_3           sky130_fd_sc_hd__nand2_1           958.4     346.8     2.9
  eco_cell_85      spare_front1_0_4           sky130_fd_sc_hd__nor2_1            964.9     322.3     9.1
  eco_cell_86      spare_front1_0_8           sky130_fd_sc_hd__a21oi_1           964.6     316.9    24.3
  eco_cell_87      spare_front1_3_8           sky130_fd_sc_hd__o21ai_1          1019.8     327.8    45.4
  eco_cell_88      spare_front1_1_9           sky130_fd_sc_hd__o21ai_1          1017.1     306.0    30.6
  eco_cell_89      spare_tile_4_1_8           sky130_fd_sc_hd__o21ai_1          1025.3     371.3    18.3
  eco_cell_90      spare_front3_2_3           sky130_fd_sc_hd__nand2_1          1003.5     384.9     9.4
  eco_cell_91      spare_front3_1_9           sky130_fd_sc_hd__o21ai_1          1022.1     357.7    30.6
  eco_cell_92      spare_front3_3_4           sky130_fd_sc_hd__nor2_1           1006.2     374.0    18.3
  eco_cell_93      spare_front3_1_8           sky130_fd_sc_hd__a21oi_1          1025.3     384.9    30.1
  u_bank_arbiter.sharing$_DFFE_PP_ spare_front1_4_12          sky130_fd_sc_hd__sdfxtp_1          964.9     368.6    25.5
  slew_0           spare_front1_3_11          sky130_fd_sc_hd__buf_4            1019.4     333.2    19.6
  slew_1           spare_front0_3_11          sky130_fd_sc_hd__buf_4             961.4     393.0    25.0
  slew_2           spare_front3_0_12          sky130_fd_sc_hd__buf_4             964.2     393.0     3.0
  slew_3           spare_front1_4_11          sky130_fd_sc_hd__buf_4            1022.6     365.8    12.8
  slew_4           spare_front1_0_12          sky130_fd_sc_hd__buf_4            1015.7     300.6    51.1
  slew_5           spare_front3_2_11          sky130_fd_sc_hd__buf_4            1022.6     382.2     9.6
  slew_6           spare_tile_4_1_12          sky130_fd_sc_hd__buf_4            1033.2     374.0    52.5
  slew_7           spare_front3_3_11          sky130_fd_sc_hd__buf_4            1026.7     382.2    68.3
  slew_8           spare_front3_4_11          sky130_fd_sc_hd__buf_4             976.6     420.2    64.1
  slew_9           spare_front1_2_11          sky130_fd_sc_hd__buf_4            1015.7     297.8    36.7
  slew_10          spare_front1_0_11          sky130_fd_sc_hd__buf_2            1018.0     327.8    31.9
  slew_11          spare_front0_2_11          sky130_fd_sc_hd__buf_4             881.8     346.8    73.3
  slew_12          spare_front2_3_11          sky130_fd_sc_hd__buf_4             974.3     423.0    61.0
  slew_13          spare_front3_1_11          sky130_fd_sc_hd__buf_2            1017.5     374.0    38.3
  slew_14          spare_front1_1_11          sky130_fd_sc_hd__buf_2            1019.8     297.8    12.8
  slew_15          spare_front2_0_12          sky130_fd_sc_hd__buf_4             956.3     420.2    65.0
  slew_16          spare_front0_4_11          sky130_fd_sc_hd__buf_4             916.8     382.2    77.7
  slew_17          spare_front3_0_11          sky130_fd_sc_hd__buf_2             968.8     374.0    10.0
  slew_18          spare_front1_4_10          sky130_fd_sc_hd__buf_2             992.2     360.4    24.1
  taken sky130_fd_sc_hd__inv_2           13
  taken sky130_fd_sc_hd__nor2_1          21
  taken sky130_fd_sc_hd__nand2_1         23
  taken sky130_fd_sc_hd__a21oi_1         5
  taken sky130_fd_sc_hd__nand3_1         10
  taken sky130_fd_sc_hd__o21ai_1         11
  taken sky130_fd_sc_hd__nor3_1          7
  taken sky130_fd_sc_hd__o22ai_1         3
  taken sky130_fd_sc_hd__sdfxtp_1        1
  taken sky130_fd_sc_hd__buf_4           14
  taken sky130_fd_sc_hd__buf_2           5
free spares within 150 um of the hand-over registers of u_bank_arbiter (963.7, 348.4):
  near  sky130_fd_sc_hd__inv_2           19
  near  sky130_fd_sc_hd__nand2_1         29
  near  sky130_fd_sc_hd__nor2_1          27
  near  sky130_fd_sc_hd__nand3_1         12
  near  sky130_fd_sc_hd__nor3_1          9
  near  sky130_fd_sc_hd__a21oi_1         9
  near  sky130_fd_sc_hd__o21ai_1         15
  near  sky130_fd_sc_hd__o22ai_1         5
  near  sky130_fd_sc_hd__buf_2           7
  near  sky130_fd_sc_hd__buf_4           4
  near  sky130_fd_sc_hd__xor2_1          8
  near  sky130_fd_sc_hd__dlygate4sd1_1   4
  near  sky130_fd_sc_hd__xnor2_1         4
  near  sky130_fd_sc_hd__dlygate4sd3_1   6
  near  sky130_fd_sc_hd__a22oi_1         4
  near  sky130_fd_sc_hd__mux2i_1         6
  near  sky130_fd_sc_hd__sdfxtp_1        8
longest rerouted new net eco_net_120, 223.8 um
longest rerouted base net net7370, 641.2 um
slew fixes: 19
  _19520_                                   0.708 ns   4 loads  spare_front1_3_11 sky130_fd_sc_hd__buf_4
  eco_net_106                               0.920 ns   1 loads  spare_front0_3_11 sky130_fd_sc_hd__buf_4
  eco_net_80                                0.780 ns   1 loads  spare_front3_0_12 sky130_fd_sc_hd__buf_4
  eco_net_m11                               1.085 ns   4 loads  spare_front1_4_11 sky130_fd_sc_hd__buf_4
  eco_net_m13                               0.701 ns   2 loads  spare_front1_0_12 sky130_fd_sc_hd__buf_4
  eco_net_m18                               0.814 ns   2 loads  spare_front3_2_11 sky130_fd_sc_hd__buf_4
  eco_net_m2                                0.899 ns   3 loads  spare_tile_4_1_12 sky130_fd_sc_hd__buf_4
  eco_net_m20                               0.796 ns   3 loads  spare_front3_3_11 sky130_fd_sc_hd__buf_4
  eco_net_m27                               1.016 ns   3 loads  spare_front3_4_11 sky130_fd_sc_hd__buf_4
  eco_net_m45                               0.718 ns   3 loads  spare_front1_2_11 sky130_fd_sc_hd__buf_4
  eco_net_m46                               0.752 ns   2 loads  spare_front1_0_11 sky130_fd_sc_hd__buf_2
  eco_net_m61                               0.791 ns   3 loads  spare_front0_2_11 sky130_fd_sc_hd__buf_4
  eco_net_m72                               1.057 ns   2 loads  spare_front2_3_11 sky130_fd_sc_hd__buf_4
  eco_net_m16                               0.702 ns   3 loads  spare_front3_1_11 sky130_fd_sc_hd__buf_2
  eco_net_m17                               0.709 ns   2 loads  spare_front1_1_11 sky130_fd_sc_hd__buf_2
  eco_net_m27                               0.809 ns   1 loads  spare_front2_0_12 sky130_fd_sc_hd__buf_4
  eco_net_m72                               0.752 ns   1 loads  spare_front0_4_11 sky130_fd_sc_hd__buf_4
  eco_net_m27                               0.864 ns   1 loads  spare_front3_0_11 sky130_fd_sc_hd__buf_2
  eco_net_m72                               1.088 ns   1 loads  spare_front1_4_10 sky130_fd_sc_hd__buf_2
cells added 0, removed 0, moved 0, resized 0, of 134115 kept
nets rerouted 165
detailed route violations 0, at the final check 0; antenna violations 0, at the final check 0
eco        ss_100C_1v60   setup wns   0.230 tns     0.000  hold wns   0.196 tns     0.000
eco        ff_n40C_1v95   setup wns   2.214 tns     0.000  hold wns   0.031 tns     0.000
eco        shift_ss       setup wns  10.271 tns     0.000  hold wns   0.196 tns     0.000
eco        shift_ff       setup wns  11.490 tns     0.000  hold wns   0.031 tns     0.000
== eco_layers.rpt
layers of build/eco_flow/6_final.def against build/eco_flow/base.def
components: the same cells in the same places
special nets: unchanged
layer   removed    added   nets
mcon        443      517    206
met1        886      997    205
met2        430      770    201
met3        105      307    130
met4         24       82     55
via         424      651    200
via2        117      322    130
via3         39      134     55
changed layers: mcon met1 met2 met3 met4 via via2 via3
