K00 to K08: the spare pool and the metal-only ECO
=================================================

Release 1.1 made its ECO on every layer. These runs put a pool of spare
cells into the base on outline r11 and make the ECO a metal-only change of
that base (Araguaia-RAST slice specification, Spare cells). The RTL, the
pins, the layers, the macro grid, the channel sizes and the strip density
are release 1.1's. Each run started from a worktree of the commit named,
with eight threads, or by hand on release 1.1's routed stage
(``5_3_eco.odb`` of run S23) where the table says so.

K00 ran the insertion script through placement once before the review of
the plan's section. SP1 to SP10 of the review table came from that review,
and every later run followed it.

Where the spares go in
----------------------

Added after global placement (K01), the pool moved the tree and the hold
repair enough for the routed stage's global route to overflow by 3 tracks
in A2's strip of row 2, at (393 to 414, 586 to 614) um. Placed into free
sites with every logic cell locked (K02), the base placement was release
1.1's, cell for cell, but the tree and repair still moved, and the repair's
global route overflowed by 5 tracks in the corridor between the strips of
channel 1-2 and in row 2's strips::

   comment: capacity:15 usage:16 congestion:1
   bbox = (1076.4000, 538.2000) - (1083.3000, 545.1000) on Layer -
   comment: capacity:16 usage:17 congestion:1
   bbox = (1021.2000, 579.6000) - (1028.1000, 586.5000) on Layer -

K03 moved each tile group from the centre of its tile's logic to the logic
cell nearest that centre. Its route stage passed, and the routed stage's
link-end update then overflowed by one track at (1131.6, 558.9) um. Every
change before routing moved the tree and the repair, which r11's strips of
row 2 do not absorb, so the spares went to the final stage (K04): after the
routed repair and before fill, in free sites, with every other cell locked
and only the tie nets routed. The base up to the routed repair is then
release 1.1's, byte for byte (K05).

The router still moved the wires of neighbours to reach the spares' pins.
In K05 it moved 183 of them, three clock trunk segments and 11 leaves among
them, and sign-off's setup slack fell from +0.282993 to +0.281723 ns, hold
from +0.050359 to +0.050073 ns. The worst setup path is release 1.1's (bank
2's ``dout1[0]`` into ``w_data_q[5]``), with the capture clock 2.0 ps
earlier through ``clk_rast_trunk_west_1``, whose load fell from 92.94 to
91.84 fF. The worst hold path is the port path of ``run_data[20]``, whose
budget counts from the mean clock arrival. K06a blocks the gcells of every
clock route while the spares find their sites. Then no trunk moved and three
front leaves did, and setup read +0.28299 ns and hold +0.05022 ns. A halo
of one gcell round the clock routes (K06b) moved no clock net at all, but
pushed the front spares up to 217 um from their groups, so it was not kept.

The ECO's slew
--------------

K05's ECO sign-off failed its electrical check. Four patch nets, each a
weak spare (a ``nor3_1`` into three loads the worst) driving loads up to
60 um apart, read up to 1.116 ns against the 0.75 ns limit, and the base
net of ``sweep_request`` read 0.752 ns, because three cut gates still
loaded it::

   fail slew/func/ss_100C_1v60: 22 pins over; worst spare_front0_1_5/A 1.116 ns (at most 0.75)

The cut gates now move every input to a tie net. The ECO stage extracts its
routes, and each net over 0.70 ns gets the nearest free spare buffer
within 80 um of its driver. With two buffers a front cluster, five nets
found none in reach, so each front cluster now holds seven (K06c). K07's
ECO sign-off (S26e) still failed on one net: the repair had not measured a
net again once buffered, and the ``nor3_1`` of ``eco_net_m27`` drove 0.852
ns into its buffer 64 um away::

   fail slew/func/ss_100C_1v60: 2 pins over; worst spare_front3_4_11/A 0.8521 ns (at most 0.75), spare_front2_1_7/Y 0.852 ns (at most 0.75)

Every net of the change is now measured in each round, for up to four
rounds. In K08 13 nets were over in the first round, 4 in the second, 2 in
the third and none in the fourth, and two nets took a chain of three
buffers. A halo of one gcell round the clock routes with the new front
mix (K06e) spread the front spares so far that 57 nets were over and 43 of
them found no buffer in reach, and it moved a trunk all the same.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 7 22 12 12 12 35

   * - Run
     - Change
     - Spares
     - Overflow
     - Setup, hold (ns)
     - Result and the fix that followed
   * - K00
     - first script, groups at their place after global placement
     - 613 in 45 groups
     - 1 at placement, as release 1.1
     - +0.100 at placement
     - trial of the script before the review; the review's findings changed the mix and the front clusters
   * - K01
     - reviewed pool, after global placement
     - 675 in 45
     - 3 after the routed stage's repair
     - not routed
     - A2's strip of row 2 over; the spares go into free sites after legalization
   * - K02
     - free sites with every logic cell locked
     - 705 in 47
     - 5 after the repair
     - +0.102 at placement
     - placement release 1.1's, tree and repair moved; groups to a logic cell
   * - K03
     - groups at the logic cell nearest their tile's centre
     - 705 in 47
     - 1 at the link-end update
     - not routed
     - every change before routing tips row 2's strips; spares to the final stage
   * - K04
     - final stage by hand on S23's routed stage; ECO on it
     - 660 in 44
     - 0
     - ECO as release 1.1's in the flow
     - ECO took 94 spares, 0 cells added; front clusters to the hand-over registers
   * - K05
     - ``d63cd11``, worktree, sign-off S25 and S25e
     - 668 in 44
     - 0
     - +0.281723, +0.050073
     - base open on goals only, 1.3 ps of setup lost to moved trunk wires; ECO failed on slew
   * - K06
     - by hand: clock routes kept clear (a), with a halo (b, e), front buffers and slew repair (c, d)
     - 660 to 680
     - 0
     - +0.28299, +0.05022 (a)
     - a kept; b and e spread the front spares too far; c and d repair the ECO's slew
   * - K07
     - ``a79a411``, worktree, sign-off S26 and S26e
     - 680 in 48
     - 0
     - +0.282986, +0.050437
     - base open on goals only; ECO failed on one net's slew (stopped once K08 superseded it)
   * - K08
     - ``96767f1``, K07's base, ECO sign-off S27e
     - 113 taken
     - 0
     - +0.282982, +0.049943
     - ECO open on goals only, 113 spares taken, 0 cells added, removed, moved or resized

Sign-off
--------

S26 ran ``make signoff THREADS=8`` in the worktree of K07 and S27e ``make
signoff-eco`` on K08. The base ends in SIGNOFF OPEN with 29 checks passed
and only the die-area goal open; the placement check now passes on the stub
rows. Its layout up to the routed repair is release 1.1's byte for byte.
Against release 1.1 (S23):

============================================  ==============  ==============
Base figure                                   S23 (1.1)       S26 (1.2)
============================================  ==============  ==============
Setup (ns)                                    +0.282993       +0.282986
Hold (ns)                                     +0.050359       +0.050437
Cell area (um2)                               348,738         353,433
Power, workload run (mW)                      136.55          136.55
IR of the slice (mV)                          20.79           20.79
Row of four, VDD and VSS (mV)                 36.63, 36.30    36.63, 36.30
Skew at ss, sign-off and own (ns)             0.337, 0.356    0.336, 0.358
Worst tree pin at tt, SRAM pins (ns)          0.130, 0.096    0.130, 0.096
clk1 rule at ff (ns)                          +0.030          +0.030
============================================  ==============  ==============

Setup is 0.007 ps lower and the own skew 2 ps higher: three front clock
leaves were rerouted to reach spares, which moved the latest register by
2 ps. Every other figure is the same or better.

The ECO ends in SIGNOFF OPEN with 30 checks passed and only the goal open.
Its frozen check kept ``base_layers``, placement, pins, pin order, outline
and clock tree, with the one spare flop as its except item::

   PASS  frozen       7 of 7 items passed, 202 s
           note: clock_tree: frozen.except allows 1 changes

============================================  ==============  ==============
ECO figure                                    S23e (1.1)      S27e (1.2)
============================================  ==============  ==============
Setup (ns)                                    +0.282991       +0.282982
Hold (ns)                                     +0.049765       +0.049943
Power, workload run (mW)                      135.60          135.62
Row of four, VDD and VSS (mV)                 36.65, 36.79    36.65, 36.79
Cells added, removed, moved, resized          83, 39, 0, 0    0, 0, 0, 0
Spares taken (gates, flop, buffers)           none            113 (93, 1, 19)
Base gates cut and left in place              none            39
Layers changed                                all             mcon, met1 to met4, via to via3
Longest new net, longest rerouted base net    not measured    224 um, 641 um
============================================  ==============  ==============

Its equivalence with the ECO RTL, the bench, the scan shift of all ten
chains (chain 4 holds 590 with the spare flop) and the four-state run
passed. K08's layout came out byte for byte the same when the stage was
run again with the report of its longest new net (``96767f1`` and the
commit after it).

What failed or went unchecked
-----------------------------

- K01 to K03 and K06b and e failed as the table gives. S25e and S26e failed
  the electrical check, which K08 mended.
- The base's setup and own skew are 0.007 ps and 2 ps off release 1.1's,
  so the pool did cost a little in those two figures. Both stay listed as
  known weaknesses.
- From K04 on the trees, their SRAM clock links and the routed repair are
  release 1.1's: the own clock report of K07 and S29 gives the SRAM clock
  pins 0.081 to 0.096 ns at tt, the worst tree pin 0.130 ns and the
  ``clk1`` rule +0.030 ns at ff, as S23 did. K01 to K03 stopped before the
  clock report, so their link slews were not measured, and the worktree
  that held their logs was removed before their WNS at global route was
  copied out; the table gives what was read at the time.
- The mapping of the cone is for area; its paths keep over 1.4 ns of setup
  slack, which no goal of the mapping required.
- A fresh reviewer judged the section before K01, but not the later
  changes (the final stage, the clock keep-out, the slew repair).
