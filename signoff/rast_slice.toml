# Sign-off configuration of the rast_slice block
include = ["signoff/rast_slice.limits.toml", "signoff/rast_slice_power_$outline.toml"]
name = "rast_slice$level_suffix"
design = "design.json"

[files]
synth = "build/synth/rast_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The run-time LEF gives each input pin a gate area, so that antenna checks see the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns, the end of its own tables, which no sky130hd driver reaches at ss. They are held to the 0.75 ns design limit of the constraints."

# Crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_rast_n"]
modes = ["func"]
reason = "rst_rast_n is asynchronous to both clocks and enters the two-stage reset_sync chains u_rast_reset and u_rast_clear_h"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_clear_rast*"]
modes = ["func"]
reason = "hresetn is asynchronous to clk_rast and enters the two-stage reset_sync chain u_hclk_clear_rast"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_hclk_reset*"]
modes = ["func"]
reason = "hresetn is released in step with hclk and timed as an hclk input, so the single stage of u_hclk_reset only re-times its asynchronous assertion. The reset scheme asks for two stages, so this entry stands unverified."

[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle*", "*ack_toggle*"]
reason = "Toggles of the two word_crossing loops, each into a two-stage sync_2ff on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["*held*"]
reason = "Held words of the two word_crossing loops, loaded only between transfers and taken when the synchronized toggle changes"

# Crossings, scan shift
[[crossing]]
scheme = "other"
from = ["rst_rast_n", "hresetn"]
modes = ["shift"]
reason = "test_mode passes each reset pin around its synchronizer, so in shift the pins drive the flops of both clocks as timed inputs"

# The register port is a zero-wait AHB-Lite slave that always answers OKAY.
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "zero wait states and an OKAY response on every transfer"

# Word accesses ignore haddr[1:0], only htrans[1] tells an active transfer, and the
# registers hold no field in these write-data bits.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[3]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "unused by the register map: byte address bits, the sequential flag of htrans, and write-data bits outside every field"

# Scan is stitched after the floorplan; the RTL already has its ports, tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after the floorplan"

[power]
mode = "func"
workload = "test=workload"

# Hand-off views of the base revision (make handoff, then make handoff-folder), in the
# outline's own folder, each
# against its fresh build. The GDS, netlist and parasitics are built only, and
# rast_slice.sha256 holds their sums. The check fails a pattern that finds a built file
# with no committed copy, so the abstract and the sums are named one by one.
[[rebuilt]]
committed = "handoff/$outline/base/rast_slice.lef"
built = "build/handoff/base/rast_slice.lef"

[[rebuilt]]
committed = "handoff/$outline/base/rast_slice.sha256"
built = "build/handoff/base/rast_slice.sha256"

[[rebuilt]]
committed = "handoff/$outline/base/*.lib"
built = "build/handoff/base/*.lib"

[[rebuilt]]
committed = "handoff/$outline/base/*.sdc"
built = "build/handoff/base/*.sdc"

[[rebuilt]]
committed = "handoff/$outline/base/*.csv"
built = "build/handoff/base/*.csv"

[[rebuilt]]
committed = "handoff/$outline/base/*.txt"
built = "build/handoff/base/*.txt"

# The outline and the level's name follow make's OUTLINE (flow/flow.mk passes both with
# -D): the default outline's level is rast_slice, the other one's rast_slice_OUTLINE.
[vars]
outline = "r11"
level_suffix = ""
