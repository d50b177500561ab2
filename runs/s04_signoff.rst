S04 to S08: whole sign-off runs of the closure and of both revisions
=====================================================================

Each run here is ``make signoff`` (from S05 on, of both revisions): the
flow to GDS and views at eight threads, the hand-off views, the sign-off
command on each configuration and the own checks. The closure itself is in
the record of runs R07 to R13.

S04
---

The first whole run after the closure's classes (commit ``04ee95c`` with the
working tree of that hour). Setup +0.211 ns at the 6.6 ns falling edge, hold
+0.083 ns, global route without overflow, electrical and antenna clean, DRC
and LVS clean. Two things were new:

* The row IR check read 59.4 mV on VDD. At every eighth strap the rails east
  of column C hung up to 850 um from their nearest via stack, and their cells
  dropped 43.3 mV inside the slice. From R14 on the rails meet every sixth
  strap and keep the end stacks of each rail piece: 25.5 and 25.3 mV (S05).
* The tree-pin slew at tt read 0.164 ns on 48 pins, on the open slot's trees
  and one clock gate of the run FIFO.

The run also showed that a pending row under which nothing fails is itself a
failure, for the rows of antenna and slew.

S05 and S05e
------------

S05 (commit ``0d35cc0``, layout R14) read the pending list of S04, so its
antenna and electrical checks failed only on those stale rows; every check
passed on its figures but the die-area goal and the placement check, which
stops inside its tool. Setup +0.203 ns, hold +0.083 ns, power 137.98 mW,
IR of a row of four 25.5 and 25.3 mV, and 43 tree pins at up to 0.185 ns at
tt (the open slot in quarters).

S05e was the first whole run of the ECO revision, on the same base: 29
checks passed, among them frozen (macros, pins, pin order, outline, clock
tree), equivalence with the ECO RTL and the moved-or-resized goal (0). Its
own four-state check failed in make: the recipe passed the ECO's RTL copy to
a sub-make as ``RTL``, so ``eco-rtl`` copied the copy onto itself. The run
now takes it as ``XCHECK_RTL``.

S06
---

Commit ``57c2de4``, layout R17 (R15's flow again; the tree-pin slew at tt down
to six pins at 0.152 to 0.153 ns). It failed on two new items:

* DRC: one npc.2 marker at (920.38, 400.96) um, beside an ``and2_0`` placed
  rotated (S), whose free site was on its west edge while its implant shape
  sat on the east one, 0.46 um from its neighbour.
* Electrical: a ``buf_2`` that the routed repair left driving 435 um up gap
  B-C to the next buffer, 0.783 ns at ss against 0.75 ns. The routed repairs
  now aim at 55% of the Liberty limit (0.675 ns) instead of half of it.

Its ECO run was stopped before its end, since both fixes change the base.

The first fix for the marker swapped every ``and2_0`` of the netlist for an
``and2_1`` at placement (run R18, commit ``4ef369f``). That moved the
placement, and global route came out one track over on one edge in the
front end's part of channel 1-2; a lower placement density (C1, two tracks
over) and a met1 adjustment of 0.42 (C2, one) did not take it away, nor did
100 rounds of the global router on R18's tree. Placement went back to R17's,
and the repair stage instead flips each ``and2_0`` placed as S or FN to FS
or N in its own site, so that its implant edge faces its free site, and
routes its nets again.

S07
---

Commit ``a17e3ff`` with the flip by the database's orientation names
(``c02bc09`` before its last change). The base run passed 27 checks, DRC
among them with the flipped ``and2_0`` cells (104 nets routed again), but
its electrical check found the same gap B-C net again: a ``buf_2`` that the
routed repair had added at the gap's foot, 0.820 ns at ss. The repair had
judged it on its own estimate. The repair stage now extracts the wires after
the routed repair, sizes up every buffer that still drives a pin over 0.68 ns
at ss, and routes what that moved (one buffer and two nets in S08). The run
was stopped before its ECO part.

S08 and S08e
------------

Commit ``c02bc09`` (the flow of R17 with the repair stage's flip of
``and2_0`` and its sizing on extracted wires), ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` after the hand-off folders of both layouts
were copied in; the figures are in runs/signoff.csv. The chain from the
repair stage to the end of both runs took 32 minutes.

=====================================  ==================  ==================
Figure                                 S08 (base)          S08e (ECO)
=====================================  ==================  ==================
Verdict                                SIGNOFF OPEN        SIGNOFF OPEN
Checks passed                          28                  29
Open (pending rows)                    placement, goals    placement, goals
Setup, worst (ss, func)                +0.153 ns           +0.153 ns
Hold, worst (ff)                       +0.090 ns           +0.090 ns
Power (workload run)                   137.83 mW           136.77 mW
IR drop in the slice                   18.95 mV            19.32 mV
Cells after synthesis                  24,571              24,464
Cell area                              361,398 um2         361,663 um2
Coverage (lines, branches)             100%, 99.8%         100%, 99.8%
Mutants (all, control)                 100%, 95%           96.7%, 95%
Cells moved, resized                   n/a                 0, 0
Cells added, removed                   n/a                 82, 35
Nets routed again                      n/a                 159
=====================================  ==================  ==================

Own checks of the base: scan shift and four-state simulation of the routed
netlist, floorplan (pins, layers, ten chains of 589, 582 and 208 flops) and
placement pass; the row IR check passes at 30.1 mV on VDD and 34.8 mV on VSS
(16.1 and 15.9 mV along the row, 14.0 and 19.0 mV in the slice); the clock
report stays open with six pins at 0.152 to 0.153 ns at tt, and its ``clk1``
rule holds at every corner, worst +0.045 ns at ff (bank 5). Own checks of
the ECO: scan shift along its chains (chain 4 now 590 flops) and the
four-state simulation of its RTL and netlist pass.

The drop inside the slice rose from 9.3 mV (S05) to 19.0 mV when the
strips' lone rail stacks were staggered from the middle column toward the
ends of their rows, which lengthened the rails that feed the strips; the
row of four keeps 19 mV to spare on its worse rail.

Worst paths of S08
------------------

The worst setup path at ss in ``func`` is a read path, bank 4's ``dout1`` to
its W register, launched by the 6.6 ns falling edge (from
build/signoff/rast_slice/timing/func/ss_100C_1v60/setup.rpt, lines kept)::

    Startpoint: g_bank[4].u_bank_lane.u_sram.u_macro
                (falling edge-triggered flip-flop clocked by clk_rast)
    Endpoint: g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_rast)
                                  6.6000    6.6000   clock clk_rast (fall edge)
                        0.0850    0.0008   10.7524 v .../u_macro/clk1
         1    6.1150    0.0046    0.4484   11.2008 v .../u_macro/dout1[0]
                        0.0562    0.0028   14.7490 v g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_/D
                                           14.7490   data arrival time
                                 12.0000   12.0000   clock clk_rast (rise edge)
                        0.1105    0.0033   15.4906 ^ g_bank[4].u_bank_lane.w_data_q[3]$_DFF_P_/CLK
                                           14.9021   data required time
                                            0.1531   slack (MET)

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

No run here reached SIGNOFF PASS. The items that stay open, with their
figures, are in signoff/pending and in the README. Sign-off's placement
check crashed in its tool on every run (S04 to S08, the same range error),
so its row stays a ``tool:`` row with the place-and-route tool's check
standing in.
