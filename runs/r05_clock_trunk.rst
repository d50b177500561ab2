R05 and R06: clock trunk, SRAM links and repair on the routed database
======================================================================

S01 left the clock tree with 175 ps of clock-pin slew at tt, 0.542 ns of skew
at ss, and the ``clk1`` rule (each SRAM's read clock no earlier than the
registers that capture its read data, with 0 ns of ``dout1`` hold) failing at
bank 3 by 0.117 ns. Its electrical check also found data slew up to 2.2 ns and
53 ports without a buffer.

Cause
-----

The upper tree nets were long wires across the macro rows (about 850 um),
and repeaters added after the tree unbalanced it. The SRAM links shared the
tree's lower levels, so their delay followed whatever the tree builder did
near them. The data slew came from buffer chains that the timing repair of
the routing stage added after its slew repair, in the route-only gaps where
nothing can be placed along the wire.

Changes
-------

* A placed trunk of clkbuf_16 repeaters, no net much over 450 um, from the
  port to one tap per group: the clock gates, the front-end registers, the
  front-end registers of channel 1-2 in quarters, and each lane in halves.
  Taps and delay cells stand in the free row bands of the channels. The tree
  builder then works only below the taps (``clock_tree_synthesis
  -clk_nets``), and each tap is evened out with delay cells until the middle
  of its registers' spread lines up with the latest.
* Each SRAM clock pin has its own repeater chain from the tap of its lane
  half, with delay cells at its start, matched at ff: ``clk1`` lags its latest
  capture register by ``cts(clk1_lag)``.
* ``buffer_ports`` before placement, and a second ``repair_design`` after
  the timing repair of the routing stage.
* A stage of its own on the routed database, ``flow/eco_route.tcl``, repairs
  slew, setup and hold on extracted parasitics and reroutes what it changed.
* Up to 20 tracks of global-route overflow go on to detailed route, which
  cleared them in both runs with no violation.

Runs
----

All figures are on extracted parasitics after detailed route.

=========================  ==========  ==========
Figure                     R05         R06
=========================  ==========  ==========
``clk1_lag`` (ns)          0.25        0.18
Overflow (tracks)          12          8
DRC, antenna               0, 0        0, 0
Setup ss (ns)              -0.161      +0.223
Hold ff (ns)               +0.104      +0.094
``clk1`` rule, worst       met         +0.043 (ff, bank 0)
Skew ss / tt / ff (ns)     n/a         0.446 / 0.266 / 0.178
Worst clock slew tt (ns)   n/a         0.178 (45 pins over)
Slew and load misses       0           0
=========================  ==========  ==========

In R05 the worst setup path ran from ``dout1`` of bank 5 to ``w_data_q``, its
``clk1`` arriving 1.44 ns after the capture register at ss: the lag chosen at
ff grows with the delay cells at ss, and all of it is lost on the read-add
path. The repair stage could not move that clock, so R06 took the lag down to
0.18 ns, which meets both setup and the rule. The tree trials before these
runs, on estimated wires, are not repeated here: a trunk with taps at the
sinks' centres was pushed 100 to 200 um off by legalization (skew 0.85 ns),
``-distance_between_buffers`` gave deeper trees with more slew, and the taps
in the row bands with the links matched at ff gave the result above.

What is open
------------

Forty-five clock pins are still over 150 ps at tt, worst 178 ps at the leaf
buffers fed by the front-end tap of channel 1-2 and inside the output FIFO's
gated trees (257 flops a gate). Skew at ss is 0.446 ns. The trunk's climb up
gap A-B is where the remaining overflow sits.
