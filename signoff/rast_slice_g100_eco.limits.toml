# Araguaia-RAST persistence rasterizer slice, ECO revision of the 100 MHz
# speed grade: the same limits as rast_slice_g100.limits.toml, since the ECO
# revision is signed off to the same targets. Its frozen items and its own
# goals are set in its configuration.

kind = "block"
kit = "sky130hd"

# Planned size is about 35,000 cells; the bar is twice that, since synthesis
# settings alone move the count by half.
cells = 70000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

# The longest crossing bound stays 12.0 ns, since hresetn's path into the
# clk_rast synchronizers counts its 9.0 ns budget on the hclk side. Word
# crossings are bounded by their destination clock's period.
[timing]
max_delay_ns = 12.0

# Clocks, functional mode: clk_rast at the grade's 10.0 ns
[[timing.clock]]
name = ["clk_rast"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = ["clk_rast"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Run stream from the abutting acquisition block
[[timing.port]]
name = ["run_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Map stream and frame request, to and from the compositor past the slice row
[[timing.port]]
name = ["map_*", "frame_req"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# AHB-Lite register port and its interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports in functional mode, and every port during scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["map_*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Sustained deposit throughput: one run of up to ROW_LANES aligned rows per
# cycle, measured in the workload's steady state (FIGURE deposit_rate_pct)
[[goal]]
figure = "bench_deposit_rate_pct"
min = 100.0

# A frame of 512 beats without gaps, requested with the input idle and
# map_ready held high (FIGURE frame_cycles)
[[goal]]
figure = "bench_frame_cycles"
max = 512

# Outline at the specification's 44% starting utilization, for the planned size
# corrected at the first synthesis and frozen with the RTL: 270,149 um2 of
# standard cells after scan replacement need 613,975 um2 of core beside the
# eight macros (2,276,580 um2), a core of 2,890,555 um2, which is 2,082 x 1,388
# um at 1.5 to 1, and 2,093 x 1,399 um with the core margin of the frozen
# floorplan.
[[goal]]
figure = "die_area_um2"
max = 2930000
