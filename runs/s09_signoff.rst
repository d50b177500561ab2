R19 to R24 and S09: clock-tree pin slew closed on the routed database
=====================================================================

Runs R19 to R24 took the last six clock-tree pins of run S08 under the 150 ps
limit at tt, and S09 (base) and S09e (ECO) are the whole sign-off runs of
the result. Every run here used ``THREADS=8``; each figure names its run.

The cause
---------

In S08 the own clock report (``make clock-report``, extracted at tt) found
six pins at 0.152 to 0.153 ns, all on one net of the gated tree of
output-FIFO entry 4 (``u_readout_sweep``): a ``clkbuf_16`` at the first
level driving five level-2 buffers, four of them ``clkbuf_16``, spread over
420 um of the open slot's rows. The tree stage's slew rounds size a driver
up when its net is over 0.19 ns at ss, but this driver was already the
largest clock buffer, and such a net had no other remedy.

Measured on S08's layout, the placement estimate of the clock nets came
within 6% of extraction, and tt read 0.59 to 0.62 of ss with max rules.
Thirteen builder nets stood between 0.140 and 0.153 ns at tt, so a fix for
one net alone would have left the next at the limit.

Runs
----

R19 split every builder net over 0.215 ns at ss at the tree stage: a second
``clkbuf_16`` on the same input took the far half of the loads (12 nets in
one round). The repair after the tree then placed its buffers differently,
and global route came out one track over on one gcell edge at B2's
south-east corner (1538.7, 634.8 um; capacity 14, usage 15), where 15 nets
from repair buffers in the ring rows under B2 turn into the foot of gap B-C.
The routing stage stopped there, as it must.

R20 kept the split and made the ring rows beside each gap foot route-only,
27.6 um wide, as the write corners are. The corner cleared, but the new
placement overflowed one track in the middle of channel 1-2 over the open
slot (910.8, 503.7 um; capacity 16, usage 17), and setup at global route fell
from -0.064 to -0.328 ns at ss before repair.

R21 tried a local remedy in the routing stage: the cells of each overflowing
gcell and of the gcells round it moved out under a placement blockage, and
the nets were routed again. Both on R19's and on R20's placement the same
edge stayed one track over after two rounds: the overflow is through
traffic, not pin access. The global router stops its rounds as soon as
each edge left over its derated capacity still has unused tracks by its own
count. Neither 100 rounds nor routing without timing weights changed the
result (the router's message and
options are in the tool notes in tools/, *Tools*, section Hooks). R19 to R21
were dropped, and placement, tree and global route went back to S08's.

R22 moved the split to the routed repair stage (flow/eco_route.tcl), on
extracted wires, before the routed timing repair, with a threshold of 0.235
ns at ss (about 0.142 ns at tt). It split nothing: the extraction as the
stage ran it went to SPEF only, and the timer still had no wire on the clock
nets (0.000 pF on the slow net). The same was true of the stage's sizing of
buffers on extracted slew since run S07, which had read the routed repair's
last parasitics. Both steps now source an extraction hook that hands the
result to the timer (the tool notes in tools/, *Tools*, section Hooks).

R23 split nine nets in one round, and the first-level net of output-FIFO
entry 1's tree, which fed two of them and took their new buffers as loads,
rose to 0.155 ns at tt. R24 runs the split in rounds (at most three) and
took that net in the second: ten nets, one new ``clkbuf_16`` each, 36 nets
routed again. Global route is S08's (no overflow), the detailed route has no
violation, and the clock report passes at every corner.

=====================================  ==========  ==========
Clock figure (own check, extracted)    S08         S09 (R24)
=====================================  ==========  ==========
Insertion mean at ss                   3.592 ns    3.584 ns
Register skew at ss                    0.566 ns    0.566 ns
Worst tree-pin slew at tt              0.153 ns    0.148 ns
Pins over 150 ps at tt                 6           0
``clk1`` rule at ff, worst             +0.045 ns   +0.043 ns
=====================================  ==========  ==========

The worst tree pin at tt is now bank 4's ``clk0`` pin, at the end of its
SRAM link (0.148 ns), which the split does not touch: the links are padded
for the ``clk1`` rule and left as built. The ``clk1`` rule's worst margin is
bank 7's in ``shift`` (+0.043 ns; bank 5's +0.045 ns in ``func``).

S09 and S09e
------------

Commit ``9936162`` (the flow of ``161ff89`` with the hand-off folders of
both layouts copied in), ``make signoff SIGNOFF_ARGS=--record THREADS=8``;
the figures are in runs/signoff.csv. Before the ECO run, ``make
eco-except-check`` found the ECO configuration's except list equal to the
stage's list (the patch sweeps the same 35 base cells). The chain from the
repair stage to the end of both runs took 32 minutes.

=====================================  ==================  ==================
Figure                                 S09 (base)          S09e (ECO)
=====================================  ==================  ==================
Verdict                                SIGNOFF OPEN        SIGNOFF OPEN
Checks passed                          28                  29
Open (pending rows)                    placement, goals    placement, goals
Setup, worst (ss, func)                +0.154 ns           +0.154 ns
Hold, worst (ff)                       +0.090 ns           +0.090 ns
Power (workload run)                   137.87 mW           136.80 mW
IR drop in the slice                   18.95 mV            19.32 mV
Clock skew (sign-off's figure)         0.555 ns            0.555 ns
Cells after synthesis                  24,571              24,464
Cell area                              362,908 um2         363,173 um2
Coverage (lines, branches)             100%, 99.8%         100%, 99.8%
Mutants (all, control)                 100%, 95%           96.7%, 95%
Cells moved, resized                   n/a                 0, 0
Cells added, removed                   n/a                 82, 35
Nets routed again                      n/a                 103
=====================================  ==================  ==================

Own checks of the base: scan shift and four-state simulation of the routed
netlist, floorplan, placement, the clock report (now passing at every
corner) and the row IR check (30.1 mV on VDD and 34.8 mV on VSS) pass; the
utilization row stays listed. Own checks of the ECO: scan shift along its
chains and the four-state simulation of its RTL and netlist pass.

Sign-off's placement check stopped in its tool again on both runs, with the
same range error as S08 ("__n (which is 407) >= this->size() (which
is 290)"; S04 had read 420 for the first figure), so its ``tool:`` row stays, and the place-and-route tool's check
(``make check-place-final``) passed in its place.

S10 and S10e: a whole run from a clean checkout
-----------------------------------------------

Commit ``fb8c123`` (S09's flow with comment changes and the views written
from a copy of the constraints without ``set_driving_cell``, whose models
came out byte for byte the same), cloned into an empty folder outside the
project and run with ``make signoff SIGNOFF_ARGS=--record THREADS=8``:
synthesis, the whole layout flow of both revisions, their hand-off folders
and both sign-off runs took 41 minutes. Both verdicts are SIGNOFF OPEN with
the same open rows (placement's ``tool:`` row and the die-area goal), the
``rebuilt`` check found both hand-off folders equal to the committed ones,
every own check passed (utilization listed), and the run left
runs/signoff.csv byte for byte as S09 wrote it. Its ``lock`` check had
nothing to compare there (N/A, 27 and 28 checks passed), since the locked
limits lie beside the project's own folder and not beside the clone; in
S09, run in the project's folder, it passed.

After S10 the stage's extraction moved into a hook of tools/ (commits
``77336f4`` and ``cc9eb3f``). Rerun from the routing stage, both revisions'
final DEF and netlist came out byte for byte as in S09 and S10, and so did
their timing models.

Worst paths of S09
------------------

The worst setup path at ss in ``func`` is still bank 4's read path, from
``dout1`` to its W register, launched by the 6.6 ns falling edge (from
build/signoff/rast_slice/timing/func/ss_100C_1v60/setup.rpt, lines kept)::

    Startpoint: g_bank[4].u_bank_lane.u_sram.u_macro
                (falling edge-triggered flip-flop clocked by clk_rast)
    Endpoint: g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_rast)
                                  6.6000    6.6000   clock clk_rast (fall edge)
                        0.0850    0.0008   10.7538 v .../u_macro/clk1
         1    6.1150    0.0046    0.4484   11.2022 v .../u_macro/dout1[0]
                        0.0562    0.0028   14.7504 v g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_/D
                                           14.7504   data arrival time
                                 12.0000   12.0000   clock clk_rast (rise edge)
                        0.1105    0.0033   15.4923 ^ g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_/CLK
                                           14.9039   data required time
                                            0.1536   slack (MET)

The worst hold path, the same in both modes, is at ff, an AHB input into
the register port (timing/func/ff_n40C_1v95/hold.rpt)::

    Startpoint: haddr[3] (input port clocked by hclk)
    Endpoint: u_ahb_regs.addr_q[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by hclk)
                                  0.0000    0.5065 ^ input external delay
                        0.0270    0.0001    0.6645 ^ u_ahb_regs.addr_q[1]$_DFFE_PP_/D
                                            0.6645   data arrival time
                        0.0544    0.0026    0.5630 ^ u_ahb_regs.addr_q[1]$_DFFE_PP_/CLK
                                            0.5747   data required time
                                            0.0898   slack (MET)

Not run or not closed
---------------------

Neither run reached SIGNOFF PASS. What stays open is the die-area goal, the
utilization row and the ``tool:`` row of the placement check, each in
signoff/pending with its figure. The skew was not brought below S03's: the
split makes no branch later, and the lanes' spread comes from the
``raw_word`` lead and the SRAM links (run record *R07 to R13: closure of the
routed slice*). Runs R25 to R28 (run record *R25 to R28: the clock skew and
what the SRAM links allow*) take it apart by group; R28 brings it to 0.393
ns at ss on the routed database. The split threshold rests on the tt-to-ss
ratio measured on S08's clock nets; no clock net was measured at tt inside
the stage, which times only ss and ff.
