8a1fb67fe62de5247f9a308cdd27ed49d16b4acbf53cd6681c975eb79ae9ef1f  rast_slice.gds
db4f31aedefa3093ba7e5084bd4dba9931c0be1091bf1204739452fc8e160688  rast_slice.lef
591f1efe13aaa1ef8ffec9b4ae9ed48d56e763fcd7598fa503a0af7c08ce57b5  rast_slice.v
767a9cf8e08c3182bd5016b051cc97e2b8652f10a2db172281e523a626cfc038  rast_slice_ff_n40C_1v95.lib
aae658ddabafd3ed9fd8b80538d14b13322ba675147e7af689f9cf10fb40a5f2  rast_slice_ff_n40C_1v95.spef
ac0fe27a176349a7498c416bc6d796715e4920261f3d9a022ac92ef1cce3b515  rast_slice_func.sdc
b9cd5b8b7d669e9d3c6b8169df0608def229bfcaad4e584c2627b39577fcbcb5  rast_slice_pins.csv
f2b521ec4ed11cec1f29baa462ac29f93c5623215b2d701c7c841f6a0b73d761  rast_slice_reports.txt
9c57fcc956b5a8162b6e869df567bec5548a4349099910d882a2848cd96eb7d1  rast_slice_shift.sdc
61480ea318f551b14e7fddc4eeaf9e4bdc66540e7ef6a75bd326e1a4c1314fd1  rast_slice_ss_100C_1v60.lib
7deaba4fb9658d2ba50afbe363aaea7603e448cbeb0ea1aef032eae37fa6c6b5  rast_slice_ss_100C_1v60.spef
56bfa344a8b94dfbcae4a6428c185c4147c56c82cff864579f59e8cbe241d03b  rast_slice_tt_025C_1v80.lib
79cca7ff2df03caf16b402ceb2d11619e51afada54748878cbc72613e1ec8019  rast_slice_tt_025C_1v80.spef
