S20 and S20e: the release runs with the protocol models in CI
=============================================================

Since the release runs S19 and S19e (commit ``f4df214``), the repository
gained the bench's seed regression (``make bench-seeds``, run B01), the
Murphi models and the hand-over model's self-test in CI, the bench's split
self-test (``make bench-split-selftest``, also in CI), the routed repair
command's messages in the tool notes, and corrections to the notes and
records. None of these touches the RTL, the constraints, the layout flow or
the sign-off configuration.

Before the whole run, sign-off's placement check was tried alone on the
build of the working copy (``signoff run signoff/rast_slice.toml --only
placement``) and stopped as before::

    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 290)

Runs S20 (base) and S20e (ECO revision) ran the whole sign-off from a fresh
clone of commit ``1953f5b`` with an empty ``HOME``, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

They took 42 minutes on eight threads with nothing else running, and ended
as S13 to S19 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The ``lock`` check ran, and in this clean clone, as in CI's, it found no
locked copy outside the repository to compare and passed as not applicable.
The copies of the locked limits in signoff/ are then held only by the commit
history.

============================================  ==============================
Comparison with S19 and S19e                  Result
============================================  ==============================
Routed database of the routing stage          equal byte for byte
Final DEF and GDS, base and ECO               equal byte for byte
report.json figures, both revisions           equal but ``rtl_simulation_s``
runs/signoff.csv after ``--record``           unchanged
``rebuilt``, both revisions                   11 of 11 items each
``tool:`` row, both revisions                 the same message
Pulse width, func, ss (base)                  4.352 ns at bank 1's ``clk0``
Hand-off constraints (base)                   2.0 ps at ff, largest
============================================  ==============================

Every own check passed: scan shift, four-state simulation, floorplan,
placement, clock report and row IR on the base, scan shift and four-state
simulation on the ECO revision. In the same clone ``make
clock-report-negative``, ``ir-row-selftest`` and ``antenna-check-negative``
each saw its check fail on the damaged input (the antenna check with 408
nets over the ratio), as they require.

CI (``.ci/run``) passed 30 of 30 checks in 7 min 59 s on a clean clone of
commit ``19ba285``, whose tree differs from ``1953f5b`` only in the README and
the run table, before this run started.

Every figure of S13 (run record *S13 and S13e: the release runs after the
tree's balance*) therefore stands for commit ``1953f5b`` as well, and S20
and S20e were the release runs of release 1.0 until S21 and S21e (*Run
table*, section Release tags). Nothing was left unchecked
that S19 checked. The placement check's ``tool:`` row and the die-area goal
stay open, with the utilization row.
