c79461178c6256fdb00c444e9e1baa1b3b54f8e2e72b4b906eaad2f67560f47f  rast_slice.gds
db4f31aedefa3093ba7e5084bd4dba9931c0be1091bf1204739452fc8e160688  rast_slice.lef
4bf273f1678cad20edbca436132aa34220a8ccb93d1cff1530f537cb0731ecff  rast_slice.v
c413afcde02ba0c3cabc782d0b39d3979a0cff66e488ad4f4b9dcaae2c035415  rast_slice_ff_n40C_1v95.lib
fae70b7fdb38b4b03a95825553e92b1b017b5de4ba2c29387fd237128fd82dc4  rast_slice_ff_n40C_1v95.spef
1810283483805809bc52aaa397e7b0452248d0824389a852c06240c56bff3ef7  rast_slice_func.sdc
b9cd5b8b7d669e9d3c6b8169df0608def229bfcaad4e584c2627b39577fcbcb5  rast_slice_pins.csv
07fe2bab385267344c7d8cce790f59df52b077ffda2fba6b8eef24975d689122  rast_slice_reports.txt
214eaf55c9928ca517fd66767279ef1e11ea35f2fc56ce0007a5878ed590dea4  rast_slice_shift.sdc
10187c81b3a09cfab3771bb2e8348ce8a6570ff4ce046bb859b0d30f6fa7f5fc  rast_slice_ss_100C_1v60.lib
1b4d69e20de13b753f401c5fc2b5925c3ee7eef9ef23727cc63e9a327d524a6a  rast_slice_ss_100C_1v60.spef
77eb527b3b512775da0ffd0aaf1cf54a69d543857e2b7b2257dabd54cb758bb4  rast_slice_tt_025C_1v80.lib
176dee8fe9d6fdd28bdfe84274302b0c97259ac3365b1e4eef0cc0ac301f9ea2  rast_slice_tt_025C_1v80.spef
