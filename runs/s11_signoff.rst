S11 and S11e: S09's layouts again from a clean checkout
=======================================================

Runs S11 (base) and S11e (ECO revision) repeated the whole sign-off of
S09's layouts before the clock trim of run R28. S12 and S12e, on R28's
layouts, were then the release runs of release 1.0 (run record *S12 and
S12e: release runs after the clock trim*). The current release runs are
given in the *Run table*, section Release tags. S11 and S11e ran from a
fresh clone of commit ``93790f0``, with an empty ``HOME`` and a fresh build
folder, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

which rebuilt both revisions from synthesis to GDS, views and hand-off
folders, ran sign-off on each with ``--record`` and then the project's own
checks. The run took 46 minutes on eight threads (03:30 to 04:16). The layout
and flow files are those of S09 (commit ``9936162``): later commits change
records, documents, a hook that leaves the layouts byte for byte the same,
and the report ``make clock-groups``.

Result
------

Both runs end in SIGNOFF OPEN with the rows that signoff/pending lists, and
every other check passes (lines from the run's log)::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

``lock`` is not applicable in a clone, which has no copy of the locked
limits beside it; in the working tree it passes (``signoff lock``). Both
``rebuilt`` checks passed, 11 of 11 items each: the rebuilt hand-off folders
equal the committed ones. runs/signoff.csv as written by the run is byte for
byte the committed file, that is S09's figures::

    figures: ... synth_cells=24571 die_area_um2=3.853e+06 ... cell_area_um2=3.6291e+05 ...
      power_mw=137.87 period_ns=12 setup_slack_ns=0.15355 hold_slack_ns=0.089753 ...
    figures: ... bench_eco_frame_cycles=1655 bench_eco_deposit_pct=30.73 synth_cells=24464 ...
      cell_area_um2=3.6317e+05 ... power_mw=136.8 ... setup_slack_ns=0.15355 hold_slack_ns=0.089753 ...
      eco_cells_changed=0

Own checks: scan shift and four-state simulation of the routed netlist,
floorplan (its utilization row listed), placement, clock report at every
corner and the row IR check passed on the base; scan shift and four-state
simulation passed on the ECO netlist.

The ``tool:`` row, tried again
------------------------------

Sign-off's placement check stopped again in OpenROAD's check_placement on
both revisions, with the same message as in S08 and S09
(build/signoff/rast_slice/placement/legal.log)::

    RESULT 1 vector::_M_range_check: __n (which is 407) >= this->size() (which is 290)

so the row stays, with the place-and-route tool's check standing in
(``check-place-final: PASS placement: check_placement finds every cell
legal``). The die-area goal and the utilization row stay as S09 left them.

Not run
-------

No layout change was made for this run, so no route or timing figure is new;
the clock skew stays at S09's (run record *R25 to R28: the clock skew and
what the SRAM links allow*).
