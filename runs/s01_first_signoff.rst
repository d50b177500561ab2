S01: first routed layout and whole sign-off run
===============================================

Run R03 took the placement of ``3e22ce3`` through the clock trees, global
route (4 tracks over on separate met1 gcell edges), repair, antenna repair,
detailed route, fill, the GDS merge and the views. The detailed router left
no violation and no antenna fault, so the 4 tracks were left to it. Sign-off
was then run once, whole, on that layout: ``signoff run
signoff/rast_slice.toml`` with eight cores, in about 14 minutes.

Verdict
-------

SIGNOFF FAIL, 26 checks passed. The lines of the checks that did not pass::

   FAIL  electrical   12 of 19 items passed, 124 s
     fail slew/func/ss_100C_1v60: 198 pins over; worst rebuffer518/A 2.203 ns (at most 0.75)
     fail slew/func/tt_025C_1v80: 71 pins over; worst rebuffer518/A 1.258 ns (at most 0.75)
     fail slew/func/ff_n40C_1v95: 17 pins over; worst rebuffer518/A 0.864 ns (at most 0.75)
     (the same three in shift)
     fail port_buffers: 53 ports meet logic with no buffer or pad between: haddr[10], ...
   ERROR placement    3 of 4 items passed, 140 s
     error legal: check_placement gave no verdict
   FAIL  clocks       14 of 16 items passed, 218 s
     fail slew/func/tt_025C_1v80: 175.42 ps (at most 150), g_bank[7].u_bank_lane.raw_word[10]$_DFFE_PP_/CLK; 119 of 5502 pins over
     fail slew/shift/tt_025C_1v80: the same
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for rast_slice

Passed: lock, design, size, structure, bench, crossings, equiv, rtl,
parasitics, corners, slack (setup +0.307 ns, hold +0.098 ns over both modes
and three corners), grid, antenna, coverage (100% of lines, 99.76% of
branches in the run's report.json), constrained, exceptions, sdc,
macros, routing, power (134.7 mW), gatesim, ir, mutants, lvs, drc and goals.
The ``ir`` check fed both nets over all 192 met5 pin shapes, that is with
ideal supplies along the whole slice, which is not the case of review
finding R16.

Diagnosis
---------

``electrical``: repair_timing at the routing stage inserts chains of small
buffers after the slew repair has run. One of them, a clkbuf_1 at
(1,565, 579) um, drives 550 um up gap B-C to the lanes of row 3, and the
vertical gaps have no rows, so nothing can be placed along the wire. The 53
ports without a buffer are the inputs and outputs that repair never touched.

``placement``: OpenROAD's ``check_placement``, which the check runs, stops
with ``vector::_M_range_check: __n (which is 417) >= this->size() (which is
282)`` on this database. Our core has rows at only 279 of its 587 row
heights, since there are none under the macros or in the route-only gaps.
The same command in the place-and-route tool passes the same database, and
so does it on the placed design.

``clocks``: the register clock pins of bank 7 see 175 ps at tt, behind leaf
buffers that sit at the far end of long tree wires; the clock report also
measured 0.388 ns at ss on upper tree buffers, 0.542 ns of skew at ss, and the
``clk1`` rule missing by 0.117 ns at bank 3.

``record``: no row yet; it is written once the layout settles.

Next fixes
----------

A buffer on every port before placement (``buffer_ports``), a second slew
repair after the timing repair at the routing stage, a clock tree with a
designed trunk for slew, skew and the ``clk1`` rule, and a ``tool:`` row for
the placement check with the project's own check standing in.
