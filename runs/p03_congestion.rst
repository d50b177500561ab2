P03: global-route congestion and the outline
============================================

P02 met timing at placement but global routing overflowed by 10,585 tracks,
with 4% of the die over capacity. This record covers the sixteen placement
runs that took the overflow to 7 tracks, and the outline they settled. All
runs are at ss_100C_1v60 with ideal clocks, and overflow is measured by a
global route on the placed design with the layer adjustments of the routing
stage. Runs r0 to r6 used the netlist of P02 (270,283 um2 after scan); from
r6b on, the netlist after the ``map_last`` change (270,149 um2). Synthesized
again later with the tool versions of the tools notes, the RTL of commit
``8eb2ae4`` gives 24,274 cells, the count of the RTL freeze.

Where the demand came from
--------------------------

The congestion report and the picture showed two causes. First, the placer
had drifted lane 0 into the open slot B1 and lanes 5 to 7 (row 3) into channel
1-2, so row 3's read data and write buses climbed through the gaps of row 2
on top of the broadcast, the gather and the scan chains. Second, the column
A macros sat flush with the core, so their west-edge port 0 pins (``clk0``,
``csb0``, ``web0``, ``addr0[8:2]`` on met3) and the write bus of A2 could
only be reached through gap A-B. The hotspot at (0, 952) was exactly those
pins.

Changes
-------

1. Side channels restored, so columns A and C reach their outer pins and
   carry their own write buses.
2. Column C mirrored about the y axis (MY in row 1, R180 in rows 2 and 3). Its
   write bus and port 0 pins now face the east side channel, as column A's
   face the west one, and gap B-C carries only port 1 addresses.
3. Vertical channels are route-only: soft-blocked and, from r8 on, without
   rows. With rows, the rail vias under the met4 straps took a third of met2
   in those gcells.
4. Each bank lane is fenced in a strip along its macro's read edge, 54.4 um
   deep at 50% density, sized from the measured lane area of about 17,300
   um2. The 42 flops of the port 0 register sit in a band on the write side
   of the strip.
5. Gap A-B is 30 um wider than gap B-C, because column B's write bus runs
   through it.
6. Macro vertical edges sit on the 6.9 um gcell lines. The macro is exactly
   99 gcells wide, and a half-covered gcell at the foot of a gap had two
   thirds of its capacity and overflowed.

Runs
----

=====  =====================================  ==================  ======  =======  ==========  ========
Run    Change                                 Die (um)            Aspect  Util %   Slack (ns)  Overflow
=====  =====================================  ==================  ======  =======  ==========  ========
r0     P02                                    2200.18 x 1487.84   1.479   28.24    +0.106      11,364
r1     sides 30, C mirrored, route-only gaps  2260.44 x 1487.84   1.519   25.84    +0.197      6,676
r2     lane strips, derived channels          2260.44 x 1544.96   1.463   23.01    +0.330      873
r3     gap A-B +30 um                         2290.34 x 1544.96   1.482   22.15    +0.181      558
r4     sides 40, channels 1-2, 2-3 +10 um     2310.12 x 1564.00   1.477   20.88    +0.158      84
r5     W band                                 2310.12 x 1564.00   1.477   20.88    +0.130      91
r6     channel 2-3 +10 um                     2310.12 x 1574.88   1.467   20.48    +0.129      48
r6b    r6 on the new netlist                  2310.12 x 1574.88   1.467   20.47    -0.632      732
r8     no rows in vertical channels           2310.12 x 1574.88   1.467   20.47    -0.112      94
r9     sides 50, channels +10 um              2330.36 x 1593.92   1.462   19.36    +0.033      26
r10    lane density 0.45 (reverted)           2330.36 x 1610.24   1.447   18.85    -0.504      22
r11    route bands soft-blocked (reverted)    2330.36 x 1593.92   1.462   19.36    -0.514      31
r12    channel 1-2 +10 um (reverted)          2330.36 x 1604.80   1.452   19.02    -0.286      40
r13    macro edges on gcell lines (kept)      2344.16 x 1593.92   1.471   19.06    -0.059      7
r14    gap crossings blocked (reverted)       2344.16 x 1593.92   1.471   19.06    -0.708      18
r15    B2 strip double depth (reverted)       2344.16 x 1593.92   1.471   19.06    -0.442      7
r16    room facing B1 left free (reverted)    2344.16 x 1593.92   1.471   19.06    +0.103      53
=====  =====================================  ==================  ======  =======  ==========  ========

r0 repeats P02's outline, netlist and slack, yet its overflow (11,364
tracks) differs from P02's 10,585. The record does not establish why. r13 is the committed floorplan
(``8eb2ae4``). Utilization is after scan replacement; placed, with the repair
buffers, it is 22.33%.

Outcome
-------

=================  ====================  ====================
Figure             P02                   r13 (``8eb2ae4``)
=================  ====================  ====================
Overflow tracks    10,585                7
Worst slack (ns)   +0.106                -0.059 (bank 5 read)
Repair buffers     about 7,600           684
Die (um)           2,200.18 x 1,487.84   2,344.16 x 1,593.92
Utilization        28.24 %               19.06 %
=================  ====================  ====================

Channel densities in r13: lane strips 49.7 to 52.0%, W bands 34 to 38%,
channel 1-2 as a whole 35.5%, channel 2-3 28.1%, the open slot B1 35.3%, the
south band 6.6% and the north channel 2.9%.

Decision and what stays open
----------------------------

This settles review finding R7 from measured areas: a lane with its row lanes
is about 17,300 um2 (the plan estimated 27,000), and the channel heights come
from the routing demand rather than from cell area. The outline is about 14%
larger than P02's and utilization is 19.1% against the 44% of the
requirements. 44% would leave about 120 um for all channels between macro
rows, against the 270 um that routes, so the miss is listed in
signoff/pending. Seven tracks of overflow remain in B2's strip and at the foot
of gap B-C. The port 0 band costs the read path 0.1 to 0.3 ns on the lanes
whose far ``dout1`` bits are about 190 um away, and with no rows in the
vertical channels, repair buffers can only sit at their ends.
