R01 and R02: clock tree and global route
========================================

These runs took the placed design of P03 through the clock trees, repair and
global route, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in the
``func`` and ``shift`` modes. ``flow/route.tcl`` stops after global route
while it overflows, so none of them was detailed-routed.

R01 (``8eb2ae4``)
-----------------

The first tree missed setup after global route by 0.482 ns (TNS -16.07 ns)
and hold at ff by 0.028 ns, and global route overflowed by 21 tracks on 21
gcell edges, the tightest at the foot of column C in channel 1-2.

Diagnosis
---------

Every overflowed edge was traced back to the nets crossing it. Clock and
repair buffers in the tight spots were not the main cause:

* Gap A-B beside row 2 was full along its whole height. It carries bank 3's
  write bus and most of the broadcast and gather for the lanes of channel 2-3.
* Channel 1-2 was a track short where that traffic turns into the gap.
* The remaining edges sat in met4 strap columns: each strap's via stack down
  to every met1 rail cuts the horizontal tracks of its gcell column, and the
  straps were 13.8 um apart in pairs.

On the clock side, the inverter tree hung inv_12 leaves on an inv_8 under each
clock gate, and each SRAM clock pin had one buffer over 400 to 800 um of wire,
which gave 0.22 to 0.25 ns of slew at tt. Hanging the SRAM link on the leaf
of its capture registers put ``clk1`` up to 1.1 ns after them and cost 0.70 ns
of setup.

Changes
-------

* Gap A-B widened by two gcells, to 117.3 um, and channel 1-2's route space
  raised from 40 to 54 um (channel 1-2 is 170 um tall).
* met4 straps every 110.4 um instead of pairs every 27.6 um.
* Tree of clock buffers only (clkbuf_4, 8 and 16, clkbuf_16 at the root).
* Each SRAM clock link starts at the net that drives its capture registers'
  leaf, with a repeater at the corner and every 350 um or less.
* Clock drivers whose net is over 0.20 ns at ss are sized up after the tree.

Runs
----

=====  =====================================  ============  ================  ======  ===================
Run    Change                                 Stage         WNS / TNS (ns)    Hold    Overflow
=====  =====================================  ============  ================  ======  ===================
R01    ``8eb2ae4``                            global route  -0.482 / -16.07   -0.028  21 on 21 edges
k1     new tree and links                     global route  -0.671 / -23.19   +0.030  67 edges
P-a    gap A-B 117.3 um                       placement     +0.107            n/a     45 edges
P-b    channel 1-2 route space 54 um          placement     -0.068            n/a     28 edges
k2     met4 pitch 55.2 um                     global route  -0.682 / -14.03   -0.012  29 edges
k3     met4 pitch 110.4 um                    global route  -0.704 / -13.35   -0.014  13 edges
k4     links one level above the leaf         global route  +0.004 / 0.000    +0.039  15 edges
R02    k4 through make (``9136279``)          global route  +0.004 / 0.000    +0.039  17 on 15 edges
=====  =====================================  ============  ================  ======  ===================

Three trials were not kept: straps shifted half a gcell (13 edges, -0.084
ns), channel 1-2 at 68 um of route space (12 edges, -0.026 ns) and repeaters
halfway along the upper tree nets (worst tt slew 0.200 ns, setup -0.415 ns).
The die grew to 2,357.96 x 1,607.52 um, and utilization after scan fell to
18.36%.

Clock figures at R02, on placement-estimated wires:

=====================================  ========  ========  ========
Figure                                 ss        tt        ff
=====================================  ========  ========  ========
Register skew (ns)                     0.331     0.201     0.143
Mean insertion (ns)                    3.081     1.767     1.216
Worst clock-pin slew (ns)              0.331     0.222     0.174
``clk1`` rule                          passes    passes    bank 1: -0.007 ns
=====================================  ========  ========  ========

What is open
------------

Seventeen tracks of overflow remain, all in strap columns of channel 1-2
above the front end. Clock-pin slew misses the 150 ps limit at tt on 85
pins of upper tree buffers; the register and SRAM clock pins are within it.
The ``clk1`` rule misses by 7 ps at bank 1 at ff. IR drop has not been run
since the strap pitch changed.
