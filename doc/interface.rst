===========================================
Araguaia-RAST slice interface specification
===========================================

The slice takes column runs from the acquisition block on the run stream,
adds each run's energy into a 32-column by 256-row map of 16-bit cells, and
on request streams the map to the compositor 16 cells a beat while writing
every cell back with some decay. Software sets the slice index, enables
deposits and chooses the decay through an AHB-Lite register port, and reads
counters of dropped runs, saturations and frames.

The run stream, the map stream and ``frame_req`` are synchronous to
``clk_rast`` (12.0 ns). The register port and ``irq`` are synchronous to
``hclk`` (20.0 ns). The two clocks are asynchronous. A transfer on a
valid/ready pair happens at each rising edge at which both are high.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_rast
     - in
     - 1
     -
     - map clock, 83.3 MHz
   * - rst_rast_n
     - in
     - 1
     - async
     - clk_rast domain reset, active low, synchronized inside
   * - run_valid
     - in
     - 1
     - clk_rast
     - a run is offered
   * - run_ready
     - out
     - 1
     - clk_rast
     - the slice can take a run
   * - run_data
     - in
     - 48
     - clk_rast
     - [47:40] column, [39:28] start, [27:16] end, [15:0] energy
   * - hclk
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to hclk
   * - hsel, hready
     - in
     - 1 each
     - hclk
     - AHB-Lite slave select and bus ready
   * - haddr
     - in
     - 12
     - hclk
     - byte address, [11:2] selects the word
   * - htrans, hwrite, hsize
     - in
     - 2, 1, 3
     - hclk
     - AHB-Lite transfer type, direction and size
   * - hwdata
     - in
     - 32
     - hclk
     - write data
   * - hreadyout, hresp
     - out
     - 1 each
     - hclk
     - always 1 (zero wait states) and 0 (OKAY)
   * - hrdata
     - out
     - 32
     - hclk
     - read data
   * - map_valid, map_last
     - out
     - 1 each
     - clk_rast
     - a beat is offered, the beat is number 511
   * - map_ready
     - in
     - 1
     - clk_rast
     - the compositor takes the beat
   * - map_data
     - out
     - 256
     - clk_rast
     - 16 cells in bit-plane order
   * - frame_req
     - in
     - 1
     - clk_rast
     - frame request, a level held until beat 0 is taken
   * - irq
     - out
     - 1
     - hclk
     - level interrupt, active high
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - scan shift enable, reset synchronizer and clock gate bypass
   * - scan_in, scan_out
     - in, out
     - 10 each
     -
     - one scan chain per bit (SCAN_CHAINS)

In functional use ``scan_en`` and ``test_mode`` must be 0. ``scan_out`` is
0 in the RTL and ``scan_in`` is unused until scan is inserted.


Run stream
==========

Run format
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - column ``c8``
     - [47:40]
     - [47:45] slice index, [44:40] column ``c`` within the slice
   * - start ``s``
     - [39:28]
     - first position covered, in sixteenths of a row (8.4 fixed point)
   * - end ``e``
     - [27:16]
     - last position covered, inclusive
   * - energy ``E``
     - [15:0]
     - unsigned

Position ``q`` lies in row ``q >> 4``, so a run covers positions ``s`` to
``e`` and has height ``h = e - s + 1`` (1 to 4096 sixteenths). For example
``s = 0x105`` and ``e = 0x12A`` cover 11/16 of row 16, all of row 17 and
11/16 of row 18.

Drops
-----

A run is accepted and dropped, and the dropped-run counter counts it, when
any of these holds at the cycle the decoder takes it from the input FIFO:

* ``e < s``,
* ``c8[7:5]`` differs from CTRL.SLICE,
* CTRL.DEP_EN is 0.

The CTRL values used are those of the ``clk_rast`` copy at that cycle (see
`Control word`_). A dropped run changes no cell.

Flow control
------------

``run_ready`` is high when the input FIFO (16 runs) is not full and the
slice is ready, which means the clear after ``rst_rast_n`` is done and a
control word has landed since the last reset of either domain. The slice
places no other rule on ``run_valid`` and ``run_data``. The decoder takes a
run that touches groups ``gf = s >> 8`` to ``gl = e >> 8`` in
``gl - gf + 1`` cycles and a dropped run in one, so with the FIFO never empty
the slice sustains one group a cycle.

Deposit arithmetic
------------------

Every accepted run that is not dropped adds a deposit to each row it
touches, computed exactly as below. All values are unsigned, and ``>>`` is a
logical shift.

.. code-block:: text

   h   = e - s + 1                                 13 bits, 1..4096
   k   = index of the leading one of h             0..12
   m   = h << (12 - k)                             13 bits, 4096..8191
   i   = m[11:4]
   S   = (2^24 + (4104 + 16 i)) / (2 (4104 + 16 i))   integer division, 11 bits
   p   = m * S                                     24 bits
   t   = 2^24 - p                                  24 bits
   t16 = t >> 8                                    16 bits
   x   = S * t16                                   27 bits
   r   = x >> 9                                    18 bits
   w   = (E * r) >> k                              34 bits

   for each row = 16 g + lane, g in gf..gl, lane in 0..15:
     lo  = max(s, 16 row)
     hi  = min(e, 16 row + 15)
     cov = hi >= lo ? hi - lo + 1 : 0              0..16
     d   = (w * cov + 2^16) >> 17              16 bits, never above E

   cell update at (row, c):
     sum = cell + d
     new = sum > 65535 ? 65535 : sum               saturated when sum > 65535

``S`` is ``2^23 / (4096 + 16 i + 8)`` rounded half up. For the example run
above with ``E = 1000`` (``h = 38``, ``k = 5``, ``m = 4864``, ``S = 1722``,
``r = 110376``, ``w = 3449250``), rows 16, 17 and 18 of column ``c`` receive
289, 421 and 289.

Deposits are applied in the order the runs were accepted and, within a run,
in group order. Because every deposit is non-negative, each cell ends at
``min(65535, cell + sum of its deposits)`` whatever the order. The
saturation count does depend on the order (see `Counters`_).


Map stream
==========

Frames
------

The compositor asks for a frame by raising ``frame_req`` and holding it high
until it has taken beat 0 (``map_valid`` and ``map_ready`` both high). The
frame starts at the first rising edge of ``clk_rast`` at which ``frame_req``
is high, the clear after reset is done and no frame is active. A frame is
active from its start until beat 511 has been taken and the last decayed
word has been written back. A new frame needs ``frame_req`` high again after
that. The first beat comes about 20 cycles after the frame starts with the
input idle, but this delay depends on the deposits in flight and is not part
of the interface.

The frame shows every cell as it was before the frame's decay. After the
frame every cell is written back decayed by the shift ``sd`` that the slice
latched at the frame's start:

.. code-block:: text

   sd == 0            new = cell
   sd != 0, cell == 0 new = 0
   otherwise          new = cell - max(1, cell >> sd)

For example at ``sd = 4`` a cell of 1000 becomes 938, and a cell of 15
becomes 14.

Which deposits a frame holds
----------------------------

The decoder takes runs from the input FIFO in acceptance order and issues one
16-row group a cycle, and a dropped run takes one cycle and issues none. A
group is never issued before the cycle that begins at the edge which accepted
its run, nor in the same cycle as the group before it. Every cell receives its
deposits in this order, in both revisions, and a frame shows each cell with a
prefix of its own deposits.

In the base revision the deposit grant is withdrawn at the decoder when a
frame starts, and the decoder takes no run, dropped or not, until the sweep's
last write-back has landed. The last group that the frame holds is the one
issued in the cycle that begins at its start edge. The groups after it are
issued from then on, at the latest from the cycle that begins at the edge
after beat 511 is taken (earlier while beat 511 waits on ``map_ready``), and
show in the next frame. The cut can fall between
two groups of one run, since a 256-row run is 16 groups and takes 16 cycles.
With the input FIFO empty and the decoder idle, a 256-row run accepted at edge
``a`` issues group ``k`` in the cycle that begins at edge ``a + k``, which gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 256-row run accepted
     - This frame holds
     - The next frame holds
   * - after the start edge
     - no group
     - groups 0 to 15
   * - at the start edge
     - group 0
     - groups 1 to 15
   * - 7 cycles before the start edge
     - groups 0 to 7
     - groups 8 to 15
   * - 14 cycles before the start edge
     - groups 0 to 14
     - group 15
   * - 15 or more cycles before the start edge
     - groups 0 to 15
     - no group

Runs waiting in the input FIFO end the prefix earlier, at the group that the
decoder has reached. When no run has been accepted and no frame has been
active in the 300 cycles before the frame starts, the prefix is every run
accepted.

Everything these rules need is seen at the ports: a run is accepted at its
handshake, and the start edge is the first edge that samples ``frame_req``
high after beat 511 of the previous frame has been taken, once the clear is
done. A checker can therefore bound the prefix without looking inside the
slice, and the same check holds for a netlist.

Beats
-----

A frame has 512 beats. Beat ``n`` carries rows ``16 g`` to ``16 g + 15`` of
column ``c``, with ``g = n >> 5`` and ``c = n & 31``, so the beats run through
all 32 columns of rows 0 to 15 first. Cell ``i`` of a beat (0 to 15) is row
``16 g + i``. ``map_last`` is high on beat 511 only.

The 256 data bits are in bit-plane order, with bit ``p`` of cell ``i`` at
``map_data[16 p + i]``. ``map_data[15:0]`` thus holds bit 0 of cells 0 to 15
and ``map_data[255:240]`` holds bit 15 of cells 0 to 15. For example, if cell
3 of a beat is 0x8001, then ``map_data[3]`` and ``map_data[243]`` are 1.

Handshake
---------

Once ``map_valid`` is high it stays high, with ``map_data`` and ``map_last``
unchanged, until the beat is taken. ``map_ready`` may be low at any beat for
any number of cycles without loss. With ``map_ready`` held high,
``map_valid`` stays high from beat 0 to beat 511, and the frame takes exactly
512 cycles from the first beat to the last. In the ECO revision this holds
while fewer than 12 runs wait in the input FIFO (see `ECO revision`_).


Register port
=============

The slave is AHB-Lite with zero wait states. ``hreadyout`` is always 1 and
``hresp`` always OKAY. An address phase is taken at a rising edge of ``hclk``
with ``hsel``, ``hready`` and ``htrans[1]`` high, and the write data or read
data follows in the next cycle. ``haddr[11:2]`` selects the word and
``haddr[1:0]`` are ignored. A write with ``hsize`` other than 3'b010 is
ignored, and a read of any size returns the whole word. Addresses not in the
map read 0 and ignore writes, and so do the unused bits of every register. A
read in the transfer right after a write to the same register returns the
register as that write left it.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0001
     - [0] DEP_EN, [6:4] SLICE, [11:8] DECAY
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] READY, [1] FRAME_ACTIVE, [2] MIRROR_VALID
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] FRAME_DONE, [1] DROP, [2] SAT
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [0] FRAME_DONE, [1] DROP, [2] SAT
   * - 0x010
     - DROP_COUNT
     - RO
     - 0x0000_0000
     - [31:0] runs dropped
   * - 0x014
     - SAT_COUNT
     - RO
     - 0x0000_0000
     - [31:0] deposit groups that saturated a cell
   * - 0x018
     - FRAME
     - RO
     - 0x0000_0000
     - [15:0] frames completed since ``rst_rast_n``

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - CTRL.DEP_EN
     - 1 lets runs deposit, 0 drops every run
   * - CTRL.SLICE
     - runs whose ``c8[7:5]`` differs are dropped
   * - CTRL.DECAY
     - decay shift, latched at the start of each frame
   * - STATUS.READY
     - the clear is done and a control word has landed (``run_ready`` less the FIFO full term)
   * - STATUS.FRAME_ACTIVE
     - a frame is active
   * - STATUS.MIRROR_VALID
     - the mirrors hold a value sent since the last reset of either domain
   * - IRQ_STATUS bits
     - set when the counter mirror brings a changed FRAME, DROP_COUNT or SAT_COUNT, cleared by writing 1
   * - IRQ_ENABLE bits
     - enable the matching IRQ_STATUS bit onto ``irq``

Control word
------------

CTRL is held in the ``hclk`` domain and copied to the ``clk_rast`` side by a
loop that sends the whole word again after every acknowledge. A round of the
loop takes at most 128 ns (four cycles of each clock) and about 96 ns on
average. A value written to CTRL reaches the ``clk_rast`` side within two
rounds, 256 ns after the write's data phase.

Counters
--------

The counters live in the ``clk_rast`` domain. STATUS bits 0 and 1,
DROP_COUNT, SAT_COUNT and FRAME read mirrors of them that a second loop
refreshes, so a read never waits on ``clk_rast``, and a mirror lags its
counter by at most two rounds (256 ns). All 82 mirrored bits are updated at
the same ``hclk`` edge, so one read returns one round's value, while two
reads may see two rounds.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Counter
     - Bits
     - Counts
   * - drop_count
     - 32
     - every run accepted and dropped
   * - sat_count
     - 32
     - every deposit group in which at least one of its 16 cells saturated (``sum > 65535``)
   * - frame_count
     - 16
     - every ``map_last`` handshake

All three wrap. A cell at 65535 saturates again with every nonzero deposit,
and a zero deposit never saturates. For example a cell at 65530 that receives
10, then 0, then 3 saturates in the first and third of those groups, which
adds two to the count, while the order 0, 3, 10 adds one.

Interrupt
---------

An IRQ_STATUS bit is set one ``hclk`` cycle after a round of the counter
loop brings a value of its counter that differs from the mirror, except in
the first round after a clear of the ``hclk`` half of that loop (after either
reset). Several changes within one round set the bit once. A write of 1
clears a bit, but a set in the same cycle wins. ``irq`` is the registered OR
of IRQ_STATUS AND IRQ_ENABLE, so it follows a change of either by one
``hclk`` cycle.


Clocks
======

The high phase of ``clk_rast`` at the pin must be 45% to 55% of its period,
5.4 to 6.6 ns at 12.0 ns. Port 1 of each SRAM launches its read data
(``dout1``) at the falling edge of ``clk_rast``, and the bank lane adds it
into its W register at the next rising edge, so that path has the low phase
only. No other path of the slice starts or ends at a falling edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - High phase
     - Falling edge
     - What binds
   * - 55%
     - 6.6 ns
     - setup of the read data from ``dout1`` through the forward mux and the adds to the W register, in the 5.4 ns low phase. Mode ``func`` is signed off at this edge.
   * - 45%
     - 5.4 ns
     - only the minimum pulse widths of the clock pins (below), against a 5.4 ns high phase

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - Clock pin
     - Minimum high
     - Minimum low
     - Liberty
   * - SRAM ``clk0``, ``clk1``
     - 0.978 ns
     - 0.978 ns
     - typical (TT 1.8 V 25C), the only view in the PDK
   * - sdfxtp_1, _2, _4 ``CLK``
     - 0.37 to 0.42 ns
     - 0.51 ns
     - ss_100C_1v60, at 10 ps clock slew
   * - sdlclkp_1, _2 ``CLK``
     -
     - 0.26 ns
     - ss_100C_1v60, at 10 ps clock slew

The cells' minimums grow with the slew at the pin, and static timing checks
them at the slew it finds. The ``func`` run at the 6.6 ns falling edge sees
a 5.4 ns low phase, and sign-off finds 4.40 ns of pulse-width slack there at
ss, worst at ``clk1`` of bank 0, an estimate because the SRAM has typical
timing only (release 1.1, run S23, run record *S23 and S23e: release 1.1 on
outline r11*; 4.35 ns in release 1.0). No high-phase minimum exceeds the
low-phase one of the same pin, so that run also covers the 45% end.


Resets
======

Both resets are active low and must be held low for at least four cycles of
the slower of the two clocks, 80 ns with ``hclk`` at 50 MHz (200 ns in scan
shift). Each is synchronized inside the slice into both clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - Clears
     - Survives
     - First access after it
   * - ``rst_rast_n`` alone
     - input FIFO, decoder, pipelines, counters, frame state, the ``clk_rast`` copy of CTRL, both loops, then the map (512 cycles writing zero), mirrors to 0
     - CTRL, IRQ_STATUS, IRQ_ENABLE, ``irq``
     - ``run_ready`` rises when the clear is done and a control word has landed, 520 ``clk_rast`` cycles after the first rising edge after the release (521 when the release is close to that edge), and a run offered then is taken. A frame request is served once the clear is done.
   * - ``hresetn`` alone
     - CTRL, IRQ_STATUS, IRQ_ENABLE, ``irq``, mirrors to 0, the ``clk_rast`` copy of CTRL back to its default, both loops
     - the map, the counters, runs in the input FIFO, a frame in progress
     - an AHB transfer whose address phase is in the first ``hclk`` cycle after ``hresetn`` rises is served
   * - both
     - everything above, and the registers and map start from their defaults
     - nothing
     - both of the above, in either order of release

What happens around a reset:

* During the synchronizer delay after ``rst_rast_n`` falls (two
  ``clk_rast`` cycles, three when the fall is close to an edge),
  ``run_ready`` may still be high. A run accepted then is discarded by the
  reset, and so is every other run not yet deposited.
* In mid-frame, ``rst_rast_n`` ends the frame without ``map_last``.
  ``map_valid`` falls within the same synchronizer delay, and beats taken
  before then belong to the aborted frame. The compositor must discard the
  partial frame and raise ``frame_req`` again. The request is served once the
  clear is done, and that frame shows the cleared map plus what has been
  deposited since.
* While the ``clk_rast`` copy of CTRL is back at its default and no control
  word has landed, ``run_ready`` is low, and the decoder takes no run and
  issues no group, not even of a run that it is splitting, which continues
  without being judged again once a control word lands. After ``hresetn``
  alone this lasts until the first round after the release lands, at most
  128 ns (one round) after ``hresetn`` rises, and the runs in the FIFO are then decoded with the default CTRL
  (DEP_EN 1, SLICE 0, DECAY 0), so a slice other than slice 0 drops them
  until CTRL is written again.
* A frame in progress at ``hresetn`` completes with the decay shift it
  latched. A frame that starts later uses DECAY 0 until a new value lands.
* The mirrors read 0 and STATUS.MIRROR_VALID is 0 from four ``hclk`` cycles
  after either reset falls until the first round of the counter loop after
  the release lands, and that round sets no IRQ_STATUS bit. A read before
  then may return the old values. After ``rst_rast_n`` the counters restart
  from 0.
* ``frame_req`` held through a reset is served once the clear is done.

The first access after ``hresetn`` is served because ``hresetn`` is released
synchronously and re-timed by one ``hclk`` flop, so the slave is out of
reset at the edge that samples that address phase.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Deposits to the same word, back to back or close together
     - Each adds, in acceptance order. The second of two deposits one or two cycles apart uses the first one's sum, so the result is exact at any spacing.
   * - Deposits against the sweep
     - The sweep owns the banks once a frame starts. The frame holds a prefix, in acceptance and group order, of the accepted groups, ending with the group that the decoder issued in the cycle that begins at the start edge. It can cut a run between two of its groups, and the groups after the prefix appear in the next frame (see `Which deposits a frame holds`_).
   * - CTRL write against a control transfer in flight
     - The transfer in flight carries the old word unchanged, never a mix. The next round carries the new value, so it reaches the ``clk_rast`` side within two rounds (256 ns). A value overwritten within one round may never reach it.
   * - CTRL change against runs in flight
     - The decoder applies DEP_EN and SLICE as it takes each run, so runs taken after the new value lands see it and earlier runs keep the old one. A checker must allow either for runs taken within 256 ns of the write.
   * - DECAY against a frame
     - The decay shift is sampled at frame start. A change during a frame applies from the next frame, and a value that has landed before a frame starts is used by it.
   * - ``frame_req`` during the clear or a reset
     - Served once the clear is done, as one frame.
   * - ``frame_req`` during a frame
     - Requests the next frame, which starts after beat 511 has been taken and the write-back has landed. Held high throughout, it gives back-to-back frames, and in the base revision, with ``map_ready`` high, deposits then get one group a frame, the one issued in the cycle that begins at each start edge.
   * - IRQ_STATUS write of 1 against a set of the same bit
     - The set wins and the bit stays 1.
   * - AHB read against a mirror update
     - The read returns the value of one round. DROP_COUNT, SAT_COUNT and FRAME read in separate transfers may come from different rounds.
   * - ``rst_rast_n`` and ``hresetn`` overlapping
     - The order of assertion and release is free.

ECO revision
------------

The ECO revision changes the second row only. While a frame still has words
to read and 12 or more runs wait in the input FIFO (the run being split
counts), deposits and the sweep take turns of 13 cycles. A turn grants the
decoder four cycles, so it deposits up to four groups, and the sweep reads
four words. A turn starts only with 12 or more runs waiting, and once started
it always runs its 13 cycles. With 11 or fewer runs waiting the sweep keeps
the banks as in the base revision, so a frame requested with the input idle
still takes 512 cycles.

Each word of the frame then shows its own prefix of the accepted groups.
There are numbers ``p(0) <= p(1) <= ... <= p(511)``, with ``p(0)`` at least the
prefix that the base revision gives, such that beat ``n`` shows its word with
exactly the first ``p(n)`` accepted groups. A later group for that word is
added to its decayed value, shows in the next frame, and counts toward
SAT_COUNT against that value. For example, at a decay shift of 4 a cell at
65530 that receives 10 before its word is read shows 65535 in the frame, adds
one to SAT_COUNT and is written back as 61440. Received after the read, the
10 leaves the beat at 65530 and SAT_COUNT unchanged, and the cell ends at
61445.

With ``map_ready`` held high and the turns running, the beat stream has gaps:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - ECO revision, 12 or more runs waiting
   * - Beats of a turn
     - up to 4 in consecutive cycles, the first turn of a frame up to 7
   * - Gap between beats
     - at most 10 cycles
   * - Frame, first beat to last
     - at most 1,664 cycles (128 turns of 13), 1,655 when the first turn
       starts at the frame's first read
   * - Deposits during a frame
     - four groups a turn, 30.8% of the cycles
   * - Input FIFO
     - takes a run after each pop, so ``run_ready`` rises during a frame

The frame length follows from the four reads a turn. 512 words take 128
turns, and the first beat and the last are at most ``128 x 13 - 1`` cycles
apart, when the frame's first read is the last of its turn. A turn of
dropped runs (DEP_EN low, or runs of another slice) costs the sweep the same
time as one that deposits.


Placement and power
===================

Every signal pin is on the south edge, and the other three edges abut
sibling slices. The chip holds the eight slices in two rows of four, with the
north edges of the two rows abutting and the northern row mirrored about the
east-west axis (MX), so that both rows face their pins outward.

.. code-block:: text

   west                                                   east
         pins
   +-------------+-------------+-------------+-------------+
   |  N1 (MX)    |  N2 (MX)    |  N3 (MX)    |  N4 (MX)    |
   +-------------+-------------+-------------+-------------+   north edges abut
   |  S1         |  S2         |  S3         |  S4         |
   +-------------+-------------+-------------+-------------+
         pins

The slice takes VDD and VSS only on met5, on 63 horizontal straps of each
net (10 um wide, one of each net every 25 um) that run from its west edge to
its east edge. No supply wire reaches the north or south edge. Abutted
slices of a row join strap to strap, and the chip grid must connect to every
strap end at the two ends of each row, that is the west edge of S1 and N1 and
the east edge of S4 and N4. The inner slices are fed through their
neighbours.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Static IR drop, worst slice of a row
     - VDD
     - VSS
   * - along the row's met5 straps, row ends held ideal
     - 15.8 mV
     - 15.8 mV
   * - inside the slice, fed at its edges
     - 20.8 mV
     - 20.5 mV
   * - total, against 54 mV (3% of 1.8 V)
     - 36.6 mV
     - 36.3 mV

These figures are at 136.55 mW a slice (release 1.1, run S23), with the two
middle slices the worst. The drop of the chip grid up to the row ends is not
included and must stay within the remaining 17.4 mV, or 17.2 mV with the ECO
revision's slices (36.8 mV on VSS in run S23e).
