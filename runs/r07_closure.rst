R07 to R13: closure of the routed slice
========================================

Run S03 left the routed slice with timing met at the 50% duty cycle, but with
145 ``scan_en`` pins over the slew limit, one antenna net, 3 tracks of
global-route overflow that only the detailed router cleared, upper clock-tree
pins at 175 ps at tt and a trunk typed in as coordinates. This record covers
the runs that closed those, one class at a time, and the third attempt at a
smaller outline. Every run starts from the RTL frozen at ``1f1e601``; R07 to
R13 are whole flows to GDS and views at eight threads, the G runs stop at
global route, and the figures are the flow's own unless a line says
sign-off.

Duty cycle
----------

The read data of each bank lane leave the SRAM after the falling edge of
``clk1``, so the func constraints now time ``clk_rast`` at the latest falling
edge of a 45% to 55% high phase (6.6 ns). With the S03 tree the read path of
bank 1 lost the 0.6 ns at once; R07 (S03's flow with the new edge) closed it
again at +0.081 ns after routing, which showed that the range can be kept at
its cause. The later clock changes below gave the path its margin back.

``scan_en`` and ``test_mode``
-----------------------------

Both modes hold ``scan_en`` constant, so no repair timed its net. Placement
now builds the tree before the placer's own repair (which had buffered the
5,500 loads by the func constraints, where ``scan_en`` is 0): a ``buf_4``
for each cluster of up to 24 enable pins in x order, a ``buf_8`` for each
lane half or 300 x 200 um bin of other logic, and the port to those. The
first try (R09) built nothing, because the placer had already buffered the
net; from R10 on the tree has 27 groups and 243 leaves. The stages after
placement read the shift constraints without the case analysis on
``scan_en`` and ``test_mode``, so both are timed from their port budgets and
repaired there. R12 still had ``test_mode``'s own inverter driving seven
mux selects at 1.435 ns, which R13's change took away.

====================================  ============  ==========  =============
Sign-off electrical                   S03           R10         R12
====================================  ============  ==========  =============
Pins over 0.75 ns (ss)                145           0           7
Worst                                 1.724 ns      pass        1.435 ns
Cause of the worst                    ``scan_en``   none        ``test_mode``
====================================  ============  ==========  =============

Antenna
-------

The stage's own check passed S03's layout while sign-off found net3103 at
a ratio of 7,162 against 400. Both read the same run-time SRAM LEF with its
gate areas, so the LEF was not the cause: on that DEF OpenROAD's
``check_antennas`` finds the net and the place-and-route tool's does not
(the tool notes in tools/, *Tools*, section Hooks). The tool counts the
driver's diffusion through the lower layers for a macro pin on met4;
OpenROAD, which sign-off runs, counts all met4 attached to the pin against
its gate alone. The nets were write-bus nets run a long way on met4 in a
side channel straight into the pin (R07: ``din0[25]`` of bank 1, 343 um,
ratio 11,183).

The repair stage now ends with antenna repair and a detailed route, then
runs OpenROAD's check on its DEF (``flow/antenna_check.tcl``). Each net that
check finds is routed again with met4 taken away along its path but at its
macro pins (``flow/antenna_reroute.tcl``), and the stage fails on anything
left. ``make antenna-check-negative ANTENNA_BAD_DEF=...`` fails on S03's DEF
as it should (``FAIL antenna: 1 nets over the ratio``, net3103). R11 and R12
each had one such net after the repair, and the reroute cleared both.

Taking met4 away in every vertical channel instead (R08, an adjustment of
0.6) overflowed global route by 1,957 tracks and was dropped.

Global route at zero overflow
-----------------------------

The congestion reports put every track over in the same few places: the
corner where B2's write bus leaves its W band and turns up gap A-B, the gap
feet where the climbing buses cross channel 1-2, the ring along B2's read
edge, gap B-C beside row 2, and one strap column in B2's strip. Each fix went
at its place:

======  ==================================================  ==========  ===========
Run     Change (cumulative unless noted)                     Overflow    Edges
======  ==================================================  ==========  ===========
R09     soft blockage in the write corners                   31          22
G01     write corners route-only (rows cut)                  26          11
G02     gap feet route-only but the trunk's band             1           1
R11     lane quarters in the clock tree (same floorplan)     10          10
G03     G02 and 7 um more channel 1-2 (not kept)             2           2
G04     lane density 0.46 (not kept)                         6           6
G05     17 um ring at each read edge                         6           6
G06     gap B-C one gcell wider                              2           2
G10     24 um ring (not kept)                                3           3
G11     no rail vias in the W bands                          5           5
G13     routability-driven placement at its default level    5           5
G14     no rail vias in the lane strips                      3           3
G16     routability-driven placement from 5% overflow        1           1
G20     rail vias at every sixth strap                       0           0
G21     rail vias at every eighth strap                      0           0
R12     as G21, whole flow                                   0           0
R13     R12 with the clock and ``test_mode`` changes         0           0
F6      rail vias at every sixth strap, end stacks kept      0           0
R15     open slot in eighths, small leaves as clkbuf_8,      1           1
        before the lone strip stacks were staggered
R15     lone strip stacks staggered                          0           0
R17     R15's flow again at commit ``57c2de4``               0           0
======  ==================================================  ==========  ===========

Single runs move by a few tracks from the placement's randomness alone, so a
change was kept only where its place stopped appearing in the reports. The
route stage now stops on any overflow (``route(max_overflow)`` 0; the G runs
and R10 and R11 set ``ROUTE_MAX_OVERFLOW`` to go on). The cost is 6.9 um of
width (gap B-C) and 21.8 um of height (the rings), 1.7% of the die area.

Clock trees
-----------

Trunk nodes and tap bands are now derived from the placed macros (columns,
gap middles, the open slot, channel middles), so an outline change moves the
trunk with it. Each lane has a tap for each quarter of its registers in x
order and a trunk node over each half, the open slot's registers one tap
for each quarter, and the ``raw_word`` registers, which take ``dout1``
straight from the macro, taps of their own clocked 0.25 ns early at ss.
Each ``clk1`` link is padded until the ``dout1`` rule of
scripts/clock_report.tcl has 0.06 ns at ff on estimated wires, instead of a
fixed lag behind the latest capture register. Two tries did worse and were
dropped: a slew aim on the tree builder with a buffer every 150 um (R10)
added 0.55 ns of insertion at ss and still left 0.178 ns at tt.

=====================================  ==========  ==========  ==========  ==========
Clock figure (own check, extracted)    S03         R10         R11         R12
=====================================  ==========  ==========  ==========  ==========
Insertion mean at ss                   3.324 ns    3.869 ns    3.446 ns    3.314 ns
Register skew at ss                    0.398 ns    0.486 ns    0.553 ns    0.569 ns
Worst tree-pin slew at tt              0.175 ns    0.178 ns    0.181 ns    0.166 ns
Where                                  gate tree   lane tree   hub net     open slot
``clk1`` rule at ff, worst             +0.044 ns   -0.009 ns   +0.025 ns   +0.003 ns
Sign-off setup (6.6 ns fall)           n/a         -0.013 ns   +0.190 ns   +0.126 ns
=====================================  ==========  ==========  ==========  ==========

The skew over all registers rose because the ``raw_word`` registers are
early on purpose; without them it is the lane and channel spread.

Later runs took the tree-pin slew further down. R13 gave the open slot's
quarter taps trunk nodes of their own and the links a smaller delay cell
(S04 and S05: 0.164 and 0.185 ns at tt, on the open slot's trees and one
clock gate of the run FIFO). R15 split the open slot's registers into
eighths (quarters of x, halves of y) behind a trunk node of their own, hclk's
into halves, and made every leaf of up to 12 registers a clkbuf_8, whose
input is half a clkbuf_16's: six pins of one gated tree remain, at 0.152 to
0.153 ns. Two tries made it worse and were dropped. Cloning a clkbuf_16 that
drives a slow net (F4, F6) put the clones on long trunk nets, 0.39 ns at tt,
and the skew at ss went to 0.99 ns. Setting every tree buffer of up to 12
loads to clkbuf_8 (R16) gave 0.159 ns at tt and 0.703 ns of skew at ss.
The six pins were closed later by splitting such nets on the routed
database (run R24, run record *R19 to R24 and S09: clock-tree pin slew
closed on the routed database*).

=====================================  ==========  ==========  ==========
Clock figure (own check, extracted)    S05         R15, R17    R16
=====================================  ==========  ==========  ==========
Insertion mean at ss                   3.419 ns    3.592 ns    3.662 ns
Register skew at ss                    0.578 ns    0.566 ns    0.703 ns
Worst tree-pin slew at tt              0.185 ns    0.153 ns    0.159 ns
Pins over 150 ps at tt                 43          6           not counted
``clk1`` rule at ff, worst             +0.045 ns   +0.045 ns   +0.038 ns
=====================================  ==========  ==========  ==========

The skew that remains is set by the ``raw_word`` lead (0.25 ns at ss, on
purpose) and by the SRAM links. Each ``clk1`` link starts at the tap of its
lane quarter and is padded until its rule has its margin at ff, so the
registers of a lane cannot be pulled closer to the others than the link
that shares their tap allows; the taps are padded one delay cell at a time
(0.15 to 0.93 ns a cell at ss), which leaves the lanes up to about 0.3 ns apart at
ss.

Rail vias and IR
----------------

The wider rail-via step that took the last overflow away (G20, G21) cost IR
drop where rails ended far from a stack. At every eighth strap (S04) the
rails east of column C hung up to 850 um from their nearest stack, their
cells dropped 43.3 mV inside the slice and the row of four read 59.4 mV. At
every sixth strap with the end stacks of each rail piece kept (F6 and from
R14 on) the slice reads 9.3 and 9.4 mV and the row of four 25.5 and 25.3 mV
(run S05), as at S03.

Outline, third attempt
----------------------

The channels with the most room by density were the north channel (2.9% in
the trial r13 of run P03) and the south band (6.6%), and the gaps beside the
macros carry no cells. The attempt cut the north channel's least height from 24 to 16 um and
the south band's from 30 to 22 um, which the density allows, and kept the
gaps, whose widths the congestion reports above set.

==========  ============================  ===========  ==========  =============
Run         Outline                       Area         Overflow    WNS
==========  ============================  ===========  ==========  =============
P02         2,200.18 x 1,487.84 um        3.27 mm2     10,585      +0.106 ns
S03         2,357.96 x 1,607.52 um        3.790 mm2    3           -0.222 ns
O3          2,364.86 x 1,612.96 um        3.814 mm2    10          -0.839 ns
R13         2,364.86 x 1,629.28 um        3.853 mm2    0           -0.324 ns
==========  ============================  ===========  ==========  =============

WNS is at placement for P02 and at global route, before its repair, for
the others. O3 ran R13's flow with the two channels cut. Its overflow was back in B2's
strip, not in the narrowed channels, but it was not zero, so the outline
stays at R13's. The bound is the macro grid: eight macros of 683.1 x
416.54 um that each need a channel on all four sides fill a 3 x 3 grid with
one slot open. With no channel at all that grid is already 2,049 x 1,250 um
(2.56 mm2), and with the least channels that the lanes and buses need (about
170 um of gaps and sides, 330 um of horizontal channels) it is about
2,220 x 1,580 um, 3.5 mm2, against the goal of 2.93 mm2.

Not done
--------

The clock tree's skew was not brought under the S03 figure, and six tree
pins stay 2 to 3 ps over the 150 ps limit at tt. No run here reached zero
overflow with a smaller outline: runs G07 and G12 (attempt 3 on the
floorplans of G06 and G11) had 6 and 8 tracks over, and O3 10.
