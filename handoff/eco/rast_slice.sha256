4880f53d047fd9ce813d6aa58b04e71e0e4d4cf17b446a8428f71ca4d72af2c7  rast_slice.gds
0933fe25fc88cc1caf710e21b9c90a483139f32c6bcf49fc9b8c171da1405559  rast_slice.lef
6d8b60481f1b761b9dd237ba4d051381953f1c4a56496ea254916d1d91af95e4  rast_slice.v
056f00478023a5e6b0408ee45f1863452e8edfb47669594d6a5e305f84941727  rast_slice_ff_n40C_1v95.lib
fc0dc5cd1727e61c79c3635c9961eba2d79cac20cd8231017eace1eca49a1806  rast_slice_ff_n40C_1v95.spef
994bc1b21fe7af0c99d58e80aa884fd4dbe162fc953d5ad45ce1874c34d517ac  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
b760bfdea92a67e41b388f2a35eabc3dc0b8d218380d2fceb15e4d3aa20abe9a  rast_slice_reports.txt
b313cdabc6ba75f85e279a4d7231d9afdbae39ccaaecf484a7d31989816e8c25  rast_slice_shift.sdc
84f88247d9d3459f1776bb8a9b311a8e63a2a0bfb4bb9d0fd33c5b599f53e9b1  rast_slice_ss_100C_1v60.lib
b448023c92f49bbfcdab34e982a814450c02798639aeb109cc9ab86c7dd212fd  rast_slice_ss_100C_1v60.spef
243ecbe9062c0092d7bd6f7230e1cb5f22fb109c2583c991f715e12094745261  rast_slice_tt_025C_1v80.lib
265b4b00362a6ea54a69bfb8a55b9a46d9c42a5c610c5015ae0927e7ef46ed87  rast_slice_tt_025C_1v80.spef
