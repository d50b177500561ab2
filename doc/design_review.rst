=========================
Design review of the plan
=========================

The slice plan was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Every finding below has a failing case, and the plan in the Araguaia-RAST
slice specification now carries the fix. R12 to R14 were judged not to need
a change, and the table gives the reason. R15 to R20 came from a second
review of the plan, and some of them were judged on run results, which the
table names. E1 to E6 came from a review of the planned ECO policy
(Araguaia-RAST slice specification, ECO policy) against the requirements.
FP1 to FP11 came from a review of the r11 outline, given only the
requirements and the plan's Floorplan section. The section was written
after the trials N1 to N21 had run to global route and before the sign-off
trial of r11, so the trials themselves were not reviewed beforehand.
CL1 to CL11 came from a review of the SRAM clock links on r11, given only
the requirements and the plan's Clock tree section with its new text on the
links, before the first run of the fix (L01). Findings N22a to N22d are the
files that run N22 showed to follow r10. SP1 to SP10 came from a review of
the spare pool, given only the requirements and the plan's Spare cells
section, before the first routed run of the pool (K01). Only a placement
trial of the insertion script (K00) had run before it.
Bench runs are named by what they do, and "routed run" names the
flow stage at which the check is made. A bench result marked "passes" is
that of sign-off's bench and mutant checks in runs S13 and S13e, which the
release runs S21 and S21e repeated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With an output FIFO shallower than its credit loop (three entries), the sweep waits for credits, so a frame read with ``map_ready`` high takes hundreds of cycles more than 512 and has gaps the compositor has not agreed to.
     - serious
     - Six entries, derived from the loop (issue, macro, capture, FIFO write, pop, plus the credit's return). Goal bench_frame_cycles at most 512.
     - Bench run ``+test=workload`` prints FIGURE frame_cycles 512 (passes). Bench run ``+test=stalls``: ``map_ready`` low at each of the 512 beat positions (passes).
   * - R2
     - Subtracting ``cell >> s`` clears the whole map at ``s = 0``, which should leave it unchanged, and at ``s = 4`` a cell of 15 never fades.
     - serious
     - ``s = 0`` leaves cells unchanged, otherwise a nonzero cell loses ``max(1, cell >> s)``.
     - Bench run ``+test=decay``: every shift 0 to 15 with cells at 0, 1, ``2^s - 1``, ``2^s``, 65535 and others (passes); golden cases at shifts 0, 1, 4, 8, 12 and 15.
   * - R3
     - The decayed word computed inside the read-data window misses timing. About 5.1 ns remain after the falling edge and the read, while shift, subtract and select need about 6.7 ns at ss.
     - serious
     - The decay is computed from the captured raw word one cycle later and written three cycles after the read, inside the four-cycle window.
     - Murphi model ``model/bank_pipeline.m`` (passes). Setup at ss from RAW to the port 0 register met at placement, global route and on the routed, extracted layout (runs P03, R02, S03, S08, S09, S12, S13). The worst routed setup path of S13, at +0.181 ns (an estimate, because the SRAM has typical timing only), lies elsewhere.
   * - R4
     - CTRL written while ``clk_rast`` is in reset, or ``rst_rast_n`` pulsed alone after a transfer, leaves the ``clk_rast`` copy at its defaults while CTRL reads back the written value, so every run is dropped.
     - serious
     - Both crossings run as continuous loops that resend the whole word after each acknowledge, and ``run_ready`` waits for the clear and a control word.
     - Bench runs ``+test=reset_rast``, ``+test=reset_hclk`` and ``+test=reset_sweep`` (CTRL written 0.7 to 207 ns into a ``rst_rast_n`` pulse, 30 points): all pass.
   * - R5
     - A one-cycle ``frame_req`` during reset or in the first cycle after it meets a flop still in reset, so no frame starts and the compositor hangs. Two pulses during the clear merge into one frame.
     - serious
     - ``frame_req`` is a level held until beat 0 is taken.
     - Bench runs ``+test=reset_rast`` (``frame_req`` during the reset, in the first cycle after it and during the clear) and ``+test=stalls`` (during a frame): pass.
   * - R6
     - The synchronizer that carries ``rst_rast_n`` into ``hclk`` sits on a scan chain without a bypass, and a 0 shifting through it clears the handshake flops of the same chain.
     - serious
     - Every reset synchronizer is the ``reset_sync`` wrapper, which takes the raw pin when ``test_mode`` is high.
     - ``make scan-shift``: 0011 patterns through all ten chains of the placed, scan-inserted netlist (passes; a second shift draws both reset pins at every clock edge, and its self-test breaks three chains). The same shift passes on the routed netlists of runs S13 and S13e (``make scan-shift-final`` and ``make eco-scan-shift``). This guards against an asynchronous clear on a chain; no test exercises the ``test_mode`` bypass itself, which acts in capture (*Scan shift and reset checks*, the notes in tests/).
   * - R7
     - A bank lane with its row lanes is 1,900 cells, 27,000 um2 rather than the 13,000 first stated. Channel 1-2 then needs about 140 um, and the horizontal channels need 295 um against the 258 um the grid leaves.
     - serious
     - The plan keeps one estimate and an ordered list of remedies, settled from the measured lane area at the first synthesis, before the outline is frozen.
     - Settled at placement from the measured lane area (about 17,300 um2) and the congestion of sixteen runs (run records *P03: global-route congestion and the outline* and *R01 and R02: clock tree and global route*). After the clock trunk, 3 tracks of overflow remained at global route (run S03). Route-only gap feet and write corners, 17 um rings at the read edges, one more gcell on gap B-C and sparser rail vias took them away: no overflow in the kept layouts from run R12 on (trials R15, R18 to R21, R25, R33 and R36 overflowed by one or two tracks and were not kept). The routing stages stop on any overflow that they measure (runs R07 to R13, S08, S09, S12, R34), but not inside the place-and-route tool's routed repair command, whose own global routes ended 2 tracks over in the base and 9 in the ECO before its detailed routes (run record *S15 to S17: the routing stages' overflow checks*). Without its glitch-guard rounds they stay within capacity, but 66 SRAM input nets then lose their guard (run R35, run record *R35 to R37, S18 and S19: the routed repair command's own routes*), so the command stays whole. The margin is thin: a change of the tree or the repair after it brought one track back at B2's corner or in channel 1-2 (runs R18 to R21), so late fixes go on the routed database, as the clock trim of R28 does (R25 had overflowed by one track in channel 1-2).
   * - R8
     - A throughput goal of 98% passes a decoder that loses a cycle after every multi-group run.
     - serious
     - Goal bench_deposit_rate_pct at least 100, measured in the steady state with the input FIFO full, where a correct design gives exactly 100.
     - Bench run ``+test=workload`` prints FIGURE deposit_rate_pct 100 (passes).
   * - R9
     - One Newton step from a 64-entry seed lands below ``1/h``, and truncated deposits lose up to 4 counts of a run at ``E = 65535`` and one count in ten at ``E = 10``.
     - minor
     - A 256-entry seed good to about ``2^-9``, deposits rounded to nearest, and a derived tolerance on each run's sum.
     - ``model/check_model.py``: the tolerance holds for 196,008 runs over every height (passes). Bench runs ``+test=golden`` and ``+test=deposit`` compare every beat with both references.
   * - R10
     - The south band's wire count left out the 38 met4 write pins of each row 1 macro, which share the band with the gather.
     - minor
     - Counted in the plan's routing demand.
     - Congestion map at placement and global route (runs P03, R02, S03): no overflowed edge in the south band, and the routed layout has no DRC marker there (S03, S08, S09, S12, S13).
   * - R11
     - A 16 by 16 multiply in one reciprocal stage meets 12.0 ns at ss only when Booth-recoded.
     - minor
     - Eight reciprocal stages, two per multiply unless Booth-recoded.
     - Placed, global-routed and routed runs (P03, R02, S03, S08, S09, S12, S13): no reciprocal path among the failing ones; setup met at ss after routing.
   * - R12
     - The locked cell bar of 70,000 lets synthesis reach 1.5 times the planned size or more.
     - declined
     - The bar only guards against the spread that synthesis settings cause. The 44% utilization and the die-area goal added at RTL freeze were meant to hold the real size, but both stay open in run S13: utilization is 17.7% after scan replacement, and the die is 3,853,000 um2 against the goal of 2,930,000.
     - Sign-off size check (passes in S13). The die-area goal and the utilization row stay listed as open items.
   * - R13
     - The ECO's targets are not locked, so only its own configuration would hold the 300-cell bar.
     - declined
     - A late change sets its targets in its own configuration when it is made, with ``[frozen]`` and a goal on moved plus resized cells. The ECO sign-off configuration (signoff/rast_slice_eco.toml) checks both.
     - ECO sign-off run (``rast_slice_eco``): in run S13e the ``frozen`` check passes and no cell is moved or resized (``eco_cells_changed`` 0, at most 300).
   * - R14
     - The locked limits have no crossing entry for ``rst_rast_n``.
     - declined
     - Crossings follow the implementation and are listed in the project's configuration, with a reset scheme for ``func`` and an entry of its own for ``shift``.
     - Sign-off crossing check in each mode.
   * - R15
     - SRAMs clocked early lose port 1 read data before it is captured. The macro drops ``dout1`` shortly after the rising edge of ``clk1``, but its Liberty launches ``dout1`` from the falling edge, so static timing sees no hold problem.
     - serious
     - ``clk1`` of every macro is clocked no earlier than the W and RAW registers that capture ``dout1``. ``clk0`` may be up to 0.5 ns early. A script checks hold from the ``clk1`` rising edge to those registers at every corner, with a ``dout1`` hold time of 0 ns assumed.
     - ``make clock-report`` on the routed, extracted layout at every corner and in both modes: every bank passes, worst +0.043 ns at ff (run S13; +0.027 ns in S12, after the clock trim of R28; +0.043 ns in S09, +0.044 ns in S03). Its negative test delays one bank's capture registers and fails.
   * - R16
     - IR judged with ideal supplies at the slice edges passes, although an inner slice of an abutted row is fed through its siblings, and the drop along the row grows with the square of its length (16 times for a row of four).
     - serious
     - The slices stand in two rows of four with their north edges abutting, fed at the met5 strap ends of each row's two ends. IR is judged on a row of four with the siblings' through-current: the higher edge drop of the worst (middle) slice plus its drop with ideal supplies at its strap ends, at sign-off's power per slice. The met5 straps (10 um, one per net every 25 um, 0.105 ohm per slice and net) were sized for a row of eight and are kept.
     - ``make ir-row`` after the sign-off run, which feeds the slice at its met5 strap ends: 30.2 mV on VDD and 34.9 mV on VSS against 54 mV (16.1 and 15.8 mV along the row, 14.2 and 19.1 mV inside the slice; run S13, passes; the same to 0.1 mV in S12; 30.1 and 34.8 mV in S08 and S09; 25.1 and 25.3 mV in S03, before the rail vias were thinned for routing). Its self-test narrows the straps to a quarter of their width and fails on both rails, and fails without a sign-off run. A single row of eight would read 78.5 and 82.4 mV (run S13; 78.7 and 82.7 mV in S12; 72.3 and 72.5 mV at S03's power), which the plan keeps as a note for integration.
   * - R17
     - ``hresetn`` clears the held control word while ``clk_rast`` captures it, and the captured decay shift is illegal (1 when only 5 or 0 was ever written).
     - serious
     - Held words have no reset and load only between transfers. Cross-domain clears are synchronous in the receiving clock, and the minimum reset length makes the clears of both halves of a loop overlap.
     - Bench run ``+test=reset_sweep``: ``hresetn`` alone and with ``rst_rast_n`` at 0.3 to 184 ns after a CTRL write (40 points), every fourth at exactly 80 ns, with the control value in use checked (passes, also from random start states). RTL simulation changes all bits of a word together, so the design's structure is what closes the case: the held words have no reset.
   * - R18
     - ``rst_rast_n`` in mid-frame leaves the compositor waiting for beats that will never come.
     - serious
     - The interface requires the compositor to discard the partial frame and raise ``frame_req`` again. The bench's compositor does so.
     - Bench run ``+test=reset_rast``: ``rst_rast_n`` after beats 1, 2, 255 and 511, the partial frame discarded and requested again (passes).
   * - R19
     - A frame that starts while a 256-row run is being split holds only the groups that the decoder has issued. With the input idle, a run accepted five cycles before the start edge puts groups 0 to 5 into the frame and groups 6 to 15 into the next. The plan said only that a frame shows a prefix of the groups accepted before its start, the Python model deposited whole runs, and the bench took any prefix up to beat 0, so a decoder that issued a group after the start edge passed.
     - serious
     - The interface specification states which groups a frame holds: a prefix in acceptance and group order that ends with the group issued in the cycle that begins at the start edge, which may cut a run, with the order kept per cell. The Python model keeps accepted groups pending until a frame takes a prefix of them, and the bench bounds the cut from the ports alone.
     - Bench run ``+test=deposit``: a 256-row run cut before its first group, after groups 0, 1, 7, 13 and 14, and after its last, each cut checked to the group (passes; a copy of the RTL whose decoder sees the grant fall one cycle late fails it, ``make bench-split-selftest`` in CI). Bench run ``+test=golden``, case 6: the first frame cuts a 256-row run after six groups, against the Python model's files (passes). ``model/check_model.py`` cuts a 256-row run after each of its groups (passes).
   * - R20
     - Nothing bounds the duty cycle of ``clk_rast``. The SRAM launches ``dout1`` at the falling edge of ``clk1``, so with 50% assumed, a clock of 55% high phase at the pin takes 0.6 ns from the read path into the W register. In run S03 that path was the worst setup path of the slice, +0.230 ns at ss (bank 1).
     - serious
     - The interface specification states the high-phase range of ``clk_rast`` at the pin, with what binds at each end, and ``func`` is signed off with the falling edge at 6.6 ns.
     - Whole sign-off runs S04 to S13 with ``func`` timed at the 6.6 ns fall: setup met at every corner, +0.181 ns at ss in S13, an estimate because the SRAM has typical timing only (+0.099 ns in S12 after the clock trim, +0.154 ns in S09 before it), and the pulse-width check with the 5.4 ns low phase passes. Run R07 showed the read path closing at its cause after the 0.6 ns loss (+0.081 ns after routing with the S03 tree), so the range stays at 45% to 55%.
   * - E1
     - The hand-over from the sweep to deposits was left open. Raising the grant only after the sweep's write-back has landed gives one beat every 21 cycles, about 10,750 cycles a frame. Granting early without stopping the sweep four cycles before the first deposit read loses a deposit, which cannot wait, or lets the decayed write-back overwrite it.
     - serious
     - A look-ahead turn of 13 cycles: the decoder is granted in cycles 0 to 3 while the sweep decides its reads in cycles 2 to 5, ``owner_q`` moves to DEP at the end of cycle 9, before the first beat reaches the owner mux ten cycles after its grant, and back to SWP at the end of the next turn's cycle 0.
     - Murphi model of the hand-over with the RTL's stage offsets and constants (passes; a turn one read too long, or ``owner_q`` one cycle late, fails). ``make eco-assert``: the owner select at every deposit beat and sweep op, and no deposit in R, A or W with a sweep op in R, A, W or the port 0 register, over five ECO runs (passes; its self-test fails on a turn one read too long).
   * - E2
     - A sweep paused by dropping ``op_valid`` after its issue was decided skips an address or loses a credit. After six such pauses the sweep has no credit and the output FIFO is empty, so the frame never ends.
     - serious
     - The pause acts on ``sweep_grant``, which is a term of the sweep's issue decision, so a decided read goes on to R like any other. ``owner_q`` moves only while no sweep op lies between its decision and the mux.
     - Murphi invariant that credits, output FIFO entries and reads in flight add up to six, and the owner assertions at the mux (pass). Bench run ``+test=workload +eco``: five shared frames with random ``map_ready`` stalls, then FIGURE frame_cycles 512, which needs all six credits (passes).
   * - E3
     - The ECO frame had no bound, the 512-cycle handshake rule broke in the ECO revision, and both figures, frame_cycles with the input idle and deposit_rate_pct without frames, read 512 and 100 there without measuring the ECO.
     - serious
     - Four sweep reads a turn. The interface specification gives the gaps (at most 10 cycles), the frame length (at most 1,664 cycles from the first beat to the last) and the deposit share (four groups a turn, 30.8%), and keeps the 512-cycle rule for fewer than 12 runs waiting.
     - Bench run ``+test=eco +eco`` with the input FIFO full and ``frame_req`` held high: FIGURE eco_frame_cycles 1655, FIGURE eco_deposit_pct 30.73, beats at most 10 cycles apart (passes). Bench run ``+test=workload +eco``: FIGURE frame_cycles 512 and deposit_rate_pct 100 (passes).
   * - E4
     - Whether a deposit lands before its word is read depends on the sweep's address, which no port shows. At a decay shift of 4 a cell at 65530 that receives 10 before its read ends at 61440 with SAT_COUNT one higher, and after its read at 61445 with SAT_COUNT unchanged.
     - serious
     - The interface specification states a rule that the ports can check: non-decreasing ``p(n)``, with ``p(0)`` at least the base prefix, such that beat ``n``, its write-back and SAT_COUNT reflect the first ``p(n)`` accepted groups for that word.
     - The bench finds ``p(n)`` beat by beat from the ports, bounded by each group's earliest issue edge, and fails on a beat that no cut explains. All eleven ECO runs pass, with no cut left a guess. ``model/check_model.py`` checks the example above with the Python model's per-word frame (passes).
   * - E5
     - A burst that checks the FIFO count every cycle ends after one group when 12 runs wait and the input is idle, so each deposit costs a whole hand-over.
     - minor
     - A turn always grants four decoder cycles, and the count is checked once a turn.
     - Bench run ``+test=eco +eco``: 11 runs queued behind a held frame put no group into it, 12 put exactly four, and a 256-row run at the head of 12 puts all 16 groups in over four turns (passes). The Murphi model and ``make eco-assert`` require four grants in every burst.
   * - E6
     - With DEP_EN = 0, runs of another slice, or no control word after ``hresetn``, a burst that waits for beats starves the sweep, and one that does not costs a hand-over for no deposit.
     - minor
     - A turn counts its grants, so the sweep never waits on the decoder. A turn of dropped runs still costs the sweep its nine cycles, because keeping the banks with the sweep would need the decoder's beat valid in the arbiter, outside the ``owner_q`` cone. Such a frame stays within the 1,664 cycles.
     - Bench run ``+test=eco +eco``: ``hresetn`` in each cycle of a turn with the input FIFO full, every frame completes, and a frame with DEP_EN = 0 and the FIFO full takes 1,655 cycles (passes).
   * - FP1
     - The plan keeps two outlines selectable and does not say which one carries the signed-off base and the ECO, while the requirements freeze macros, pins and clock tree for the ECO. r11 moves every macro, and the pin slot's west edge by 41.4 um.
     - serious
     - The Floorplan section states that r10 is the default and carries both revisions of release 1.0, and that a release on r11 would sign off its base there and run the ECO on that routed base.
     - Release 1.0 signs off both revisions on r10 (runs S22 and S22e). Release 1.1 makes r11 the default and signs off its base and the ECO on r11's routed base (runs S23 and S23e), after the link fix of run L05.
   * - FP2
     - The lower bound of 3.44 mm2 did not follow from the section's figures, which gave N14's cut only for channel 2-3 (189 wires, 80.3 um at 80%, 3.48 mm2 with S21's other cuts).
     - minor
     - The demand table gives every channel's worst cut for both S21 and N14, and the 3.44 mm2 bound adds N14's 80% sizes.
     - ``scripts/channel_demand.py`` on the routed DEFs of S21 and N14.
   * - FP3
     - Channel 1-2's 142 um of cut demand matched no figure of the table (148.3 um for S21), and "62 um of route space besides its strips and rings" does not follow from 163.1 um less two 40.8 um strips and two 17 um rings (47.5 um).
     - minor
     - The section gives N14's 141.9 um and the 47.5 um between the rings.
     - The demand table, run N14.
   * - FP4
     - The utilization figures (17.69% and 20.43%) need 271,220 um2 of cells, while the section gave only P03's 270,149 um2, and 270,149 is 55% of the 490,000 um2 estimate, not 56%.
     - minor
     - The section names the frozen RTL's 271,220 um2 as the base of the utilization and says 55%.
     - Floorplan reports of runs S21 and N14 (cell area after scan replacement 271,220 um2).
   * - FP5
     - The worst cuts' breakdowns by kind of net did not add up to the worst cut (channel 2-3 lacked 41 wires), and no vertical channel listed a clock wire although the clock reaches channel 2-3.
     - minor
     - The breakdowns are given complete, with the clock in every channel that carries it.
     - ``scripts/channel_demand.py --kinds`` on run S21's DEF.
   * - FP6
     - "Only a part of each write bus crosses any one cut" is false for rows 2 and 3, whose whole bus climbs a side channel or gap, yet the west side lists 12 write-bus wires at its worst cut.
     - minor
     - The section says that a write-bus wire between the port 0 register and a repeater counts as gather, so the write-bus column holds only the wires on the SRAM pins.
     - ``scripts/channel_demand.py`` (its sorting of nets).
   * - FP7
     - "About 40% of their tracks" at the write pins of rows 1 and 3 holds only with the margin to the die edge counted: 47% and 55% of the channels themselves.
     - minor
     - Both figures are given.
     - Run N14's demand.
   * - FP8
     - Mirroring column C leaves its write data pins on the south or north edge, so only its port 0 control pins face the east side channel.
     - minor
     - The Macro grid text says that the control pins face the east side channel and the write bus climbs it.
     - No test; the text only.
   * - FP9
     - The write bus was given as 41 wires a macro, but port 0 has 47 pins on nets (32 data, 9 address, 4 mask bits, select and write enable).
     - minor
     - The section gives 47.
     - Run S21's DEF: 47 nets on bank 0's port 0 pins.
   * - FP10
     - "``map_data[255]`` is bit 15 of cell 15" also holds for cell-major packing, in which the pin order would not be bit-plane order.
     - minor
     - The Pins text gives bit ``p`` of cell ``i`` as ``map_data[16 p + i]``, as the interface specification does.
     - The interface specification's map stream section; bench runs check the beats against the Python model (passes in S21).
   * - FP11
     - The requirements set no die-area target, so the goal of 2,930,000 um2 is a derived figure.
     - minor
     - No change. The goal stands in the sign-off limits as the specification's, and signoff/pending lists its miss together with the utilization's.
     - signoff/pending, rows for the die area and the utilization.
   * - CL1
     - The requirements ask for clock slew to be read at each corner and mode and the tree to be built to meet the limit at the slow corner, while the section judged only tt. The SRAM pins read 0.172 to 0.250 ns at ss.
     - serious (judged as a reading)
     - That sentence of the requirements applies where the constraints set a clock-path slew limit, which ours do not. The limit is sign-off's clocks check, 150 ps at typical, and our clock report holds every tree pin to it at tt. The tree stage builds to 0.19 ns at ss (tt reads about 0.6 of ss). The section now says so.
     - Clock report at tt, ss and ff (runs L01 and L05). After the fix the SRAM pins read at most 0.166 ns at ss (L05).
   * - CL2
     - "The driver sets most of the slew" did not follow: at the table's loads the driver's rise transition leaves the wire at least half of the slew in quadrature.
     - minor
     - The section says that driver and wire share it about equally.
     - Text only.
   * - CL3
     - The wire's share (0.08 to 0.10 ns) is more than the climb's own RC allows (0.062 ns for bank 7), so the estimate after the fix rests on a rough model.
     - minor
     - The section calls the split a rough model and leaves the figure to the routed run.
     - Runs L01 and L05: at most 0.093 and 0.096 ns at tt after routing.
   * - CL4
     - The stated method gives 0.096 to 0.130 ns, not 0.092 to 0.121 ns, with the 0.08 ns input slew (clkinv_16 then rises in 0.063 ns, not 0.058 ns).
     - minor
     - Both figures are corrected.
     - Text only.
   * - CL5
     - Neither reading of where the clkinv_8 stands holds: at the pin's column it is an extra cell, and at the tap it drives the run along the channel.
     - minor
     - L01 put the clkinv_8 at the tap, and its 20 fF input loaded the delay cells in front of it to 0.239 ns at tt. The link now keeps its first buffer, and both inverters replace its last buffer at the pin's column (L02 at the tree stage, L05 on the routed database).
     - Runs L01, L02 and L05, clock report at tt.
   * - CL6
     - The delay cells that make up the pair's speed stand at the tap, which the claim of cells only in free rows did not cover, and the clkinv_16 is four sites wider.
     - minor
     - Made at the tree stage, the pair moved the placement and the repair on global routes overflowed lane 3's strip (L01 to L04). It now goes in on the routed database, where only the three nets of each link end are routed again, and the trim fits the links there.
     - Runs L01 to L05 (global route, the stage log of L05).
   * - CL7
     - The table's bank 2 row left out 92 um of met4, and bank 2 (mostly met2) reads as slow as bank 1 (met4), so the layer alone does not set the capacitance.
     - minor
     - The row is complete, and the layer-range idea is judged on the slews of the met4 climbs (0.135 to 0.151 ns).
     - Run N14's link report (scripts/clock_links.tcl).
   * - CL8
     - A repeater at the macro end moves the slow pin from the SRAM to the repeater's input, which would meet the 150 ps limit at seven banks.
     - minor
     - The rejection now rests on bank 3, whose repeater input would read 0.151 ns, and on the row pocket that it needs.
     - Text only.
   * - CL9
     - The clk1 column does not say whether its margins include the 50 ps hold uncertainty; without it banks 4 and 7 would fail.
     - minor
     - They include it, as the clock report checks it, and the section says so.
     - Clock report at ff.
   * - CL10
     - The clk1 margins also move with the loads on the taps, not only with the placement.
     - minor
     - The section says so. In L01 the clkinv_8 on the trunk cut the margins at ff to +0.005 ns (bank 7). L05 keeps the first buffer, and its margins equal N14's (+0.030 ns worst).
     - Runs L01 and L05, clock report at ff.
   * - CL11
     - The clk1 pins read 0.055 to 0.058 ns where the Liberty gives 0.043 to 0.047 ns for the stated net.
     - minor
     - No change. The figures are the extracted run's, and the difference is the driver's input slew and the wire.
     - Run N14's link report.
   * - N22a
     - ``make signoff OUTLINE=r11`` fed the ir check at r10's strap ends ("lies on no wire of VDD").
     - serious
     - One generated feed-point file for each outline, chosen by the configuration's ``outline`` variable; ``make power-sources-check`` compares it with the placed layout in CI and before each sign-off run.
     - ``make power-sources-selftest`` (a moved point and the other outline's file fail).
   * - N22b
     - The ECO's except list followed r10 (7 and 3 cells apart), so the ECO sign-off did not run.
     - serious
     - The [frozen] table moves to a file for each outline, whose list ``make eco-except`` writes and ``eco-except-check`` compares.
     - ``make eco-except-selftest``.
   * - N22c
     - The rebuilt check compared r11's views with r10's committed ones.
     - serious
     - Committed views move to ``handoff/OUTLINE/REVISION``.
     - Sign-off's rebuilt check.
   * - N22d
     - The record check compared r11's figures with r10's rows of runs/signoff.csv.
     - minor
     - The outline that is not the default signs off under the level name ``rast_slice_OUTLINE``, with rows of its own.
     - Sign-off's record check.
   * - SP1
     - Four front clusters 45 um from the arbiter's centre put the pool 90 um on average from any gate of the cone, and a nor3_1 on 20 fF of wire takes 0.98 ns, so an eight-level cone could lose 2 to 4 ns of the 12.0 ns period.
     - serious
     - The clusters stand 20 um from the hand-over registers that the patch changes, and the ECO stage fails on any spare more than 200 um from its neighbours. The slew of weak spares into spread loads did bind (K05, K07), so the stage now repairs it with spare buffers within 80 um of the driver. In K08 the farthest gate is 67 um from its neighbours, the longest new net 224 um, and the cone's paths keep 1.42 ns of setup slack in the flow.
     - Runs K05 to K08 (eco_patch.rpt), sign-off runs S25e, S26e and S27e.
   * - SP2
     - The pool plans one flop near the front end, and a four-flop change would take all four, up to 180 um apart.
     - moderate
     - Two flops in each front cluster, eight in all.
     - Run K07 (6_spares.rpt).
   * - SP3
     - A tile group of ten gates can't take a 4-bit compare, and cells near the pins lie up to 648 um from a group.
     - moderate
     - Tile groups hold 15 spares with a second XOR and a NAND3, enough for a 4-bit compare and one state bit. The cells along the die's edges stay up to 649 um from a group, which the section gives.
     - Run K07 (reach figures of the section).
   * - SP4
     - The new flop's leaf is chosen by distance, so it may land behind a clock gate with another enable.
     - moderate
     - No change. The stage takes the nearest register on the same clock source, a port or a clock gate, as the patch names it. The section now says so.
     - Run K08 (``spare_front1_4_12`` on a leaf of ``clk_rast``), equivalence of the ECO netlist in run S27e.
   * - SP5
     - Unused spare flops are registers without clock or chain, which timing, equivalence, scan and the CI checks may reject.
     - moderate
     - No change to the pool. Their clock pins are at a constant. The own chain and placement checks count a flop with its clock on a tie cell as a spare, and sign-off's timing, structure, crossing and equivalence checks pass on the base with 36 such flops.
     - Sign-off run S26, own checks check-place-final and the scan shift of runs S26 and S27e.
   * - SP6
     - conb_1 beside and3_1, o21ai_0 and a few other cells breaks npc.2, and the legalizer does not know the rule.
     - moderate
     - The final stage sets the same one-site padding on conb_1 as every other stage before it places the spares.
     - DRC of sign-off runs S26 and S27e.
   * - SP7
     - A tie net of a front group loads up to 48 pins, which may break a fanout limit that repair can't mend on a dont_touch net.
     - moderate
     - No change. Neither the Liberty nor the constraints set a fanout limit, the tie cell's LO pin allows 1.9 pF, and sign-off's electrical check passes.
     - Sign-off runs S26 and S27e (electrical).
   * - SP8
     - Moving every input of a cut gate to the nearest tie net adds long tie routes, some across channel 1-2.
     - moderate
     - First taken: a cut gate kept its inputs on nets that stayed alive. In K05 three such inputs took a live net (``sweep_request``) to 0.752 ns of slew, so every input of a cut gate moves to a tie net again. The 39 cut gates lie among the arbiter's logic, next to the front groups' tie nets, and the ECO's routes have no overflow.
     - Runs K05 and K08, sign-off runs S25e and S27e (electrical).
   * - SP9
     - 700 cells without a function go against "every cell serves the function".
     - moderate
     - No change. The spares serve the change that the compositor's owner has not yet approved, which the requirements plan as an ECO after sign-off. Without them that change needs new base layers.
     - Not a run.
   * - SP10
     - The pool was said to raise utilization by 0.3 points, where 1.2% of the cell area at 44% would be 0.53, and "Front group" named a cluster of 59.
     - minor
     - Utilization is counted over the core less the macros (1.328 mm2), where 4,695 um2 is 0.35 points. The column is now "Front cluster".
     - The section's figures (run K07).
