881e884fa1581eed9ae8f606d6793070afef1838303ca93a714117acb6f69f5e  rast_slice.gds
0977b118cabf583769913a84dcba6f75adac9bdcc415b1ebdac920f345e92889  rast_slice.lef
b3da2afc5bbcee78047e9fc75801eb9b297688f2c94629e47914ac0c0a91e42f  rast_slice.v
6c793eb0c00006e3bd921eafb8417a2366b088831093f4f8410cd9691e883251  rast_slice_ff_n40C_1v95.lib
633d569b25c6c233b2aeacff6bf7374a1ecc043d0d4b35b1425796747afaebfa  rast_slice_ff_n40C_1v95.spef
89f675672e7fc9a5264fd225313d57d3efff528dff1dd8e37d8799e2f7aa1485  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
ae51e49f97bc35ed9dc0484d83e800089d2d344ec7608d72b3e0317bbdf5b6e8  rast_slice_reports.txt
0eb5713aa51551f2fc0ff7a31bfbde64ce536fc1cd62d1fad9833216610b3a70  rast_slice_shift.sdc
cb418ce10af4136d44ee0cd45163b75487e6c2d77da2ccb0217675ab643ff9b6  rast_slice_ss_100C_1v60.lib
f6cace93a9669181903e50b2e09ddf5f1f4ea46c02b41338c835434a85b90602  rast_slice_ss_100C_1v60.spef
840bf92725af6dc1325d6a9e2e7894730f5f9304bb0a70fd79e7cfd051107a23  rast_slice_tt_025C_1v80.lib
872e179084a29789d4113f4ab3e717f44718b133430a65987a4ed4ec3260ca56  rast_slice_tt_025C_1v80.spef
