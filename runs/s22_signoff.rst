S22 and S22e: release 1.0 with hand-off text views only
=======================================================

Since the release runs S21 and S21e (commit ``ba598b8``), the repository
gained these changes:

- The hand-off folders keep the text views and the checksum lists only.
  ``make handoff`` builds the GDS, scan netlist and parasitics into
  build/handoff/, checks the netlist's ports against the other views there
  (``make handoff-views-built``), and the checksum list still names all of
  them. Sign-off's ``rebuilt`` check fails a pattern that finds a built file
  without a committed copy, so both configurations now name the abstract and
  the checksum list one by one.
- ``make signoff`` reports an own check that passes with a listed item open
  as OPEN (listed), keeps each own check's output in build/signoff/, and
  ends with the open own checks of each revision.
- ``OUTLINE`` picks release 1.0's outline (r10, the default) or the smaller
  r11, and CI places both (run record *N1 to N34: the r11 outline*). The
  floorplan's stamp holds the outline's name and file, so r10's layout stage
  ran again, with the same sizes.
- The plan's Floorplan section derives the channels from measured track
  demand (``scripts/channel_demand.py``), and the review table holds its
  findings FP1 to FP11.

Runs S22 (base) and S22e (ECO revision) ran the whole sign-off from a fresh
clone of commit ``9d67e51`` with an empty ``HOME``, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

They took 43 minutes on eight threads with nothing else running, and ended
as S13 to S21 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The placement check of both revisions stopped with the message of S13 to
S21::

    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 290)

============================================  ==============================
Comparison with S21 and S21e                  Result
============================================  ==============================
Routed database of the routing stage (base)   equal byte for byte
Final DEF and GDS, base and ECO               equal byte for byte
report.json figures, both revisions           equal but ``rtl_simulation_s``
runs/signoff.csv after ``--record``           unchanged
``rebuilt``, both revisions                   9 of 9 items each (11 before,
                                              with the GDS and netlist)
``tool:`` row, both revisions                 the same message
============================================  ==============================

The run's last lines now list the open own checks::

    own checks open and listed in signoff/pending, by revision:
    base: check-floorplan
    eco: none

Own checks
----------

On the base, the scan shift and four-state simulation of the routed
netlist, the placement, clock report and row IR checks passed, and the
floorplan check printed ``OPEN (listed) utilization`` and counted as open,
where S21 had printed PASS after the same line. On the ECO revision the
scan shift, the four-state simulation and the row IR check passed. The row
IR figures are those of S21 (30.24 and 34.92 mV on the base, 30.57 and
35.07 mV on the ECO revision, against 54 mV).

Not run
-------

The self-tests of the routed checks (``make clock-report-negative``,
``ir-row-selftest``, ``antenna-check-negative`` and
``handoff-views-built-selftest``) were not run in this clone. The worst
setup and hold paths are S21's, which the record of S21 gives.
