7f256020f09bbf801306f2488b92ce3377af5bdb7de865721794daa7008576b0  rast_slice.gds
53ee9fc6c5ef398b68d2c0c8c5d7cb36a4c5b39a3b40fb3743a120262d61b508  rast_slice.lef
5e0cdcc99363080c8f9ffa4ada1c37304d0497f767e65f41530b1ebbc700ae79  rast_slice.v
103b59c9816005a8df5bdeb601f9ae484ae6f3396e9583b1f8b2b839fde9319e  rast_slice_ff_n40C_1v95.lib
ee298a7c57d82229540d57501ecb7a9c6b9897e25d6bba9f66cf8ec1603b88e6  rast_slice_ff_n40C_1v95.spef
3472fa841ce6095b05b786a4d11eba100767d6f6dad15dd3528c44e4534302c5  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
0a025e917162eeeb5eda4dd2df2664dad4c8e775294ed46d66425dcee4152e00  rast_slice_reports.txt
4912939311ba6c830dd949a572d0d7ffb629a92364a65a403e5b1cdb5d57b631  rast_slice_shift.sdc
58e70d0b386833ca4cc7d239fe902e839acf388962443bb7eeeb09f577dae80f  rast_slice_ss_100C_1v60.lib
41e52e984b17393c1c50344975fcb97c5738a1e62fac89e9eb1411942bbf301c  rast_slice_ss_100C_1v60.spef
6e9502b88e8444ae3cb327bee989a1e48d4d03570d5bbe19c95401d36d955bec  rast_slice_tt_025C_1v80.lib
0d416795d1e4fcbdee5239fe420445eebef761d6b85f3745cc8f05be4aab9420  rast_slice_tt_025C_1v80.spef
