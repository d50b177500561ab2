S15 to S17: the routing stages' overflow checks
===============================================

S15 and S15e: the release layouts once more
-------------------------------------------

Runs S15 (base) and S15e (ECO revision) ran the whole sign-off from a fresh
clone of commit ``6e529d0`` with an empty ``HOME``, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It took 35 minutes on eight threads (09:19 to 09:54) and ended as S14 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The final DEF and GDS of both revisions are equal byte for byte to S14's,
runs/signoff.csv came out unchanged, and of all figures in either
report.json only ``rtl_simulation_s`` differs. Every own check passed. The
``tool:`` row was tried again and OpenROAD's check_placement stopped on both
revisions with the same message (``__n (which is 406) >= this->size()
(which is 290)``).

R34: overflow after the incremental routes
------------------------------------------

The routing stage stopped when its first global route overflowed, but not
when the repair after it or the antenna repair left overflow. The first
route runs with ``-allow_congestion``, so that it writes its congestion
report and the stage can stop with its own message, and the router then
accepts overflow in every later update of the session too. Without that
option it still accepts overflow as long as each edge over its derated
capacity has unused tracks by its own count. Run O3's tree-stage database,
routed without it,
ended with 10 tracks over on 9 edges and no error from the router. So
detailed routing could have started from guides that overflow.

A scratch session showed it. It routed R30's tree-stage database as the
stage does, opened an update, moved 3,000 cells of a lane strip onto a
small area of the open slot, and closed the update. The router accepted the
result and went on. With the new check in place of the plain update, the
same session stopped::

    crowded: global route overflows by 134976 tracks on 20000 gcell edges; see .../crowded_congestion.rpt

(the report lists at most 20,000 edges, so the count is a lower bound).

flow/route_check.tcl (commit ``f8e89a7``) ends each update with a congestion
report, counts its tracks and stops the stage on any. It covers the repair
and antenna updates of the routing stage, the flip, split and trim updates
of the routed repair stage, the antenna reroute, and the ECO's patch and
antenna updates. Antenna repair updates the routes by itself, so an empty
update after it writes the report.

The first version failed the routed repair stage with 2 tracks on 2 edges
at its antenna step. Those were markers of an earlier route. The router
warned that the empty update had stored no markers of its own and that its
report held those of the routed repair command, which routes its own
changes in global and then detailed routing inside one command. The check
now removes the earlier markers before each measured update.

With that, R34 rebuilt both revisions from R30's tree-stage database on
eight threads. Every measured update wrote no report, and the routed
database of the routing stage and the final DEF of both revisions are equal
byte for byte to S15's. ``make route-check-selftest`` runs the count and the
stop on written reports, with a stand-in for the router, and fails when the
count is broken. The stage's first check still stops on O3's database
(``global route overflows by 10 tracks on 9 gcell edges``).

What the checks can't reach
  The routed repair command of the place-and-route tool repairs timing,
  routes the change globally and in detail, and keeps a round only if it
  gains. In R34 its global routes ended 1 track over on one edge and then
  2 tracks over on two edges in the base, and 9 tracks over on 7 edges in
  the ECO, each time over the derated capacity on edges that still had
  unused tracks by the router's count. Its detailed routes followed inside
  the same command and left no violation, and the stages' final checks found none. The flow can't
  measure between the two routes of that command, so this stays a known
  weakness.

S16 and S16e: the runs with the checks
--------------------------------------

Runs S16 (base) and S16e (ECO revision) ran the whole
sign-off from a fresh clone of commit ``a8b6511`` with an empty ``HOME``, which holds the overflow checks, the new
self-tests and the hand-off files with their generator lines. The command
was S15's, and it took 38 minutes on eight threads (10:00 to 10:37), beside
a CI run on four (``.ci/run`` on a clean clone of the same commit, 25 of 25
checks passed in 6 min 39 s)::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The final DEF and GDS of both revisions are again equal byte for byte to
S15's, and of all figures in either report.json only ``rtl_simulation_s``
differs, so every figure of S13 (run record *S13 and S13e: the release runs
after the tree's balance*) stands for this commit. runs/signoff.csv came out
unchanged. Both ``rebuilt`` checks passed (11 of 11 items each) against the
hand-off folders with their new header lines, and every own check passed:
scan shift, four-state simulation, floorplan, placement, clock report and
row IR on the base, scan shift and four-state simulation on the ECO
revision. The ``tool:`` row stopped with the same message on both revisions
and stays.

Figures of S16 (and S17) that the README and the integration notes cite:

===========================================  ===============  ===============
Figure                                       S16 (base)       S16e (ECO)
===========================================  ===============  ===============
RTL coverage, lines                          100 % (606)      100 % (628)
RTL coverage, branches                       99.756 %         99.762 %
                                             (409 of 410)     (420 of 421)
Static IR drop, fed at the met5 strap ends   19.10 mV         19.36 mV
Pulse-width slack, func, ss                  4.352 ns         4.352 ns
Group centres at ss before routed trim       0.465 ns         (frozen tree)
===========================================  ===============  ===============

The trim log of the routed stage (5_3_eco.log) read ``clock trim clk_rast round 1,
before: group centres 3.294 to 3.759 ns (0.465) at ss``. CI on a
clean clone of the commit that records these runs (``30df9e1``) passed 25 of
25 checks in 8 min 1 s on four cores, with nothing else running.

In both runs the routed repair command wrote its own routes' congestion
report under the last name that the flow had given (so the files
5_3_eco_trim_congestion.rpt and eco_route_congestion.rpt hold that
command's markers, 2 and 9 tracks, and not those of the trim or the patch,
which measured none).

S17 and S17e: markers before the first route
--------------------------------------------

Two gaps remained after S16. The routing stage's first global route still
wrote its report without removing earlier markers, so markers that an
overflowing placement-stage route leaves in the database could have entered
its count and stopped the stage on a false figure (R30's placement left
none). And the routed repair command wrote its own routes' report under the
last name the flow had given, so it appeared as the trim's or the patch's
report. Commit ``d6095a7`` clears the markers before the first route, and
ahead of the routed repair command an empty update measures the routes and
names that command's report (5_3_eco_routed_repair_congestion.rpt, and
eco_routed_repair_congestion.rpt in the ECO stage).

Runs S17 (base) and S17e (ECO revision), then the release runs, ran the whole
sign-off from a fresh clone of ``d6095a7`` with an empty ``HOME``, as
before. They took 39 minutes on eight threads (10:56 to 11:35), beside a
CI run on four for the first ten minutes (its result is not recorded; CI on
a clean clone of the record commit ``b2727c5`` later passed 25 of 25 checks
in 9 min 5 s), and ended as S16 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The routed database of the routing stage, and the final DEF and GDS of both
revisions, are equal byte for byte to S16's. Of all figures in either
report.json only ``rtl_simulation_s`` differs, and runs/signoff.csv came out
unchanged. Both ``rebuilt`` checks passed (11 of 11 items each), every own
check passed, and the ``tool:`` row stopped with the same message on both
revisions. The only congestion reports of the routed stages are the two
named ones, with the routed repair command's 2 tracks on two edges (base)
and 9 on seven (ECO). The Murphi models (``make model``) passed on the same
commit (bank pipeline 404,802 states, ECO hand-over 2,042,659 states).
