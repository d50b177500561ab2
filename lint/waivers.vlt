`verilator_config
// Scan ports stand in the RTL; chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rast_slice.sv" -match "*scan_in*"
// The base grant policy leaves the FIFO count to the ECO revision
lint_off -rule UNUSEDSIGNAL -file "*bank_arbiter.sv" -match "*fifo_count*"
// Word accesses only: byte address, sequential flag and unused CTRL bits
lint_off -rule UNUSEDSIGNAL -file "*ahb_regs.sv" -match "*haddr*"
lint_off -rule UNUSEDSIGNAL -file "*ahb_regs.sv" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*ahb_regs.sv" -match "*hwdata*"
lint_off -rule PINCONNECTEMPTY -file "*rast_slice.sv" -match "*busy*"
// Kit models are not ours to lint
lint_off -file "*/libs.ref/*"
