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

![Routed slice: eight SRAMs in a 3 x 3 grid, the front end in the open slot above the pins](doc/layout.png)

The picture is the routed layout of sign-off run S13 (commit `1b34ec4`, the
layout of run R30, which the release run S22 rebuilt byte for byte), drawn
by flow/picture.tcl at 1,200 pixels (`make build/flow/6_final.png`).

## Targets and results

Figures come from sign-off runs S13 and S13e (clean checkout of commit
`1b34ec4`), which S14 to S22 and S14e to S22e repeated exactly (the release
runs S22 and S22e at `9d67e51`), unless the row names another run. The
coverage and the ECO's IR figure are listed in the record of run S16 (*S15
to S17: the routing stages' overflow checks*). The table of runs is the *Run
table* in runs/.

| Target (specification) | Required | Base | ECO |
|---|---|---|---|
| Setup, `clk_rast` and `hclk`, every mode and corner, 5% OCV, 10% on SRAMs, `clk_rast` falling edge at 6.6 ns | >= 0 | +0.181 ns, an estimate (bank 1's `dout1` path, and the SRAM has typical timing only) | +0.181 ns, an estimate |
| Hold, every mode and corner | >= 0 | +0.086 ns | +0.086 ns |
| Deposit rate (bench_deposit_rate_pct) | >= 100 | 100 | 100 |
| Frame length with the input idle (bench_frame_cycles) | <= 512 | 512 | 512 |
| Frame length and deposit share with the input FIFO full (ECO figures) | at most 1,664 cycles (Araguaia-RAST slice interface specification, ECO revision) | n/a | 1,655 cycles, 30.73% |
| Size | about 35,000 cells | 24,571 cells after synthesis, 5,502 flops | 24,464 cells |
| Outline | about 1.5 to 1 | 2,364.86 x 1,629.28 um, 1.451 | same, frozen |
| Die area (goal) | <= 2,930,000 um2 | 3,853,000 um2 (**open**; the smaller outline r11, 3,646,000 um2, did not close, see below) | same |
| Starting utilization | 44% | 17.69% after scan (**open**; 20.43% in r11) | n/a |
| Pins | south edge, required order | pass | pass, frozen |
| Routing layers | signals met1 to met4, met5 power only | pass | pass |
| Global route | no overflow | 0 tracks at every global route that the flow opens and measures (runs R34 to S22), except the routed repair command's own inner route, which ended 1 track over on each of two edges before its own detailed route, which left no violation (runs S20 to S22, **open**, see the known weaknesses) | 0 at every global route that the flow opens and measures (runs R34 to S22), except the same inner route, 9 tracks over on seven edges (runs S20e to S22e, **open**, see the known weaknesses) |
| DRC, LVS | no marker | pass, pass | pass, pass |
| Antenna | no violation | pass | pass |
| Slew, capacitance, fanout | within limits | pass | pass |
| Clock-pin slew at tt, sign-off (register pins) | <= 150 ps | pass | pass |
| Clock-pin slew at tt, own check (every tree pin) | <= 150 ps | pass, worst 0.146 ns (bank 5's `clk0` link) | tree frozen |
| SRAM `clk1` no earlier than its capture registers | hold >= 0 with 0 ns `dout1` hold | +0.043 ns (ff) | tree frozen |
| Register skew of `clk_rast` (closure target, no sign-off limit) | down to what the SRAM links allow | 0.353 ns at ss (0.243 tt, 0.160 ff; sign-off's figure 0.358 ns): the 0.25 ns `raw_word` lead, kept by choice, and the groups' spread (runs R28 to R30). This is not the least that the links allow, which could be lower by up to about the read path's +0.181 ns slack, an estimate, so the target stays **open** (see the known weaknesses) | tree frozen |
| Static IR drop of the slice, fed at its met5 strap ends | <= 3% (54 mV) per rail | 19.1 mV | 19.4 mV |
| Static IR drop of the worst slice in a row of four | <= 54 mV per rail | 30.2 mV (VDD), 34.9 mV (VSS) | 30.6 mV (VDD), 35.1 mV (VSS), runs S21e and S22e |
| Power (workload run) | recorded | 137.37 mW | 136.37 mW |
| RTL coverage (lines, branches) | >= 90% | 100%, 99.76% | 100%, 99.76% |
| Mutants caught (all, control) | >= 85%, >= 70% | 100%, 95% (one survivor, argued equivalent at the ports) | 96.7%, 95% (two survivors, both argued equivalent at the ports; run record *S13 and S13e: the release runs after the tree's balance*) |
| Mutants of the ECO's changed module (sign-off's draw over `bank_arbiter` and the top's lines, `make eco-mutants`) | >= 85%, >= 70% | n/a | 83.3%, 100% (run M01, **open**, five survivors whose port differences, if any, are timing that the specification leaves open; *Testbench*, section Not covered) |
| Equivalence and RTL match of the final netlist | proved | pass | pass (against the ECO RTL) |
| Scan shift (all ten chains), four-state reset | pass | pass, routed netlist | pass, ECO netlist |
| ECO cells moved plus resized | <= 300 | n/a | 0 moved, 0 resized |
| ECO cells added, removed | reported | n/a | 81 added, 35 removed, one new flop |
| Frozen macros, pins, pin order, outline, clock tree | unchanged | n/a | pass |
| Placement legality | legal | own check passes; sign-off's stops in its tool (**open**, `tool:`) | same |

## Release 1.0

Release 1.0 delivers two revisions from the RTL frozen at commit `1f1e601`:
the base, and the ECO revision, in which deposits keep flowing during a frame
readout once 12 or more runs wait. The ECO is a scripted stage on the base's
routed database (flow/eco_patch.tcl), with its RTL change as a patch
(eco/rtl.patch) applied to a copy. The layout of both revisions is that of
commit `441b29f`. There the routed repair stage trims the clock tree's
groups (run R28, run record *R25 to R28: the clock skew and what the SRAM
links allow*), the tree stage keeps the tree's cells in place through its
repair (R29), and the routed stage splits a clock net together with its
siblings (R30, run record *R29 to R33: the tree's balance inside its
groups*).

Sign-off runs S13 (base) and S13e (ECO), from a clean checkout of commit
`1b34ec4`, rebuilt both revisions from synthesis, found the hand-off folders
equal to the committed ones and recorded their figures in runs/signoff.csv
(run record *S13 and S13e: the release runs after the tree's balance*). Runs
S14 to S22 (with S14e to S22e) repeated them from clean checkouts of later
commits, each with the same final DEF and GDS of both revisions (the ECO GDS
of S14 by sign-off's comparison of the hand-off folders) and the same
figures (run records *S14 and S14e: S13's layouts again from commit
fbd1dfa*, *S15 to S17: the routing stages' overflow checks*, *R35 to R37,
S18 and S19: the routed repair command's own routes*, *S20 and S20e: the
release runs with the protocol models in CI*, *S21 and S21e: the release
runs with the reset evidence of the shift and the ECO module's mutants* and
*S22 and S22e: release 1.0 with hand-off text views only*).
S22 and S22e, from a clean checkout of commit `9d67e51`, are the release
runs. Since S21 at commit `ba598b8`, the hand-off folders keep only the text views
and checksum lists, and `make handoff` builds the GDS and netlist and checks
the netlist's ports there. `make signoff` prints an own check that passes
with a listed item open as OPEN (listed) and ends with the open own checks
of each revision. The outline is chosen by `OUTLINE` (r10, release 1.0's, by
default), and CI places both outlines. S22 rebuilt both layouts equal to
S21's, so the figures did not move. The commits since S15
add an overflow check after every global route that the flow opens (runs R34
and S17), self-tests of lint, the model check, the placed netlist's proof,
the scan chain table, the clock report's limits, the antenna check and the
bench's frame split, the Murphi models in CI, a line in each hand-off text
file but the pin list and the checksum list that names its generator
(*Hand-off views*), the records of runs R35 to R37 on the routed repair
command's own routes, a second scan shift with the reset pins drawn at every
clock edge, the row IR check of the ECO revision, and sign-off's mutant draw
over the ECO's changed module with the bench checks that it called for
(run M01). The commit that records S22 carries the tag
`release-1.0`, and earlier cuts carry tags of their own (*Run table*,
section Release tags). The text views of both revisions' hand-off stand in
handoff/ with their notes, and `make handoff` builds the GDS, netlist and
parasitics, whose sums the committed checksum lists hold (*Hand-off views*).

**Neither revision is signed off.** The release runs S22 and S22e end in
SIGNOFF OPEN. Every check passes but for the rows that stand in
signoff/pending, each with its figure and cause.

| Open item | Figure | Why it stays open |
|---|---|---|
| Die area (specification's goal) | 3,853,000 um2 against at most 2,930,000 | Eight macros that each need a channel on all four sides fill a 3 x 3 grid. The measured track demand of the channels bounds the die at about 3.54 mm2 (3.44 mm2 with denser lane strips). Four attempts are listed. P02 and O3 overflowed global routing, and S03 routed only because detailed routing cleared 3 tracks of overflow. The fourth, outline r11 at 3,646,000 um2, routed with no overflow and met timing in a sign-off trial, but one SRAM clock pin read 0.151 ns against the 150 ps slew limit, and the tree changes that fixed it broke the routing or the `clk1` rule (see below). |
| Starting utilization (own check) | 17.7% against 44% | The logic is 55% of the planned estimate, and the macro grid sets the outline (20.4% in r11). |
| Mutants of the ECO's changed module (a configuration of its own, run in CI) | 83.3% against 85% (run M01) | Five survivors change port values only by a cycle or two of timing that the specification does not bound, or not at all (a counter bit that no short run reaches, an owner move that no deposit op can see). |
| Sign-off's placement check | no verdict | `tool:` OpenROAD's check_placement crashes on every run on a core that leaves whole row heights without rows, as this one does by design (route-only gaps beside the macros); on a scratch copy with an empty row at each such height it ran to its end with every cell legal. The place-and-route tool's check passes and stands in (`make check-place-final`). |

Beyond sign-off, the register skew of `clk_rast` is 0.353 ns at ss (0.566
ns before the trim of R28, 0.393 ns after it): the 0.25 ns lead of the
`raw_word` groups, 0.07 ns between the other groups' centres and the spread
inside the widest groups (run records *R25 to R28: the clock skew and what
the SRAM links allow* and *R29 to R33: the tree's balance inside its
groups*). The lead is kept by choice, not because the SRAM `clk1` links
need all of it, so the skew is not the least that the links allow and stays
an open point of closure (see the known weaknesses).

What is closed: the full-size RTL and its testbench and models, constraints
for `func` (with the 45% to 55% duty-cycle range) and `shift`, synthesis,
floorplan, power grid, scan with a timed `scan_en` tree, placement, clock
trees derived from the floorplan with every tree pin within 150 ps at tt and
their groups matched on the routed database (register skew 0.353 ns at ss),
routing at zero overflow at every global route that the flow opens and
measures (the routed repair command's own inner route is the exception and
stays a known weakness), the routed repair with its antenna
check, timing in every mode and corner on
extracted parasitics, DRC and LVS, IR of a row of four, the ECO stage with its
proof of equivalence and frozen checks, and the hand-off views of both
revisions.

Known weaknesses besides the open rows:

- The tree stage leaves its group centres about 0.33 ns apart at ss on
  estimated wires (0.327 ns in run R33, and 0.465 ns once routed in the trim
  log of run S16), because a trim there tips one global-route edge in channel
  1-2 over capacity (runs R25 and R33). The groups are matched on the routed
  database instead.
- Spreads of up to 0.11 ns remain inside the largest gated groups (run R30,
  the release layout; run record *R29 to R33: the tree's balance inside its
  groups*).
- The place-and-route tool's routed repair routes its own changes inside one
  command. In run R34 its global routes ended 1 track over the derated
  capacity on one edge and then 1 track over on each of two edges in the
  base, and 9 tracks over on seven edges in the ECO, as again in the release
  runs S20 to S22 and S20e to S22e. The router still counted unused tracks on each of those
  edges. Its detailed routes left no violation, and the flow's overflow
  checks, which measure the whole grid (run R37), found none after it, but
  the flow can't measure between the command's two routes, so this inner
  overflow stays open. The overflow comes
  from the command's rounds that buffer 66 SRAM input nets against coupling
  glitches. Without those rounds its routes stay within capacity (run R35),
  but the nets lose that guard, and a design repair of the flow's own ahead
  of the command overflowed in a measured update (run R36), so neither was
  kept (run record *R35 to R37, S18 and S19: the routed repair command's own
  routes*).
- The register skew of `clk_rast` (0.353 ns at ss, run R30) is not the
  least that the SRAM links allow. The 0.25 ns lead of the `raw_word`
  groups is kept by choice. A smaller lead moves the `clk1` links with those
  registers, and the read paths from `dout1` then lose about as much setup
  as the lead gives up. Their worst slack, +0.181 ns on bank 1's read path,
  is an estimate on the SRAM's typical-only timing model, so the skew that
  the links allow could be lower by up to roughly that much. The skew has no
  limit of its own, and the margin is left to the read paths (run record
  *R29 to R33: the tree's balance inside its groups*).
- Sign-off's mutant draw over the ECO's changed module catches 25 of 30
  (83.3%, against the 85% bar, run M01) and stands in signoff/pending. New checks of
  the bench caught three of its first eight survivors. Port traces of the
  other five show only cycle shifts that the specification does not bound,
  or no change at all (a counter bit that no short run reaches, an owner
  move that no deposit op can see; *Testbench*, section Not covered).
- Two mutants survive. Both were argued equivalent at the ports by reading
  the RTL. Sign-off's prover left both undecided, so that argument is all
  that stands behind them (run record *S13 and S13e: the release runs after
  the tree's balance*).
- The timing models carry setup and hold arcs of the reset pins into
  synchronizers of the other clock, which the chip must treat as
  asynchronous entries (Araguaia-RAST slice integration notes, Resets).
- The single stage of `u_hclk_reset` re-times the assertion of `hresetn`
  for the `hclk` domain. Sign-off's reset scheme asks for two stages, so
  this crossing stands in both sign-off configurations as an entry of its
  own with a reason, which sign-off lists but does not verify (runs S20 to S22).
  So does the shift-mode entry of both reset pins, under which sign-off
  found no crossing, since it does not search the shift mode.
- The parasitics are built but not committed: the three corners of both
  revisions take about 90 MB compressed (14 to 15 MB a corner in run S13).
- The link of each SRAM `clk0` pin ends in one net that climbs a gap or
  side channel to the far end of its macro's port 0 edge. These are the
  slowest clock nets of the slice, and bank 5's reads 0.146 ns at tt against
  the 150 ps limit. In the r11 outline bank 3's read 0.151 ns, so a change to
  the floorplan or the trees can tip them (run record *N1 to N34: the r11
  outline*).
- The GDS and netlists that handoff/ held up to release 1.0's S21 record
  are still in the history, about 18 MB. `make handoff-views-built-selftest`
  runs outside both CI and `make signoff`.
- Two early commit messages name tools that only tools/ may name (`aee314b`
  and `31f3ad3`). They are left as they are, because rewriting them would
  change every later commit that the records cite.

## Smaller outline (r11), not released

`make OUTLINE=r11` builds a smaller outline whose channels come from the
routed track demand measured on run S21's layout
(`scripts/channel_demand.py`; *Araguaia-RAST slice specification*, section
Track demand). Its best layout, run N14, routes with no overflow at every
global route. A sign-off trial of it (run N22) passed timing, DRC, LVS,
antenna, the simulations and the own placement and floorplan checks (with
sign-off's placement check stopped in its tool, as in r10), but bank 3's
`clk0` link, one net that climbs 455 um up gap A-B to the top of its
macro's port 0 edge, read 0.151 ns against the 150 ps clock-pin slew limit
at tt. Changes to the clock links either left that pin over the limit or,
where they brought it under, moved the placement, and then the strips of
row 2 overflowed global routing again by 1 to 5 tracks, or the `clk1` rule
failed by up to 0.011 ns (runs N23 to N34, run record *N1 to N34: the r11
outline*). So release 1.0 keeps its outline, and r11 is the
fourth attempt of the die-area row. CI places both outlines and runs the
placement and floorplan checks on each (`make place` and `make place-other`).

| Figure | r10, release 1.0 (runs S21 and S22, commits `ba598b8` and `9d67e51`) | r11 trial (runs N14 and N22, working tree of `a6b9058` with N14's sizes) |
|---|---|---|
| Die, aspect | 2,364.86 x 1,629.28 um, 1.451 | 2,307.36 x 1,580.32 um, 1.460 |
| Die area | 3,853,000 um2 | 3,646,000 um2 (-5.4%) |
| Utilization after scan | 17.69% | 20.43% |
| Setup (sign-off, estimate) | +0.181 ns | +0.283 ns |
| Hold (sign-off) | +0.086 ns | +0.050 ns |
| Register skew of `clk_rast` at ss (own report) | 0.353 ns | 0.356 ns |
| Clock insertion of `clk_rast` at ss, mean | 3.666 ns | 3.462 ns |
| Worst clock-tree pin slew at tt | 0.146 ns | 0.151 ns (**fail**) |
| Power (workload run) | 137.37 mW | 136.46 mW |
| IR of the worst slice in a row of four | 30.2 mV, 34.9 mV | not measured (the trial's feed points were r10's) |
| ECO cells moved plus resized | 0 | not reached (the ECO stage ran, its sign-off did not) |

## RTL freeze

The RTL is frozen at commit `1f1e601` (Araguaia-RAST slice specification, RTL
freeze). The outline
frozen with it (2,357.96 x 1,607.52 um) grew at closure to 2,364.86 x
1,629.28 um (3.853 mm2) so that global routing has no overflow, as the
record of runs R07 to R13 gives.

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
targets, places the other outline (r11) in a folder of its own and runs the
placement and floorplan checks on it (`make place-other`), runs the scan-shift simulation (twice, the second time with both
reset pins drawn at random at every edge of both clocks) and the four-state
reset simulation, and checks
that the committed hand-off folders agree with themselves (pins of abstract,
models, pin order and constraints, and the models' arcs against the port
budgets). In a clean checkout such as CI's, sign-off's lock check runs but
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
output, or that lists no chain), the ECO's assertions, bench and except list, and the hand-off
view check. The overflow check of the routing stages runs in the layout
flow, and CI runs its self-test. The sign-off command's checks are the
command's own and have no self-test here.
CI passed 34 of 34 checks in 10 min 6 s in a clean clone of commit
`0223507`, the commit that records runs S22 and S22e, with nothing else running (four threads
for the serial checks, four for those beside them). .ci/run installs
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
revision. It took 43 minutes on eight threads in run S22, and `SIGNOFF_ARGS=--record` renews
runs/signoff.csv. The self-tests of the
routed checks (`make clock-report-negative`, `ir-row-selftest`,
`antenna-check-negative`) run on a built layout outside both; each saw its
check fail on the damaged input in the clones of runs S18 to S21, the
antenna self-test in S18's clone only once commit `2ccb920` had given it a
damaged SRAM view in place of run S03's layout (run record *R35 to R37, S18
and S19: the routed repair command's own routes*).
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
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO stage, GDS, view and hand-off scripts |
| scripts/ | own checks of the layout, the ECO patch computation, pin order, hand-off constraints and the channels' track demand |
| tools/ | tool-specific make includes, synthesis script, equivalence job, hooks and tool notes |
| signoff/ | sign-off configurations of both revisions and of the mutant draw over the ECO's changed module, the specification's locked limits, open items |
| handoff/ | hand-off text views and checksum lists of both revisions |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, a record of each run that decided something, and the figures record |

Beside the folders, design.json describes the design for the sign-off
command (top, RTL files, clocks, resets, bench and macros), and .ci/run is
the CI entry.
