4fedc0835c085c5442b5f59d1455e2cb53ccb7d5e254434b19c5bc900149d066  rast_slice.gds
db4f31aedefa3093ba7e5084bd4dba9931c0be1091bf1204739452fc8e160688  rast_slice.lef
fa8781295daadca16c9d65fda4d98afa6ee511699852c7de889a0128c10a04b4  rast_slice.v
2a4f176bad4cd51c3d7ea7878f3fa97aad2826cd374c55ca4aab4f13a06b373e  rast_slice_ff_n40C_1v95.lib
a68f66249a34d3b52e88fd0e033ec922f45fb74f7a6182becc9ee6322827ab3f  rast_slice_ff_n40C_1v95.spef
ac0fe27a176349a7498c416bc6d796715e4920261f3d9a022ac92ef1cce3b515  rast_slice_func.sdc
b9cd5b8b7d669e9d3c6b8169df0608def229bfcaad4e584c2627b39577fcbcb5  rast_slice_pins.csv
5b0585be8ac3174c42a049befe87c0dcfc095c188fcf5e32077426e993406f1a  rast_slice_reports.txt
9c57fcc956b5a8162b6e869df567bec5548a4349099910d882a2848cd96eb7d1  rast_slice_shift.sdc
0389bd6e97b9afb4133e62d189b0a8c19e398166674edabd7821ceb56f10782d  rast_slice_ss_100C_1v60.lib
b9ef7578e5bfffc3bedc9070f18b4aaf4146fa74b81b56aea1059ec5aa44e91f  rast_slice_ss_100C_1v60.spef
4b2cb888bc8e486c8f85fca611bba8775ba6b21372777f2764b66c86938482a2  rast_slice_tt_025C_1v80.lib
e7e71542c6252256ce6464013dfbb7f3ab8d6113028e6f6174e1d3964c365be4  rast_slice_tt_025C_1v80.spef
