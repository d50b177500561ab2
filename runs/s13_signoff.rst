S13 and S13e: the release runs after the tree's balance
=======================================================

Runs S13 (base) and S13e (ECO revision) are the whole sign-off runs that
first recorded the figures of release 1.0, and were its release runs at the
time. Later runs repeated them, and the *Run table* (section Release tags)
gives the current release runs. S13 and S13e ran on the layouts of run R30,
whose tree stage keeps the clock tree's cells in place through its repair
and whose routed stage splits a clock net together with its siblings (run
record *R29 to R33: the tree's balance inside its groups*), from a fresh
clone of commit ``1b34ec4``, with an empty ``HOME`` and a fresh build
folder, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

which rebuilt both revisions from synthesis to GDS, views and hand-off
folders, ran sign-off on each with ``--record`` and then the project's own
checks. It took 46 minutes on eight threads (06:57 to 07:43) and ended with
``make exit 0``.

Result
------

Both runs end in SIGNOFF OPEN with the rows that signoff/pending lists, and
every other check passes (lines from the run's log)::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

``lock`` is not applicable in a clone, which has no copy of the locked
limits beside it; in the working tree it passes (``signoff lock``). Both
``rebuilt`` checks passed, 11 of 11 items each: the hand-off folders of
commit ``1b34ec4`` equal the rebuilt ones. The run wrote runs/signoff.csv,
committed with this record::

    figures: ... synth_cells=24571 ... cell_area_um2=3.581e+05 wire_length_um=2.2273e+06
      power_mw=137.37 period_ns=12 setup_slack_ns=0.18149 hold_slack_ns=0.086459 ...
    figures: ... bench_eco_frame_cycles=1655 bench_eco_deposit_pct=30.73 synth_cells=24464 ...
      cell_area_um2=3.5836e+05 wire_length_um=2.2302e+06 power_mw=136.37 ...
      setup_slack_ns=0.18149 hold_slack_ns=0.086459 ... eco_cells_changed=0

Against S12: setup at ss rose from +0.099 to +0.181 ns, hold fell from
+0.090 to +0.086 ns, cell area fell by 6,019 um2 to 358,096 um2 and wire
length by 2.4%, since the routed repair needed fewer buffers once the tree
stayed where the builder put it, and power fell by 0.88 mW to 137.37 mW.
Sign-off's clock skew figure is 0.358 ns for both revisions (S12: 0.337 and
0.336); the own clock report reads 0.353 ns at ss over all registers (S12:
0.393). The two measure different things: sign-off's figure comes from its
own timer's skew report, the own one is the spread of register clock
arrivals. Sign-off's worst register clock-pin slew at tt is 115.9 ps, and
the largest port skew of ``clk_rast`` 0.212 ns at ss (at most 0.5).

Own checks on the base: scan shift and four-state simulation of the routed
netlist, floorplan (its utilization row listed), placement, clock report at
every corner (worst tree pin 0.146 ns at tt, bank 5's ``clk0`` link;
``clk1`` rule +0.043 ns at ff, bank 2 in ``func``) and the row IR check
(30.24 mV on VDD, 34.92 mV on VSS against 54 mV; 16.07 and 15.83 mV along the
row, 14.16 and 19.10 mV inside the slice) all passed; scan shift and
four-state simulation passed on the ECO netlist. The ECO stage moved and
resized no base cell, added 81 cells (72 patch cells, one flop and eight
slew buffers) and removed 35. With ``scripts/ir_row.py --slices
8`` on the same run, a single row of eight would drop 78.46 and 82.40 mV,
which stays a note for integration, not a target.

Worst paths
-----------

The worst setup path at ss in ``func`` is now bank 1's read path, from
``dout1`` to its W register, launched by the 6.6 ns falling edge (from
build/signoff/rast_slice/timing/func/ss_100C_1v60/setup.rpt, lines kept)::

    Startpoint: g_bank[1].u_bank_lane.u_sram.u_macro
                (falling edge-triggered flip-flop clocked by clk_rast)
    Endpoint: g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_rast)
         1   52.2494    0.0863    0.3284   10.5241 v sram_clock_1_clk1_0/X (sky130_fd_sc_hd__clkbuf_16)
         1   24.2698    0.0608    0.2866   10.8107 v sram_clock_1_clk1_1/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0813    0.0019   10.8126 v g_bank[1].u_bank_lane.u_sram.u_macro/clk1
         2   18.1706    0.0110    0.5234   11.3361 v g_bank[1].u_bank_lane.u_sram.u_macro/dout1[22]
                        0.2021    0.0001   14.7171 v g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_/D
                                           14.7171   data arrival time
                                 12.0000   12.0000   clock clk_rast (rise edge)
                        0.1169    0.0038   15.5420 ^ g_bank[1].u_bank_lane.w_data_q[29]$_DFF_P_/CLK
                                 -0.3600   15.1820   clock uncertainty
                                  0.2100   15.3920   clock reconvergence pessimism
                                 -0.4935   14.8986   library setup time
                                           14.8986   data required time
                                            0.1815   slack (MET)

The worst hold path, the same in both modes, is at ff, an AHB input into
the register port, as in S09 and S12 (timing/func/ff_n40C_1v95/hold.rpt)::

    Startpoint: haddr[6] (input port clocked by hclk)
    Endpoint: u_ahb_regs.addr_q[4]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by hclk)
                                  0.0000    0.5050 ^ input external delay
                        0.0262    0.0001    0.6601 ^ u_ahb_regs.addr_q[4]$_DFFE_PP_/D
                                            0.6601   data arrival time
                        0.0545    0.0021    0.5619 ^ u_ahb_regs.addr_q[4]$_DFFE_PP_/CLK
                                            0.5737   data required time
                                            0.0865   slack (MET)

The ``tool:`` row, tried again
------------------------------

Sign-off's placement check stopped again in OpenROAD's check_placement on
both revisions (placement/legal.log)::

    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 290)

The core has rows at 287 of its 595 row heights: none across the macro
bands of grid rows 2 and 3 (639.2 to 1,058.08 um and 1,177.76 to 1,596.64
um), where the macros, the route-only gaps and the side channels take the
whole width. To see whether that is what stops the command, a scratch copy
of S12's final database, outside the flow, got one empty row in gap A-B at
each of the 308 heights without one, and the same OpenROAD check_placement
then ran to its end and found no illegal cell (``RESULT 0``). The command
thus fails on a core with whole row heights empty, which this floorplan has
by design: the vertical channels carry routes only, since with rows there
the rail vias under the met4 straps took a third of met2 in those gcells
(run r8 in the run record *P03: global-route congestion and the outline*).
The row stays with the place-and-route tool's check standing in
(``check-place-final: PASS placement: check_placement finds every cell
legal``); no row was added to the design for the command's sake. The
die-area goal and the utilization row stay as before.

Surviving mutants
-----------------

The ``mutants`` check passed on both revisions (base 30 of 30 and 19 of 20
control mutants caught, ECO 29 of 30 and 19 of 20), and it names the
survivors (build/signoff/NAME/mutants/mutants.csv). Both were read against
the RTL here; neither changes anything at the ports, so no test can catch
them, and both stay listed:

- Control mutant 106, both revisions: ``rtl/run_decoder.sv:74``, the
  ``if (issue)`` that loads the decoder's beat register held at 1 for
  ``out_column``. The register then takes the head's column in cycles
  without a beat as well. The column travels through the reciprocal
  pipeline and the bank lane's beat register to ``r_addr_q`` only when the
  owner is DEP, and from there to the SRAM's port 1 address (read only with
  ``r_dep_q`` or ``r_swp_q``), to the forward compares (each ANDed with
  ``r_dep_q``) and on to the W address, which is written only with
  ``a_dep_q``, ``a_clr_q`` (whose address is the sweep's) or the sweep's
  raw word (likewise). Each of these is a beat that the decoder issued in
  the matching cycle, when the mutant loads the same value as the design.
- Mutant 9 of the ECO revision's draw (the same change is mutant 9 of the
  base's draw, where sign-off set it aside by its rule and drew another):
  ``readout_sweep.sv:120``, ``issue_read`` held at 1
  in ``issue_read && address == 9'd511``, the input of ``last_pipe``.
  ``last_pipe[3]`` leaves the sweep only as bit 256 of an output-FIFO
  entry, which is loaded only when ``write_en``, that is ``read_pipe[3]``,
  is high, and both pipes shift together, so a bit that the mutant sets in
  a cycle without a read is never stored.

Both were argued equivalent here by reading the RTL; sign-off's prover
did not settle them. The report of an earlier whole run left in the
working tree shows the same two survivors, and the earlier records did not list them. No bench change was
made for them, and the draws were not changed.
