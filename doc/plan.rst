=================================
Araguaia-RAST slice specification
=================================

The slice turns column runs from the acquisition block into an intensity map
that fades like the phosphor of an analog scope. It owns a stripe of 32
columns by 256 rows, 8,192 cells of 16 bits, held in eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. Each run adds its energy, spread
evenly over its height, to the cells of one column. On a frame request the
map streams out at 16 cells a beat, and every cell is written back less a
programmable fraction, so old traces fade away.

The chip places this layout eight times, in two rows of four, so the slice
is built flat as ``rast_slice`` in sky130hd and signed off as a single level.
It runs at 83.3 MHz on ``clk_rast`` (12.0 ns) with an AHB-Lite register port on
``hclk`` (20.0 ns), and holds 24,571 standard cells after synthesis in run
S13 (the requirements estimated 35,000; see `Outline and utilization`_). The base revision
is signed off first, and a later ECO (``rast_slice_eco``) lets deposits
continue while a frame is read out.

What the slice shows at its ports and registers, including the bit-exact
deposit and decay arithmetic, is in the Araguaia-RAST slice interface
specification. This document covers how the slice is built and why its sizes
and margins are what they are.


Data flow
=========

A run enters on the 48-bit run stream and waits in a 16-entry input FIFO.
The run decoder takes it from the head, checks it against the control word
and splits it into 16-row groups, issuing one group a cycle. A run that
touches groups ``gf`` to ``gl`` takes ``gl - gf + 1`` decoder cycles, and a
dropped run takes one. Each group beat carries the run's height, energy,
column and ends into the reciprocal pipeline, which recomputes the weight
(energy over height) for every group, so it never stalls.

The weight is broadcast to the 16 row lanes. Row lane ``i`` works out how many
sixteenths of row ``16 g + i`` the run covers and scales the weight by that
coverage. The lanes are paired into eight bank lanes, and each bank lane does
a saturating read-modify-write of one 32-bit word (two cells) of its macro
every cycle. A 16-row group of one column is therefore one word in each of
the eight banks, read and written in the same cycle.

On a frame request the arbiter stops the decoder, lets the deposits in flight
land and hands the banks to the readout sweep. The sweep reads the 512
addresses in order, sends each raw word through a six-entry output FIFO to the
256-bit map stream and writes the decayed word back. When the last write-back
has landed the banks return to the deposits.

Only the decoder ever stalls, on an empty FIFO, on the later groups of a
multi-group run and when the arbiter withholds the deposit grant. Every other
stage of the deposit path has a fixed latency.

Units
-----

Cell counts in the table are the plan's estimates before scan, clock tree and
repair. They add up to about 30,000 cells against the 35,000 of the
requirements (Araguaia-RAST block implementation specification). The
synthesis on which the floorplan was settled (the RTL of run P03, commit
``8eb2ae4``) gives 24,274 cells with 16 row lanes, so the planned size is
corrected to about 24,300.

.. list-table::
   :header-rows: 1
   :widths: 16 16 46 8 14

   * - Unit
     - Module
     - Work
     - Stages
     - Cells (estimate)
   * - Input FIFO
     - run_fifo
     - 16 entries of 48 bits, one clock gate per entry, occupancy count
     - 1
     - 2,000
   * - Run decoder
     - run_decoder
     - drop checks, group split, dropped-run counter
     - 1
     - 800
   * - Reciprocal
     - recip_unit, recip_seed
     - 256-entry seed table, one Newton step, weight = energy x 1/h
     - 8
     - 4,500
   * - Row lanes (16)
     - row_lane
     - coverage of one row in sixteenths, deposit = weight x coverage
     - 1
     - 16 x 300
   * - Bank lanes (8)
     - bank_lane, sram_bank
     - read, forward, add, saturate, write, sweep decay
     - 4
     - 8 x 1,300
   * - Arbiter
     - bank_arbiter
     - owner select ``owner_q`` for all banks, hand-over drain, saturation counter
     - 1
     - 150
   * - Readout
     - readout_sweep
     - clear, address sweep, credit counter, output FIFO, frame counter
     - 2
     - 6,000
   * - Register port
     - ahb_regs
     - AHB-Lite slave, CTRL and IRQ registers, counter mirrors, irq
     - 1
     - 1,200
   * - Crossings
     - word_crossing
     - control loop and counter loop
     -
     -
   * - Wrappers
     - clock_gate, sync_2ff, reset_sync
     - kit clock gate, two-flop synchronizer, reset synchronizer
     -
     -

Pipeline
--------

The deposit path has a fixed latency. Counting the cycle in which the
decoder issues a group beat as cycle 0, the group moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - 0
     - decoder beat ``{g, c, s, e, E, h}`` into the reciprocal pipeline
   * - 1 to 8
     - reciprocal stages (two per multiply unless Booth-recoded), weight out as a register
   * - 9
     - row-lane register ``dep_value``, with the bank lane's copy of valid and address
   * - 10
     - R, the bank lane drives port 1 and the macro samples the address at the end of the cycle
   * - 11
     - A, read data arrives after the falling edge, forward mux, add and saturate
   * - 12
     - W, the sum drives port 0 and the macro samples it at the end of the cycle
   * - 13
     - L, the macro writes the word at the falling edge, L holds a copy for forwarding

The last deposit of a group has therefore landed by the end of cycle 13. The
arbiter's drain counter waits out these cycles before a frame takes the
banks.


Reciprocal accuracy and deposit sums
====================================

The weight is ``E x 2^17 / h`` in units of ``2^-17`` energy per sixteenth of a
row. The height ``h`` (1 to 4096) is normalized to ``m = h << (12 - k)`` with
``k`` the index of its leading one, so that ``M = m / 4096`` lies in [1, 2).
The seed ``S`` approximates ``2^11 / M`` from the eight bits of ``m`` below
its leading one, and one Newton step refines it to ``r``, which approximates
``2^17 / M``.

Seed
  The table is indexed by ``m[11:4]``, so each entry serves 16 values of
  ``m`` and is computed at the bin's centre, ``4096 + 16 i + 8``. The distance
  to the centre is at most 8 in at least 4096, or ``2^-9``, and rounding
  ``S`` (at least 1025) to an integer adds at most ``2^-11``. The seed error
  ``e_s`` is therefore below ``2^-9 + 2^-11``, which is the "about ``2^-9``"
  that the table was sized for.

Newton step
  With ``S = (2^23 / m)(1 + e)``, the product ``p = m S`` is ``2^23 (1 + e)``
  and ``t = 2^24 - p`` is ``2^23 (1 - e)``, so ``S t`` is
  ``(2^46 / m)(1 - e^2)``. The step alone leaves a relative error of
  ``e^2``, below ``2^-17.3`` by the bound on ``e_s``, which is the "about
  ``2^-17``" that one step was chosen for.

Truncations
  The datapath then drops eight bits of ``t`` (``t16 = t >> 8``, with
  ``t16`` near ``2^15``) and nine bits of ``x = S t16`` (``r = x >> 9``,
  with ``r`` above ``2^16``). These add at most ``2^-15 (1 + e_s)`` and
  ``2^-16`` and dominate the result. Both truncations and the ``e^2`` term
  make ``r`` low, never high, so the relative error ``delta`` of ``r``
  satisfies

  ``0 <= delta < e_s^2 + 2^-15 (1 + e_s) + 2^-16``, about ``2^-14.2``.

``r`` never exceeds ``2^29 / m`` (it is ``2^17 - 1`` at ``m = 4096``), so
``w <= E 2^17 / h`` and a row's deposit never exceeds the run's energy. The
deposit is therefore carried in 16 bits with no clamp.

``model/check_model.py`` measures these figures over every value of ``m``:

=============================  ====================================
Figure                         Measured
=============================  ====================================
Seed error, worst              2.113e-3 (2^-8.89), at ``m = 4144``
``delta``, worst               4.556e-5 (2^-14.42), at ``m = 7889``
Deposit-sum bound              held for 196,008 runs (every ``h``,
                               four starts, eleven energies)
Tightest run against bound     ratio 0.9997 (s 3835, e 3844, E 1)
=============================  ====================================

The seed error is a little above ``2^-9`` because ``S`` itself is rounded to
11 bits.

Deposit-sum tolerance
---------------------

A run that covers ``rows`` rows deposits, for no saturated cell,

``|sum - E| <= rows/2 + E x delta + rows x 2^-13``

The three terms come from the three places where the exact share
``E cov / h`` of a row is lost:

* ``d = (w cov + 2^16) >> 17`` rounds each row's share to the nearest count,
  which is off by at most 1/2 a row.
* ``r`` is low by the relative error ``delta``, and since the coverages of a
  run add up to exactly ``h``, the shares add up to ``E (1 - delta)``.
* ``w = (E r) >> k`` drops less than one unit of ``2^-17`` per sixteenth, and
  a row covers at most 16 sixteenths, so each row loses less than
  ``16 x 2^-17 = 2^-13`` of a count.

For example a run of ``E = 1000`` over positions 0x105 to 0x12A covers rows
16 to 18 with coverages 11, 16 and 11 (``h = 38``). It deposits 289, 421 and
289, a sum of 999, within the tolerance of about 1.55. A full group
(``h = 256``) at ``E = 65535`` deposits 4096 in each of 16 rows, 65536 in all,
within a tolerance of about 11.4.


Map layout in the banks
=======================

Row ``r`` of column ``c`` is stored in bank ``(r >> 1) & 7``, in the low half
of the word for even ``r`` and the high half for odd ``r``, at address
``{r >> 4, c}`` (group in bits [8:5], column in bits [4:0]). Bank ``b`` thus
serves row lanes ``2b`` and ``2b + 1``. A 16-row group of one column lies at
the same address in all eight banks, which is why a group needs one cycle
and why readout beat ``n`` reads address ``n`` in every bank at once.


Bank lane timing
================

Each bank lane uses port 1 of its macro for reads only and port 0 for writes
only, so it can start one read-modify-write every cycle. The macro samples
its inputs at the rising edge. Port 1 read data appears after the falling
edge (0.38 to 0.53 ns after it in the macro's typical Liberty, an estimate
since no other corner exists), and port 0 writes at the falling edge of the
cycle after it samples. Three kinds of operation pass through the lane:
deposit (DEP, read-modify-write), sweep (SWP, read and decay write-back) and
clear (CLR, write zero). Edge ``n`` below is the rising edge that begins cycle
``n``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 30 18

   * - Cycle
     - Stage
     - DEP
     - SWP
     - CLR
   * - t
     - R
     - op, address and both deposit halves drive port 1 (csb1 low, addr1), compares against A and W made and registered, macro samples at edge t+1
     - same read of address n
     - no read
   * - t+1
     - A
     - ``dout1`` valid after the falling edge, ``old`` from W, L or ``dout1``, two 16-bit saturating adds into W at edge t+2
     - ``dout1`` into RAW at edge t+2
     - zero into W at edge t+2
   * - t+2
     - W
     - W drives port 0 (csb0 and web0 low, wmask 1111), macro samples at edge t+3
     - decay of RAW computed and loaded into the port 0 register at edge t+3, RAW written into the output FIFO at edge t+3
     - W drives port 0, sampled at edge t+3
   * - t+3
     - L
     - macro writes at the falling edge, L holds the same word
     - port 0 driven with the decayed word, sampled at edge t+4
     - macro writes at the falling edge
   * - t+4
     -
     -
     - macro writes at the falling edge
     -

A deposit therefore writes its word two cycles after reading it (edge t+1
to edge t+3) and a sweep three cycles after (edge t+1 to edge t+4). Both are
inside the four-cycle window that the requirements allow (Araguaia-RAST
block implementation specification, Known risks), and the sweep uses
the extra cycle because a variable shift and a subtract do not fit between
the falling edge and the next rising edge.

Forwarding window
-----------------

A deposit that reads a word still being updated by an earlier deposit must
take the earlier sum rather than the macro's data. With the earlier deposit
in R at cycle t and a later one to the same word ``k`` cycles behind it:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - k
     - Later read sampled at
     - Source of ``old``
   * - 1
     - edge t+2, before the earlier write is sampled
     - W (the earlier sum, in W during t+2)
   * - 2
     - edge t+3, the same edge that samples the earlier write
     - L, since the macro's read-during-write result is undefined
   * - 3 or more
     - edge t+4 or later, after the write at the falling edge of t+3
     - ``dout1``

Two sources cover every distance because the deposit writes two cycles after
its read. When both match, W is newer and wins. The compares (R address
against the A address for ``match_w``, R address against the W address for
``match_l``, both operations DEP) are made one stage early and registered, so
the add cycle holds only the three-way mux, the adders and saturation.
Deposits and the sweep never forward to each other, because the arbiter
changes owner only after the other side's writes have landed, and the sweep
never reads an address twice in a frame.

Decay
-----

With ``s`` the decay shift latched at frame start, ``s = 0`` leaves a cell
unchanged, and otherwise a nonzero cell loses ``max(1, cell >> s)``. The
``max`` makes faint cells fade to zero, which a plain shift never does (at
``s = 4`` a cell of 15 would stay at 15).

Output FIFO depth
-----------------

The sweep issues a read only while it holds a credit, and a credit returns
when a beat is popped from the output FIFO. The loop from a registered issue
to its pop takes five cycles: issue (``op_valid``), macro (R), capture (A,
into RAW), FIFO write (W) and pop. The credit leaves the counter one cycle
earlier, when the issue is decided, and the returned credit is counted at the
end of the pop cycle. Each credit is thus away for six cycles, and one read a
cycle needs six credits. The output FIFO has six entries so that every credit
has a place to land. With six, a frame takes exactly 512 cycles from the
first beat to the last with ``map_ready`` held high (five would give about
614 and three about 1,022), and ``map_ready`` may stall at any beat without
overflow because credits never exceed free entries.


Arbitration
===========

One owner register in bank_arbiter, ``owner_q`` (DEP, SWP or CLR), drives the
address, data and enable muxes of all eight lanes. After ``rast_rst_n`` the
owner is CLR, and the readout unit writes zero to addresses 0 to 511 through
port 0. The owner then becomes DEP.

In the base revision a frame starts when ``frame_req`` is high, the clear is
done and no frame is active. The arbiter drops ``dep_grant`` so the decoder
issues no more groups, waits on its drain counter until the last issued
deposit has been written, and sets the owner to SWP. The sweep reads its 512
addresses, one a cycle while it has a credit, waits for its last write-back
to land and returns the owner to DEP. Because the deposit path has a fixed
latency, the grant is given at the decoder and the owner change follows the
drain, rather than switching the banks under deposits in flight.

``dep_grant`` is a register, so the decoder still issues a group in the cycle
that begins at the frame's start edge, and that group is the last one the
frame holds. A run that is being split is cut there. It keeps its place at the
head of the input FIFO with its next group, and the decoder carries on from
that group when the grant returns, so every cell still receives its deposits
in acceptance order. For example a 256-row run (16 groups) accepted into the
idle input five cycles before the start edge puts groups 0 to 5 into this
frame and groups 6 to 15 into the next.

The arbiter already takes the input FIFO occupancy (``fifo_count``), which
the base policy ignores, so the ECO needs no new port.

ECO policy
----------

The ECO revision changes only the grant during a frame. While the sweep still
has words to read and the input FIFO holds 12 or more runs (``fifo_count``,
which counts the run being split), the arbiter shares the banks in turns of
13 cycles. A turn grants the decoder four cycles, whatever the decoder does
with them. The beats of those grants reach the owner mux ten cycles later,
and the sweep decides four reads in the meantime, so every hand-over still
lets the other side's writes land first and no forwarding between the two
sides is needed. At the end of a turn the arbiter starts another one if 12 or
more runs still wait and reads remain, and otherwise the sweep keeps the banks
as in the base revision.

.. list-table:: One turn, counted from its first decoder grant
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - 0 to 3
     - ``dep_grant`` high, four groups at most. ``owner_q`` moves to SWP at
       the end of cycle 0, once the previous turn's last beat has passed the
       mux.
   * - 2 to 5
     - the sweep decides its four reads (``sweep_grant`` high), which reach R
       in cycles 4 to 7
   * - 9
     - ``owner_q`` moves to DEP at the end of the cycle, after the last sweep
       op has passed the mux
   * - 10 to 13
     - this turn's beats pass the mux, deposit reads in R in cycles 11 to 14
   * - 12
     - the next turn's first grant is decided
   * - 17
     - the next turn's first sweep read in R, three cycles after the last
       deposit read

The last sweep read of a turn (R in 7) writes its decayed word at the edge
that ends cycle 10, before the first deposit read is sampled at the end of
11. The last deposit read (R in 14) writes at the end of 16, before the next
sweep read is sampled at the end of 17. The first turn starts from the base
sweep, which keeps its grant until cycle 5 and so reads up to seven words.
A turn counts its grants rather than its beats, so a decoder that takes no run
(DEP_EN low, another slice, or no control word after ``hresetn``) never holds
up the sweep. It still costs the sweep its nine cycles.

The change adds the state bit ``sharing`` and the compare on ``fifo_count``,
and it counts the turn in the drain counter, which is idle while the sweep owns
the banks. Macros, pins and the clock tree stay frozen, the new flop joins an
existing clock leaf and scan chain, and at most 300 existing cells may be moved
or resized. The interface specification gives the frame length, the beat
gaps and the deposit share that follow.

An earlier version of this section put the change at about four flops and
60 to 100 gates, for a compare, a burst counter and a state bit. The ECO
stage of the release runs (S13e, repeated up to S22e) added 81 cells, which
are 72 patch gates, eight slew buffers and the one new flop ``sharing``, and
it removed 35. The logic is within that estimate, and one flop was enough
because the patch (``eco/rtl.patch``) counts each turn down in the existing
``drain`` register instead of a burst counter of its own. From release 1.2
the same patch goes in on spare cells of the base, on metal and via layers
only (see `Spare cells`_).

Both revisions build from the repository. The base revision is ``rtl/`` as
frozen, listed in ``design.json``. ``make eco-rtl`` copies the frozen RTL to
``build/eco/rtl`` and applies ``eco/rtl.patch``, which touches only
``bank_arbiter.sv``, and it makes the copy again only when the content of the
RTL or the patch changes. ``eco/design_eco.json`` lists that copy and the
same testbench, with ``+eco`` on every run and the ECO run added.
``make eco-bench`` and ``make eco-function`` run sign-off's function checks
on it with ``signoff/rast_slice_eco.toml``, and ``make eco-assert`` runs the
hand-over assertions that are bound inside the RTL.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Times
   * - clk_rast
     - 12.0 ns
     - 50.0 ns
     - everything except the register port
   * - hclk
     - 20.0 ns
     - 50.0 ns
     - AHB slave, CTRL and IRQ registers, mirrors, irq

Port 1 of every SRAM launches ``dout1`` at the falling edge of ``clk_rast``,
so the read-add path of each bank lane (see `Bank lane timing`_) has the low
phase only, and the duty cycle at the pin sets its budget. The Araguaia-RAST
slice interface specification (Clocks) bounds the high phase. Mode ``func``
times ``clk_rast`` with its falling edge at the late end of that range,
6.6 ns, which leaves the read path 5.4 ns. The early end only shortens the
high phase, and the minimum pulse widths given there leave more than 4 ns of
it to spare.

The two clocks are asynchronous. Mode ``func`` has ``scan_en = 0`` and
``test_mode = 0``. Mode ``shift`` has ``scan_en = 1`` and ``test_mode = 1``
with both clocks at 20 MHz. Every clock gate is a sky130_fd_sc_hd__sdlclkp_1
behind the clock_gate wrapper with SCE on ``scan_en``, so it is transparent
while shifting. There are 10 scan chains (9 on ``clk_rast``, 1 on ``hclk``),
each of about 600 flops. No chain mixes clocks, and no chain starts or ends
on a synchronizer stage.

Reset scheme
------------

Every flop has a synchronous reset, written as
``always_ff @(posedge clk) if (!rst_n) ... else ...``. No flop in the design
has an asynchronous set or clear pin, for two reasons. The held
words of the crossings are loaded from registers that must never change
between clock edges, and an asynchronous clear could change one at any time
while the other domain captures it. Scan flops also stay plain sdfxtp cells.

Each reset pin reaches its flops through a ``reset_sync`` wrapper, a chain of
flops on the receiving clock without reset whose output is the raw pin when
``test_mode`` is high. Assertion and release are both synchronous to the
receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 16 40

   * - Instance
     - Source
     - Stages
     - Clock
     - Clears
   * - u_rast_reset
     - rst_rast_n
     - 2
     - clk_rast
     - the whole clk_rast domain (``rast_rst_n``)
   * - u_hclk_reset
     - hresetn
     - 1
     - hclk
     - the whole hclk domain (``hclk_rst_n``)
   * - u_rast_clear_h
     - rst_rast_n
     - 2
     - hclk
     - the hclk halves of both crossings
   * - u_hclk_clear_rast
     - hresetn
     - 2
     - clk_rast
     - the clk_rast halves of both crossings

``hresetn`` is released synchronously to ``hclk`` and has an input delay, so
one stage only re-times its asynchronous assertion. With one stage the slave
is out of reset at the edge that samples the first address phase after the
release, and that transfer is served.

Each reset clears its own domain and both halves of both crossings, so after
any reset the loops restart from a known state and carry the current values
without a register write. A reset of ``clk_rast`` alone also clears the map
(512 cycles) and leaves the registers. A reset of ``hclk`` alone returns the
registers and the ``clk_rast`` copy of CTRL to their defaults and leaves the
map and the counters. The interface specification gives each case as seen at
the ports.

Minimum reset length
--------------------

Each reset pin must be held low for at least four cycles of the slower of
``hclk`` and ``clk_rast``, which is 80 ns in ``func`` with ``hclk`` at 50 MHz
and 200 ns in ``shift``. The four cycles are:

* one cycle of phase uncertainty, because the pin may fall just after an edge
  or resolve late at the first stage,
* two cycles for the low level to pass both synchronizer stages while the pin
  is still low, so that the chain holds a clean low rather than a single
  sample,
* one cycle in which the synchronized reset is low at an edge of the flops it
  clears.

The length also makes the clears of the two halves of each crossing overlap.
For ``rst_rast_n`` held for 80 ns, the ``clk_rast`` side enters its clear 24
to 36 ns after the fall and stays in it for at least 72 ns, and the ``hclk``
side enters 40 to 60 ns after the fall and stays for at least 60 ns. Both
are in clear together for at least 36 ns, which holds an edge of each clock.
Both toggles then restart from zero together, and neither side can capture a
held word while the other is loading it. For ``hresetn`` the overlap is at
least 60 ns.

Crossing loops
==============

Values cross between the clocks through two instances of
``word_crossing #(WIDTH, DEFAULT)``, a two-phase toggle handshake that runs
all the time.

* The source side loads ``held`` from its word and flips ``req_toggle``
  whenever ``req_toggle`` equals ``ack_sync`` and its clear is released.
  ``held`` has no reset and changes only between transfers.
* The destination side sees the flip on ``req_sync`` (two flops), copies
  ``held`` into ``dst_word``, sets ``dst_valid`` and flips ``ack_toggle``,
  which returns through ``ack_sync`` (two flops).

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Loop
     - Direction
     - Word
     - Clears (source, destination)
   * - control
     - hclk to clk_rast
     - dep_en, slice[2:0], decay[3:0] (8 bits)
     - ``hclk_rst_n & rast_clear_h_n``, ``rast_rst_n & hclk_clear_rast_n``
   * - counter
     - clk_rast to hclk
     - drop_count[31:0], sat_count[31:0], frame_count[15:0], ready, frame_active (82 bits)
     - ``rast_rst_n & hclk_clear_rast_n``, ``hclk_rst_n & rast_clear_h_n``

Round length
------------

A round runs from one load of ``held`` to the next. The request flip reaches
the destination capture after two synchronizer stages and one capture edge,
with up to one more cycle of phase uncertainty, so within four destination
cycles. The acknowledge returns in four source cycles by the same count. A
round is therefore at most ``4 x 12.0 + 4 x 20.0 = 128`` ns in ``func`` and
about 96 ns on average (three cycles of each clock). A CTRL value written
just after a load waits for the next one, so the ``clk_rast`` side sees it
within two rounds, 256 ns.

Crossing constraints
--------------------

The held-word paths into ``dst_word`` and the paths into the first stage of
every ``sync_2ff`` and ``reset_sync`` are bounded by ``set_max_delay`` of 12.0
ns instead of being timed as synchronous paths. The reason is that ``held``
is stable from the source edge that flips the toggle until the acknowledge
returns, and the destination cannot capture it sooner than two of its own
cycles after that edge (24 ns for ``clk_rast``, 40 ns for ``hclk``). A 12.0 ns
bound keeps the captured word settled with at least one ``clk_rast`` cycle of
margin, and bounds the skew between toggle and data on every crossing.


Spare cells
-----------

The base carries a pool of spare cells, so that a change approved after its
masks are made goes in on metal and via layers only. Release 1.1 made the
ECO on every layer, adding 83 cells and removing 39 (run S23e). From release
1.2 the ECO revision connects spares and cuts the gates that its patch
sweeps, and every cell of the base, fill included, stays where it is.

We sized the mix from the ECO itself. The patch of ``eco/rtl.patch`` is 72
gates of the synthesis library and one flop (``sharing``). Mapped by
synthesis onto the pool's gate types alone, the same cone takes 93 gates,
shown below. The routed patch of release 1.1 also needed ten slew and hold
buffers. The pool therefore holds these types:

* inverters (``inv_2``), two- and three-input NAND and NOR (``nand2_1``,
  ``nor2_1``, ``nand3_1``, ``nor3_1``),
* AOI and OAI gates (``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``o22ai_1``),
* XOR and XNOR (``xor2_1``, ``xnor2_1``) and a mux (``mux2i_1``),
* buffers of two drives (``buf_2``, ``buf_4``) and two delay cells
  (``dlygate4sd1_1``, ``dlygate4sd3_1``) for slew and hold repair,
* the scan flop ``sdfxtp_1``, the type of every register of the base.

.. list-table:: Pool of base 1.2 against the ECO's needs (run K07)
   :header-rows: 1
   :widths: 20 12 14 12 12 12

   * - Type
     - ECO cone
     - Front cluster
     - Tile group
     - Total
     - Area (um2)
   * - inv_2
     - 13
     - 7
     - 2
     - 84
     - 315.3
   * - nand2_1
     - 23
     - 12
     - 2
     - 104
     - 390.4
   * - nor2_1
     - 21
     - 11
     - 2
     - 100
     - 375.4
   * - nand3_1
     - 10
     - 5
     - 1
     - 48
     - 240.2
   * - nor3_1
     - 7
     - 4
     -
     - 16
     - 80.1
   * - a21oi_1
     - 5
     - 3
     - 1
     - 40
     - 200.2
   * - o21ai_1
     - 11
     - 6
     - 1
     - 52
     - 260.2
   * - o22ai_1
     - 3
     - 2
     -
     - 8
     - 50.0
   * - a22oi_1
     -
     - 1
     -
     - 4
     - 30.0
   * - xor2_1
     -
     - 1
     - 2
     - 60
     - 525.5
   * - xnor2_1
     -
     - 1
     -
     - 4
     - 35.0
   * - mux2i_1
     -
     - 1
     - 1
     - 32
     - 320.3
   * - buf_2
     - slew
     - 3
     -
     - 12
     - 60.1
   * - buf_4
     - slew
     - 4
     - 1
     - 44
     - 330.3
   * - dlygate4sd1_1
     - hold
     - 1
     -
     - 4
     - 35.0
   * - dlygate4sd3_1
     - hold
     - 1
     - 1
     - 32
     - 320.3
   * - sdfxtp_1
     - 1
     - 2
     - 1
     - 36
     - 945.9
   * - conb_1 (tie)
     -
     - 5
     - 1
     - 48
     - 180.2

A front cluster holds 65 spares. Four of them stand around the arbiter's
hand-over registers (``phase``, ``drain``, ``owner_q``, ``dep_grant`` and
``sweep_grant``), 20 um from their centre in x and y, so the front end holds
at least twice the ECO cone of every type, 8 flops, 28 buffers and 8 delay
cells. Each cluster is split into five groups of at most 16 spares, and the
front spares lie within 142 um of that centre (73 um for half of them). The
rest of the core gets one tile group of 15 spares at the logic cell nearest
the centre of the logic of each 230 um tile that holds 60 cells or more.
That puts 28 groups in the lane strips of channels 1-2 and 2-3 (ten each),
the sweep and output FIFO, the register port, the run FIFO and decoder and
the reciprocal unit. A tile group can take a 4-bit compare (two XORs, an
XNOR built from a NAND and an OAI, a second XNOR from the mux and an
inverter, and a NOR, the NAND3 and an inverter to join them) and one state
bit. Half the logic cells lie within 85 um of a group (Manhattan distance,
run K07), 95% within 152 um and 99% within 203 um. The 338 cells beyond lie
along the die's edges in the north channel and the south band, 649 um at
most from a group. In all there are 680 spares in 48 groups, 2.0% of the
33,817 cells of the base, plus 48 tie cells.

Every spare of a group has its inputs on the group's own ``conb_1`` LO
net, its outputs left open and no scan or clock connection. The flop's
``CLK``, ``D``, ``SCD`` and ``SCE`` go to the tie net too, so an unused
spare flop is no clock sink and stands in no scan chain, and the timer
sees its clock pin at a constant. Neither the Liberty nor our constraints
set a fanout limit, and a tie net of a front group loads at most 40 pins.
Gates, tie cells and tie nets are marked dont_touch against repair. The
groups go in at the final stage (``flow/spares.tcl`` from
``flow/finish.tcl``), after the routed repair and before fill. Each spare
takes the free site nearest its group while every other cell is locked and
the gcells of every clock route are blocked, ``conb_1`` keeps one free site
on each side as everywhere else (npc.2), and only the tie nets are routed.
The logic, the trees and the repair are then those of release 1.1. Added
after global placement instead, the spares moved the tree and the hold
repair enough for the strips of row 2 to overflow (runs K01 to K03, run
record *K00 to K08: the spare pool and the metal-only ECO*). The router
still moves the wires of some data nets and clock leaves to reach the
spares' pins, which changes the slacks by fractions of a picosecond.

The ECO stage maps its cone onto the pool's gate types by synthesis and
gives each gate the nearest free spare of its type, first the gates whose
nets already reach placed cells. Three refinement passes then move each
gate to the spare nearest the centre of all its neighbours, and a spare
more than 200 um from that centre fails the stage. A spare flop that takes
a new register moves its ``CLK`` onto the leaf net of the nearest register
on the same clock source, which is a port or a clock gate, so a register
behind a gate joins a leaf of that gate. It enters that register's scan
chain just ahead of it, with the neighbour's enable net, so the chain ends
and the scan ports stay as they are. A base gate whose output net loses its
last load is cut. The net goes, and every input of the gate moves to the
nearest tie net, so no input floats and the nets that stay alive keep only
their own loads. The stage then extracts its routes, and each net of the
change over 0.70 ns of slew gets the nearest free spare buffer within 80 um
of its driver, for up to three rounds, since a spare of the smallest drive
into loads some 60 um apart passes the 0.75 ns limit. Timing and antenna
misses would be fixed in the same way, with routes, layers and spare buffers
and delay cells only.

The pool costs 728 cells and 4,695 um2, 1.3% of the base's cell area.
Utilization counts the standard-cell area over the core less the macros
(1.328 mm2), so it rises by 0.35 points to 20.78%. The free sites that the
spares take in the strips of row 2 were left to fill before, and their tie
nets stay inside a few gcells, so the channels' track demand (see
`Track demand`_) gains no wire across a cut.


Floorplan
=========

Outline and utilization
-----------------------

Utilization is the placed standard-cell area after scan replacement, with
taps and fill excluded, over the core area less the macro area. The
requirements ask for 44% at an outline of about 1.5 to 1 (Araguaia-RAST block
implementation specification, Targets).

The plan started from 35,000 cells of about 14 um2, 0.49 mm2 of logic, which
at 44% needs 1.11 mm2 of core outside the eight macros (2.276 mm2). The
synthesis of run P03's RTL gives 24,274 cells and 270,149 um2 after scan
replacement (run record *P03: global-route congestion and the outline*), 55%
of that estimate, with ROW_LANES at 16, the largest accepted value. The
planned size is therefore corrected to about 24,300 cells. At 44% this logic
would need a core of 2.89 mm2, about 2,085 x 1,390 um, which leaves about 35
um between the three macro columns and about 140 um for all the channels
between macro rows. The channels need far more than that for their routes
(see `Track demand`_), so the outline is set by the macro grid and its
routes, not by the cell area.

Two outlines are kept, and ``make OUTLINE=r11`` or ``OUTLINE=r10`` picks
one. They differ only in the sizes that flow/outline_r11.tcl sets. r11 is
the default and the outline of releases 1.1 and 1.2, whose base and ECO
revisions share its macros, pins and clock tree, and the ECO runs on r11's
routed base. r10 is the outline of release 1.0, which is rebuilt from its tag. The
utilization below is that of the frozen RTL's synthesis, 271,220 um2 after
scan replacement.

=======================  ==================================  ==================================
Figure                   r10 (release 1.0, runs R13 to S22)  r11 (release 1.1, N14 to S23)
=======================  ==================================  ==================================
Die                      2,364.86 x 1,629.28 um              2,307.36 x 1,580.32 um
Die area                 3.853 mm2                           3.646 mm2
Aspect                   1.451                               1.460
Core                     2,353.82 x 1,618.40 um              2,296.32 x 1,569.44 um
Macros                   59% of the die                      62% of the die
Utilization              17.69% after scan replacement       20.43% after scan replacement
Lane strips              54.40 um deep, 50% full             40.80 um deep, 65% full
=======================  ==================================  ==================================

The outline of run R02 (2,357.96 x 1,607.52 um) grew by one gcell on gap
B-C and by a 17 um ring at each read edge, which global routing needed to run
without overflow (run record *R07 to R13: closure of the routed slice*). A
third attempt at a smaller outline (run O3) cut the north channel and the
south band to what their density allows and overflowed in lane B2's strip,
so r10 kept the larger outline. The fourth attempt, r11, starts from the
measured track demand below. The miss against 44%, and against the
specification's die-area goal of 2,930,000 um2, are listed in
signoff/pending.

Track demand
------------

We measured the routed demand of every channel on run S21's layout with
``scripts/channel_demand.py``. It cuts each horizontal channel across at
every gcell line along it and counts the met1 and met3 wires that cross the
cut, and it cuts each gap and side channel at every gcell line beside rows 2
and 3 and counts the met2 and met4 wires. The global router offers 2.94
horizontal tracks per micron (met1 at a 0.34 um pitch with 45% held back,
met3 at 0.68 um with 10%) and 2.39 vertical tracks per micron (met2 at 0.46
um with 35%, met4 at 0.92 um with 10%). The table gives each channel's worst
cut and the size at which that cut would fill 80% of the tracks, for run
S21 (r10) and run N14 (r11). Gap B-C routes at 83%, so 80% is about as full
as a channel can be taken.

=============  =========  =====  ====  ========  =========  =====  ====  ========
Channel        S21 (um)   Worst  Fill  80% (um)  N14 (um)   Worst  Fill  80% (um)
=============  =========  =====  ====  ========  =========  =====  ====  ========
South band     39.7       51     44%   21.7      32.8       38     39%   16.1
Channel 1-2    183.8      349    65%   148.3     163.1      334    70%   141.9
Channel 2-3    121.7      254    71%   108.0     107.9      189    60%   80.3
North channel  34.6       41     40%   17.4      27.0       35     44%   14.9
West side      62.1       68     46%   35.5      41.4       65     66%   34.0
Gap A-B        117.3      183    65%   95.7      96.6       175    76%   91.5
Gap B-C        75.9       150    83%   78.4      75.9       154    85%   80.5
East side      60.3       64     44%   33.5      44.2       62     59%   32.4
=============  =========  =====  ====  ========  =========  =====  ====  ========

Sizes here include the 5.4 um margin between core and die where a channel
meets the die edge, so they are 5.4 um above the core sizes of the channel
table below for the south band, the north channel and the side channels.
The script sorts each wire by its net: the write bus is a net on an SRAM's
port 0 pins, a lane's own net stays in its lane, the gather leaves a lane
and the broadcast enters one. A net between two repeaters outside the lanes
counts as other, and so does the front end's own logic. The write bus of a
macro has 47 pins (32 data, 9 address, 4 mask bits, select and write
enable), and where a repeater drives it, the wire from the lane's port 0
register to that repeater counts as gather. S21's worst cuts were made up
as follows.

=============  ==============================================================================
Channel        Wires at S21's worst cut, by kind
=============  ==============================================================================
South band     other 49, clock 1, scan 1
Channel 1-2    other 159, broadcast 78, lane 76, gather 22, clock 12, write bus 1, read port 1
Channel 2-3    lane 82, broadcast 74, other 40, gather 34, write bus 16, clock 7, scan 1
North channel  write bus 26, other 10, broadcast 2, gather 2, read port 1
West side      other 25, broadcast 18, gather 12, write bus 12, clock 1
Gap A-B        other 91, broadcast 47, gather 32, write bus 10, clock 2, read port 1
Gap B-C        other 64, broadcast 52, gather 27, read port 6, clock 1
East side      other 19, gather 17, broadcast 15, write bus 12, clock 1
=============  ==============================================================================

Adding S21's 80% sizes to the macros gives a die of about 2,292 x 1,545 um,
3.54 mm2. This is the bound that r10's demand gives for the grid. Denser
lane strips lower the demand, and N14's 80% sizes add up to about 2,288 x
1,503 um, 3.44 mm2.

The lane strips decide how far that bound can be used. A lane measured
17,210 to 17,708 um2 (lanes 2 and 3). At 65% a strip is 40.8 um deep (15 rows)
instead of 54.4 um at 50%, and the read-to-sum and sum-to-port-0 wires get
shorter, so the placed slack at ideal clocks went from -0.455 ns (r10) to
about 0 ns. At 70% (run N3) global route overflowed by 18 tracks in the
strips of rows 1 and 2. The binding place is channel 1-2 at the strips of
row 2, at the east end of A2's and B2's port 0 register bands and at B2's
write corner. There the sum bits of the far half of a lane run along the
strip to its band, in the same gcells as the broadcast and gather between
the front end and the gaps. Run O3 overflowed in B2's strip. Of the 21 r11
trials (run record *N1 to N34: the r11 outline*), 20 went on to global
route and 18 of those overflowed, either at the first global route or at the
one after the timing repair, which adds about 650 hold buffers, most of them
in the strips. In 16 of the 18 the overflow included the strips of row 2,
B2's in 10 of them.
Channel 1-2 is 163.1 um high, with 47.5 um between the 17 um rings of its
two rows of strips, above the 141.9 um that N14's worst cut needs, and even
at that height three trials that cut other channels (N17, N19 and N21) overflowed
in these strips. r11 routes with little to spare there. The side channels
are bound by the write buses of A2 and C2, which climb them from channel
1-2. At 29 um the west side overflowed by four and five tracks beside the
foot of row 2 (runs N19 and N20), and 35.9 um routes. Gap B-C keeps its 75.9
um, as its 83% fill allows no cut, while gap A-B gives up the 20.7 um that
its fill allowed.

Pins at the narrowed edges stay reachable. The port 0 control pins of
columns A and C (met3, on the outer edges) face side channels of 35.9 and
38.6 um, whose met3 tracks the vertical buses leave free. The write pins of
row 1 (met4, south edges) face a south band of 27.3 um, and those of row 3
face a north channel of 21.6 um. N14's worst cuts there were 38 and 35
wires, 47% and 55% of the tracks of the channel itself and 39% and 44% with
the margin to the die edge.

The rest of the layout follows the outline by query, so r11 changes no
script. The clock trunk's nodes are placed from the macros' edges and the
channel middles (flow/cts.tcl), the scan chains are stitched by location,
the met4 straps start from the core edge at their 110.4 um pitch, and the
423 pins keep their order at a 1.38 um pitch under the open slot, which is
683.1 um wide in both outlines and needs 584 um. The met5 straps run the
width of the slice, one VDD and one VSS in every 25 um of height, so a net's
strap resistance scales with width over height, 1.451 in r10 and 1.460 in
r11. With 10 um straps of met5 at 0.0285 ohm per square (see `Power grid`_),
that raises ``R_s`` by 0.6% to about 0.104 ohm, and the drop along a
row of four by about 0.1 mV at the same power (see `IR drop in a row of
slices`_).

The outline that the trials reached is therefore above the 3.50 mm2 that
was aimed at. The smallest outline that routed with no overflow at every
global route is r11 at 3.646 mm2. The ones from 3.547 to 3.615 mm2 (runs N16
to N21) overflowed in the strips of B2 and B3 or in the west side channel.

A first sign-off trial of r11 (run N22) passed timing (setup +0.283 ns, an
estimate on the typical-only SRAM, and hold +0.050 ns), DRC, LVS, antenna
and the simulations, but bank 3's ``clk0`` read 0.151 ns at tt against the
150 ps limit. Its link ends in one net that climbs 455 um up gap A-B to the
top of B2's port 0 edge, the slowest kind of clock net in both outlines
(0.146 ns at bank 5 in r10). Changes to the trees before routing moved the
placement enough for the strips of row 2 to overflow again or for the
``clk1`` rule to fail by up to 0.011 ns (runs N23 to N34, L01 to L04). The
fix that closed r11 changes the link's last buffer into an inverter pair on
the routed database (`SRAM clock links`_, run L05), and r11 was released as
1.1 (runs S23 and S23e).

Macro grid
----------

Each macro has its port 0 control pins (``clk0``, ``csb0``, ``web0``,
``addr0[8:2]``, met3) on its west edge, the write data (``din0``, ``wmask0``,
``addr0[1:0]``, met4) on its south edge, the read data (``dout1``, ``clk1``,
met4) on its north edge and port 1 control (``csb1``, ``addr1``, met3) on its
east edge, with two ``addr1`` pins on each of the north and south edges. The
macro blocks met1 to met4 over 97% or more of its area and signals stop at
met4, so every signal runs in the channels, and every macro needs a channel
on all four sides.

The macros sit in a three by three grid of slots (columns A to C west to
east, rows 1 to 3 south to north). The south centre slot B1 is left for the
front end (FIFO, decoder, reciprocal, arbiter, sweep control, output FIFO,
register port and crossings), right above all the pins. With the open slot
at A1, every bus to the banks left it through one corner and global routing
overflowed twice as much. Banks 0 to 7 take the slots A1, C1, A2, B2, C2, A3,
B3 and C3 in that order.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 25 25

   * - Row
     - Slots
     - Orientation
     - South edge faces
     - North edge faces
   * - 3 (north)
     - A3, B3, C3
     - MX (C3: R180)
     - read port, into channel 2-3
     - write port, into the north channel
   * - 2
     - A2, B2, C2
     - MX (C2: R180)
     - read port, into channel 1-2
     - write port, into channel 2-3
   * - 1 (south)
     - A1, front end, C1
     - R0 (C1: MY)
     - write port, into the south band
     - read port, into channel 1-2

Column C is mirrored about its vertical axis, so its port 0 control pins
face the east side channel, and its write bus climbs that channel, as
column A's do on the west.
The gap between columns B and C then carries only port 1 addresses, and gap
A-B carries column B's write bus. Macro edges sit on the router's 6.9 um
gcell lines, with the top edges 0.8 um above a multiple of 6.9 um, at which
columns of these macros have routed. The macro is exactly 99 gcells wide, and
a half-covered gcell at the foot of a gap had two thirds of its capacity.

Channels
--------

Each bank lane with its two row lanes is fenced in a strip along its macro's
read edge, so the read-to-sum path stays short and the sum travels to the
write port as registered data with a full cycle. A lane measured about
17,300 um2 at placement (the plan estimated 27,000 um2), so at the placer's
density of 50% a strip is 54.4 um deep in r10, and at 65% it is 40.8 um in
r11. The 42 flops of the port 0 register
keep to a band of four rows on the write-pin half of the strip, which shortens
the write bus. The vertical gaps and the side channels hold routes only, with
a soft blockage and no rows. With rows there, the rail vias under the met4
straps took a third of met2 in those gcells, and the placer drifted lanes into
the gaps.

=============  =============================================  ==========  ==========
Channel        Holds                                          r10 (um)    r11 (um)
=============  =============================================  ==========  ==========
South band     gather to the output FIFO, row 1 write pins    34.2        27.3
Channel 1-2    five lane strips (rows 1 and 2), routes        183.8       163.1
Channel 2-3    three lane strips (row 3), row 2 write pins    121.7       107.9
North channel  row 3 write pins                               29.1        21.6
Side channels  write buses of columns A and C, port 0 pins    56.6, 54.7  35.9, 38.6
Gap A-B        column B's write bus, broadcast, gather        117.3       96.6
Gap B-C        port 1 addresses, broadcast, gather            75.9        75.9
=============  =============================================  ==========  ==========

Heights and widths are those of the core, without the 5.4 um margin to the
die edge. The r10 sizes came from the global-route congestion of sixteen
placement runs (run record *P03: global-route congestion and the outline*), which settles
review finding R7 from measured areas. The first floorplan, at the plan's
heights with the outer macros flush with the core, overflowed by 10,585
tracks; this one overflows by 7 at placement. Two more gcells on gap A-B and
14 um more of route space in channel 1-2 came from the clock-tree runs (run
record *R01 and R02: clock tree and global route*), where the gap beside row
2 was full along its whole height.

Routing demand
--------------

Row 2's write bus (47 wires a macro) and row 3's climb from their lanes
through the gaps and side channels to their write edges. The broadcast from
the reciprocal (about 68 wires) reaches every lane, and the 256-bit gather
returns from all lanes to the output FIFO in the open slot. The scan chains
run through the lane strips. Signals use met1 to met4 and met5 carries power
only.

Pins
----

Every signal pin is on the south edge. The other edges abut sibling slices.
From west to east the pins are in the order below, with every vector from its
highest bit to its lowest. Bit ``p`` of cell ``i`` is ``map_data[16 p + i]``,
so the map pins give bit 15 of all 16 cells first, which is the compositor's
bit-plane order. The pins are on met2. All 423 pins sit under the
front-end slot.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Order
     - Pins
     - Count
   * - 1
     - run_valid, run_ready, run_data[47:0]
     - 50
   * - 2
     - clk_rast, rst_rast_n
     - 2
   * - 3
     - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready, hreadyout, hresp, hrdata[31:0]
     - 88
   * - 4
     - map_valid, map_last, map_ready, map_data[255:0]
     - 259
   * - 5
     - frame_req, irq
     - 2
   * - 6
     - scan_en, test_mode, then scan_in[n], scan_out[n] for chains 0 to 9
     - 22
   * -
     - Total
     - 423

Signals use met1 to met4, and met5 carries power only.


Power grid
==========

The grid has met1 rails along the standard-cell rows, met4 straps of 1.6 um
every 110.4 um over the cell areas, and met5
straps running east to west over the whole slice, macros included. The met5
straps connect to the met4 supply bars on the east and west sides of each
macro (``vccd1`` and ``vssd1``) and to the met4 straps. No supply wire
reaches the north or south edge, so the slice is fed only at the east and
west ends of its met5 straps.

The eight slices stand in two rows of four whose north edges abut, with the
northern row mirrored (Araguaia-RAST slice interface specification, Placement
and power). The straps of a row join from slice to slice, and the chip grid
meets them at the two ends of the row.

IR drop in a row of slices
--------------------------

Because the slices abut, the two inner slices of a row are fed through their
neighbours, and each slice's straps carry its neighbours' current as well as
its own. Both rows draw the same current and no supply crosses their common
edge, so each row is judged on its own as a row of four fed at its ends.

The model treats each slice as the resistance ``R_s`` of its met5 straps of one net
in parallel, from its west ends to its east ends, and lets it draw its
current ``I_s`` at those two ends. However a slice splits its current between
its ends, every inner boundary of the row then carries exactly one ``I_s``,
because it takes the east share of the slice to its west and the west share
of the slice to its east. The row ends are held by the chip grid. In a row of
``n`` slices, slice ``k`` (counting from 1 at the west end) carries
``((n + 1) / 2 - k) I_s`` along its straps, and boundary ``j`` sits at

``V_j = j (n - j) I_s R_s / 2``

below the row ends. In a row of four the three inner boundaries are at 1.5,
2 and 1.5 times ``I_s R_s``, so the two middle slices, with one edge at
``2 I_s R_s``, are the worst. Inside a slice, its own load with ideal supplies
at its edges adds at most the drop that sign-off's ir check finds with the
feed at the strap ends, since without load the grid only spreads the levels
of its two edges. The worst slice therefore stays within
``2 I_s R_s + V_edge``, where ``V_edge`` is that edge-fed drop.

Numbers
  The limit is 3% of 1.8 V, 54 mV per rail, on the sum of the two parts. At
  planning 45 mV went to the met5 straps along the row and 9 mV to the
  slice's own drop, whose paths down to the cells (via4, met4, the via stacks
  and the met1 rails) are short. The slice's own drop has since grown to
  19.1 mV (see the row check below), and the straps along the row keep the
  sum within the limit. At planning each slice drew 8 mW for each of its eight SRAMs (the
  specification's figure, 64 mW) plus an estimated 30 mW of logic, 94 mW or
  ``I_s = 52`` mA at 1.8 V. The logic figure was an estimate. A clock network
  of about 5,000 flops at about 8 fF each switching every cycle gives 11 mW,
  30,000 other cells at about 5 fF and 15% activity give 6 mW, and the estimate
  allows about as much again for internal power, glitches and leakage. The
  workload run's activity has since replaced it.

Strap resistance
  ``2 I_s R_s <= 45`` mV requires ``R_s <= 0.43`` ohm. The met5 sheet
  resistance is 0.0285 ohm per square (RESISTANCE RPERSQ of met5 in the
  sky130_fd_sc_hd nominal technology LEF, which the sky130hd platform uses).
  Across the slice width of the frozen outline, 2,358 um, this needs at least
  155 um of met5 width per net, 10% of its 1,608 um height (the outline of
  runs S08 to S22, 2,365 x 1,629 um, needs the same 155 um, 10% of its
  height). The grid has 10 um straps, one VDD and
  one VSS in every 25 um, about 64 per net and 640 um, so met5 covers 80% of
  the slice. These straps were sized for a single row of eight and are kept,
  because they cost no routing (signals stay below met5) and leave the chip
  grid most of the budget. Then ``R_s = 0.105`` ohm, and the middle of a row
  of four drops 10.9 mV on met5 at 52 mA. The technology LEF sets no maximum
  density on met5. The end slices carry the most current along their straps,
  ``1.5 I_s``, which is 0.18 mA/um at the routed slice's power, far below the
  met5 limit of 10.17 mA/um.

The routed slice draws 137.37 mW (run S13), more than planned, mostly because
sign-off's power check counts each SRAM at its Liberty power plus the 8 mW
of ``power.macro_mw``, about 12.7 mW each. That is stricter than the
specification's 8 mW per SRAM, and the row check keeps it. Even at the kit's
maximum sheet resistance (0.0358 ohm per square) the met5 share would then
be 20.2 mV, within its 45 mV. The met4 straps were
spread from pairs every 27.6 um to one every 110.4 um because their via stacks
cut the horizontal routing tracks of the channels (run record *R01 and R02:
clock tree and global route*).

Row check
  Sign-off's ir check feeds a net over its block pins, and the grid generator
  makes each met5 strap a pin over its whole length, so on its own the check
  sees a slice fed all along its straps. ``make power-sources`` reads the
  placed DEF, whose grid is the routed one's, and writes a feed point at each
  met5 strap end on the east and west die edges into
  ``signoff/rast_slice_power_OUTLINE.toml``, a generated file for each
  outline that the sign-off configurations include. ``make
  power-sources-check`` compares the file with the layout of the outline
  built, in CI for both outlines and before each sign-off run. The ir check then gives ``V_edge``.
  After the sign-off run, ``make ir-row`` takes ``R_s`` of each net from the
  DEF's met5 straps and the met5 sheet resistance of the technology LEF, and
  ``I_s`` from the run's ``power_mw`` at 1.8 V. It works out the boundary
  levels of the row of four as above, adds the higher edge of the worst slice
  to ``V_edge``, and holds the sum to 54 mV on each rail. The check fails when
  the sign-off run is missing, was made on another DEF or fed the nets from
  their pins. ``make ir-row-selftest`` cuts the met5 straps of a DEF copy to a
  quarter of their width and requires the check to fail on both rails, with
  four times the resistance and the row drop of the real straps, and to fail
  without a sign-off run.

  ======  ===================  =================  ========  ======
  Rail    Along the row (mV)   Inside the slice   Sum (mV)  Limit
  ======  ===================  =================  ========  ======
  VDD     15.84                20.79              36.63     54
  VSS     15.84                20.47              36.30     54
  ======  ===================  =================  ========  ======

  These are the figures of run S23 (outline r11, release 1.1) at 136.55 mW
  a slice, which run S26 of release 1.2 repeats. The chip grid's own drop up to the row ends is not in the sum
  and has the remaining 17.4 mV. On r10 (release 1.0, run S13, 137.37 mW)
  the sums were 30.24 and 34.92 mV, with 16.07 and 15.83 mV along the row.
  Inside the slice the drop rose from 9.3 mV (run S05) to 19.0 mV (run S08)
  when the lane strips' rail stacks were staggered toward the ends of their
  rows (run record *S04 to S08: whole sign-off runs of the closure and of
  both revisions*), above the 9 mV share planned for it.

What the row check leaves out
  The sum adds the two worst drops wherever they lie, and ``R_s`` counts met5
  alone, although met4 and below also carry some current along the row. Both
  err on the safe side. Each edge of a slice is taken as one node, while in
  the chip each strap meets its neighbour's on its own, and all four slices
  are taken to draw the same current. The chip grid beyond the row ends and
  the kit's maximum sheet resistance are not included.

Rows of eight
  A single row of eight fed only at its ends would drop ``8 I_s R_s``, 64.3 mV
  on met5 alone, and 78.5 mV (VDD) and 82.4 mV (VSS) in all at the power of
  run S13, over the 54 mV limit. This is a note for chip integration, not a
  target of the slice. A chip that wants longer rows must feed them between
  the slices. ``scripts/ir_row.py --slices 8`` gives the figure.


Clock tree
==========

The ``clk_rast`` tree is rooted at its pin and balanced over about 5,000
flops and the sixteen SRAM clock pins. Clock gates (one per input FIFO entry,
one per output FIFO entry and one per held word) sit at the leaves of the
trees.
The ``hclk`` tree stays in the front-end slot.

The SRAM clocks follow two rules.

* ``clk1`` of every macro must be clocked no earlier than the registers that
  capture ``dout1`` (the lane's A-stage sum register W and RAW). The macro's
  model drives ``dout1`` to X one time unit after the rising edge, while its
  Liberty only times ``dout1`` from the falling edge, so static timing sees
  no hold problem if ``clk1`` is early. An early ``clk1`` would lose the read
  data before it is captured.
* ``clk0`` may be up to 0.5 ns early. The port 0 inputs come from registers
  one full cycle away, so an early ``clk0`` costs only setup margin that
  these paths have.

The clock-tree stage must meet the ``clk1`` rule, and a script run after it
and after routing checks it at every corner as a hold check from the
``clk1`` rising edge to each capturing register. It takes the macro's minimum
``dout1`` hold time as 0 ns, an assumption since the kit gives no figure.
``clk1`` should also not be late by more than 0.2 ns, because that time comes
out of the read-data window below.

SRAM clock links
----------------

Each of the sixteen SRAM clock pins has a link of its own, built by hand at
the tree stage. It starts at the tap of the lane quarter nearest the pin,
runs along the channel's free rows to the pin's column with a repeater at
least every 300 um, and ends in one net from the last repeater to the pin.
``clk1`` sits on the read edge, next to the lane strip, so its last net is
80 to 95 um. ``clk0`` sits at the far end of the port 0 edge, and its last
net climbs a gap or side channel, which have no rows, for the macro's whole
height: 460 to 515 um. In both outlines the run from the tap to the pin's
column is 40 to 160 um, so every link has two cells, one at the tap and one
at the pin's column. Delay cells in front of the first bring ``clk0`` to
0.05 ns ahead of its lane's mean and ``clk1`` to its rule at ff.

Sign-off's clocks check limits the slew at clock pins to 150 ps at the
typical corner. The constraints set no clock-path slew limit of their own,
so our clock report holds every tree pin to those 150 ps at tt, and the tree
stage builds to 0.19 ns at ss, where tt reads about 0.6 of ss. We aim at
140 ps for the SRAM pins. Outline r11 (run N14, its trial N22) missed the
limit at one pin. The table gives each ``clk0`` link's last net, with the
``clk1`` rule at ff beside it (margin after the 50 ps hold uncertainty).
Every driver is a ``clkbuf_16``, and every ``clk1`` pin reads 0.055 to
0.058 ns at tt. ``make clock-links`` writes such a table for any routed
layout (scripts/clock_links.tcl).

======  =========  ======  ==========================  =======  =======  ==========
Bank    Wire (um)  C (pF)  Layers (um)                 tt (ns)  ss (ns)  clk1 at ff
======  =========  ======  ==========================  =======  =======  ==========
0       477        0.063   met2 252, met4 207          0.127    0.205    +0.116
1       484        0.080   met4 418, met3 61           0.141    0.234    +0.046
2       513        0.072   met2 326, met3 95, met4 92  0.141    0.226    +0.154
3       501        0.084   met4 443, met3 41           0.151    0.250    +0.132
4       482        0.076   met4 425, met2 34           0.138    0.227    +0.040
5       471        0.064   met2 254, met4 195          0.129    0.208    +0.116
6       460        0.075   met4 420, met3 30           0.135    0.226    +0.170
7       463        0.049   met2 452                    0.109    0.172    +0.030
======  =========  ======  ==========================  =======  =======  ==========

The driver and the wire share the slew about equally. The drivers put out
0.075 to 0.113 ns at tt (the ``clkbuf_16`` rise transition is 0.095 ns at
0.075 pF), and the pins read 0.03 to 0.04 ns more. The four climbs that run
on met4 for most of their height read 0.135 to 0.151 ns, and the others,
mostly on met2, read 0.109 to 0.141 ns. Bank 7's climb, all on met2, has
the least capacitance and the lowest slew despite 580 ohm of wire. The
ideas weighed against this table:

* A layer range on met3 and met4 for the link nets would put every climb
  where banks 1, 3, 4 and 6 are now, 0.135 to 0.151 ns. A wider wire lowers
  the resistance but adds area capacitance on the same nets. Neither has
  support in the table, so neither is used.
* A repeater at the macro end leaves the climb as it is. Its input (7.4 fF)
  loads the climb as the pin does (6.9 fF), so the repeater's input would
  read what the pin reads now, 0.151 ns at bank 3, and it is a tree pin
  with the same limit. It would also need a row pocket, with rails and a
  tap, in gaps that have none.
* The climb's only other loads are the antenna load gates that the routed
  stage adds, under 1 fF each. Taking them off (runs N23 and N34) changed
  the routes and gave 0.156 to 0.160 ns.

The fix is a stronger edge at the driver. ``clkinv_16`` rises in 0.063 ns
into 0.075 pF with a 0.08 ns input, against 0.095 ns for ``clkbuf_16``, so
the last buffer of every ``clk0`` link becomes an inverter pair: a
``clkinv_8`` and a ``clkinv_16`` side by side at the pin's column, in the
channel's free rows. The pair keeps the pin on the rising edge, and the
link's first buffer stays, so the delay cells in front of it keep their
load. Scaling each driver's output by the Liberty tables and keeping the
wire's share as it is, the pins come to about 0.096 to 0.130 ns at tt, but
that split of the slew is only a rough model of the delay calculator.

The pair goes in on the routed database, at the start of the routed stage,
and only the three nets of each link end are routed again. Made at the tree
stage, it moved the placement, and the repair on global routes then
overflowed the strip of lane 3 by one to fifteen tracks (runs L01 to L04).
The routed stage's trim then fits every link to its arrival as before, so
``clk0`` keeps its place against its lane. The ``clk1`` links do not
change.

After the fix we aim at 140 ps or less at every SRAM clock pin at tt, the
``clk1`` rule met at ff at every bank, and register skew at ss no worse than
release 1.0's 0.353 ns. The next slowest tree pins (the leaf buffers of one
gated group) read 0.130 ns in N14, and the fix leaves them alone. Run L05
gives the result:

==========================  ============  ============  =============
Figure                      N14           L05           Release 1.0
==========================  ============  ============  =============
Worst SRAM clock pin, tt    0.151 ns      0.096 ns      0.146 ns
Worst tree pin, tt          0.151 ns      0.130 ns      0.146 ns
Worst SRAM clock pin, ss    0.250 ns      0.166 ns      0.249 ns
clk1 rule at ff, worst      +0.030 ns     +0.030 ns     +0.043 ns
Register skew at ss         0.356 ns      0.356 ns      0.353 ns
==========================  ============  ============  =============

The skew misses its aim by 3 ps. All of it lies in the raw_word groups,
which are clocked 0.25 ns ahead of their lanes on purpose, while the other
groups span 0.149 ns.

Budgets
=======

Figures that depend on the SRAM's typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Budget
   * - clk_rast setup
     - 12.0 ns less 0.36 ns uncertainty, 5% OCV, and 10% on the SRAM arcs because only a typical view exists
   * - Read data to W (estimate)
     - 5.4 ns low phase after the latest falling edge, less 0.5 ns read (0.45 ns typical plus 10%), 0.36 ns uncertainty and up to 0.2 ns of late ``clk1``, about 4.3 ns for the forward mux, 16-bit add and saturation, which need about 4.6 ns at ss. The estimate no longer closes, so the routed slack of ``func`` at the 6.6 ns fall decides.
   * - Sweep decay
     - a full cycle from RAW to the port 0 register
   * - Output FIFO write
     - a full cycle from RAW to the south band
   * - Run stream
     - 4.8 ns input delay, 4.8 ns output delay on run_ready
   * - Map stream and frame_req
     - 6.0 ns input and output delay, 20 fF load on map pins
   * - AHB and irq
     - 9.0 ns input and output delay of 20.0 ns
   * - Crossings
     - ``set_max_delay`` 12.0 ns, reason above
   * - Scan shift
     - 40% of 50 ns at every port
   * - Hold
     - 50 ps uncertainty, checked at ff
   * - IR drop
     - 54 mV per rail in a row of four, planned as 45 mV on met5 along the row and 9 mV inside the slice; run S23 (r11) measured 15.8 mV along the row on each rail and 20.8 and 20.5 mV inside the worst slice (36.6 mV on VDD, 36.3 mV on VSS)
   * - Deposit throughput
     - one run of up to 16 aligned rows per cycle, FIGURE deposit_rate_pct exactly 100
   * - Frame
     - 512 cycles from first to last beat, FIGURE frame_cycles 512


Verification and sign-off
=========================

The Python reference model comes before the RTL and is bit-exact with it. It
keeps accepted groups pending until a frame takes a prefix of them, the rule
of the interface specification, and it
writes golden cases into ``tests/cases/``, and ``model/check_model.py``
checks the reciprocal bound and the deposit-sum tolerance for every height
from 1 to 4096. Murphi models, run by ``make model``, cover the bank pipeline
with its forwarding and the hand-over between deposits and the sweep in both
revisions, and each counterexample they find becomes a bench case.

The self-checking testbench is written from the interface specification,
independently of the RTL. It works out from the ports alone which groups a
frame holds, because it also runs on netlists. It predicts the map with its own
SystemVerilog reference, replays the golden cases so that the two references
check each other, and keeps a scoreboard of checked, matched, mismatched and
dropped beats. Its workload run streams runs with no frame requests for the
measured window, then mixes frames in, and gives the activity for power. It
prints FIGURE deposit_rate_pct, 100 times allowed over taken decoder cycles in
the steady state with the input FIFO full, where a run's allowed cycles are
``gl - gf + 1``, so a correct design prints exactly 100. It also prints
FIGURE frame_cycles, the cycles from the first to the last beat of a frame
requested with the input idle and ``map_ready`` high, 512 in both revisions.
Reset runs cover each reset alone and both together at the minimum length,
in mid-traffic, from a random start state and in each cycle of a crossing
transfer, with an access in the first cycle after each reset.

Sign-off is the ``signoff`` command, configured by ``signoff/rast_slice.toml``
(which includes the locked limits) and ``signoff/rast_slice_eco.toml`` (the
same limits with a ``[frozen]`` table and the ECO's own goals). The project's own
scripts cover what the command does not measure: a scan shift simulation of
every chain, a four-state simulation in which no control output is unknown
after reset, the ``clk1`` hold check of every macro, and the IR drop of the
row with the edge resistance and through-current above. CI runs lint, the
reference model and golden-case checks, the Murphi models with the
hand-over model's self-test, the lock, design, bench, coverage and mutant
checks of both revisions, the flow through detailed placement with
equivalence on its netlist, the early checks, the scan and four-state
simulations, the ECO's assertions and the hand-off view check, each own
check with its self-test (*Araguaia-RAST persistence rasterizer slice*, section Testing, lists them). In a
clean checkout such as CI's, the lock check runs but finds no locked copy
outside the repository to compare, and it passes as not applicable, so the
copies of the locked limits in ``signoff/`` are then held only by the commit
history. ``make signoff`` rebuilds both revisions to
GDS and runs everything, and each miss stays in ``signoff/pending`` with its
figure until it passes.

The slice is one flat level, so its own timing is its flat timing, and no
separate flat-timing run is needed.

RTL freeze
==========

The RTL is frozen at commit ``1f1e601``, the last RTL change, after the first
whole sign-off run (run record *S01: first routed layout and whole sign-off
run*) called for no further RTL change: timing closed on the routed layout
in both modes and at every corner, and the bench, coverage (100% of lines,
99.76% of branches), mutants, equivalence, gate-level simulation, DRC and
LVS passed. Later RTL changes need a reason from a report, a review or a
failing test.

=============================  ========================================
Frozen figure                  Value
=============================  ========================================
Die outline                    2,357.96 x 1,607.52 um, 3.790 mm2
Core                           2,346.92 x 1,596.64 um
Starting utilization           18.37% after scan replacement (R02: 18.36%)
Cells after synthesis          24,274 (5,502 flops)
=============================  ========================================

The RTL has not changed since. Two figures moved at closure without an RTL
change. The outline became 2,364.86 x 1,629.28 um (3.853 mm2, 17.69%) so that
global routing has no overflow (see `Outline and utilization`_), and
synthesis gives 24,571 cells since the func constraints time the read path
at the latest falling edge of ``clk_rast`` (Araguaia-RAST slice interface specification, Clocks).
