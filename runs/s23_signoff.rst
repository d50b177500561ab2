S23 and S23e: release 1.1 on outline r11
========================================

S23 (base) and S23e (ECO) ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` on the layout of run L05 (run record *L01 to L05: the SRAM
clock links on r11*), in a worktree of commit ``0a729d9`` with the changes
that release 1.1 commits: r11 as the default outline, the ECO's frozen list
of r11 (``make eco-except``) and r11's hand-off folders (``make
handoff-folder`` for both revisions). The worktree stood outside the
project's usual place, so sign-off's lock check found no locked copy
beside it and read "not applicable"; the release run from a clean clone
runs it.

Both revisions end in SIGNOFF OPEN with the two open checks of release 1.0,
the placement check (``tool:``) and the die-area goal, both listed in
signoff/pending. Every own check passes, the floorplan check with its listed
utilization row::

   SIGNOFF OPEN rast_slice (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN rast_slice_eco (not signed off): 28 passed; open: placement, goals; not applicable: lock, levels, faults, record
   own checks open and listed in signoff/pending, by revision:
   base: check-floorplan
   eco: none

The placement check stops in OpenROAD's check_placement as on r10, now
with ``__n (which is 402) >= this->size() (which is 271)``. No rows were
added, since the link fix adds none.

Figures
-------

==========================================  ====================  ====================  ====================
Figure                                      S23 (r11 base)        S23e (r11 ECO)        S22 (r10 base)
==========================================  ====================  ====================  ====================
Die                                         2,307.36 x 1,580.32   same                  2,364.86 x 1,629.28
Die area (um2)                              3,646,367             same                  3,853,020
Utilization after scan                      20.43%                n/a                   17.69%
Setup (ns, estimate)                        +0.283                +0.283                +0.181
Hold (ns)                                   +0.050                +0.050                +0.086
Cell area (um2)                             348,738               348,990               358,096
Wire length (m)                             2.080                 2.083                 2.227
Power, workload run (mW)                    136.55                135.60                137.37
IR of the slice, fed at its strap ends      20.8 mV               21.1 mV               19.1 mV
IR of the worst slice in a row of four      36.6, 36.3 mV         36.7, 36.8 mV         30.2, 34.9 mV
Worst SRAM clock pin at tt (own)            0.096 ns              tree frozen           0.146 ns
Worst clock-tree pin at tt (own)            0.130 ns              tree frozen           0.146 ns
clk1 rule at ff, worst bank (own)           +0.030 ns (bank 7)    tree frozen           +0.043 ns
Register skew at ss (own, sign-off's)       0.356 ns (0.337)      tree frozen           0.353 ns (0.358)
Mean clk_rast insertion at ss (sign-off)    3.468 ns              3.470 ns              3.666 ns
ECO cells moved, resized, added, removed    n/a                   0, 0, 83, 39          n/a
Coverage (lines, branches)                  100%, 99.76%          100%, 99.76%          100%, 99.76%
Mutants (all, control)                      100%, 95%             96.7%, 95%            100%, 95%
==========================================  ====================  ====================  ====================

The IR rows give VDD, then VSS. The row of four drops more than in r10,
mostly inside the slice (20.8 and 20.5 mV against 14.2 and 19.1 mV); the
share along the row is about the same (15.8 mV). r11 has 63 straps of each
net, against 64 and 65 on r10. The single row of eight, a note for
integration only, would drop 84.1 and 83.8 mV.

Hold is +0.050 ns, the margin that the routed repair aims at, where r10
ended with +0.086 ns. The ECO stage changed 83 cells in and 39 out, with
no cell moved or resized, against 81 and 35 on r10. Its except list differs
from r10's in the repair's gate names that its patch sweeps.

Worst paths
-----------

Setup at ss in ``func`` (sign-off's timing/func/ss_100C_1v60/setup.rpt),
bank 2's read path, as on r10, shortened to its ends::

   Startpoint: g_bank[2].u_bank_lane.u_sram.u_macro (falling edge-triggered flip-flop clocked by clk_rast)
   Endpoint: g_bank[2].u_bank_lane.w_data_q[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_rast)
                             10.5080 v g_bank[2].u_bank_lane.u_sram.u_macro/clk1
             0.4692          10.9772 ^ g_bank[2].u_bank_lane.u_sram.u_macro/dout1[0]
             0.9710          13.7926 v _25220_/SUM (sky130_fd_sc_hd__fa_2)
                             14.3242   data arrival time
                             15.3101 ^ g_bank[2].u_bank_lane.w_data_q[5]$_DFF_P_/CLK
            -0.3600          14.9501   clock uncertainty
             0.1397          15.0898   clock reconvergence pessimism
            -0.4826          14.6072   library setup time
                              0.2830   slack (MET)

Hold at ff in ``func`` (timing/func/ff_n40C_1v95/hold.rpt), an input of
the run FIFO against its gated clock::

   Startpoint: run_data[20] (input port clocked by clk_rast)
   Endpoint: u_run_fifo.g_entry[5].stored[20]$_DFF_P_
                              1.2302 ^ input external delay
                              1.3699   data arrival time
                              1.3166 ^ u_run_fifo.g_entry[5].stored[20]$_DFF_P_/CLK
                              0.0500    1.3666   clock uncertainty
                             -0.0470    1.3195   library hold time
                              0.0504   slack (MET)

SRAM clock links at tt (``make clock-links``, build/flow/reports/clock_links_tt_025C_1v80.rpt)::

   bank 0 clk0                 0.082 sram_clock_0_clk0_2        clkinv_16                      2   0.052   0.053   2.015    491.2  met1 1, met2 386, met3
   bank 0 clk1                 0.057 sram_clock_0_clk1_1        clkbuf_16                      1   0.057   0.043   2.169     82.1  met2 22, met3 3, met4 
   bank 1 clk0                 0.087 sram_clock_1_clk0_2        clkinv_16                      2   0.052   0.064   2.066    497.5  met1 3, met2 33, met3 
   bank 1 clk1                 0.055 sram_clock_1_clk1_1        clkbuf_16                      1   0.065   0.042   2.085     80.7  met2 0, met3 1, met4 8
   bank 2 clk0                 0.089 sram_clock_2_clk0_2        clkinv_16                      2   0.052   0.066   2.027    508.4  met2 5, met3 46, met4 
   bank 2 clk1                 0.056 sram_clock_2_clk1_1        clkbuf_16                      1   0.063   0.042   2.139     92.5  met2 84, met3 8, met4 
   bank 3 clk0                 0.096 sram_clock_3_clk0_2        clkinv_16                      2   0.052   0.067   2.013    523.3  met1 22, met2 181, met
   bank 3 clk1                 0.058 sram_clock_3_clk1_1        clkbuf_16                      1   0.044   0.043   2.225     87.0  met2 0, met3 6, met4 8
   bank 4 clk0                 0.091 sram_clock_4_clk0_2        clkinv_16                      2   0.052   0.058   2.059    501.8  met1 13, met2 263, met
   bank 4 clk1                 0.058 sram_clock_4_clk1_1        clkbuf_16                      1   0.062   0.043   2.067     91.6  met2 0, met3 8, met4 8
   bank 5 clk0                 0.088 sram_clock_5_clk0_2        clkinv_16                      2   0.052   0.063   2.062    490.3  met1 3, met2 74, met3 
   bank 5 clk1                 0.057 sram_clock_5_clk1_1        clkbuf_16                      1   0.061   0.043   2.193     84.0  met2 0, met3 2, met4 8
   bank 6 clk0                 0.091 sram_clock_6_clk0_2        clkinv_16                      2   0.052   0.067   2.117    487.9  met1 2, met2 22, met3 
   bank 6 clk1                 0.056 sram_clock_6_clk1_1        clkbuf_16                      1   0.045   0.042   2.182     83.2  met2 0, met3 5, met4 7
   bank 7 clk0                 0.081 sram_clock_7_clk0_2        clkinv_16                      1   0.052   0.050   1.971    485.7  met1 0, met2 418, met3
   bank 7 clk1                 0.055 sram_clock_7_clk1_1        clkbuf_16                      1   0.060   0.042   2.043     83.0  met2 0, met3 3, met4 8
   worst SRAM clock pin slew at tt_025C_1v80: 0.096 ns (bank 3 clk0)

Not run or not checked
----------------------

Sign-off's lock check did not compare the locked copies, as the worktree
had none beside it. The self-tests of the routed checks were not run on
this layout; the release run does that in its clone.
