# Araguaia-RAST persistence rasterizer slice

`rast_slice` is one slice of the display ASIC of a digital phosphor
oscilloscope. It owns a stripe of 32 columns by 256 rows of 16-bit intensity
cells in eight 512 x 32 SRAMs, adds the energy of each incoming column run to
the cells it covers (weighted by the run's height, so steep edges glow
faintly), and on a frame request streams the map out 16 cells a beat while
writing every cell back less a programmable decay. It runs at 83.3 MHz
(`clk_rast`, 12.0 ns) in sky130hd with an AHB-Lite register port on `hclk`,
and is placed eight times on the chip. doc/plan.rst is the specification and
doc/interface.rst states everything seen at the ports and registers.

![Placed slice: eight SRAMs in a 3 x 3 grid, the front end in the open slot above the pins](doc/layout.png)

The picture is the placed design of run R02 (commit `9136279`), drawn by
`make place-picture` (flow/picture.tcl) at 1,000 pixels. The routed layout
keeps the same floorplan.

## Targets and results

Figures come from the runs named; runs/runs.rst has the table of runs and the
commit of each. The latest whole sign-off run, S03 (commit `b1c1e07`), ends
in SIGNOFF FAIL with 26 checks passed: the design is **not signed off**. Every
open item stands in signoff/pending with its figure.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| `clk_rast` and `hclk` setup, every mode and corner, 5% OCV, 10% on SRAMs | >= 0 | +0.230 ns (ss, routed, extracted) | S03 |
| Hold, every mode and corner | >= 0 | +0.071 ns | S03 |
| Deposit rate (bench_deposit_rate_pct) | >= 100 | 100 | S03 bench |
| Frame length (bench_frame_cycles) | <= 512 | 512 | S03 bench |
| Size | about 35,000 cells | 24,274 cells, 5,502 flops after synthesis (planned size corrected) | synthesis |
| Outline | about 1.5 to 1 | 2,357.96 x 1,607.52 um, 1.467 | S03 |
| Starting utilization | 44% | 18.37% after scan (**open**, listed) | S03 |
| Pins | south edge, required order | pass | S03 |
| Routing layers | signals met1 to met4, met5 power only | pass | S03 |
| DRC, LVS | no marker | pass, pass | S03 |
| Antenna | no violation | 1 net (**open**) | S03 |
| Slew, capacitance, fanout | within limits | 145 `scan_en` pins over 0.75 ns at ss (**open**) | S03 |
| Clock-pin slew at tt (sign-off, register pins) | <= 150 ps | pass | S03 |
| Clock-pin slew at tt (own check, every tree pin) | <= 150 ps | 175 ps, 68 pins (**open**) | S03 |
| SRAM `clk1` no earlier than its capture registers | hold >= 0 with 0 ns `dout1` hold | +0.044 ns (ff) | S03 |
| Static IR drop, slice fed at its edges | <= 3% (54 mV) per rail | 9.3 mV, 9.5 mV | S03 |
| Static IR drop, row of eight slices fed at its ends | <= 54 mV per rail | 72.3 mV, 72.5 mV (**open**) | S03 |
| RTL coverage (lines, branches) | >= 90% | 100%, 99.8% | S03 |
| Mutants caught (all, control) | >= 85%, >= 70% | 100%, 95% | S03 |
| Equivalence and RTL match of the final netlist | proved | pass | S03 |
| Scan shift (all ten chains), four-state reset | pass | pass, on the routed netlist | S03 |
| Placement legality | legal | own check passes; sign-off's check stops in its tool (**open**, `tool:`) | S03 |

What is closed: the full-size RTL (frozen), its testbench and reference
models, constraints for `func` and `shift`, synthesis, floorplan, power grid,
scan, placement, clock trees, routing with DRC and LVS clean, timing in every
mode and corner on extracted parasitics, the GDS and the hand-off views (`make
gds views`: LEF, Liberty for each corner, SPEF, netlist and SDC of each mode).
What is open: the `scan_en` slew and one antenna net left by the repair on the
routed database, clock slew on upper tree pins, the row IR budget (which met5
alone cannot meet at this power), the starting utilization, sign-off's
placement check (a tool fault, with the project's own check standing in), the
figures record, and the ECO revision, which has not been started.

## RTL freeze

The RTL is frozen at commit `1f1e601` (doc/plan.rst, RTL freeze), with a die
outline of 2,357.96 x 1,607.52 um (3.790 mm2) and a starting utilization of
18.37% after scan replacement. Later RTL changes need a reason from a report,
a review or a failing test.

## Testing

The test command is

    make ci

which lints the RTL, checks the reference model and that the golden cases are
current, runs sign-off's design, bench, coverage and mutant checks, synthesizes
and places the slice, proves the placed netlist equal to the RTL, runs
sign-off's early checks on the placed design, holds the placement to the
floorplan and scan targets, and runs the scan-shift and four-state reset
simulations with their self-tests. It takes about four minutes on four cores.
.ci/run installs what it needs and calls it.

`make signoff` rebuilds the layout to GDS and views, runs the whole sign-off
and then the own checks on the routed design (scan shift and four-state
simulation of the routed netlist, floorplan, placement, clock tree and row IR
checks); it takes about 20 minutes on eight cores. Other targets: `make model`
runs the Murphi models (needs the Debian package rumur), `make place`, `make
route`, `make gds`, `make views`, `make early`, and `make help`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in tools/README.rst. Verilator, Yosys, OpenROAD,
KLayout and the sky130A PDK (`$PDK_ROOT`) with OpenROAD-flow-scripts'
sky130hd platform (`$FLOW_HOME`) are also used. `build/` is made by the build
and is not part of the repository.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rast_slice` |
| tb/ | self-checking testbench and its reference model |
| model/ | Python reference model, golden-case generator, Murphi models |
| tests/ | golden cases, scan-shift and four-state simulations |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, GDS and view scripts |
| scripts/ | own checks of the layout (floorplan and scan targets, clock tree) |
| tools/ | tool-specific make include, synthesis script and tool notes |
| signoff/ | sign-off configuration, the specification's locked limits, open items |
| doc/ | specification, interface, design review |
| runs/ | table of runs and a record of each run that decided something |
