# Araguaia-RAST persistence rasterizer slice

`rast_slice` is one slice of the display ASIC of a digital phosphor
oscilloscope. It owns a stripe of 32 columns by 256 rows of 16-bit intensity
cells in eight 512 x 32 SRAMs, adds the energy of each incoming column run to
the cells it covers (weighted by the run's height, so steep edges glow
faintly), and on a frame request streams the map out 16 cells a beat while
writing every cell back less a programmable decay. It runs at 83.3 MHz
(`clk_rast`, 12.0 ns) in sky130hd with an AHB-Lite register port on `hclk`,
and is placed eight times on the chip. Its specification (*Araguaia-RAST
slice specification*) stands in doc/ beside the interface specification,
which states everything seen at the ports and registers, and the integration
notes, which gather what chip integration needs.

![Routed slice: eight SRAMs in a 3 x 3 grid, the front end in the open slot above the pins, the spare cells in bright green](doc/layout.png)

The picture is the routed base of release 1.2 (outline r11, sign-off run
S26, which the release run S29 rebuilt byte for byte), drawn by
flow/picture.tcl at 1,200 pixels (`make build/flow/6_final.png`). The spare
cells and their tie nets are highlighted in bright green: four front
clusters at the arbiter in the open slot and one group in each tile of the
lane strips and the front end.

## Targets and results

Figures come from sign-off runs S26 (base, the layout of run K07) and S27e
(ECO, the layout of run K08) of release 1.2 (outline r11), made in a
worktree of commits `1340015` and `10b5e9b` (run record *K00 to K08: the
spare pool and the metal-only ECO*), unless the row names another run.
The release runs S29 and S29e, from a clean clone of the release commit
`be6c4ab`, rebuilt both layouts byte for byte with the same figures (run
record *S28 to S29e: release 1.2 from a clean clone*), and runs/s26_signoff.rst
holds excerpts of the worst paths and of the frozen check. The table of
runs is the *Run table* in runs/.

| Target (specification) | Required | Base | ECO |
|---|---|---|---|
| Setup, `clk_rast` and `hclk`, every mode and corner, 5% OCV, 10% on SRAMs, `clk_rast` falling edge at 6.6 ns | >= 0 | +0.283 ns, an estimate (bank 2's `dout1` path, and the SRAM has typical timing only) | +0.283 ns, an estimate |
| Hold, every mode and corner | >= 0 | +0.050 ns | +0.050 ns |
| Deposit rate (bench_deposit_rate_pct) | >= 100 | 100 | 100 |
| Frame length with the input idle (bench_frame_cycles) | <= 512 | 512 | 512 |
| Frame length and deposit share with the input FIFO full (ECO figures) | at most 1,664 cycles (Araguaia-RAST slice interface specification, ECO revision) | n/a | 1,655 cycles, 30.73% |
| Size | about 35,000 cells | 24,571 cells after synthesis, 5,502 flops | 24,464 cells |
| Outline | about 1.5 to 1 | 2,307.36 x 1,580.32 um, 1.460 | same, frozen |
| Die area (goal) | <= 2,930,000 um2 | 3,646,000 um2 (**open**; release 1.0: 3,853,000 um2) | same |
| Starting utilization | 44% | 20.43% after scan at placement, 20.78% with the spare pool (**open**; release 1.0: 17.69%) | n/a |
| Spare pool | metal-only ECO, about 1 to 2% of the logic cells | 680 spares in 48 groups (2.0%), 48 tie cells, 4,695 um2 | 113 taken, the rest left |
| Pins | south edge, required order | pass | pass, frozen |
| Routing layers | signals met1 to met4, met5 power only | pass | pass |
| Global route | no overflow | 0 tracks at every global route that the flow opens and measures, the spare stage's included, except the routed repair command's own inner route (**open**, see the known weaknesses) | 0 tracks at the ECO's routes |
| DRC, LVS | no marker | pass, pass | pass, pass |
| Antenna | no violation | pass | pass |
| Slew, capacitance, fanout | within limits | pass | pass, with 19 spare buffers |
| Clock-pin slew at tt, sign-off (register pins) | <= 150 ps | pass | pass |
| Clock-pin slew at tt, own check (every tree pin) | <= 150 ps | pass, worst 0.130 ns (a leaf buffer of one gated group); SRAM clock pins at most 0.096 ns (bank 3's `clk0`) | tree frozen |
| SRAM `clk1` no earlier than its capture registers | hold >= 0 with 0 ns `dout1` hold | +0.030 ns (ff, bank 7) | tree frozen |
| Register skew of `clk_rast` (closure target, no sign-off limit) | down to what the SRAM links allow | 0.358 ns at ss (sign-off's figure 0.336 ns): the 0.25 ns `raw_word` lead, kept by choice, and 0.149 ns across the other groups, 2 ps over release 1.1 (a leaf that the spares moved). The target stays **open** (see the known weaknesses) | tree frozen |
| Static IR drop of the slice, fed at its met5 strap ends | <= 3% (54 mV) per rail | 20.8 mV | 21.1 mV |
| Static IR drop of the worst slice in a row of four | <= 54 mV per rail | 36.6 mV (VDD), 36.3 mV (VSS) | 36.7 mV (VDD), 36.8 mV (VSS) |
| Power (workload run) | recorded | 136.55 mW | 135.62 mW |
| RTL coverage (lines, branches) | >= 90% | 100%, 99.76% | 100%, 99.76% |
| Mutants caught (all, control) | >= 85%, >= 70% | 100%, 95% (one survivor, argued equivalent at the ports) | 96.7%, 95% (two survivors, both argued equivalent at the ports; run record *S13 and S13e: the release runs after the tree's balance*) |
| Mutants of the ECO's changed module (sign-off's draw over `bank_arbiter` and the top's lines, `make eco-mutants`) | >= 85%, >= 70% | n/a | 83.3%, 100% (run M01, **open**, five survivors whose port differences, if any, are timing that the specification leaves open; *Testbench*, section Not covered) |
| Equivalence and RTL match of the final netlist | proved | pass | pass (against the ECO RTL) |
| Scan shift (all ten chains), four-state reset | pass | pass, routed netlist | pass, ECO netlist |
| ECO cells moved plus resized | <= 300 | n/a | 0 moved, 0 resized |
| ECO cells added, removed | reported | n/a | 0 added, 0 removed; 113 spares connected, 39 base gates cut |
| Frozen base layers, macros, pins, pin order, outline, clock tree | unchanged | n/a | pass, the spare flop that joins a clock leaf listed |
| Placement legality | legal | pass | pass |

Release 1.2 against release 1.1, base revision unless named. Each column's
figures come from the runs and commit in its last row.

| Figure | Release 1.2 (r11) | Release 1.1 (r11) |
|---|---|---|
| Die, aspect | 2,307.36 x 1,580.32 um, 1.460 | the same |
| Die area | 3,646,000 um2 | 3,646,000 um2 |
| Utilization | 20.43% after scan at placement, 20.78% with the spares | 20.43% |
| Setup (sign-off, estimate) | +0.282986 ns | +0.282993 ns |
| Hold (sign-off) | +0.050437 ns | +0.050359 ns |
| Worst SRAM clock-pin slew at tt (own report) | 0.096 ns | 0.096 ns |
| Register skew of `clk_rast` at ss (own report) | 0.358 ns | 0.356 ns |
| Power (workload run) | 136.55 mW | 136.55 mW |
| IR of the worst slice in a row of four (VDD, VSS) | 36.63 mV, 36.30 mV | 36.63 mV, 36.30 mV |
| ECO: cells added, removed | 0, 0 | 83, 39 |
| ECO: cells moved, resized | 0, 0 | 0, 0 |
| ECO: base cells cut, left in place | 39 | none (removed) |
| Spares in the pool, taken by the ECO | 680, 113 (93 gates, 1 flop, 19 buffers) | none |
| Layers that the ECO changes | mcon (with its li1 pads), met1 to met4, via to via3 | every layer |
| Runs and commit | S26 and S27e in a worktree of `1340015` and `10b5e9b`, repeated by the release runs S29 and S29e at `be6c4ab` (tag `release-1.2`) | S23 and S23e, repeated by S24 and S24e at `df49d21` (tag `release-1.1`) |

## Release 1.2

Release 1.2 delivers the same two revisions on outline r11, from the RTL
frozen at commit `1f1e601`, with a pool of spare cells in the base and the
ECO revision as a metal-only change of that base. The change that the
compositor's owner has not yet approved then needs no new base layers once
the base's masks are made. The pool (*Araguaia-RAST slice specification*,
section Spare cells) holds 680 spares in 48 groups, each group with its own
tie cell: four front clusters at the arbiter's hand-over registers with
twice the ECO's cone of every type, its flop and the buffers its routes
need, and one group of 15 in every 230 um tile that holds logic. The
final stage places them in free sites of the routed layout, with every
other cell locked and the gcells of the clock routes blocked, and routes
only their tie nets, so the logic, the trees and the repair are release
1.1's (runs K01 to K08).

The ECO stage (flow/eco_patch.tcl) maps its cone onto the pool's gate types
by synthesis (93 gates of eight types), gives each gate the nearest free
spare, hangs the spare flop `spare_front1_4_12` on the leaf and scan chain
of the nearest register on `clk_rast`, cuts the 39 base gates that the
patch sweeps and ties their inputs, and repairs slew with spare buffers. It
adds, removes, moves and resizes no cell, fill included, which sign-off's
frozen check holds with `base_layers` in its keep list; its except list is
the one spare flop that joins a clock leaf. scripts/eco_layers.py reports
the layers that the change redraws: mcon, met1 to met4 and via to via3
(*Araguaia-RAST slice integration notes*, section ECO revision).

Sign-off's placement check now runs to its end. The final stage adds a
4-site row under a hard placement blockage at each row height that the
floorplan leaves empty, after the power grid, so no followpin is drawn and
no cell can go there (flow/rows.tcl), and the `tool:` rows are gone. The
hand-off models no longer carry setup and hold arcs of `rst_rast_n`, nor of
`hresetn` against `clk_rast` (*Araguaia-RAST slice integration notes*,
section Resets), and `make handoff-views` fails a model that still has
them.

The commit that records S29 carries the tag `release-1.2`. The first release
run, S28 and S28e at `f3dff5e`, failed only sign-off's rebuilt check on the
ECO's committed report list and its checksum line, which predated the
stage's report of its longest new net; `be6c4ab` took both files from that
build. S29 and S29e ran the whole `make signoff SIGNOFF_ARGS=--record
THREADS=8` at `be6c4ab` in 47 min 44 s, with sign-off's lock check against
the locked copies beside the clone (passed). In that clone the self-tests
of the routed checks passed, `make eco-layers-selftest` among them, and the
record check then ran once in compare mode on each level (passed, 12 and 14
items).

**Neither revision is signed off.** Runs S26 and S27e, and the release runs
S29 and S29e, end in SIGNOFF OPEN with one open check, the die-area goal.
Every other check passes, and so does every own check, the floorplan check
with its listed utilization.

| Open item | Figure | Why it stays open |
|---|---|---|
| Die area (specification's goal) | 3,646,000 um2 against at most 2,930,000 | Eight macros that each need a channel on all four sides fill a 3 x 3 grid. The measured track demand of the channels bounds the die at about 3.54 mm2 (3.44 mm2 with denser lane strips). Five outlines were tried: P02 and O3 overflowed global routing, S03 routed only because detailed routing cleared 3 tracks of overflow, r10 is release 1.0's, and r11, 5.4% smaller, is release 1.1's and 1.2's. The r11 outlines from 3.547 to 3.615 mm2 overflowed in the strips of row 2 or in the west side channel. |
| Starting utilization (own check) | 20.4% against 44% | The logic is 55% of the planned estimate, and the macro grid sets the outline. |
| Mutants of the ECO's changed module (a configuration of its own, run in CI) | 83.3% against 85% (run M01) | Five survivors change port values only by a cycle or two of timing that the specification does not bound, or not at all (a counter bit that no short run reaches, an owner move that no deposit op can see). |

What is closed: the full-size RTL and its testbench and models, constraints
for `func` (with the 45% to 55% duty-cycle range) and `shift`, synthesis,
floorplan, power grid, scan with a timed `scan_en` tree, placement, clock
trees derived from the floorplan with every tree pin within 150 ps at tt,
the SRAM clock pins at most 0.096 ns, and their groups matched on the
routed database, routing at zero overflow at every global route that the
flow opens and measures (the routed repair command's own inner route is
the exception and stays a known weakness), the routed repair with its
antenna check, the spare pool, timing in every mode and corner on extracted
parasitics, DRC and LVS, placement legality, IR of a row of four, the
metal-only ECO stage with its proof of equivalence and frozen checks, and
the hand-off views of both revisions.

Known weaknesses besides the open rows:

- The spare pool did not go in at no cost in every figure. The router moves
  the wires of some neighbours to reach the spares' pins (183 nets in run
  K07, three front clock leaves among them, no trunk). Setup reads
  +0.282986 ns against release 1.1's +0.282993 ns (0.007 ps less), hold
  +0.050437 ns against +0.050359 ns, and the own report's register skew of
  `clk_rast` at ss 0.358 ns against 0.356 ns, because one rerouted leaf
  made the latest register 2 ps later (sign-off's skew fell from 0.337 to
  0.336 ns). In run K05, before the clock routes were kept clear of the
  spares, the router moved three trunk segments and setup lost 1.3 ps. A
  halo round the clock routes moved no clock wire but spread the front
  spares so far that the ECO could not meet the slew limit (runs K06b and
  K06e).
- Hold ends at about +0.050 ns, the margin that the routed repair aims at,
  and the `clk1` rule at +0.030 ns at ff (bank 7). Release 1.0 had +0.086
  ns and +0.043 ns. Both are met, with less to spare.
- The register skew of `clk_rast` is 0.358 ns at ss, 5 ps over release
  1.0's 0.353 ns, which release 1.1's link fix aimed not to exceed. The
  skew is the 0.25 ns lead of the `raw_word` groups, kept by choice, and
  0.149 ns across the other groups (run record *R29 to R33: the tree's
  balance inside its groups*).
- The front spares lie up to 142 um from the arbiter's hand-over registers,
  since the clock routes there keep them out of many gcells. The ECO's
  weak spare gates then drive loads some 60 um apart, and 19 of its nets
  needed a spare buffer to meet the slew limit. The cone is mapped for
  area, with no timing goal; its paths keep more than 1.6 ns of setup
  slack.
- A later change near the die's edges finds its nearest group up to 649 um
  away (338 cells lie beyond 203 um), and a tile group holds one flop.
- The tree stage leaves its group centres about 0.33 ns apart at ss on
  estimated wires, because a trim there tips global routing in channel 1-2
  over capacity (runs R25 and R33). The groups are matched on the routed
  database instead.
- r11 routes with little to spare in the strips of row 2. Every change to
  the trees or the placement before routing that was tried on it (runs N23
  to N34, L01 to L04 and K01 to K03) overflowed global routing there by 1
  to 15 tracks or broke the `clk1` rule, which is why the link fix and the
  spares go in on the routed database.
- The place-and-route tool's routed repair routes its own changes inside
  one command. In run S23 its global routes ended 1 track over the derated
  capacity on one edge and then 2 tracks over on two edges (its log's
  GRT-9010 lines, "all have free tracks"); on r10 they ended 1 to 9 tracks
  over (runs R34 and S20 to S22). Its detailed routes left no violation,
  and the flow's overflow checks found none after it, but the flow can't
  measure between the command's two routes, so this inner overflow stays
  open (run record *R35 to R37, S18 and S19: the routed repair command's
  own routes*). The ECO no longer runs that command.
- Sign-off's mutant draw over the ECO's changed module catches 25 of 30
  (83.3%, against the 85% bar, run M01) and stands in signoff/pending.
- Two mutants survive. Both were argued equivalent at the ports by reading
  the RTL. Sign-off's prover left both undecided, so that argument is all
  that stands behind them (run record *S13 and S13e: the release runs after
  the tree's balance*).
- The single stage of `u_hclk_reset` re-times the assertion of `hresetn`
  for the `hclk` domain. Sign-off's reset scheme asks for two stages, so
  this crossing stands in both sign-off configurations as an entry of its
  own with a reason, which sign-off lists but does not verify. So does the
  shift-mode entry of both reset pins, under which sign-off found no
  crossing, since it does not search the shift mode.
- The parasitics are built but not committed: the three corners of both
  revisions take about 90 MB compressed (14 to 16 MB a corner).
- The GDS and netlists that handoff/ held up to release 1.0's S21 record
  are still in the history, about 18 MB. `make handoff-views-built-selftest`
  and `make eco-layers-selftest` run outside both CI and `make signoff`.
- Two early commit messages name tools that only tools/ may name (`aee314b`
  and `31f3ad3`). They are left as they are, because rewriting them would
  change every later commit that the records cite.

## Release 1.1

Release 1.1 is the same two revisions on the same outline r11, with the ECO
made on every layer (83 cells added, 39 removed) and no spare pool, signed
off to SIGNOFF OPEN by the release runs S24 and S24e at commit `df49d21`
(run record *S24 and S24e: release 1.1 from a clean clone*). The tag
`release-1.1` stands on the commit that records them (`1098a01`) and
rebuilds it from a clean checkout:

    git checkout release-1.1
    make signoff SIGNOFF_ARGS=--record THREADS=8

## Release 1.0

Release 1.0 is the same two revisions on the larger outline r10
(2,364.86 x 1,629.28 um), signed off to the same SIGNOFF OPEN by the release
runs S22 and S22e at commit `9d67e51` (run record *S22 and S22e: release 1.0
with hand-off text views only*). The tag `release-1.0` stands on the
commit that records them (`0223507`), where r10 is the default outline, and
rebuilds it from a clean checkout:

    git checkout release-1.0
    make signoff SIGNOFF_ARGS=--record THREADS=8

At later commits `make OUTLINE=r10` builds r10 with the current flow, which
ends the `clk0` links in the inverter pair and adds the spare pool, so that
layout is neither release's. Its hand-off views stay at the tag. Earlier
cuts of release 1.0 carry tags of their own (*Run table*, section Release
tags).

## Limits of a 100 MHz grade

signoff/ also holds the locked limits of a 100 MHz speed grade of both
revisions, `rast_slice_g100` and `rast_slice_g100_eco`. No configuration,
constraint or layout of that grade exists yet, so neither level is run or
signed off.

The tags `release-1.2`, `release-1.1` and `release-1.0` predate these two
files and the current testbench notes, whose two sentences on the length of
the clear follow the interface specification's 520 cycles (*Testbench*,
section Not covered). At those tags sign-off's lock check against the locked
copies therefore fails on three files: the two limits files, which are
missing there, and tb/README.rst, which holds the earlier notes. It passes
on the other six.

## RTL freeze

The RTL is frozen at commit `1f1e601` (Araguaia-RAST slice specification, RTL
freeze). The outline
frozen with it (2,357.96 x 1,607.52 um) grew at closure to 2,364.86 x
1,629.28 um (3.853 mm2) so that global routing has no overflow, as the
record of runs R07 to R13 gives. Release 1.1's outline r11 (2,307.36 x
1,580.32 um, 3.646 mm2) sizes the channels from their measured track
demand (run record *N1 to N34: the r11 outline*), and release 1.2 keeps it.

## Testing

The test command is

    make ci

which lints the RTL, checks the reference model and that the golden cases are
current, runs sign-off's lock, design, bench, coverage and mutant checks on both
revisions, sign-off's mutant draw over the ECO's changed module (`make
eco-mutants`) and the ECO's owner-select assertions, tests the comparison of the
ECO configuration's except list with the ECO stage's, synthesizes and places
the slice, proves the placed netlist equal to the RTL, runs sign-off's early
checks on the placed design, holds the placement to the floorplan and scan
targets, compares each outline's committed feed points of the IR check with
its placed layout and sees that comparison fail on a moved point and on the
other outline's file (`make power-sources-check`, `power-sources-selftest`),
places the other outline (r10) in a folder of its own and runs the
placement, floorplan and feed-point checks on it (`make place-other`), runs the scan-shift simulation (twice, the second time with both
reset pins drawn at random at every edge of both clocks) and the four-state
reset simulation, and checks
that the committed hand-off folders agree with themselves (pins of abstract,
models, pin order and constraints, and the models' arcs against the port
budgets, with no arc of `rst_rast_n` and none of `hresetn` against
`clk_rast`). In a clean checkout such as CI's, sign-off's lock check runs but
finds no locked copy outside the repository to compare, and it passes as
not applicable. The copies of the locked limits in signoff/ are then held
only by the commit history. On four threads of their own beside these, it checks the
Murphi models of the bank lane and the bank hand-over (`make model`) and runs
the hand-over model's self-test, which moves each of eight constants in a
copy of the model (seven by one, the deposit drain past its three spare
cycles) and requires the named property to fail, and it sees the bench's deposit
test fail on an RTL copy whose decoder issues a group after a frame's start
edge (`make bench-split-selftest`). There it also runs the bench's random
tests on both revisions under 20 more seeds (`make bench-seeds-ci`, 340
runs) and sees that regression report a broken decay (`make
bench-seeds-selftest`). The project's own checks in that list run beside
self-tests that must see them fail on a damaged input. These cover
lint (an RTL copy with a width fault, and the waivers without one of
their lines), the model check (and with it the golden cases), the proof
of the placed netlist, the placement and floorplan checks, both
simulations and the scan chain table (a stitching report whose lengths
don't add up to the netlist's scan flops, whose chain ends on another
output, or that lists no chain), the ECO's assertions, bench and except list, the
feed-point check and the hand-off view check. The overflow check of the routing stages runs in the layout
flow, and CI runs its self-test. The sign-off command's checks are the
command's own and have no self-test here.
CI passed 36 of 36 checks in 11 min 44 s in a clean clone of commit
`1ae8a37`, the record of the release runs, with nothing else running (four
threads for the serial checks, four for those beside them), and 36 of 36 in
11 min 30 s on `f3dff5e` beside release run S28. .ci/run installs
make, git, patch, Python, docutils, a C compiler and Rumur where they are
missing, stops when Verilator, Yosys, OpenROAD, `signoff`
or one of the tools of tools/ is missing (`make tools-present`), and calls
`make ci THREADS=4`.

Outside CI, `make bench-seeds` runs the same regression under 60 seeds
(1,020 runs, all passed in run B01 at commit `a33b69f`, *Testbench*, section
Seed regression).

`make signoff` rebuilds both revisions to GDS and views, runs the whole
sign-off of each and then the own checks on the placed and routed designs
(scan shift and four-state simulation of the routed netlists, floorplan on
the placed design, placement, clock tree and row IR checks, and the row IR
check of the ECO revision), and ends with the open own checks of each
revision. It took 47 min 44 s on eight threads in run S29, and `SIGNOFF_ARGS=--record` renews
runs/signoff.csv. The self-tests of the
routed checks (`make clock-report-negative`, `ir-row-selftest`,
`antenna-check-negative`) run on a built layout outside both; each saw its
check fail on the damaged input in the clones of runs S18 to S21, S24 and S29, the
antenna self-test in S18's clone only once commit `2ccb920` had given it a
damaged SRAM view in place of run S03's layout (run record *R35 to R37, S18
and S19: the routed repair command's own routes*). `make clock-links`
reports the last net of each SRAM clock link (driver, wire by layer, slews
at tt and ss).
`make handoff REVISION=base` (or `eco`) builds the hand-off views, GDS and
netlist into build/handoff/REVISION/ and checks the netlist's ports there
against the other views (`make handoff-views-built`). `make
handoff-views-built-selftest` sees that check fail on a copy of the built
netlist without `irq`. Other
targets: `make model` runs the Murphi models (the Debian package rumur),
`make place`, `make route`, `make eco-final`, `make views`, `make early`,
and `make help`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in the tool notes in tools/ (*Tools*). Verilator,
Yosys, OpenROAD, KLayout and the sky130A PDK (`$PDK_ROOT`) with
OpenROAD-flow-scripts' sky130hd platform (`$FLOW_HOME`) are also used.
`build/` is made by the build and is not part of the repository.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rast_slice` |
| lint/ | lint waivers of the RTL |
| eco/ | the ECO revision's RTL patch, design file and its assertions |
| tb/ | self-checking testbench and its reference model |
| model/ | Python reference model, golden-case generator, Murphi models |
| tests/ | golden cases, scan-shift and four-state simulations, the routing overflow check's self-test |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, spare cells, ECO stage, GDS, view and hand-off scripts |
| scripts/ | own checks of the layout, the ECO patch computation and its mapping onto spares, the ECO's layer report, pin order, hand-off constraints and the channels' track demand |
| tools/ | tool-specific make includes, synthesis script, equivalence job, hooks and tool notes |
| signoff/ | sign-off configurations of both revisions and of the mutant draw over the ECO's changed module, the specification's locked limits, open items |
| handoff/ | hand-off text views and checksum lists of both revisions of release 1.2, by outline (r11) |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, a record of each run that decided something, and the figures record |

Beside the folders, design.json describes the design for the sign-off
command (top, RTL files, clocks, resets, bench and macros), and .ci/run is
the CI entry.
