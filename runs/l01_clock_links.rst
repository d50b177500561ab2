L01 to L05: the SRAM clock links on r11
=======================================

Run N22, the sign-off trial of outline r11 (run record *N1 to N34: the r11
outline*), missed only the clock report: bank 3's ``clk0`` read 0.151 ns at
tt against the 150 ps limit. These runs fix the ``clk0`` links on N14's
sizes, with the RTL, the pins, the layers and every channel size unchanged.
Each started from a worktree of the commit named, with N14's floorplan,
scan and placement (``make OUTLINE=r11``, eight threads).

Cause
-----

A rebuild of N14 gave the same layout, and ``scripts/clock_links.tcl`` read
its links. Every ``clk0`` link ends in one net of 460 to 513 um from a
``clkbuf_16`` at the pin's column up a gap or side channel. The drivers put
out 0.075 to 0.113 ns into 0.049 to 0.084 pF, and the pins read 0.03 to
0.04 ns more::

   bank 3 clk0   0.151 sram_clock_3_clk0_1  clkbuf_16  3  0.060  0.113  2.041  500.9  met1 4, met2 13, met3 41, met4 443
   bank 7 clk0   0.109 sram_clock_7_clk0_1  clkbuf_16  1  0.036  0.075  1.983  463.4  met1 4, met2 452, met3 8

The plan's Clock tree section (SRAM clock links) weighs the ideas against
these figures. A layer range or a wider wire has no support in them, a
repeater at the macro end would read what the pin reads now, and the load
gates weigh under 1 fF each. ``clkinv_16`` rises in 0.063 ns into 0.075 pF,
against 0.095 ns for ``clkbuf_16``, so the fix is an inverter pair at the
end of each ``clk0`` link. A review of that text, made before L01, gave
CL1 to CL11 of the review table.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 6 22 10 10 12 10 24

   * - Run
     - Die (mm2)
     - Change
     - Overflow
     - WNS at GR (ns)
     - Worst link slew, tt (ns)
     - clk1 at ff (ns)
     - Result and the fix that followed
   * - L01
     - 3.646
     - tree stage: the link's two cells become a ``clkinv_8`` at the tap and a ``clkinv_16`` at the pin's column
     - 0
     - -0.354
     - 0.093
     - +0.005
     - routed; eight tree pins over at tt, up to 0.239 ns at the delay cells in front of the ``clkinv_8`` (its input is 20 fF), so the first buffer stays
   * - L02
     - 3.646
     - tree stage: first buffer kept, ``clkinv_8`` and ``clkinv_16`` side by side at the pin's column
     - 15 after the repair
     - -0.032
     - not routed
     - not measured
     - the repair on global routes resized 2,725 cells for two endpoints, and lane 3's strip overflowed
   * - L03
     - 3.646
     - L02, with that repair limited to steps that change few cells
     - 1 after the repair
     - -0.032
     - not routed
     - not measured
     - 15 cells resized, 85 moved off sagging rails; one track over at the same place
   * - L04
     - 3.646
     - L03, with no cell moves in that repair
     - 1 after the repair
     - -0.032
     - not routed
     - not measured
     - the same track over, so the pair moves to the routed database
   * - L05
     - 3.646
     - N14's tree and routes; the routed stage replaces each ``clk0`` link's last buffer by the pair and routes its three nets again
     - 0
     - +0.061
     - 0.096
     - +0.030
     - clock report passes at tt, ss and ff

The overflow of L02 to L04 lay in the strip of lane 3, just under B2's
read edge (x 1152 to 1173 um, y 545 to 614 um), where the gcells offer 13
to 18 horizontal tracks. L02's repair log::

   [INFO RSZ-0051] Resized 2725 instances: 1954 up, 0 up match, 771 down, 0 VT
   Error: route.tcl, 64 5_1_grt_repair: global route overflows by 15 tracks on 12 gcell edges

The miss that set it off is a broadcast path from the readout sweep's
``decay_shift`` into bank 2's W register, with the launch clocked 0.53 ns
after the capture. N14's tree gives that path +0.061 ns at global route,
and the L runs at the tree stage moved it to -0.032 ns. The limits of L03
and L04 are options that only the place-and-route tool has. They were not
kept, since L05 needs no change to that repair.

L05 in detail
-------------

The link-end step of the routed stage (flow/eco_route.tcl) found the eight
``clk0`` link ends, put in the pairs, legalized them with no other cell
moving, and routed 24 nets again without overflow. The trim then fitted the
links as before. The routed repair and the rest of the stage ran unchanged.

=================================  ==========  ==========  =============
Figure                             N14         L05         Release 1.0
=================================  ==========  ==========  =============
Worst SRAM clock pin, tt           0.151 ns    0.096 ns    0.146 ns
Worst tree pin, tt                 0.151 ns    0.130 ns    0.146 ns
Worst SRAM clock pin, ss           0.250 ns    0.166 ns    0.249 ns
clk1 rule at ff, worst bank        +0.030 ns   +0.030 ns   +0.043 ns
Register skew at ss                0.356 ns    0.356 ns    0.353 ns
Setup, routed stage (ss)           +0.230 ns   +0.231 ns
Hold, routed stage (ff)            +0.033 ns   +0.033 ns
=================================  ==========  ==========  =============

The skew misses its aim (release 1.0's 0.353 ns) by 3 ps. All of it lies in
the raw_word groups, which the tree clocks 0.25 ns ahead of their lanes on
purpose; the other groups span 0.149 ns. The ``clk1`` margins are N14's,
0.013 ns under release 1.0's at bank 7, and the rule holds at every bank.
