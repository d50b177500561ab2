S28 to S29e: release 1.2 from a clean clone
===========================================

Both release runs ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
clean clone of the release commit, with build/ linked to an empty folder
and the locked copies beside the clone, so sign-off's lock check compared
them.

S28 and S28e, at commit ``f3dff5e``, rebuilt both final DEFs and GDS files
byte for byte equal to those of runs K07 and K08, and the base ended as S26
did. The ECO failed sign-off's rebuilt check on two committed hand-off
files only::

   FAIL  rebuilt      7 of 9 items passed, 4 s
           fail handoff/r11/eco/rast_slice.sha256: differs from build/handoff/eco/rast_slice.sha256
           fail handoff/r11/eco/rast_slice_reports.txt: differs from build/handoff/eco/rast_slice_reports.txt
   SIGNOFF FAIL rast_slice_eco (not signed off): 29 passed; failed: rebuilt; open: goals; not applicable: levels, faults, record

The committed report list came from run K08, made before the ECO stage
reported its longest new net apart from the longest rerouted base net, and
the checksum list holds that file's sum. Commit ``be6c4ab`` takes both files
from S28e's build. Every other check of S28e passed.

S29 and S29e, at commit ``be6c4ab``, took 47 min 44 s. Both final DEFs and GDS files again equal those of runs K07 and K08 byte for byte, the rebuilt check found the committed hand-off folders equal to the fresh build on both revisions, and ``--record`` wrote runs/signoff.csv with the figures of S26 and S27e.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  drc          3 of 3 items passed, 820 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rast_slice (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
   PASS  frozen       7 of 7 items passed, 197 s
   SIGNOFF OPEN rast_slice_eco (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   own checks open and listed in signoff/pending, by revision:
   base: check-floorplan
   eco: none

The only open check of both levels is the die-area goal, 3,646,367 um2,
and the only open own check is the floorplan's listed utilization; both
stand in signoff/pending. The recorded figures are S26's and S27e's: base
setup +0.282986 ns and hold +0.050437 ns, ECO setup +0.282982 ns and hold
+0.049943 ns, cell area 353,433 um2 in both, power 136.555 and 135.621 mW.

Self-tests of the routed checks
-------------------------------

In S29's clone, after the run:

=================================  ======  ==================================================
Target                             Result  The failure that it had to see
=================================  ======  ==================================================
make clock-report-negative         passed  clock pins over a 0.050 ns limit, and ``clk0``
                                           leading its registers, each reported as FAIL
make ir-row-selftest               passed  FAIL on both rails with straps at a quarter width,
                                           and FAIL without a sign-off run
make antenna-check-negative        passed  FAIL antenna: 415 nets over the ratio with the
                                           damaged SRAM view
make handoff-views-built-selftest  passed  the netlist copy without ``irq`` found
make route-check-selftest          passed  every damaged congestion report and update stops
make eco-layers-selftest           passed  ``components: differ`` on the ECO's DEF with one
                                           cell moved
=================================  ======  ==================================================

The record check in compare mode
--------------------------------

``--record`` writes runs/signoff.csv and does not compare. After the run,
the record check ran once in compare mode on each level, with the checks
that give its figures (``signoff run ... --only
size,design,bench,placement,slack,power,routing,record``)::

   PASS  record       12 of 12 items passed, 0 s
   SIGNOFF PARTIAL rast_slice (not signed off): 8 passed; not run: lock, coverage, ...
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PARTIAL rast_slice_eco (not signed off): 8 passed; not run: lock, coverage, ...

Each run took about five minutes on four threads. The same check alone
(``--only record``) gave no figure to compare and failed, so it needs the
checks that make the figures beside it.

CI passed 36 of 36 checks on commit ``f3dff5e`` in a clean clone of its own
(11 min 30 s, with release run S28 beside it).
