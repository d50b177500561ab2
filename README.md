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
`make place-picture` (flow/picture.tcl) at 1,000 pixels.

## Targets and results

Figures come from the runs named, at the commit that each run record gives;
runs/runs.rst has the table of runs. Nothing is signed off yet: the design has
not been routed, and no whole sign-off run has been made.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| `clk_rast` setup at ss_100C_1v60, func, 5% OCV, 10% on SRAMs, 0.36 ns uncertainty | >= 0 after routing; placed WNS >= -0.60 ns | placed -0.324 ns; +0.004 ns at global route after the clock tree | R02 |
| Hold at ff_n40C_1v95, func and shift | >= 0 | +0.039 ns at global route | R02 |
| Deposit rate (bench_deposit_rate_pct) | >= 100 | 100 | bench workload |
| Frame length (bench_frame_cycles) | <= 512 | 512 | bench workload |
| Size | about 35,000 cells | 24,274 cells, 5,502 flops after synthesis (planned size corrected) | synthesis at `87e9dfc` |
| Outline | about 1.5 to 1 | 2,357.96 x 1,607.52 um, 1.467 | R02 |
| Starting utilization | 44% | 18.37% after scan (**open**, listed) | R02 |
| Pins | south edge, required order | pass (scripts/check_floorplan.py) | R02 |
| Routing layers | signals met1 to met4, met5 power only | pass at placement; not yet routed | R02 |
| Global-route overflow | 0 | 17 tracks on 15 gcell edges (**open**) | R02 |
| Clock-pin slew at tt | <= 150 ps | 222 ps on upper tree buffers (**open**) | R02 |
| Static IR drop | <= 3% per rail | not run | |
| RTL coverage (lines, branches) | >= 90% | 100%, 99.8% | CI |
| Mutants caught (all, control) | >= 85%, >= 70% | 100%, 95% | CI |
| Placed netlist against RTL | proved | equivalent | CI |
| DRC, LVS, antenna, sign-off | SIGNOFF PASS | not run | |

What is closed: the full-size RTL, its testbench (ten runs, 22 s in the
sign-off bench check), the reference model and golden cases, the Murphi
models of the bank pipeline and the hand-over, constraints for `func` and
`shift`, synthesis, floorplan, power grid, scan insertion (ten chains),
placement within the -0.60 ns bound, and the early sign-off checks of the
constraints and taps. What is open: zero global-route overflow, clock-pin
slew, detailed routing and everything after it (GDS, views, IR, DRC, LVS, the
whole sign-off run), the starting utilization, and the ECO revision. Open
items with their figures are listed in signoff/pending.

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

Other targets: `make model` runs the Murphi models (needs the Debian package
rumur), `make place`, `make route`, `make early`, and `make help`.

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
