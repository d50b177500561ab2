S14 and S14e: S13's layouts again from commit fbd1dfa
=====================================================

After S13 the repository gained records, the hand-off view check
(``make handoff-views``) and integration notes, none of which touches the
layout flow. Runs S14 (base) and S14e (ECO revision) ran the whole sign-off
again from a fresh clone of commit ``fbd1dfa``, with an empty ``HOME`` and a
fresh build folder, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It took 37 minutes on eight threads (08:09 to 08:46) and ended with
``make exit 0``::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The final DEF of both revisions and the base's GDS are equal byte for byte to
S13's, runs/signoff.csv came out identical, and of all figures in either
report.json only ``rtl_simulation_s`` differs. Both ``rebuilt`` checks
passed, 11 of 11 items each, and every own check passed as in S13. The ECO
revision's GDS was not compared directly, but its compressed copy equalled
the committed hand-off file, which has not changed since S13e passed the
same check. So every
figure of S13 (run record *S13 and S13e: the release runs after the tree's
balance*) stands for commit ``fbd1dfa`` as well.

The ``tool:`` row was tried again: OpenROAD's check_placement stopped on
both revisions with the message of S13 (``__n (which is 406) >=
this->size() (which is 290)``), so the row stays, with the place-and-route
tool's check standing in.
