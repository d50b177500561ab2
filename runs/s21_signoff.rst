S21 and S21e: the release runs with the reset evidence of the shift and the ECO module's mutants
================================================================================================

Since the release runs S20 and S20e (commit ``1953f5b``), the repository
gained these changes:

- ``make scan-shift`` shifts every chain a second time with both reset pins
  drawn at random at every edge of both clocks. The shift constraints cut
  hold from each reset pin to the flops of the other clock, and with input
  delays on both clocks that cut also covered a launch on the flops' own
  clock. The second shift is the evidence behind it, and the constraint's
  comment names it. Its self-test adds a netlist whose chain 2 has a scan
  input gated by ``hresetn``.
- The ECO stage fails on any antenna violation that sign-off's checker finds
  on its DEF. It no longer accepts violations that the base also has.
- ``make eco-ir-row`` runs the row-of-four IR check on the ECO revision, and
  ``make signoff`` runs it among the ECO's own checks.
- ``signoff/rast_slice_eco_arbiter.toml`` puts sign-off's mutant draw in the
  ECO's changed module (``make eco-mutants``, in CI), and the bench gained
  the checks that catch three of that draw's first eight survivors.
- CI runs a 20-seed regression of the bench and its self-test beside the
  other checks.
- Documents are cited by title, and the notes and records were corrected
  (open points stated as open, estimates marked, stale release lines).

Among the layout flow's inputs, only comments changed (those of the shift
constraints and of the routed stage's clock trim), and the ECO stage's
recipe now ends with the stricter antenna check. In the working copy both
layouts rebuilt from the tree stage on with these, and their final DEFs
were equal byte for byte to S20's.

Before the whole run, sign-off's placement check was tried alone on the
build of the working copy (``signoff run signoff/rast_slice.toml --only
placement``) and stopped as before, with the same message as in S20.

Runs S21 (base) and S21e (ECO revision) ran the whole sign-off from a fresh
clone of commit ``ba598b8`` with an empty ``HOME``, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

They took 44 minutes (2,654 s) on eight threads with nothing else running,
and ended as S13 to S20 did::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

The placement check of both revisions stopped with the message of S13 to
S20::

    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 290)

As in S20, the ``lock`` check found no locked copy outside the clean clone to
compare and passed as not applicable.

============================================  ==============================
Comparison with S20 and S20e                  Result
============================================  ==============================
Routed database of the routing stage          equal byte for byte
Final DEF and GDS, base and ECO               equal byte for byte
report.json figures, both revisions           equal but ``rtl_simulation_s``
runs/signoff.csv after ``--record``           unchanged
``rebuilt``, both revisions                   11 of 11 items each
``tool:`` row, both revisions                 the same message
Pulse width, func, ss (base)                  4.352 ns at bank 1's ``clk0``
Hand-off constraints (base)                   2.0 ps at ff, largest
Routed repair command's inner global route    1 track over on two edges
                                              (base), 9 over on seven (ECO)
Sign-off's antenna check before the reroute   1 net (``din0[6]`` of bank 1)
============================================  ==============================

Own checks
----------

Every own check passed. On the base these were the scan shift and the
four-state simulation of the routed netlist, the floorplan, placement and
clock report checks, and the row IR check (30.24 mV on VDD, 34.92 mV on VSS,
against 54 mV). On the ECO revision they were the scan shift, the four-state
simulation and, new in this run, the row IR check::

    PASS VDD 30.57 mV (at most 54.0 mV, 3% of 1.8 V)
    PASS VSS 35.07 mV (at most 54.0 mV, 3% of 1.8 V)

The second shift of each routed netlist drew the reset pins at 7,071 clock
edges (base) and 7,083 (ECO), and all ten chains matched in both.

In the same clone, ``make clock-report-negative``, ``ir-row-selftest`` and
``antenna-check-negative`` each saw its check fail on the damaged input (the
antenna check with 408 nets over the ratio), as they require.

Worst paths
-----------

The worst setup and hold paths are those of S13. The worst setup path, at ss
in ``func``, is bank 1's read path from ``dout1`` to its W register,
launched by the 6.6 ns falling edge. Its slack is an estimate, because the
SRAM has typical timing only
(build/signoff/rast_slice/timing/func/ss_100C_1v60/setup.rpt, lines kept)::

    Startpoint: g_bank[1].u_bank_lane.u_sram.u_macro
                (falling edge-triggered flip-flop clocked by clk_rast)
    Endpoint: g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_rast)
         1    7.4941    0.1155    0.9677   10.1956 v clock_pad_trim_12/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
         1   24.2698    0.0608    0.2866   10.8107 v sram_clock_1_clk1_1/X (sky130_fd_sc_hd__clkbuf_16)
         2   18.1706    0.0110    0.5234   11.3361 v g_bank[1].u_bank_lane.u_sram.u_macro/dout1[22]
         1   13.9821    0.1706    0.8275   13.9800 v _24526_/COUT (sky130_fd_sc_hd__fa_2)
                        0.2021    0.0001   14.7171 v g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_/D
                                           14.7171   data arrival time
                        0.1169    0.0038   15.5420 ^ g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_/CLK
                                 -0.3600   15.1820   clock uncertainty
                                  0.2100   15.3920   clock reconvergence pessimism
                                 -0.4935   14.8986   library setup time
                                            0.1815   slack (MET)

The worst hold path, the same in both modes, is at ff, an AHB input into the
register port (timing/func/ff_n40C_1v95/hold.rpt)::

    Startpoint: haddr[6] (input port clocked by hclk)
    Endpoint: u_ahb_regs.addr_q[4]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by hclk)
                                  0.0000    0.5050 ^ input external delay
                        0.0262    0.0001    0.6601 ^ u_ahb_regs.addr_q[4]$_DFFE_PP_/D
                        0.0545    0.0021    0.5619 ^ u_ahb_regs.addr_q[4]$_DFFE_PP_/CLK
                                  0.0500    0.6119   clock uncertainty
                                 -0.0382    0.5737   library hold time
                                            0.0865   slack (MET)

Mutants of the ECO's changed module (M01)
-----------------------------------------

The draw of ``signoff/rast_slice_eco_arbiter.toml`` keeps every module but
``bank_arbiter`` and the top as written. On the bench of commit ``879ae13`` it
caught 23 of 30 (76.7%) and 19 of 20 in control logic. Port traces of the
mutated and unmutated design in the eleven ECO runs showed that three of the
eight survivors change port values beyond what the specification leaves
open: the sweep grant kept high when the next
frame starts in the cycle that sharing ends, deposits granted four cycles
early out of the clear, and ``hresetn`` no longer clearing the ``clk_rast``
halves of the crossing loops. The bench's new checks at commit ``ba598b8``
catch all three. In this run's clone ``make eco-mutants`` then gave::

    OPEN  mutants      9 of 10 items passed, 58 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL rast_slice_eco_arbiter (not signed off): 1 passed; open: mutants; not applicable: lock

and 20 of 20 in control logic (two more proved equivalent).

The five survivors change port values only in timing that the
specification does not bound, or not at all (a counter bit that no short
run reaches, and an owner move that no deposit op can see)
(*Testbench*, section Not covered). The miss stands in signoff/pending. The
whole-design draws of both revisions stayed at 100% and 95% (base) and
96.7% and 95% (ECO).

CI
--

The commits after ``ba598b8`` change notes and records, and the recipe that
stamps the ECO copy of the RTL, which CI's two lines of checks could run at
the same time (commit ``4fd994b``). None of them changes what ``make
signoff`` builds or judges.

CI (``.ci/run``) passed 33 of 33 checks in 9 min 14 s on a clean clone of
commit ``ba598b8`` before this run started, with nothing else running.

Every figure of S13 (run record *S13 and S13e: the release runs after the
tree's balance*) therefore stands for commit ``ba598b8`` as well, and S21
and S21e are the release runs of release 1.0. Nothing was left unchecked
that S20 checked. The placement check's ``tool:`` row and the die-area goal
stay open, with the utilization row and the mutant draw over the ECO's
changed module.
