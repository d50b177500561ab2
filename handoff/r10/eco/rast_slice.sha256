881e884fa1581eed9ae8f606d6793070afef1838303ca93a714117acb6f69f5e  rast_slice.gds
0c93a147a9aacda9b9e86fd4258547a568a03aa34e33317a72b74cec8711719b  rast_slice.lef
2bec6e94c2ae74c3e26e856a5724932d87264c30b5daad7bd2c70277a83f913b  rast_slice.v
d735725ca32cc67f0e853a086455fd6f2c182ef0a9bc8bdbc55a8edbac9d4317  rast_slice_ff_n40C_1v95.lib
633d569b25c6c233b2aeacff6bf7374a1ecc043d0d4b35b1425796747afaebfa  rast_slice_ff_n40C_1v95.spef
bd87088a6bc06a54e6bb427ef2687aaf412a52008d5182f653d7dc22f5b5e166  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
b858f72150f5488f67ce9df9030abee44192398dc856495aba3edab32419dfc3  rast_slice_reports.txt
15ca441ffb4b4d926840d7a6b1a90fabe6471d06395a917b5df572eb15ded78c  rast_slice_shift.sdc
4e240868cdcaf189e0b4a6bd44c83caf7e8c9b55e96fb8fbad137ea5bee988fa  rast_slice_ss_100C_1v60.lib
f6cace93a9669181903e50b2e09ddf5f1f4ea46c02b41338c835434a85b90602  rast_slice_ss_100C_1v60.spef
7a1b413e848f670731b36b59f9fa4c50b0b2c1ecd734cd06fe752533cb7f9782  rast_slice_tt_025C_1v80.lib
872e179084a29789d4113f4ab3e717f44718b133430a65987a4ed4ec3260ca56  rast_slice_tt_025C_1v80.spef
