R29 to R33: the tree's balance inside its groups
================================================

Run R28 (run record *R25 to R28: the clock skew and what the SRAM links
allow*) matched the clock tree's groups on the routed database, but left the
spread of registers inside each group, which the tree builder had balanced
to a few picoseconds: up to 0.17 ns at ss inside the output FIFO's gated
groups on the final layout, against 0.02 to 0.07 ns on the same groups at
the routing stage. These runs find where that spread comes from and fix it
where it arises. Placement is R28's in all five (commit ``65d8f1c`` up to
the tree stage), and all figures are at ss on extracted parasitics unless a
line says otherwise.

Where the spread comes from
---------------------------

A copy of flow/cts.tcl wrote the place of every clock-tree cell after each
step of the tree stage. The clock-slew sizing and the legalizations before
the repair moved 27 cells, none by more than 4 um. The repair moved 168 of
the 880 tree cells, 61 of them by over 20 um: leaf and level-1 buffers of the
lane trees by up to 150 um (``clkbuf_leaf_2`` of lane 5's second quarter),
in the packed lane strips. Locking the tree's cells only for the
legalization after the repair gave a database equal to R28's byte for byte,
so the moves come from the repair's own steps.

On the final layout, a walk down the tree of output-FIFO entry 1's gate
(``u_readout_sweep.g_entry[1]``, 257 registers) showed the rest::

    clkbuf_1_0_0__00519_        in 2.667 ns
      clkbuf_2_0__f__00519_     in 3.011   6 leaf buffers, inputs at 3.409
      clkbuf_2_1__f__00519_     in 3.009   3 leaf buffers, inputs at 3.336
    clkbuf_split_10             in 2.668
      clkbuf_split_8            in 3.009   3 leaf buffers, inputs at 3.317
      clkbuf_split_9            in 3.009   4 leaf buffers, inputs at 3.341
      clkbuf_2_2__f__00519_     in 3.009   3 leaf buffers, inputs at 3.327

The routed stage splits a builder's net whose slew is over 0.235 ns on
extracted wires by a second clkbuf_16 on the same input (flow/eco_route.tcl).
It split two of the three level-2 nets under this gate and left the third,
which was just under the limit: the halves, each with half the load, reach
their leaf buffers 0.07 to 0.09 ns ahead of the unsplit sibling, and the
registers of the gate then span 0.157 ns (0.169 ns under entry 3's gate).

R29: the tree locked through the repair
---------------------------------------

flow/cts.tcl (commit ``54ed30d``) sets every cell that drives a clock net,
registers aside, LOCKED before the repair and PLACED again after its
legalization. Nothing else changed. The repair then put its buffers round
the tree instead of moving it:

===============================================  ==========  ==========
Stage figure                                     R28         R29
===============================================  ==========  ==========
Setup after the tree stage's repair (estimated)  +0.273 ns   +0.328 ns
Setup at global route                            -0.200 ns   +0.229 ns
Global-route overflow                            0           0
Setup after routing and extraction               +0.082 ns   +0.211 ns
Setup after the routed repair (stage's own)      +0.033 ns   +0.065 ns
===============================================  ==========  ==========

The routed stage's clock-net split took 11 nets (10 in R28) and the trim 35
delay cells (33). With ``signoff run ... --only slack,electrical`` on the
final layout, setup is +0.178 ns and hold +0.086 ns (R28: +0.099 and +0.090),
and ``electrical`` passes. The clock report gives a register skew of 0.384,
0.243 and 0.161 ns at ss, tt and ff (R28: 0.393, 0.249 and 0.174), every
tree pin within 150 ps at tt (worst 0.146 ns, bank 5's ``clk0`` link), and
the ``clk1`` rule at +0.043 ns at ff (bank 2). The spread inside the gated
groups stayed: 0.170 ns under entry 3's gate, and the non-raw registers span
0.180 ns.

R30: a split takes its siblings with it
---------------------------------------

flow/eco_route.tcl (commit ``441b29f``) splits every net on the parent of a
net over the limit, so that one level of a tree keeps even loads; the halves
of earlier splits count as the builder's nets. On R29's routed layout, 16
nets were split (14 in the first round, then two level-1 nets that the new
halves had loaded), and the trim added 34 delay cells.

=====================================  ==========  ==========  ==========
Final layout                           R28         R29         R30
=====================================  ==========  ==========  ==========
Sign-off setup / hold                  +0.099 /    +0.178 /    +0.181 /
                                       +0.090 ns   +0.086 ns   +0.086 ns
Register skew of clk_rast, ss          0.393 ns    0.384 ns    0.353 ns
Register skew, tt / ff                 0.249 /     0.243 /     0.243 /
                                       0.174 ns    0.161 ns    0.160 ns
Non-raw registers, span at ss          0.169 ns    0.180 ns    0.122 ns
Non-raw group centres, span at ss      0.077 ns    0.058 ns    0.071 ns
Widest group                           0.169 ns    0.170 ns    0.110 ns
Worst tree pin at tt                   0.148 ns    0.146 ns    0.146 ns
``clk1`` rule at ff, worst             +0.027 ns   +0.043 ns   +0.043 ns
=====================================  ==========  ==========  ==========

The widest group is now output-FIFO entry 0's (0.110 ns). Its level-1 net
was split in the second round along the longer side of its loads; two of
the three loads that kept the original driver lie 200 um west of it, and
the leaf buffers below that half see their clock 0.04 to 0.09 ns after the
other half's.

R31: the kept half's driver moved to its loads (not kept)
---------------------------------------------------------

A trial on R30's flow also moved the original driver of a split net to the
centre of the loads that it kept. Its input wires then grew: the level-1
nets read 0.31 to 0.33 ns before their own split (0.27 in R30), 18 nets were
split, and the spreads moved rather than shrank (front quarter 3 south 0.122
ns, entry 4 0.108 ns, non-raw registers 0.139 ns). The register skew came to
0.349 ns at ss and 0.230 ns at tt, and setup to +0.196 ns, but with the
groups no better matched this was not taken: the driver's place is the
builder's, chosen for its input wire.

R32: the driver keeps the nearer half (not kept)
------------------------------------------------

A second trial on R30's flow left every driver in place but let it keep the
half of its loads whose centre lies nearer to it, the clone taking the
other half; in R30 the lower half along the longer side always stays. One
signal net, a met4 wire into bank 1's ``din0[6]`` after the routed repair,
then broke sign-off's antenna rule, and the stage's antenna reroute cleared
it. On the final layout entry 0's group came to 0.104 ns
(0.110 in R30), but front quarter 3 south went to 0.129 ns (0.083) and
entry 4's to 0.096 ns (0.088); the non-raw registers span 0.145 ns (0.122)
and the register skew is 0.361 ns at ss (0.353), with setup at +0.193 ns
and hold at +0.086 ns. The spreads moved between groups again, so this was
not taken either. After R30, what is left inside the groups comes from
where the split halves and their drivers fall, which these two trials
moved about without reducing.

R33: R25's tree-stage trim again, on R29's flow (not kept)
----------------------------------------------------------

R25 (run record *R25 to R28: the clock skew and what the SRAM links allow*)
had matched the groups at the tree stage and then overflowed global route by
one track. With the tree now locked through the repair, R25's trim (commit
``5390f02``) was applied again on top of R29's flow. The tree stage then
matched the group centres to 0.070 ns at ss on estimated wires (0.327 ns
before the trim), with setup after its repair at +0.345 ns, but global route
overflowed by one track on the same edge as R20 and R25: (910.8, 503.7) um
in channel 1-2 over the open slot, capacity 16, usage 17: two of the
reciprocal unit's ``out_weight`` nets and 15 nets of buffers
(build/flow/reports/5_1_grt_congestion.rpt of the trial). The stage stops
on any overflow, so the run ended there. That edge, not the trim, is what
keeps the tree stage's groups apart: any change to the tree stage that moves
the repair's buffers can tip it. Widening channel 1-2 by a gcell would add
about 16,300 um2 to a die already over its goal, and was not tried.

What the runs leave
-------------------

The register skew of ``clk_rast`` at ss is 0.353 ns on R30's layout: the
0.25 ns lead of the ``raw_word`` groups, which lets the SRAM ``clk1``
links come early for the read paths,
0.07 ns between the other group centres, which the trim's two rounds leave,
and the spread inside the widest groups, set by where the builder put the
drivers of split nets. The lead is a choice, not a bound: a smaller lead
clocks the ``raw_word`` registers later, the ``clk1`` links must follow
them, and the read paths from ``dout1`` lose about as much setup as the
lead gives up. At +0.181 ns on bank 1's read path (an estimate, because
the SRAM has typical timing only) there is room to take some of it away;
it stays at 0.25 ns, since the skew has no limit of its own and the margin
serves the read paths. The whole sign-off of R30's layout
is run S13 (run record *S13 and S13e: the release runs after the tree's
balance*).
