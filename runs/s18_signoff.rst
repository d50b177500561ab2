R35 to R37, S18 and S19: the routed repair command's own routes
===============================================================

The place-and-route tool's routed repair command (a hook in tools/) repairs
timing on extracted wires and routes each round's change, globally and in
detail, inside the command. In S17 its global routes ended 1 track over the
derated capacity on one edge after its second round and 2 tracks over on
two edges after its third, on edges that still had unused tracks by the
router's count, before its own detailed routes, which left no violation
(run record *S15 to S17: the routing stages' overflow checks*). The flow's overflow checks can't stop
between the two routes of that command. Runs R35 and R36 tried to keep its
detailed routes from starting over capacity; R37 tested what the flow's own
measure sees.

Where the overflow comes from
-----------------------------

S17's stage log (5_3_eco.log) shows three rounds. Round 1 is the hold
repair (35 cells resized, 916 hold buffers), and its global route ended with
no edge over. Round 2 judged 66 nets into SRAM inputs to be at risk of a
coupling glitch from the nets that run beside them. It put 57 buffers on
44 nets next to SRAM input pins, resized 33 cells and placed its 12 new repeaters where their wires
went round (the tools notes, Hooks, quote the command's messages). Its
incremental route of 22 nets ended 1 track over. Round 3 did the same for 2 more nets (4 buffers)
and ended 2 tracks over on two edges. Neither round changed the slack (setup
0.067 ns, hold 0.101 ns in the command's own view); both were kept for the
nets they guard. The over-capacity edges lie near y = 1,060 um at x = 740 and
856 um, beside the SRAM pins that the new buffers serve.

R35: the command without its design rounds
------------------------------------------

In a scratch worktree of commit ``eaf0a7c`` the hook ran the command
without its design rounds, and the routed repair stage ran again from S17's
routing-stage database (equal byte for byte) on eight threads. Only round 1 ran, its route ended with no
edge over, and the stage's report equalled S17's (setup +0.068 ns at ss,
hold +0.093 ns at ff, no detailed-route violation, one net rerouted for an
antenna). The command then reported the same 66 SRAM input nets as exposed
to coupling glitches, now with no guard.

Not kept. No limit of sign-off measures coupling glitches, but the buffers
guard 66 nets into SRAM inputs against them, and leaving them out to keep a
router count at zero would weaken the layout.

R36: the design repair ahead of the command, in a measured update
-----------------------------------------------------------------

The same worktree kept the command whole and ran ``repair_design
-slew_margin 55`` first, on extracted wires, inside an incremental update
that flow/route_check.tcl measures. On that database the call found
5,190 slew violations, where the command's own call, a round later in S17,
found one. It
resized 3,246 cells and put 3,525 buffers on 3,392 nets (0.8% more area),
and the update stopped the stage::

    Error: eco_route.tcl, 244 5_3_eco_design: global route overflows by 2 tracks on 2 gcell edges; see build/flow/reports/5_3_eco_design_congestion.rpt

Not kept. Why the lone call counts 5,190 where the command counts one was
not traced: the command sets up its own view of the extracted wires, which
can't be read from outside.

R37: what an empty update measures
----------------------------------

The routed stages measure what antenna repair leaves by an empty update
(flow/route_check.tcl, ``check_route_overflow``). A scratch session on S18's
routed-repair database tested whether such an update sees overflow that is
already in memory, or only what its own reroutes add. On the database as
built, the empty update wrote no report. After 3,000 cells were moved onto
a small area of the open slot in one update, which the router stopped at
126,653 tracks on 16,153 edges, two empty updates in a row each stopped
with::

    probe3: global route overflows by 123725 tracks on 15832 gcell edges

(before the second, the router had itself counted the routes it held at
123,725 tracks over). The empty update therefore measures the whole
grid, and the zero after the routed repair stage's antenna repair stands
for the routes that detailed routing then completed.

One reading stays unexplained. At the start of its first round the
command's own reading of the routes it started from put them 24 tracks over
capacity, in S17 and in R35 alike, while the empty update just before it
measured none. The command's own view of the routes can't be read from
outside.

The routed repair stage therefore stays as in S17, and the README lists
the command's inner overflow as a known weakness.

S18 and S18e
------------

Runs S18 (base) and S18e (ECO revision) ran the whole sign-off from a fresh
clone of commit ``eaf0a7c`` (the lint and chain-table self-tests) with an
empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record THREADS=8

They took 40 minutes on eight threads (12:07 to 12:47), beside CI on four
for the first eight minutes (``.ci/run`` on a clean clone of the same
commit: 27 of 27 checks passed in 7 min 50 s), and ended as S17 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The routed database of the routing stage, and the final DEF and GDS of both
revisions, are equal byte for byte to S17's. Of all figures in either
report.json only ``rtl_simulation_s`` differs, and runs/signoff.csv came out
unchanged. Every own check passed. The ``tool:`` row was tried again, and
OpenROAD's check_placement stopped on both revisions with the same message
as in S13 to S17::

    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 290)

Self-tests of the routed checks
-------------------------------

The three self-tests that need a built layout ran on S18's, in its clone:

- ``make clock-report-negative`` passed: the clock report failed on bank 3's
  ``clk1`` made late at ff, and again at tt with a slew limit of 0.05 ns and
  no lead allowed for ``clk0``.
- ``make ir-row-selftest`` passed: the row check failed on both rails of a
  DEF copy with its met5 straps cut to a quarter of their width (with four
  times the resistance), and failed without a sign-off run.
- ``make antenna-check-negative`` had needed run S03's DEF, which no
  checkout holds, and failed for want of it. Commit ``2ccb920`` makes it
  read the final layout with a copy of the SRAM view whose input gate areas
  are 100 times too small; on S18's layout the antenna check then failed with
  408 nets over the ratio, and the self-test passed.

S19 and S19e: the release runs of that time
-------------------------------------------

Runs S19 (base) and S19e (ECO revision), the release runs when this record
was written (the *Run table*, section Release tags, gives the current
ones), ran the whole sign-off from a fresh clone of commit ``f4df214`` with an empty ``HOME``, with
S18's command. They took 41 minutes on eight threads (12:52 to 13:33),
beside CI on four for the first nine minutes (``.ci/run`` on a clean clone
of the same commit: 27 of 27 checks passed in 8 min 49 s), and ended as
S18 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The routed database of the routing stage, and the final DEF and GDS of both
revisions, are equal byte for byte to S17's and S18's. Of all figures in
either report.json only ``rtl_simulation_s`` differs, and runs/signoff.csv
came out unchanged. Both ``rebuilt`` checks passed (11 of 11 items each)
against the committed hand-off folders, and every own check passed: scan
shift, four-state simulation, floorplan, placement, clock report and row IR
on the base, scan shift and four-state simulation on the ECO revision. The
``tool:`` row stopped on both revisions with the message of S13 to S18
(``__n (which is 406) >= this->size() (which is 290)``).

In S19's clone ``make clock-report-negative``, ``ir-row-selftest`` and
``antenna-check-negative`` passed again, each seeing its check fail on the
damaged input (the antenna check with 408 nets over the ratio).

Two figures that the interface and integration notes quote, read from
S19's reports of the base:

============================================  ==============================
Report                                        Reading
============================================  ==============================
Minimum pulse width, func, ss                 4.352 ns, worst at ``clk0``
                                              (low) of bank 1's macro
Hand-off constraints against the mode's own   843 slacks (func), 844
(build/handoff_dev/base/check_*.log)          (shift), largest difference
                                              2.0 ps at ff, 1.7 ps at ss
============================================  ==============================
