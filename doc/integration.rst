=======================================
Araguaia-RAST slice integration notes
=======================================

The slice is a hard block of 2,307.36 x 1,580.32 um in sky130hd, placed
eight times on the chip. It has two clocks, two active-low resets, ten scan
chains and 423 signal pins, all on its south edge. Everything it shows at its
ports is stated in the Araguaia-RAST slice interface specification. These
notes collect what the chip needs to place, feed, clock, constrain and test
it. They describe release 1.2, whose outline is r11 and whose base holds a
pool of spare cells, so that its ECO revision is a metal-only change. Figures
come from sign-off runs S26 (base) and S27e (ECO) of release 1.2 (run record
*K00 to K08: the spare pool and the metal-only ECO*), which the release runs
S29 and S29e repeated from a clean clone with the same final DEF and GDS of
both revisions (run record *S28 to S29e: release 1.2 from a clean clone*),
and from whose layouts the hand-off views are built. Releases 1.1 (r11,
without spares) and 1.0 (outline r10, 2,364.86 x 1,629.28 um) have their own
notes at their tags.


Hand-off views
==============

``make handoff REVISION=base`` builds the views of the base revision into
``build/handoff/base/`` from the final layout of the flow, and
``REVISION=eco`` builds the ECO revision's from ``build/eco_flow/``. The
target never runs the layout flow itself. ``make handoff-folder`` copies the
files that are kept in the repository into ``handoff/OUTLINE/REVISION/``
(``handoff/r11/base/`` for release 1.2), where sign-off's rebuilt
check compares them with a fresh build of the same outline. The GDS, the
netlist and the parasitics stay in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - File
     - Content
     - In the repository
   * - ``rast_slice.gds.gz``
     - layout with the kit's cell and SRAM layouts, dates zeroed
     - no
   * - ``rast_slice.v.gz``
     - final netlist, scan inserted, without fill and tap cells
     - no
   * - ``rast_slice.lef``
     - abstract, pins and obstructions
     - yes
   * - ``rast_slice_CORNER.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - yes
   * - ``rast_slice_func.sdc``, ``rast_slice_shift.sdc``
     - constraints of each mode, standing alone
     - yes
   * - ``rast_slice_pins.csv``
     - pin order: name, direction, edge, order, layer, position and size in um
     - yes
   * - ``rast_slice_reports.txt``
     - the flow's reports of the routed repair and the final checks
     - yes
   * - ``rast_slice.sha256``
     - content sums of every file, compressed ones uncompressed
     - yes
   * - ``rast_slice_CORNER.spef.gz``
     - extracted parasitics at each corner
     - no, 14 to 16 MB each (run S26)

The repository holds no layout, netlist or parasitics, so the integrator
builds them from a checkout of the release. The base revision needs the
layout flow first, and the ECO revision its own stage on the routed base:

.. code-block:: sh

   make final gds views
   make handoff REVISION=base
   make eco-final
   make handoff REVISION=eco

Each ``make handoff`` writes ``build/handoff/REVISION/``, with the netlist's
ports checked against the abstract, the models and the pin order. Its
``rast_slice.sha256`` holds the sum of every file's uncompressed content, the
GDS, the netlist and the parasitics included. When it equals the committed
list byte for byte, the rebuild is the released hand-off:

.. code-block:: sh

   cmp handoff/r11/base/rast_slice.sha256 build/handoff/base/rast_slice.sha256

A single file can be checked by its line, for example the GDS with
``gzip -dc rast_slice.gds.gz | sha256sum`` in the build folder. Sign-off's
rebuilt check makes the same comparison of the checksum lists.

Each Liberty model is written in a session of its own corner, with the
parasitics of that corner. With several corners in one session the fast
model would take the slow clock-to-output times. The models carry the
slice's clock insertion on ``clk_rast`` and ``hclk`` (min and max clock tree
path), so the chip's clock tree can balance the slice's registers with its
own.

The models are those of the ``func`` mode. Besides the two clocks, 391 pins
have arcs, each against the clock of its port budget: setup and hold on an
input, a launch from the rising edge on an output. ``rst_rast_n`` has no arc,
and ``hresetn`` has arcs against ``hclk`` only (Resets below). 29 more pins
have no arc, as the interface specification has it: ``scan_en`` and
``test_mode``, held at 0 in ``func``; ``hreadyout`` and ``hresp``, tied;
``haddr[1:0]`` and ``htrans[0]``, which the AHB-Lite port ignores; and ``hwdata[3]``,
``hwdata[7]`` and ``hwdata[31:12]``, which no register field takes. Scan
shift has no model of its own. The arcs that shift uses are in these
models already: setup and hold of each ``scan_in`` at its chain's first
flop and the launch of each ``scan_out`` from its last, both against the
chain's clock, and shift, like ``func``, holds ``scan_en`` and
``test_mode`` constant. The chip therefore times shift with the same models
and the port budgets of ``rast_slice_shift.sdc``. ``make handoff-views`` checks all of this on both
committed folders, and that the abstract, the models and the pin order list
the same 423 pins with one direction and one shape (scripts/handoff_views.py,
run in CI with a self-test on damaged copies). ``make handoff`` adds the
netlist's ports on the folder that it builds.

The SDC files hold no ``source`` and need no file of the sign-off
installation. Each input and output delay keeps its budget as a number and
counts from the clock at one register of the slice (``-reference_pin``), the
one nearest the mean clock arrival at all three corners. A single number
could not serve every corner, because the mean arrival moves by 2.3 ns from
ss to ff. The header of each file gives the mean arrivals. ``make handoff``
reads both files alone in sta at every corner and requires the same slack at
every port as the mode's own constraints give. In run S26 the largest
difference is 0.9 ps (at ss), from the choice of the reference register.


ECO revision
============

The ECO revision is a metal-only change of the base. It connects spare
cells that the base already holds and cuts the base gates that its patch
sweeps, so both revisions have the same cells in the same places, fill and
taps included (sign-off's frozen check, ``base_layers``). The change
redraws wires and vias on these layers (``eco_layers.rpt`` in the ECO's
``rast_slice_reports.txt``, run K08):

==========  ============  ============  =====
Layer       Shapes gone   Shapes new    Nets
==========  ============  ============  =====
mcon        443           517           206
met1        886           997           205
via         424           651           200
met2        430           770           201
via2        117           322           130
met3        105           307           130
via3        39            134           55
met4        24            82            55
==========  ============  ============  =====

The mcon vias bring their li1 pads with them, so the li1 mask changes by
those pads and by nothing else. Diffusion, poly, met5, via4 and the supply
straps do not change.

The patch takes 113 spares: 93 gates (23 ``nand2_1``, 21 ``nor2_1``, 13
``inv_2``, 11 ``o21ai_1``, 10 ``nand3_1``, 7 ``nor3_1``, 5 ``a21oi_1`` and 3
``o22ai_1``), 19 buffers (14 ``buf_4`` and 5 ``buf_2``) that keep its nets
within the slew limit, and the flop ``spare_front1_4_12``, which holds the
new register ``sharing``. The ECO's ``rast_slice_reports.txt`` lists each of
them by name with its place, the nets that the buffers serve, and the 39
cut base gates. The spare flop joined the ``clk_rast`` leaf
``clknet_leaf_4_clk_rast_tap_front_q1_n_out`` and the scan chain of
``u_recip_unit.beat_q[149]``, just ahead of that register.

The pool leaves 567 spares and all 48 tie cells for a further change.
Within 150 um of the arbiter's hand-over registers there remain 29
``nand2_1``, 27 ``nor2_1``, 19 ``inv_2``, 15 ``o21ai_1``, 12 ``nand3_1``, 9
``nor3_1``, 9 ``a21oi_1``, 8 ``xor2_1``, 6 ``mux2i_1``, 5 ``o22ai_1``, 4 each
of ``a22oi_1`` and ``xnor2_1``, 11 buffers, 10 delay cells and 8 flops.
Every other region keeps its tile group of 15 (Araguaia-RAST slice
specification, Spare cells).


Placement and power
===================

The eight slices stand in two rows of four whose north edges abut, with the
northern row mirrored about the east-west axis (MX), so both rows face their
pins outward. The pair of rows is 9,229.44 x 3,160.64 um. VDD and VSS enter
only at the ends of the met5 straps (63 of each net, 10 um wide, one of each
net every 25 um), and the chip grid must meet every strap end at the west
edge of the first slice and the east edge of the last slice of each row. No
supply reaches the north or south edge. The interface specification
(Placement and power) has the drawing.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Static IR drop of the worst slice of a row (run S26, 136.55 mW a slice)
     - VDD
     - VSS
     - Limit
   * - along the row's met5 straps, row ends held ideal
     - 15.8 mV
     - 15.8 mV
     -
   * - inside the slice, fed at its edges
     - 20.8 mV
     - 20.5 mV
     -
   * - total
     - 36.6 mV
     - 36.3 mV
     - 54 mV

The chip grid up to the row ends must therefore drop no more than 17.4 mV
with base slices. The ECO revision's slices drop a little more (36.7 and
36.8 mV in the same row, run S27e), which leaves 17.2 mV.
The target is the row of four above, in two rows of four whose north edges
abut. As a note for integration only, and not a target, the same slices in
a single row of eight would drop 84.1 and 83.8 mV (run S23).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk_rast``
     - 12.0 ns (83.3 MHz)
     - 50.0 ns (20 MHz)
     - high phase 45% to 55% of the period at the pin
   * - ``hclk``
     - 20.0 ns (50 MHz)
     - 50.0 ns (20 MHz)
     - asynchronous to ``clk_rast``

The SRAMs launch their read data at the falling edge of ``clk_rast``, so
``func`` is timed at the latest falling edge of the range (6.6 ns). The
interface specification (Clocks) states the range and what binds at each
end: the earliest falling edge binds only minimum pulse widths, which keep
more than 4 ns of margin (4.400 ns at ss in run S26, an estimate because
the SRAM has typical timing only).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean clock arrival at the registers (run S26)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_rast``
     - 3.468 ns
     - 1.937 ns
     - 1.295 ns
   * - ``hclk``
     - 1.395 ns
     - 0.783 ns
     - 0.531 ns

SRAM clk1 rule
--------------

Inside the slice, ``clk1`` of every SRAM must rise no earlier than the
registers that capture its ``dout1``. The macro's model drives ``dout1`` to X
just after the rising edge of ``clk1``, while its Liberty times ``dout1`` only
from the falling edge, so no static timing of the slice or of the chip shows
an early ``clk1``. The slice's clock tree meets the rule at every corner, with
a ``dout1`` hold of 0 ns assumed because the kit gives none, and the worst
margin is +0.030 ns at ff (bank 7 in ``func``, run S26). The chip must therefore keep the
slice's clock tree as delivered, and must not resize, move or re-synthesize
anything in it.


Resets
======

Both resets are active low and may be asserted and released in any order.
Neither pin clears a flop directly. Each enters synchronizers on the
receiving clocks, chains of flops without reset, and every other flop is
reset synchronously from a chain's output (Araguaia-RAST slice
specification, Reset scheme). The fall and the rise of a pin therefore both
act through its chains, and both clocks must run while a reset is held. Each
pin must be held low for at least four cycles of the slower clock, 80 ns in
``func`` and 200 ns in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Synchronizers
     - Timing at the pin
     - Arcs in the timing models
   * - ``rst_rast_n``
     - ``u_rast_reset`` (two stages, ``clk_rast``) and ``u_rast_clear_h`` (two stages, ``hclk``)
     - asynchronous to both clocks
     - none
   * - ``hresetn``
     - ``u_hclk_reset`` (one stage, ``hclk``) and ``u_hclk_clear_rast`` (two stages, ``clk_rast``)
     - may fall at any time, rises in step with ``hclk`` (9.0 ns input budget), asynchronous to ``clk_rast``
     - setup and hold against ``hclk``, none against ``clk_rast``

The chip must therefore route ``rst_rast_n`` as an asynchronous signal, with
no setup or hold check against either clock. It must release ``hresetn``
within its ``hclk`` budget, which the model's arcs check at
``u_hclk_reset``, and must not time ``hresetn`` against ``clk_rast``. The
slice bounds the wires of both pins to those synchronizers itself (Port
budgets).

The clear after ``rst_rast_n`` writes the whole map before ``run_ready``
rises, and the interface specification (Resets) gives the number of cycles.
The single stage of
``u_hclk_reset`` lets the slice serve the first AHB transfer after the
release of ``hresetn``.

The models of release 1.1 still carried setup and hold arcs of
``rst_rast_n`` against both clocks and of ``hresetn`` against ``clk_rast``,
because the model writer drops the exceptions of the constraints that end
at those synchronizers. From release 1.2 the views session cuts those checks
before it writes the models, and ``make handoff-views`` fails a model that
still has them.

With ``test_mode`` high every synchronizer passes its reset pin straight
through, so in scan shift both pins are timed as inputs of both clocks. The
interface specification (Resets) gives what each reset clears and what
survives.

The single stage of ``u_hclk_reset`` re-times the assertion of
``hresetn``, which is asynchronous, while the release comes in step with
``hclk``. Sign-off's reset scheme asks for two stages, so this crossing has
an entry of its own, with its reason, in both sign-off configurations.
Sign-off lists such an entry but does not verify it (runs S20 and S21), and this
crossing therefore stays an open point. The same holds for the shift-mode
entry of both reset pins, under which sign-off found no crossing, because it
does not search the shift mode. The second scan shift, with both pins drawn
at every clock edge, stands behind that entry (*Scan shift and reset
checks*, section Reset synchronizers on the chains).


Port budgets
============

The budgets are the share of the period outside the slice. They count from
the mean clock arrival at the slice's registers, with every input driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF (``map_*`` 20 fF).
Every minimum is 0.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports (``func``)
     - Clock
     - Input max
     - Output max
     - Period
   * - ``run_valid``, ``run_data``, ``run_ready``
     - ``clk_rast``
     - 4.8 ns
     - 4.8 ns
     - 12.0 ns
   * - ``map_ready``, ``frame_req``, ``map_valid``, ``map_last``, ``map_data``
     - ``clk_rast``
     - 6.0 ns
     - 6.0 ns
     - 12.0 ns
   * - AHB-Lite port, ``hresetn``, ``irq``
     - ``hclk``
     - 9.0 ns
     - 9.0 ns
     - 20.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` 0 to 8
     - ``clk_rast``
     - 4.8 ns
     - 4.8 ns
     - 12.0 ns
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``hclk``
     - 8.0 ns
     - 8.0 ns
     - 20.0 ns

``rst_rast_n`` has no input delay. Its wire to the first synchronizer stages
is bounded to 12.0 ns, as is the wire of ``hresetn`` into its ``clk_rast``
synchronizer. In ``shift`` every port has 20.0 ns, 40% of the 50 ns period,
against the clock of its chain or domain, and each reset pin against both
clocks.


Scan
====

Scan shifts with ``scan_en`` and ``test_mode`` high and both clocks at
20 MHz. The clock gates are open while ``scan_en`` is high. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``, its flops stitched in order of their
place after a first placement, and no chain mixes clocks or starts or ends on
a synchronizer stage. The lengths below are counted along the chains of the
final netlist (run S26), and they hold all 5,502 flops. The ECO revision's
new flop joins chain 4, which then holds 590.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Shift at 20 MHz
   * - 0 to 7
     - ``clk_rast``
     - 589
     - 29.5 us
   * - 8
     - ``clk_rast``
     - 582
     - 29.1 us
   * - 9
     - ``hclk``
     - 208
     - 10.4 us

A full load therefore takes 589 shift cycles. No mode times a capture with
``scan_en`` low and ``test_mode`` high.


Pins
====

All 423 signal pins are on met2 along the south edge, from x = 773.49 um to
1,541.23 um at a 1.84 um pitch, with 19 steps of 1.38 um where their even
spread over the pin slot rounds to the met2 tracks. From west to east they follow the order of the
specification (Araguaia-RAST slice specification, Pins): the run stream, the
clock and reset of ``clk_rast``, the AHB-Lite port with ``hclk`` and
``hresetn``, the map stream in bit-plane order, ``frame_req`` and ``irq``,
then ``scan_en``, ``test_mode`` and the scan pins of chains 0 to 9.
``rast_slice_pins.csv`` gives each pin's place.


Open items
==========

Neither revision is signed off. The runs S26 and S27e of release 1.2 end in
SIGNOFF OPEN with these items, which signoff/pending
lists with their figures. None of them changes the ports, the pins or the
outline. A further row, from the mutant draw over the ECO's changed module
(a configuration of its own, run M01), concerns the testbench only.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Die area
     - 3,646,000 um2 against the specification's goal of 2,930,000 (release 1.0: 3,853,000). The 3 x 3 macro grid with a channel on every side of every macro sets the outline.
   * - Utilization
     - 20.4% after scan replacement against the 44% start, for the same reason, and 20.8% with the spare pool.
   * - Mutants of the ECO's changed module
     - 25 of 30 caught (83.3%) against 85%, 20 of 20 in control logic (run M01). The five survivors change port values only in timing that the specification leaves open, or not at all.
