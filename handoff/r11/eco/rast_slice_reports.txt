Reports of the final stages, collected by make handoff (flow/handoff.mk)
== eco_patch.rpt
new flops, their clock leaf and scan neighbour
  spare_front3_0_15                        clknet_leaf_3_clk_rast_tap_front_q2_n_out    u_recip_unit.valid_q\[0\]$_DFF_P_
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
spares taken: 94
  eco_cell_1       spare_front1_1_0           sky130_fd_sc_hd__inv_2            1001.2     330.5     1.9
  eco_cell_2       spare_front0_3_6           sky130_fd_sc_hd__nor2_1            966.7     344.1    17.9
  eco_cell_3       spare_front1_2_0           sky130_fd_sc_hd__inv_2             978.6     346.8     7.3
  eco_cell_4       spare_front1_3_4           sky130_fd_sc_hd__nor2_1           1008.1     341.4    11.1
  eco_cell_5       spare_front1_1_2           sky130_fd_sc_hd__nand2_1          1005.3     335.9    20.2
  eco_cell_6       spare_front1_1_10          sky130_fd_sc_hd__a21oi_1          1005.1     327.8    10.5
  eco_cell_7       spare_front0_1_0           sky130_fd_sc_hd__inv_2             962.5     333.2    19.3
  eco_cell_8       spare_front1_2_1           sky130_fd_sc_hd__inv_2             977.3     346.8     1.7
  eco_cell_9       spare_front1_0_4           sky130_fd_sc_hd__nand2_1           969.5     327.8    20.7
  eco_cell_10      spare_front1_3_0           sky130_fd_sc_hd__inv_2            1005.3     346.8    18.3
  eco_cell_11      spare_front1_2_7           sky130_fd_sc_hd__nand3_1           982.6     344.1     1.5
  eco_cell_12      spare_front1_1_1           sky130_fd_sc_hd__inv_2            1004.0     322.3    20.0
  eco_cell_13      spare_front1_3_9           sky130_fd_sc_hd__a21oi_1           994.5     349.5    19.7
  eco_cell_14      spare_front2_1_7           sky130_fd_sc_hd__nor2_1            961.6     360.4    23.8
  eco_cell_15      spare_front3_0_0           sky130_fd_sc_hd__inv_2             980.5     374.0    14.1
  eco_cell_16      spare_front1_0_5           sky130_fd_sc_hd__nor2_1            969.9     333.2    15.4
  eco_cell_17      spare_front1_3_7           sky130_fd_sc_hd__nand3_1          1006.0     341.4    11.7
  eco_cell_18      spare_front1_2_8           sky130_fd_sc_hd__nand3_1           980.7     344.1    20.3
  eco_cell_19      spare_front3_1_0           sky130_fd_sc_hd__inv_2            1000.7     374.0    25.7
  eco_cell_20      spare_front1_3_6           sky130_fd_sc_hd__nor2_1           1003.5     344.1     7.2
  eco_cell_21      spare_front1_1_8           sky130_fd_sc_hd__nand3_1           992.2     338.6     9.9
  eco_cell_22      spare_front1_1_3           sky130_fd_sc_hd__nand2_1          1000.7     316.9    33.2
  eco_cell_23      spare_tile_4_1_1           sky130_fd_sc_hd__inv_2            1020.0     338.6    28.0
  eco_cell_24      spare_front1_1_11          sky130_fd_sc_hd__o21ai_1          1003.7     325.0    13.1
  eco_cell_25      spare_front1_2_2           sky130_fd_sc_hd__nand2_1           989.7     349.5    19.3
  eco_cell_26      spare_tile_3_1_3           sky130_fd_sc_hd__nand2_1           869.2     360.4    60.2
  eco_cell_27      spare_front0_3_8           sky130_fd_sc_hd__nor3_1            956.3     346.8     8.6
  eco_cell_28      spare_front1_1_4           sky130_fd_sc_hd__nand2_1          1005.3     319.6     5.4
  eco_cell_29      spare_tile_4_1_0           sky130_fd_sc_hd__inv_2            1026.5     346.8    29.6
  eco_cell_30      spare_front1_3_3           sky130_fd_sc_hd__nand2_1          1006.2     344.1    18.2
  eco_cell_31      spare_front1_1_9           sky130_fd_sc_hd__nor3_1           1005.6     325.0    13.8
  eco_cell_32      spare_front0_1_5           sky130_fd_sc_hd__nor2_1            966.7     327.8    22.9
  eco_cell_33      spare_front1_0_1           sky130_fd_sc_hd__inv_2             974.0     327.8    19.0
  eco_cell_34      spare_front1_1_12          sky130_fd_sc_hd__o22ai_1           990.6     322.3    10.3
  eco_cell_35      spare_front1_3_8           sky130_fd_sc_hd__nor3_1           1004.2     341.4     6.9
  eco_cell_36      spare_front1_2_5           sky130_fd_sc_hd__nor2_1            975.9     352.2     3.4
  eco_cell_37      spare_front3_0_1           sky130_fd_sc_hd__inv_2             978.6     363.1    15.4
  eco_cell_38      spare_front1_3_5           sky130_fd_sc_hd__nor2_1           1004.9     344.1    21.5
  eco_cell_39      spare_front3_0_11          sky130_fd_sc_hd__o21ai_1           991.8     363.1    23.0
  eco_cell_40      spare_front1_0_8           sky130_fd_sc_hd__nand3_1           980.7     335.9    15.4
  eco_cell_41      spare_front1_3_10          sky130_fd_sc_hd__o21ai_1           992.2     349.5    11.5
  eco_cell_42      spare_front0_1_7           sky130_fd_sc_hd__nor2_1            966.7     333.2    20.2
  eco_cell_43      spare_front1_0_9           sky130_fd_sc_hd__nor3_1            977.0     330.5    23.4
  eco_cell_44      spare_front1_2_6           sky130_fd_sc_hd__nor2_1            981.9     355.0     9.4
  eco_cell_45      spare_front1_0_6           sky130_fd_sc_hd__nor2_1            991.5     316.9    22.8
  eco_cell_46      spare_tile_4_1_6           sky130_fd_sc_hd__nand3_1          1031.8     344.1    29.3
  eco_cell_47      spare_front1_1_6           sky130_fd_sc_hd__nor2_1            995.7     314.2    21.0
  eco_cell_48      spare_front1_2_3           sky130_fd_sc_hd__nand2_1           990.1     352.2     5.6
  eco_cell_49      spare_front3_1_4           sky130_fd_sc_hd__nand2_1          1005.3     371.3    20.6
  eco_cell_50      spare_front2_3_8           sky130_fd_sc_hd__nor3_1            962.3     382.2     5.9
  eco_cell_51      spare_front1_1_7           sky130_fd_sc_hd__nor2_1            992.9     314.2    17.6
  eco_cell_52      spare_tile_4_1_3           sky130_fd_sc_hd__nand2_1          1016.4     344.1    26.4
  eco_cell_53      spare_front0_3_11          sky130_fd_sc_hd__o21ai_1           964.6     338.6    21.4
  eco_cell_54      spare_front2_1_3           sky130_fd_sc_hd__nand2_1           958.9     360.4    12.9
  eco_cell_55      spare_front2_2_9           sky130_fd_sc_hd__nor3_1            948.5     390.3    10.9
  eco_cell_56      spare_front3_0_4           sky130_fd_sc_hd__nand2_1           980.5     357.7    12.4
  eco_cell_57      spare_front0_2_3           sky130_fd_sc_hd__nand2_1           935.4     346.8     9.6
  eco_cell_58      spare_front1_0_0           sky130_fd_sc_hd__inv_2             979.6     338.6    16.1
  eco_cell_59      spare_front3_0_3           sky130_fd_sc_hd__nand2_1           989.2     360.4    14.3
  eco_cell_60      spare_front3_1_8           sky130_fd_sc_hd__nand3_1           998.7     368.6    17.2
  eco_cell_61      spare_front3_0_6           sky130_fd_sc_hd__nor2_1            977.3     363.1     9.6
  eco_cell_62      spare_front3_1_7           sky130_fd_sc_hd__nor2_1           1001.2     357.7    16.7
  eco_cell_63      spare_front3_1_6           sky130_fd_sc_hd__nor2_1           1008.1     368.6    25.0
  eco_cell_64      spare_front1_0_2           sky130_fd_sc_hd__nand2_1           990.6     338.6    12.7
  eco_cell_65      spare_front3_0_2           sky130_fd_sc_hd__nand2_1           987.9     360.4     3.7
  eco_cell_66      spare_front3_1_11          sky130_fd_sc_hd__o21ai_1          1002.3     374.0    27.2
  eco_cell_67      spare_front3_0_8           sky130_fd_sc_hd__nand3_1           983.9     368.6    23.8
  eco_cell_68      spare_front1_2_12          sky130_fd_sc_hd__o22ai_1           981.4     341.4    22.4
  eco_cell_69      spare_front3_1_2           sky130_fd_sc_hd__nand2_1          1006.7     371.3    22.2
  eco_cell_70      spare_front3_1_5           sky130_fd_sc_hd__nor2_1           1004.0     371.3    17.5
  eco_cell_71      spare_front1_3_2           sky130_fd_sc_hd__nand2_1          1004.0     346.8     7.0
  eco_cell_72      spare_front0_3_7           sky130_fd_sc_hd__nand3_1           954.5     346.8    23.8
  eco_cell_73      spare_front0_3_3           sky130_fd_sc_hd__nand2_1           959.8     349.5    11.7
  eco_cell_74      spare_front1_0_3           sky130_fd_sc_hd__nand2_1           968.1     327.8     0.9
  eco_cell_75      spare_front1_2_9           sky130_fd_sc_hd__nor3_1            976.6     341.4    18.8
  eco_cell_76      spare_front1_3_1           sky130_fd_sc_hd__nand2_1          1007.6     344.1    14.6
  eco_cell_77      spare_front1_3_11          sky130_fd_sc_hd__o21ai_1          1011.5     344.1    23.5
  eco_cell_78      spare_front2_2_5           sky130_fd_sc_hd__nor2_1            937.2     390.3     3.4
  eco_cell_79      spare_tile_4_1_4           sky130_fd_sc_hd__nor2_1           1018.7     352.2    12.3
  eco_cell_80      spare_tile_4_1_7           sky130_fd_sc_hd__a21oi_1          1022.6     344.1    16.8
  eco_cell_81      spare_front3_2_7           sky130_fd_sc_hd__nand3_1           978.4     379.4    28.4
  eco_cell_82      spare_front3_1_12          sky130_fd_sc_hd__o22ai_1           995.7     363.1    21.2
  eco_cell_83      spare_front0_3_10          sky130_fd_sc_hd__o21ai_1           950.8     346.8    33.5
  eco_cell_84      spare_front1_2_4           sky130_fd_sc_hd__nand2_1           977.3     352.2     5.1
  eco_cell_85      spare_front1_0_7           sky130_fd_sc_hd__nor2_1            970.8     327.8    17.3
  eco_cell_86      spare_front1_0_10          sky130_fd_sc_hd__a21oi_1           974.3     335.9     4.6
  eco_cell_87      spare_front1_0_11          sky130_fd_sc_hd__o21ai_1           976.1     335.9    25.2
  eco_cell_88      spare_front1_2_10          sky130_fd_sc_hd__o21ai_1           983.0     346.8    21.7
  eco_cell_89      spare_front1_2_11          sky130_fd_sc_hd__o21ai_1           978.9     344.1    27.8
  eco_cell_90      spare_front0_3_1           sky130_fd_sc_hd__nand2_1           958.4     349.5    31.6
  eco_cell_91      spare_tile_4_1_8           sky130_fd_sc_hd__o21ai_1          1023.0     338.6    25.1
  eco_cell_92      spare_front3_0_5           sky130_fd_sc_hd__nor2_1            980.5     355.0     9.0
  eco_cell_93      spare_front3_0_10          sky130_fd_sc_hd__a21oi_1           986.2     360.4    10.8
  u_bank_arbiter.sharing$_DFFE_PP_ spare_front3_0_15          sky130_fd_sc_hd__sdfxtp_1          975.0     355.0     7.5
  taken sky130_fd_sc_hd__inv_2           13
  taken sky130_fd_sc_hd__nor2_1          21
  taken sky130_fd_sc_hd__nand2_1         23
  taken sky130_fd_sc_hd__a21oi_1         5
  taken sky130_fd_sc_hd__nand3_1         10
  taken sky130_fd_sc_hd__o21ai_1         11
  taken sky130_fd_sc_hd__nor3_1          7
  taken sky130_fd_sc_hd__o22ai_1         3
  taken sky130_fd_sc_hd__sdfxtp_1        1
free spares within 150 um of the hand-over registers of u_bank_arbiter (963.7, 348.4):
  near  sky130_fd_sc_hd__inv_2           19
  near  sky130_fd_sc_hd__nand2_1         29
  near  sky130_fd_sc_hd__nor2_1          27
  near  sky130_fd_sc_hd__nand3_1         12
  near  sky130_fd_sc_hd__nor3_1          9
  near  sky130_fd_sc_hd__a21oi_1         9
  near  sky130_fd_sc_hd__o21ai_1         15
  near  sky130_fd_sc_hd__a22oi_1         4
  near  sky130_fd_sc_hd__xnor2_1         4
  near  sky130_fd_sc_hd__buf_4           10
  near  sky130_fd_sc_hd__sdfxtp_1        9
  near  sky130_fd_sc_hd__o22ai_1         5
  near  sky130_fd_sc_hd__mux2i_1         6
  near  sky130_fd_sc_hd__buf_2           8
  near  sky130_fd_sc_hd__dlygate4sd1_1   4
  near  sky130_fd_sc_hd__xor2_1          8
  near  sky130_fd_sc_hd__dlygate4sd3_1   6
longest rerouted net eco_net_120, 262.2 um
cells added 0, removed 0, moved 0, resized 0, of 134069 kept
nets rerouted 133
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
mcon        386      441    172
met1        742      891    167
met2        248      571    164
met3         28      195     89
met4         11       41     32
via         280      588    163
via2         36      212     89
via3         14       80     32
changed layers: mcon met1 met2 met3 met4 via via2 via3
