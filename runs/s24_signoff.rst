S24 and S24e: release 1.1 from a clean clone
============================================

S24 (base) and S24e (ECO) ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` in a clean clone of commit ``df49d21``, the release commit of
release 1.1, with build/ linked to an empty folder and the locked copies
beside the clone, so sign-off's lock check compared them. The whole run
took 46 min 40 s. Both final DEFs and GDS files equal those of runs S23 and
S23e byte for byte, the rebuilt check found the committed hand-off folders
of r11 equal to the fresh build, and ``--record`` wrote runs/signoff.csv
unchanged, so every figure of the record *S23 and S23e: release 1.1 on
outline r11* stands.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   OPEN  placement    3 of 4 items passed, 49 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 528 s
   PASS  drc          3 of 3 items passed, 812 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rast_slice (not signed off): 28 passed; open: placement, goals; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN rast_slice_eco (not signed off): 29 passed; open: placement, goals; not applicable: levels, faults, record
   own checks open and listed in signoff/pending, by revision:
   base: check-floorplan
   eco: none

The placement check stopped in OpenROAD's check_placement with the message
of S23, and the die-area goal read 3,646,367 um2; both are listed in
signoff/pending. The record check writes and does not compare under
``--record``, and the run left the committed file as it was.

Self-tests of the routed checks
-------------------------------

In the same clone, after the run:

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
=================================  ======  ==================================================

Nothing else was run in the clone. CI passed 36 of 36 checks on the same
commit in a clean clone of its own (11 min 19 s, with the release run
beside it).
