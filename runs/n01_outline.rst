N1 to N34: the r11 outline
==========================

Release 1.0's outline (r10) is 2,364.86 x 1,629.28 um, 3.853 mm2, and the
eight macros fill 59% of it. This record covers the fourth attempt at a
smaller one. We measured the routed track demand of every channel on run
S21's layout (Araguaia-RAST slice specification, section Track demand),
cut the channels with room, and judged each outline at global route. Every
trial ran the frozen RTL and the flow of ``0e83bcf`` with only
flow/outline_r11.tcl changed, from floorplan to global route at four
threads, and went on to detailed routing only with no overflow. N14 was
then run again at eight threads, and its placed, clock-tree and routed DEFs
came out identical.

Where the demand was
--------------------

The worst cuts of S21 filled 40% to 46% of the south band, the north
channel and both side channels, 65% of channel 1-2 and gap A-B, 71% of
channel 2-3 and 83% of gap B-C. Those with room were cut first (N1): the
side channels to 35.9 and 38.6 um, gap A-B by 20.7 um, the south band to
27.3 um and the north channel to 20.3 um. The lane strips went from 50% to
65% full, which took 13.6 um off each strip and raised the placed slack at
ideal clocks from -0.455 ns to +0.040 ns. N4 then dropped the spare gcell
of gap B-C, which the columns' snapping had given back in N1.

The binding place was channel 1-2, at the strips of row 2 and mostly B2's.
There the sum bits of the far half of a lane run along the strip to its
port 0 band, in the gcells that the broadcast and gather use between the
front end and the gaps. The overflow moved from one strip edge to another
as the placement changed, so the trials that follow mainly add room there
(N8, N10, N14) or test the other knobs on it once (the band's reach in N7,
the ring in N12, the strip density in N6, N11, N13 and N15).

========  ========================  =====  ======  ==========  ==========  ========  ===========================================
Run       Die (um)                  mm2    Aspect  First GR    WNS at GR   After     Where, and what followed
                                                   overflow    (ns)        repair
========  ========================  =====  ======  ==========  ==========  ========  ===========================================
N1        2,314.26 x 1,572.16       3.638  1.472   1           -0.352      not run   C1's strip. Drop B-C's spare gcell (N4)
N2        2,314.26 x 1,547.68       3.582  1.495   placement   n/a         not run   N1 with less route space in both channels;
                                                   only (2)                          placed only
N3        2,314.26 x 1,564.00       3.620  1.480   18          -0.463      not run   strips at 70%: band ends of rows 1 and 2.
                                                                                     Keep 65%
N4        2,307.36 x 1,572.16       3.628  1.468   0           -0.013      1         B2's strip at its band's east end
N5        2,307.36 x 1,558.56       3.596  1.480   1           -0.597      not run   N4 with 47 um of route space: B2's strip
N6        2,307.36 x 1,580.32       3.646  1.460   2           -0.194      not run   strips at 60%: B2's strip, gap A-B
N7        2,307.36 x 1,572.16       3.628  1.468   0           -0.382      598       band reach 0.75: the repair crowded gap
                                                                                     B-C. Dropped
N8        2,307.36 x 1,577.60       3.640  1.463   0           -0.058      1         more route space in channel 1-2, which
                                                                                     snapped to the same height: A2's strip
N9        2,307.36 x 1,558.56       3.596  1.480   1           -0.545      not run   N5 with reach 0.75: C2's strip
N10       2,307.36 x 1,583.04       3.653  1.458   0           -0.743      2         N8 with channel 2-3 larger: B2's strip
N11       2,307.36 x 1,585.76       3.659  1.455   3           -0.043      not run   N8 with strips at 62%: B2's strip
N12       2,307.36 x 1,588.48       3.665  1.453   0           -0.180      6         N8 with a 20.7 um ring: strips of rows 2
                                                                                     and 3
N13       2,307.36 x 1,585.76       3.659  1.455   1           -0.113      not run   strips at 60%, channel 1-2 at 163.1: B2
N14       2,307.36 x 1,580.32       3.646  1.460   0           +0.061      0         routed, 0 DRC, setup +0.205 ns extracted.
                                                                                     Taken as r11
N15       2,307.36 x 1,596.64       3.684  1.445   0           +0.159      0         strips at 55%: routed, setup +0.238 ns
N16       2,307.36 x 1,553.12       3.584  1.486   6           +0.035      not run   N14 with channel 2-3, south band and north
                                                                                     channel cut: B3's strip
N17       2,295.86 x 1,553.12       3.566  1.478   5           -0.085      not run   N16 with sides at 29 um: B2's strip
N18       2,295.86 x 1,544.96       3.547  1.486   1           -0.191      not run   N17 with channel 1-2 at 156.2: B2's strip
N19       2,295.86 x 1,566.72       3.597  1.465   10          -0.264      not run   N14 with sides at 29 um and the edges cut:
                                                                                     west side at row 2, B2's strip
N20       2,295.86 x 1,561.28       3.584  1.470   5           -0.295      not run   N19 with channel 2-3 cut: west side
N21       2,307.36 x 1,566.72       3.615  1.473   0           -0.215      1         N14 with the south band and north
                                                                                     channel cut: A2's strip
========  ========================  =====  ======  ==========  ==========  ========  ===========================================

WNS at GR is the slow corner's setup on global routes before their repair,
where run S21 had +0.229 ns. "After repair" is the global route of the
repair on those routes, which the route stage also holds to zero overflow.
N14's settings are those of the committed flow/outline_r11.tcl. Lanes at
62%, 60% and 55% (N11, N13, N15) give strips of 43.5, 43.5 and 49.0 um.

The two outlines that routed differ by 0.038 mm2, and N15 routes with more
slack (+0.238 ns) at 55% strips. N14 is taken because it is smaller and its
setup (+0.205 ns) and hold (+0.080 ns at ff) on extracted parasitics match
r10's (+0.211 and +0.093 ns in run S21's flow report).

Ideas judged
------------

Rows in the vertical gaps for repeaters of the broadcast and gather were
not tried. The gaps are the tightest resource of the grid (gap B-C at 83%),
timing closes without repeaters there, and rows would bring rails with via
stacks under the met4 straps that cross the gaps. Those stacks took a third
of met2 in their gcells when the gaps last had rows (run record *R01 and
R02: clock tree and global route*). Sign-off's placement check therefore
still has no rows at most heights to read, and its ``tool:`` row stays.
Facing the write edges of rows 2 and 3 into one channel would move row 3's
strips into the north channel and save at most that channel's 16 um of
least route space, about 0.04 mm2, while the clock trunk's anchors in
channel 2-3 would need a new layout. It was not tried.

Sign-off trial of N14 (N22)
---------------------------

N22 ran ``make signoff OUTLINE=r11`` on N14's layout, in the worktree of
``a6b9058`` with N14's sizes (layout at four threads as above, the ECO stage
at six). Sign-off's own checks of the base passed but for three that the
trial could not pass as set up, and the two open rows of release 1.0:

==========================  ==========================================================
Check                       N22 (base)
==========================  ==========================================================
Sign-off                    SIGNOFF FAIL, 25 passed; open placement (``tool:``), goals
ir                          error: the feed points were still r10's (a strap end at
                            x = 2,364.86 um "lies on no wire of VDD")
rebuilt                     fail: the committed hand-off views were r10's
record                      fail: runs/signoff.csv held r10's figures (die, core,
                            cell area, wire length)
Setup, hold (sign-off)      +0.283 ns (an estimate, typical-only SRAM), +0.050 ns
Power (workload run)        136.46 mW
Cell area, wire length      348,520 um2, 2.08 m (r10 358,096 um2, 2.23 m)
Scan shift, four-state      pass, pass
Floorplan, placement        OPEN (listed) utilization 20.43%, pass
Clock report                **fail**: bank 3's ``clk0`` at 0.151 ns at tt (limit
                            0.150), every other tree pin and the ``clk1`` rule pass
Row IR                      fail: no ir figures, as the ir check did not run
ECO stage                   ran; its except list, which follows the base layout,
                            differed by 7 and 3 cells, so the ECO sign-off did not run
==========================  ==========================================================

The first three follow from r10's committed files and would be regenerated
for a release. The clock report is a real miss. Bank 3's ``clk0`` link ends
in one net from a ``clkbuf_16`` in B2's strip up gap A-B to the pin at the
top of B2's port 0 edge, 501 um of wire with two antenna load gates on it.
In r10 the same net was 507 um and read 0.142 ns, with bank 5's link the
worst at 0.146 ns.

The SRAM clock links
--------------------

The trials below tried to bring that net under the limit. Every change
before routing moved the placement or the trees, and the strips of row 2
then overflowed again, or another clock rule tipped.

.. list-table::
   :header-rows: 1
   :widths: 6 6 6 8 37 37

   * - Run
     - mm2
     - Aspect
     - WNS at GR (ns)
     - Change
     - Result
   * - N23
     - 3.646
     - 1.460
     - +0.061
     - N14, antenna load gates taken off every clock net, diodes instead
     - two pins over, 0.160 ns at bank 5's ``clk0``
   * - N24
     - 3.646
     - 1.460
     - -0.032
     - N14, twice the spacing on the last net of every link
     - 0.158 ns at bank 3's ``clk0``, its climb now on met2
   * - N25
     - 3.646
     - 1.460
     - -0.240
     - N14, a row 2 ``clk0`` pin takes the nearest lane tap (row 3's)
     - after repair 3 tracks over (A2, B2 and B3 strips)
   * - N26
     - 3.659
     - 1.455
     - -0.827
     - N25 with channel 1-2 at 169.96 um
     - routed, but setup -1.252 ns after a repair that lost 0.47 ns
   * - N27
     - 3.684
     - 1.445
     - +0.101
     - N15's sizes (strips at 55%) with N25's taps
     - routed, +0.206 ns; slew passes (0.140 ns), but the ``clk1`` rule fails at ff for banks 2 and 7 (-0.010 and -0.011 ns)
   * - N28
     - 3.665
     - 1.453
     - -0.198
     - strips at 60% with N25's taps
     - first global route 2 over
   * - N29
     - 3.684
     - 1.445
     - -0.187
     - N27 with the tree stage's ``clk1`` margin at 0.10 ns
     - first global route 1 over
   * - N30
     - 3.646
     - 1.460
     - -0.085
     - N25 with the same margin
     - first global route 1 over
   * - N31
     - 3.697
     - 1.440
     - -0.116
     - N29 with channel 1-2 at 176.86 um
     - routed, +0.193 ns, ``clk1`` rule passes (+0.077 ns), five pins over, 0.153 ns at a link's delay cell
   * - N32
     - 3.659
     - 1.455
     - -0.059
     - N30 with channel 1-2 at 169.96 um
     - after repair 5 tracks over
   * - N33
     - 3.665
     - 1.453
     - +0.101
     - N30 with strips at 60%
     - first global route 1 over
   * - N34
     - 3.646
     - 1.460
     - +0.061
     - N14, the routed stage takes the load gates off link nets over 0.240 ns at ss and gives them diodes
     - 0.156 ns at bank 3's ``clk0``

WNS at GR is the slow corner's setup on global routes before their repair.
N23 and N34 change only stages after it, so theirs is N14's.

N15's own layout, with no change to the trees, read 0.151 ns at the same
pin, and its ``clk1`` rule held by 0.000 ns at bank 2. The links that climb
a gap or side channel to the far end of a macro's port 0 edge are the
slowest clock nets in both outlines, and r10 passes with 4 ps to spare. In
r11 their slew depends on how the router lays the climb (met2 or met4) more
than on the loads on it, so only a shorter climb fixes it, as N27 and N31
show. A shorter climb, with the ``clk1`` margins that it moves, needs trees
and outline to be closed together, which did not fit this attempt.

Not done
--------

r11 is not released. N14 passed every check that the trial could judge
but the clock report's slew at one pin, and no change that brought that
pin under the limit kept the rest. Release 1.0's outline stays the default,
and ``make OUTLINE=r11`` builds N14's layout. No outline below 3.58 mm2 got
past the first global route, and none below 3.646 mm2 past the repair's. The trials changed one or two sizes at a time
from a layout whose overflow moved with each placement, so a result one
gcell apart tells little about the next, and r11 routes with little to
spare in B2's strip (N21 overflowed by one track there with only the edge
channels cut). The cut demand of N14 puts the bound at about 3.44 mm2 if
the strips of row 2 could be relieved, which needs a change to the lanes or
the front end's routes rather than to channel sizes.
