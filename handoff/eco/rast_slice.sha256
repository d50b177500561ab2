4808a3ef3fba64cdb61843401ac7cd73a45a485a9272b2d82f46ecd6e978ff0f  rast_slice.gds
53ee9fc6c5ef398b68d2c0c8c5d7cb36a4c5b39a3b40fb3743a120262d61b508  rast_slice.lef
3e1951a7031910392f6967a8546e2a373ac481dd61c8064947d437ff9062253a  rast_slice.v
a28447cad2e47271cdf4e3d776c24a661db03d5d267794718520f10662a48d20  rast_slice_ff_n40C_1v95.lib
4e8270ade3b6ec635c0ced975cd2768efbb500cecd78bc46c761ed0b64b9e79a  rast_slice_ff_n40C_1v95.spef
6bec3fae071543901c5652ccbbcbab144ce0ab2d8a04095e6ea11c9808f7edf6  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
d04e40aa680e83c50f65ebb56ff2898f58f4ac436dbef9b5774182ed92e9da00  rast_slice_reports.txt
e354ca74c0c792b0c1ddd029893012a005acc43eb4a4069199073a125ea5b911  rast_slice_shift.sdc
3228618624851b95936969dd8845f085c06f6f2350dbaa6063a535a1c28fa818  rast_slice_ss_100C_1v60.lib
7e0f5b7622eca4fddd5c669f4ea9366a7cd65fb8644b29ffb26c364d9359a7be  rast_slice_ss_100C_1v60.spef
16cb9a27173d2e4845ee1a8d5295f211a4221bb0f5fdc96fd4c10ef7fb8586aa  rast_slice_tt_025C_1v80.lib
5ee9cbfeb291571611bae7f258747ac71ff5a880a513be1d2affa4ea6f39adb2  rast_slice_tt_025C_1v80.spef
