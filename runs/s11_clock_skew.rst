R25 to R28: the clock skew and what the SRAM links allow
=========================================================

The specification's sign-off sets no limit on skew, but we aim to bring the
register skew of ``clk_rast`` down to what the trunk's matched SRAM links
allow, and to give that figure with its reason. This record
takes S09's skew apart by tree group, gives the causes that the tree
stage leaves behind, and records three trials that took the groups
together. None of them kept both zero global-route overflow and setup at
every corner, and their code (commit ``5390f02``) was reverted. The fourth,
R28, moves the SRAM links off their taps first; it holds every check and is
the flow from commit ``8211ff8`` on (run S12).

Where S09's skew comes from
---------------------------

``make clock-groups`` (scripts/clock_groups.tcl) lists each tap and clock
gate of the trunk with the registers below it, on S09's final database and
its ss extraction (build/flow/reports/clock_groups_ss_100C_1v60.rpt)::

    clk_rast, all groups: registers 3.216 to 3.781 ns (0.566), group centres 3.216 to 3.757 ns (0.540)
    clk_rast, non-raw groups: registers 3.275 to 3.781 ns (0.506), group centres 3.353 to 3.757 ns (0.404)
    hclk, all groups: registers 1.373 to 1.406 ns (0.033), group centres 1.373 to 1.402 ns (0.029)

The earliest registers are bank 4's west ``raw_word`` group (3.216 ns),
which leads the lane groups by about 0.43 ns where the tree stage aims at
0.25 ns; the latest are lane 3's fourth quarter and output-FIFO entry 5's
gate (3.75 ns). The groups other than ``raw_word`` lie 0.40 ns apart by
their centres, against the 0.15 ns step of the smallest delay cell, and
output-sweep entry 1's gate, with 257 registers, is 0.33 ns early.

Causes, measured in a copy of the tree stage
--------------------------------------------

A copy of flow/cts.tcl measured the groups' register spread (non-raw, ss,
placement estimates) after each step of S09's tree stage: 0.259 ns after
the tap padding, 0.351 ns after the clock-slew sizing, and the same after
the repair. Three causes stand behind that:

- A delay cell is chosen by its nominal delay in a short net and never taken
  out. In front of a gate, clkbuf_2 measured only 0.012 ns more than
  clkbuf_1 where the table gives 0.08, and clkdlybuf4s18_2 less than
  clkdlybuf4s15_1; groups that a cell overshot stay late.
- The clock-slew sizing, after the padding, sizes whole trees up, which
  moved groups by up to 0.1 ns.
- The legalization after the repair moves the tree's leaf buffers in the
  packed lane strips: by up to 293 um (lane 1's second quarter), and lane
  groups then moved by up to 0.16 ns. Locking the tree's cells through the
  repair kept them where they were.

R25: a trim at the tree stage
-----------------------------

After the slew sizing, every group's centre (middle of its registers'
arrivals, ``raw_word`` groups counted with their lead) was moved to one
aim by measuring every clock-cell master in the places of the two delay
cells nearest to its tap or gate and putting in the pair whose changes
land nearest; a group further off got one more cell. The links were padded
again after it, and the tree's cells were locked through the repair.

At the tree stage the groups came within 0.070 ns (3.576 to 3.646 ns) and
the non-raw registers within 0.078 ns, setup after the repair was +0.345 ns
on estimated wires. Global
route then overflowed by one track at (910.8, 503.7) um in channel 1-2
over the open slot (capacity 16, usage 17), the edge where R20 overflowed:
17 nets of through traffic, long west-to-east nets from column A's lanes
to the open slot's logic and repair buffers on them. The router's region
adjustment only lowers capacity; with met1 set to 0.3 over that channel
section, 87 tracks were over on 50 edges. R25 was dropped with its placement.

R26 and R27: the trim on the routed database
--------------------------------------------

The trim then ran in the routed repair stage, after the clock split and
before the routed repair, on extracted wires (flow/clock_trim.tcl of
``5390f02``), in two rounds, with the changed cells legalized and their nets
routed again. Global route stays S09's, and the detailed route had no
violation in either trial.

R26 (every group to the aim, ``raw_word`` groups at a lead of 0.25 ns; the
first version of that script) brought the groups within 0.072 ns and the
register skew to 0.363 ns at ss, 0.252 ns at tt and 0.174 ns at ff (clock
report, extracted), with every tree pin within 150 ps at tt and the ``clk1``
rule at +0.024 ns at ff. Setup at ss failed by 0.049 ns on bank 4's read
path, from ``dout1`` to its W register: ``clk1`` came 0.185 ns later (4.339
against 4.154 ns of clock network delay) because its link starts on the net
of lane 4's tap, which the trim raised, while the W register's clock stayed
at 3.49 ns.

R27 (the script as committed) lowers a ``raw_word`` group but never raises
it, fits each link's delay cells back to its arrival before the trim (``clk0``
moved with its lane's mean), and raises a tap that carries a link by a new
delay cell below the tap, so that the link stays. The links came back only
to within 0.163 ns, the register skew was 0.555 ns at ss (bank 4's
``raw_word`` lead kept), and setup at ss was -0.047 ns after the routed
repair.

R28: links off their taps, then the trim
-----------------------------------------

R26 showed what stood in the way: a link starts on its lane tap's net, so
raising the tap raises the link. R28 (flow/clock_trim.tcl from commit
``8211ff8``) first moves each of the 16 links, with its own delay cells, to
the net that feeds its tap's delay cells: it still shares the trunk with its
lane, but no tap's cells move it. Then every group is matched as in R26
(``raw_word`` groups at a lead of 0.25 ns), and each link is fitted to its
arrival before the trim, moved with its lane's mean (``clk0``) or with its
bank's ``raw_word`` groups (``clk1``), with up to six added delay cells.
The trim added 33 delay cells in two rounds; placement and global route
before the stage are S09's, and the stage's detailed route and antenna
check found nothing. On the final layout (``make clock-report``,
``make clock-groups``, extracted)::

    clk_rast, all groups: registers 3.387 to 3.780 ns (0.393), group centres 3.395 to 3.726 ns (0.332)
    clk_rast, non-raw groups: registers 3.611 to 3.780 ns (0.169), group centres 3.649 to 3.726 ns (0.077)

=====================================  ==========  ==========
Clock figure (own check, extracted)    S09         R28
=====================================  ==========  ==========
Register skew at ss / tt / ff          0.566 ns    0.393 / 0.249 / 0.174 ns
Insertion mean at ss                   3.584 ns    3.669 ns
Worst tree-pin slew at tt              0.148 ns    0.148 ns
``clk1`` rule at ff, worst             +0.043 ns   +0.027 ns (bank 3, ``shift``)
Links from their aims at ss, worst     n/a         0.082 ns (bank 0 ``clk1``, later)
Sign-off setup at ss (``slack``)       +0.154 ns   +0.099 ns
Sign-off hold (``slack``)              +0.090 ns   +0.090 ns
=====================================  ==========  ==========

The sign-off figures are from ``signoff run ... --only slack,electrical``
on R28's layout; the whole runs S12 and S12e follow (run record *S12 and
S12e: release runs after the clock trim*). Setup gave back 0.055 ns on bank
4's read path, whose ``raw_word`` lead fell from 0.43 to 0.25 ns, so its
``clk1`` comes later, and the ``clk1`` rule kept less of its margin, both
still met.

The figure: what the links allow
--------------------------------

Each ``clk1`` link is padded until the dout1 rule holds against its bank's
``raw_word`` capture registers, so the ``raw_word`` groups' lead is what
lets ``clk1`` come early enough for the read path from ``dout1`` to the W
register. At 0.25 ns that path keeps +0.099 ns at ss and the rule +0.027 ns
at ff (R28); R26, with the links riding their taps, showed that the lead
could not then fall much further without the read path failing. The register skew
that the links allow is therefore that lead plus the matching of the other
groups and the spread inside each: 0.393 ns at ss in R28, of which 0.25 ns is
the lead, 0.08 ns the spread of the group centres and the rest the spread of
registers inside a group (the non-raw registers span 0.169 ns). That is
below S03's 0.398 ns, which had no lead, and 0.17 ns below S09's.

The later runs R29 and R30 (run record *R29 to R33: the tree's balance
inside its groups*) left the read paths more slack, +0.181 ns at ss on bank
1's (an estimate, because the SRAM has typical timing only), so the lead is
no longer a bound. It stays at 0.25 ns by choice, and the least skew that
the links allow lies below R30's 0.353 ns by up to about that slack.

Not done
--------

The tree stage itself still leaves its groups 0.40 ns apart; its own causes
(overshooting delay cells, the clock-slew sizing after the padding, the
legalization that moves leaf buffers) are left in place, and the trim on the
routed database makes up for them. No whole sign-off ran on R25 to R27. The
spread of registers inside each group (up to 0.17 ns for the output sweep's
gated trees) is the tree builder's and was not trimmed.

Later runs R29 and R30 (run record *R29 to R33: the tree's balance inside
its groups*) traced that spread to the moves of tree cells in the tree
stage's repair and to clock-net splits that left a sibling net unsplit, not
to the builder, and fixed both there: the non-raw registers then span 0.122
ns and the register skew is 0.353 ns at ss.
