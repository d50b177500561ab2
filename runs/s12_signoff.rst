S12 and S12e: release runs after the clock trim
================================================

Runs S12 (base) and S12e (ECO revision) were the first whole sign-off runs
of release 1.0 (tag ``release-1.0-s12``) and its release runs at the time.
Later runs took their place, and the *Run table* (section Release tags)
gives the current release runs. S12 and S12e ran on the layouts of run
R28, whose routed repair stage trims the clock tree's groups (run record
*R25 to R28: the clock skew and what the SRAM links allow*). They ran from
a fresh clone of commit ``8d878ba``, with an empty ``HOME`` and a fresh build folder, as::

    make signoff SIGNOFF_ARGS=--record THREADS=8

which rebuilt both revisions from synthesis to GDS, views and hand-off
folders, ran sign-off on each with ``--record`` and then the project's own
checks. It took 49 minutes on eight threads (04:45 to 05:34) and ended with
``make exit 0``.

Result
------

Both runs end in SIGNOFF OPEN with the rows that signoff/pending lists, and
every other check passes (lines from the run's log)::

    SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record

``lock`` is not applicable in a clone, which has no copy of the locked
limits beside it; in the working tree it passes (``signoff lock``). Both
``rebuilt`` checks passed, 11 of 11 items each. The run wrote
runs/signoff.csv, committed with this record::

    figures: ... synth_cells=24571 ... cell_area_um2=3.6412e+05 wire_length_um=2.2817e+06
      power_mw=138.25 period_ns=12 setup_slack_ns=0.098543 hold_slack_ns=0.090127 ...
    figures: ... bench_eco_frame_cycles=1655 bench_eco_deposit_pct=30.73 synth_cells=24464 ...
      cell_area_um2=3.6438e+05 ... power_mw=137.17 ... setup_slack_ns=0.098543
      hold_slack_ns=0.090127 ... eco_cells_changed=0

Against S09: setup at ss fell from +0.154 to +0.099 ns on bank 4's read
path, hold stayed at +0.090 ns, cell area rose by 1,207 um2 (the trim's 33
delay cells and the masters it changed) and power by 0.37 mW. Sign-off's
clock skew figure fell from 0.555 to 0.337 ns (0.336 ns for the ECO
revision), and the own clock report reads 0.393 ns at ss over all registers.

Own checks on the base: scan shift and four-state simulation of the routed
netlist, floorplan (its utilization row listed), placement, clock report at
every corner (worst tree pin 0.148 ns at tt, ``clk1`` rule +0.027 ns at ff)
and the row IR check (30.16 mV on VDD, 34.91 mV on VSS against 54 mV) all
passed; scan shift and four-state simulation passed on the ECO netlist. The
ECO stage moved and resized no base cell, added 82 cells (the patch's 72
cells and its flop, and the repair's slew buffers) and removed 35.

Worst paths
-----------

The worst setup path at ss in ``func`` is bank 4's read path, from
``dout1`` to its W register, launched by the 6.6 ns falling edge (from
build/signoff/rast_slice/timing/func/ss_100C_1v60/setup.rpt, lines kept)::

    Startpoint: g_bank[4].u_bank_lane.u_sram.u_macro
                (falling edge-triggered flip-flop clocked by clk_rast)
    Endpoint: g_bank[4].u_bank_lane.w_data_q[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_rast)
                                  6.6000    6.6000   clock clk_rast (fall edge)
         1   27.4575    0.0637    0.2883   10.8639 v sram_clock_4_clk1_1/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0850    0.0008   10.8647 v .../u_macro/clk1
         1    6.4985    0.0048    0.4508   11.3155 ^ .../u_macro/dout1[0]
                        0.1033    0.0004   14.7748 v g_bank[4].u_bank_lane.w_data_q[8]$_DFF_P_/D
                                           14.7748   data arrival time
                                 12.0000   12.0000   clock clk_rast (rise edge)
                        0.1183    0.0025   15.5087 ^ g_bank[4].u_bank_lane.w_data_q[8]$_DFF_P_/CLK
                                 -0.3600   15.1487   clock uncertainty
                                  0.1760   15.3246   clock reconvergence pessimism
                                 -0.4513   14.8733   library setup time
                                           14.8733   data required time
                                            0.0985   slack (MET)

The worst hold path, the same in both modes, is at ff, an AHB input into
the register port, as in S09 (timing/func/ff_n40C_1v95/hold.rpt)::

    Startpoint: haddr[3] (input port clocked by hclk)
    Endpoint: u_ahb_regs.addr_q[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by hclk)
                                  0.0000    0.5049 ^ input external delay
                        0.0270    0.0001    0.6629 ^ u_ahb_regs.addr_q[1]$_DFFE_PP_/D
                                            0.6629   data arrival time
                        0.0544    0.0026    0.5610 ^ u_ahb_regs.addr_q[1]$_DFFE_PP_/CLK
                                            0.5727   data required time
                                            0.0901   slack (MET)

The ``tool:`` row, tried again
------------------------------

Sign-off's placement check stopped again in OpenROAD's check_placement on
both revisions, with the message of S08, S09 and S11 (placement/legal.log)::

    RESULT 1 vector::_M_range_check: __n (which is 407) >= this->size() (which is 290)

so the row stays, with the place-and-route tool's check standing in
(``check-place-final: PASS placement: check_placement finds every cell
legal``). The die-area goal and the utilization row stay as before.
