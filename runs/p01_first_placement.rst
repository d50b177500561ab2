P01 and P02: first placement and the read-add path
==================================================

P01 was the first placement of the full-size netlist (24,731 cells, 5,499
flops after synthesis) on the first designed floorplan: the open slot at B1,
all pins under it, the plan's channel heights as minimums, and scan flops
swapped in and stitched into ten chains. P02 is the same flow at commit
``a49b04c``, after one RTL change.

Failing path
------------

P01 missed by 1.752 ns at ss_100C_1v60. The worst paths ran from the
falling-edge read data of banks 5 and 6 through the W/L forward mux, the
16-bit add and the saturation into ``w_data_q``::

   6.000  clock clk_rast (fall edge)
   6.430  g_bank[6].u_bank_lane.u_sram.u_macro/dout1[4]
   ...    forward mux, adder (fa_2 COUT 9.673), saturation
  12.912  g_bank[6].u_bank_lane.w_data_q[11]/D
  11.160  data required time
  -1.752  slack (VIOLATED)

Diagnosis and fix
-----------------

The read data arrives late (the falling edge plus the macro's 0.43 ns) and
then waited for the three-way forward mux before the adder could start. The
mux controls are registered one stage early, but the data still passed it.
We gave each forward source its own pair of adders (read data, W and L) and
moved the select after the adders, with saturation as an OR of the carry
into the sum. The read data now passes one adder and one select. This costs
four extra 16-bit adders per lane, about 1,600 cells in all.

================  =========  =========
Figure            P01        P02
================  =========  =========
WNS (ns)          -1.752     +0.106
TNS (ns)          -51.52     0.000
Worst path        read-add   read-add
Overflow tracks   14,849     10,585
Die (um)          2,200 x    2,200 x
                  1,488      1,488
Utilization       28.44 %    28.24 %
================  =========  =========

What is still open
------------------

Utilization is 28% against the 44% of the requirements (Araguaia-RAST slice
specification, Floorplan), and global routing overflows by 10,585 tracks, mostly at the
mouths of the vertical gaps between macro columns where they meet channels
1-2 and 2-3, and along the west edge where the column A macros sit flush with
the core. Hold and clock trees were not run at this stage.
