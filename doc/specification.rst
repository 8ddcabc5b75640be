Station beam combiner specification
===================================

The station beam combiner sums the channelized dual-polarization streams of
32 tiles of a low-frequency aperture-array station into two station beams.
Eight ingress ports each carry four tiles. Every tile's packets are aligned in
a window inside its port, the samples are rotated by a per-tile phase, the
four tiles of a port are summed, and the eight port sums are added at the
spine. Each sum is rescaled by the number of tiles that contributed, flagged
when a tile was late, corner-turned and sent out on a 128-bit AXI4-Stream
port. Ports, formats and registers are given in the interface description.

The design is hierarchical. The port partition ``sbc_port`` is hardened once
and placed eight times (``u_port0`` to ``u_port7``). The top ``sbc_top`` holds
the partitions, the spine logic, the corner-turn memories and the west-edge
interfaces.

Sample order and rates
----------------------

A tile's stream is numbered by the sample sequence number (SSN), in time-major
order::

    SSN = (time x 2 + beam) x 384 + channel

One time sample of both beams is 768 SSNs. A slot is 64 consecutive SSNs
starting at a multiple of 64, so slot s holds beam (s / 6) mod 2, channel
block s mod 6 and channels 64 x (s mod 6) to 64 x (s mod 6) + 63. A block is 8
time samples, which is 96 slots, and starts at a slot that is a multiple of
96. Slot numbers wrap at 2^32, which is not a multiple of 96, so the block that
starts at slot 2^32 - 64 is left unfinished and discarded.

The release sequencer releases one slot at a time. A release walks its 64 SSNs
at one SSN per ``clk_lnk`` cycle, and each SSN gives an X and a Y station
sample in two consecutive ``clk_dsp`` cycles. The datapath therefore carries
one station sample per ``clk_dsp`` cycle, 1.35 Gsample/s. A link carries 17
words for 64 SSNs of each of its four tiles, so the release period
(``REL_PERIOD``) is at least 68 ``clk_lnk`` cycles, a sustained 1.27
Gsample/s against the 1.2 Gsample/s needed.

Size parameter
--------------

``LANES`` is the number of rotator lanes per port, 4 by default. With 4, lane
n serves tile n. With 2, lane n serves tiles 2n and 2n + 1 in turn, the
sequencer releases one SSN every two ``clk_lnk`` cycles and the shortest
release period is 136. A station of LANES = 2 carries one beam at full band.
The values 3 and 5 are refused at elaboration, because four tiles and two pols
can't be divided evenly among them, so they would add lanes that carry no
more data than 2 or 4.

Ingress and the alignment window
--------------------------------

Receiver
~~~~~~~~

``lnk_rx`` takes words from the link under credit flow control. It accepts a
word in every ``clk_lnk`` cycle and never stalls, so its 8 credits cover the
link's round trip and its input store never holds more than one word. A word
that arrives with no credit for it is the overflow case of the interface
description. Each credit pulse is registered once more at the top's ingress
edge before it leaves the block, so the top has ``clk_lnk`` registers of its
own tree there, from whose mean clock arrival the ingress budgets count. A header word passes the header check when all of these hold:

* ``tile`` / 4 equals ``port_index`` and ``tile`` is below 32,
* ``beam`` is 0 or 1, ``chblk`` is below 6, and ``beam`` x 6 + ``chblk``
  equals ``slot`` mod 12,
* ``slot`` - ``rel_slot`` (modulo 2^32) is below 8, so the slot lies in the
  eight-slot window that starts at the next slot to be released,
* the tile's window position ``slot`` mod 8 is free.

A packet that fails the check is dropped whole and counted in
``DROP_COUNT``. One that passes claims its position and has its 16 payload
words written into the window as they arrive. ``LAST_SLOT`` takes the slot of
every header that passes the first two conditions, whatever its window and
position, so that software can see the slots arriving before it arms the
sequencer. The
CRC-32 is computed over the payload at 256 bits per cycle. When the last word
has been taken, a good CRC commits the slot, tagged with its slot number. A
bad CRC frees the position and counts in ``CRC_COUNT``. A commit of a slot
that has already been released is refused, frees the position and counts in
``LATE_COMMIT_COUNT``. A header that arrives before 16 payload words, or a
payload word with no header before it, sets ``LINK_STATUS.framing``, and the
packet in progress is dropped and its position freed without a count in
``DROP_COUNT``.

Each position remembers one slot. When ``rel_slot`` changes other than by the
step after a release (a new ``REL_FIRST``, or ``rst_dsp_n``), the port clears
every claim and commit, because the positions' slots no longer match the
window. The window is also held clear while ``rst_dsp_n`` lasts. A packet whose claim is cleared this way is dropped without a count.
``rst_dsp_n`` alone withholds credits but keeps the receivers' credit count,
which the senders keep too.

Window layout
~~~~~~~~~~~~~

Each port has eight single-port banks of 256 words of 64 bits
(``sram_256x64``). Sample n of tile t lies in bank n mod 8 at address
``{t[1:0], (n / 8) mod 64}``, so a tile's window holds eight positions of one
slot each. A link word holds four consecutive SSNs and is written into banks 0
to 3 or 4 to 7 with one write each.

A write is launched on ``clk_lnk`` and captured by the bank at the next
``clk_dsp`` edge, the odd edge in the middle of the ``clk_lnk`` cycle. It
passes at most four gates of bank select and is timed as a single-cycle
synchronous path with no exception. Reads use only the even edges, which
coincide with the ``clk_lnk`` edges.

Release reads
~~~~~~~~~~~~~

When release r of slot s reaches the port, tile t reads SSN
64 x s + k + ``OFFSET[t]`` for k = 0 to 63, one per released SSN.
``OFFSET`` realigns stream positions by -63 to 63 SSNs. Because the SSN order
is time-major, an offset that is not a multiple of 768 pairs the samples of
different channels, and a delay of a whole time sample (768 SSNs) would not
fit a 512-sample window. The offset is therefore meant for realigning the
streams of tiles whose packet numbering differs, and the geometric delay of a
station, which is a fraction of a sample, is applied by the phase slope.

A release's reads of one tile touch two slots when the offset is not zero.
The tile's mask bit is sampled once, when the release reaches the port, and is
the AND of the commits of the slots read: s alone for offset 0, s and s + 1
for a positive offset, s - 1 and s for a negative one. A tile that is enabled
and whose mask bit is 0 is late for that release. Its samples are left out of
the sums and it is counted.

Every tile walks the banks in order, so the four reads of one SSN are spread
by a static read lag per tile of 0 to 3 ``clk_lnk`` cycles, chosen when the
offsets are loaded. Tile 0 takes lag 0, and each following tile the smallest
lag that gives ``(OFFSET - lag) mod 8`` unlike those of the tiles before it.
This always succeeds, because each tile has four candidate values and at most
three are taken. With LANES = 2 a tile reads only in every other ``clk_lnk``
cycle, so the key also holds the parity of the tile's read cycle, and two
tiles conflict only when both key values match. No two reads in flight then meet in one bank. Every tile is
re-aligned to the fixed worst lag of 3 ``clk_lnk`` cycles, so all eight ports
have equal latency whatever their offsets.

Freeing positions
~~~~~~~~~~~~~~~~~

A position holds its slot until the last read that can touch it has passed.
For a tile whose active offset is 0 or positive, the position of slot s is
freed when the reads of release s have completed. For a negative offset it is
freed when the reads of release s + 1 have completed, because that release
reads the end of slot s. When an apply makes a tile's offset negative, the
tile may be late for the first release after it, because slot s - 1 may
already be free. A header for slot s + 8 is accepted only once the
position is free, so a packet can never overwrite a row that is still to be
read. This replaces freeing row by row, which let a packet of slot s + 8
overwrite rows of slot s ahead of their reads.

Usable arrival spread
~~~~~~~~~~~~~~~~~~~~~

Take P as the release period in ``clk_lnk`` cycles. A position is free about
70 cycles after its last release begins (64 reads, the lag of 3 and the
pipeline). A packet's last word is due 16 cycles after its header, and its
commit must reach the port's mask about 3 cycles before the release that
samples it. The spread between the first and the last tile's header of one
slot is therefore at most 8P - 89 cycles for offset 0, and 7P - 89 for a
non-zero offset, because one more slot is held.

.. list-table::
   :header-rows: 1

   * - P (``clk_lnk`` cycles)
     - Offset 0
     - Offset not 0
   * - 68
     - 455 cycles, 674 ns
     - 387 cycles, 573 ns
   * - 72 (1.2 Gsample/s)
     - 487 cycles, 721 ns
     - 415 cycles, 615 ns

With LANES = 2 a release takes 128 cycles and a position is free about 134
cycles after its release begins, with P at least 136. The requirements call
for about 850 ns of arrival spread. The 512-sample
window gives about 720 ns at 1.2 Gsample/s once one slot in flight, the
packet's transfer and the read lag are taken out.

Starting the release
~~~~~~~~~~~~~~~~~~~~

After ``rst_dsp_n`` the sequencer is idle and ``rel_slot`` holds
``REL_FIRST``. Writing ``CTRL.run`` = 1 arms it. Software chooses
``REL_FIRST`` from ``LAST_SLOT`` (for example two slots ahead) so that the
release meets the slots now arriving. While the sequencer is idle or armed,
ports accept headers for the eight slots from ``REL_SLOT``, which a write of
``REL_FIRST`` sets.

While the sequencer is armed, a count of ``REL_DELAY`` ``clk_lnk`` cycles
starts once slot ``REL_SLOT`` is committed in some port (``psum_hit``), by a
commit of any tile, enabled or not. When the slot was committed before the
arm (before ``CTRL.run`` was written 1, or before a stop), the count starts
at the arm. The sequencer stays armed (``STATUS`` 1) during the count, and
slot ``REL_SLOT`` is released at its end. Each following slot is released
``REL_PERIOD`` cycles after the one before.

A write of ``REL_FIRST`` while the sequencer is armed ends a count in
progress, and the wait starts again for the new slot. After every write of
``REL_FIRST`` that sets ``REL_SLOT``, commits of the new slot are seen from
12 ``clk_dsp`` cycles after the write, which is the time that the ports need
to load the slot and clear their windows.

Writing ``run`` = 0 returns the sequencer to idle at the end of the current
period, or at once while it is armed. Arming again after a stop resumes at
``REL_SLOT``. When the tiles have streamed on meanwhile, that slot is already
committed, so it is released ``REL_DELAY`` cycles after the arm and the
releases go on one per ``REL_PERIOD``. The same holds when ``run`` is written
0 and then 1 within one slot period, where the sequencer is armed again at
the end of that period. ``REL_FIRST`` and ``REL_DELAY`` must be written again
after every ``rst_dsp_n``.

Coefficients and global apply
-----------------------------

``SLOPE0``, ``PHASE0``, ``SLOPE1``, ``PHASE1``, ``OFFSET``, ``ENABLE`` and
``REL_PERIOD`` are shadow registers. A write of 1 to ``APPLY`` makes every
port and the spine load the active copies from the shadows together with the
release of the next slot that is a multiple of 96, the first slot of a block,
and ``APPLY`` reads 0 from then on. A pointing therefore never changes inside
a block. While the sequencer is idle or armed, an apply loads at once. The
read lags are recomputed from the new offsets in the same load.

Rotation
--------

For a released SSN of beam b and channel c, tile t's phase is::

    phase = (PHASEb[t] + SLOPEb[t] x c) mod 2^16

with the released SSN's own beam and channel, whatever the offset. The phasor
is taken from the upper 10 bits, k = phase[15:6], as::

    C = round(2047 x cos(2 pi k / 1024))
    S = round(2047 x sin(2 pi k / 1024))

with round to the nearest integer. Both are 12-bit two's complement. A tile
sample's pol (I, Q) is rotated as::

    I' = (I x C - Q x S + 1024) >> 11
    Q' = (I x S + Q x C + 1024) >> 11

where >> is an arithmetic shift, so each result is rounded half up and fits
18 bits. The rotated X and Y samples of tile t go out in consecutive
``clk_dsp`` cycles, X first.

Sums and rescale
----------------

``tile_sum`` adds the rotated samples of the port's contributing tiles
(enabled and committed) into 20 bits, exactly. ``xport_acc`` adds the eight
port sums into 23 bits, exactly, and counts the contributing tiles n across
all ports. The station sample is::

    out = 0                                            if n = 0
    out = sat16((sum x R[n] + 2^16) >> 17),  R[n] = round(2^17 / n)   otherwise

for I and Q alike, where sat16 clips to -32768 and 32767 and R[n] rounds half
up. The slot flag of a release is 1 when any enabled tile was late for it.
``late_cnt`` adds 1 to tile t's ``LATE_COUNT`` for each release in which
enabled tile t was late.

Corner-turn
-----------

The corner-turn holds exactly one block: 3,072 words of 128 bits in 12
single-port memories of 256 words (``sram_256x128``), word a in memory a / 256
at row a mod 256. A word holds four consecutive station samples, the X and Y
samples of channels 2m and 2m + 1 at one time and beam, in the order X(2m),
Y(2m), X(2m + 1), Y(2m + 1) from bit 0. The writer packs four samples before
each write, because the memories have no write mask.

Word j of a block in arrival order is (time x 2 + beam) x 192 + m. The egress
order of ``Egress beats`` in the interface description reads the words in the
order i = (beam x 192 + m) x 8 + time, which is word j = (i x 384) mod 3071
for i below 3071, and word 3071 for i = 3071. The corner-turn works in place:
block k is read in egress order, and block k + 1 is written into the addresses
just read. Both walk one address sequence, a running sum modulo 3071 with
stride s, and at the start of each written block the stride becomes
(s x 384) mod 3071. The first block after ``rst_dsp_n`` is written with a
stride of 1, and address 3071 always holds word 3071. Releases before the
first block boundary after a write of ``REL_FIRST`` are summed but not written
to the corner-turn, so the first block sent starts at a slot that is a
multiple of 96. A re-arm after a stop with no write of ``REL_FIRST`` continues
the block being written.

The reader reads word pairs (times 2t and 2t + 1 of one channel pair) and
exchanges their halves, so that each beat holds one channel's two time samples
of both pols. Read data are registered next to the memories and pipelined west
on ``clk_dsp``, and cross into ``clk_egr`` only in ``egr_axis``, through a
16-word FIFO.

Beside the memories, flip-flops hold the 96 slot flags and the timestamp of
the block being written and of the block being read. The timestamp of a block
is the slot number of its first slot.

Overrun
~~~~~~~

The writer never waits. The reader may read a block only once it has been
written whole, and it reads ahead into the egress FIFO. A tready-low run of
up to 12 beats at any point is absorbed, because the reader reads up to three
words in every four ``clk_dsp`` cycles and the writer one. A longer run can
let the writer reach an address that the reader has not yet read. The block
being written is then discarded whole: none of its later words are written,
the reader finishes the block that it is sending, and the next block to arrive
is written from its first word with the stride that the discarded block would
have used. Its first beat carries ``tuser[1]``, and ``OVERRUN_COUNT`` is
incremented once for each discarded block. A block that is left unfinished
for any other reason, such as a write of ``REL_FIRST`` after a stop, or the
slot wrap, is discarded in the same way and sets the gap bit of the next block, but is not counted in
``OVERRUN_COUNT``. The packetizer therefore receives only complete blocks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_dsp``
     - port ``clk_dsp``
     - 740.7 ps
     - window reads, rotation, sums, corner-turn, registers
   * - ``clk_lnk``
     - ``clk_dsp`` gated on every second edge
     - 1481.4 ps
     - ingress, window writes
   * - ``clk_egr``
     - ``clk_dsp`` gated on every fourth edge
     - 2962.8 ps
     - egress
   * - ``clk_cfg``
     - port ``clk_cfg``
     - 10 ns
     - register port, asynchronous
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - shift mode only

The divided clocks are made by integrated clock gates (``clk_gate``) on the
``clk_dsp`` distribution, so that each shares the tree of ``clk_dsp`` up to
its gate and differs from it only by the gate's enable. Each partition has a
``clk_tap`` next to its clock pins, with three gates of the same cell. One
passes every edge and drives the partition's ``clk_dsp`` pin, one drives its
``clk_lnk`` pin, and one clocks the top's credit register of that port. The
egress gate (``u_egr_gate``) in ``clk_ctrl`` makes ``clk_egr``. A gated clock
rises on a ``clk_dsp`` edge when its enable was 1 in the cycle before, and it
is high for the high phase of ``clk_dsp``.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Next state
     - Use
   * - ``sync_q``, ``sync_phase``
     - ``clk_ctrl``
     - ``div_sync``
     - restart of the dividers and of the sequencer's phase
   * - ``lnk_div``
     - ``clk_ctrl``
     - ``sync_q | ~lnk_div``
     - divide by 2, 1 in the cycle that follows a ``clk_lnk`` edge
   * - ``egr_div[1:0]``
     - ``clk_ctrl``
     - ``sync_q ? 11 : {egr_div[0], ~egr_div[1]}``
     - divide by 4, 01 in the cycle before a ``clk_egr`` edge
   * - ``egr_en``
     - ``clk_ctrl``
     - ``~sync_q & (egr_div == 00)``
     - enable of the egress gate
   * - ``lnk_en``
     - ``clk_tap``
     - ``~sync_q & lnk_div``
     - enable of the partition's ``clk_lnk`` gate and of its credit gate
   * - ``dsp_on``
     - ``clk_tap``
     - 1
     - enable of the partition's ``clk_dsp`` gate

These are ordinary ``clk_dsp`` registers, touched by no reset and left out of
the scan chains. ``lnk_en`` is the complement of ``lnk_div``'s next state, and
``egr_en`` is 1 when ``egr_div``'s next state is 01, so ``clk_lnk`` rises on
the edge after each cycle in which ``lnk_div`` is 0, and ``clk_egr`` on the
edge after each cycle in which ``egr_div`` is 01. The rule that ``div_sync``
sets is given in the interface description (Clock dividers). In shift and
capture mode every gate passes ``dsp_clk``, which the root clock mux makes
``scan_clk``, because ``scan_mode`` drives the gates' test enables, and the
dividers and ``egr_en`` hold their state.

The paths lnk to dsp, dsp to lnk, dsp to egr and egr to dsp are synchronous
and single-cycle. ``clk_cfg`` meets ``clk_dsp`` only in ``cfg_port``, through
a request and an acknowledge, each synchronized by two flip-flops
(``sync_2ff``), with the address and data held stable by the handshake.
The asynchronous resets enter each clock domain only through the
synchronizers listed under Resets. Nothing uses a falling edge of a divided
clock.

The insertion delay from the block's clock pin is at most 650 ps for
``clk_dsp`` and 765 ps for the divided clocks, and the skew is at most 120 ps
within each domain and between ``clk_dsp`` and a divided clock at every
crossing register, measured flat across all eight partitions. Because a
hardened partition can't be repaired from the top, these are shared between
the levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Inside the partition
     - Top, to the partition's pins and its own registers
   * - Insertion, ``clk_dsp``
     - 250 ps
     - 400 ps
   * - Insertion, ``clk_lnk``
     - 250 ps
     - 515 ps
   * - Skew within a domain and between ``clk_dsp`` and ``clk_lnk``
     - 60 ps
     - 60 ps

The partition is signed off with its crossing paths between ``clk_dsp`` and
``clk_lnk`` given an extra 60 ps of uncertainty for setup and hold, which
stands for the top's share.

Latency plan
~~~~~~~~~~~~

Every register and memory of ``clk_dsp``, ``clk_lnk`` and ``clk_egr``, the
partitions' included, is planned to see the rising edge of ``clk_dsp`` at one
arrival, the target T = 510 ps at the slow corner, counted from the block's
clock pin and read on the clock-tree stage's placement estimate. T is the
earliest arrival at which the latest branch of the taps' trees needs no
padding. The top reaches it in the stages below.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Distance
   * - Root
     - ``clk_dsp`` pin on the west edge, in the channel
     - the clock mux in ``u_clk_ctrl`` beside the pin, and the first trunk
       buffer there
     - 0
   * - Trunk
     - the first trunk buffer
     - the H-tree's centre in the west logic strip at mid-height, along the
       channel, with one repeater in the channel's piece of rows at its
       middle
     - 127 um
   * - H-tree, first level
     - centre
     - one node in each logic strip at mid-height, across the memories
     - 43 um
   * - H-tree, second level
     - strip node
     - the middle of the two northern and of the two southern rows, with a
       repeater every 70 um
     - 149 um
   * - H-tree, third level
     - row-pair node
     - the taps, one beside each partition's clock pins
     - 72 um
   * - Partition pins
     - tap
     - the ``clk_tap`` gates and the partition's clock pins, planned for T
       less the partition's own mean insertion, 333 ps (``clk_dsp``) and
       345 ps (``clk_lnk``)
     - 4 um
   * - Partition registers
     - clock pin
     - the partition's registers, 177 ps for ``clk_dsp`` and 165 ps for
       ``clk_lnk``
     -
   * - Spine registers
     - tap
     - the tap's tree, grown by the tree builder, then delay buffers
     -
   * - Memories
     - tap
     - a copy of a leaf buffer at the memory's clock pin, fed from the tap,
       or from the highest net above it whose driver is within the clock
       reach
     -
   * - Late branches
     - trunk buffer
     - a branch whose latest sink would come more than half a delay buffer
       after T, from a trunk buffer within the clock reach
     -
   * - Egress and credit gates
     - tap
     - the gate, which stands at the middle of its registers
     -
   * - ``div_sync``'s registers
     - tap
     - part of their tap's tree, planned for T
     -
   * - ``clk_cfg``
     - ``clk_cfg`` pin
     - its own tree from its clock mux, delayed until its registers' mean
       arrival from the mux equals that of ``clk_dsp``'s registers
     -
   * - ``scan_clk``
     - ``scan_clk`` pin
     - the same mux, trunk and trees as ``clk_dsp``
     -

The tree is symmetric from the centre to the eight taps, so the taps differ
only by their loads. Each tree below a tap is padded to T, so the spread at
the clock-tree stage is the tree builder's skew within a branch and the
rounding to whole delay buffers. The partition's insertion figures are read
flat on the routed partition. ``div_sync``'s registers are planned for T like
the others, because the port skew limit holds them within 37.0 ps of the
mean at every corner. The 120 ps of skew are shared out as follows:

.. list-table::
   :header-rows: 1

   * - Source of skew
     - Share
   * - The tree builder's own skew within a branch (its ``-max_skew``)
     - 40 ps
   * - Delay buffers of 32 ps, each branch within half of one from T
     - 16 ps
   * - Spread of the partition's own registers
     - 40 ps
   * - Routed wires against the clock-tree stage's estimate
     - 24 ps

Routing adds to the estimate. The routed insertion is T plus what routing
adds plus half the skew, and it must stay within 650 ps for ``clk_dsp``.
With T = 510 ps that leaves 80 ps for routing, against the 20 to 70 ps that
release 1.1 measured between its clock-tree stage and its routed layout.
The partition's memories are clocked from the level above the leaf buffer of
their nearest register, and come 25 to 76 ps before its registers, which this
table does not cover. The clock-tree check counts them, so the flat skew in
``clk_dsp`` is at least that spread plus the spread of the partitions' clock
pins.

The clock-tree stage walks down from the taps, and gives each node of the
trees as many delay buffers as bring its latest sink nearest to T, so no sink
is padded past T by more than half a buffer. A node whose latest sink would
still come after T takes its clock from a buffer of its own beside the trunk
buffer whose arrival and wire to the node add up least. ``make
check-clock-tree-cts`` times that stage flat, with the routed partition,
before the tree is routed.

Clock-tree slew is limited to 80 ps at every pin of the clock network in
both levels' constraints (``set_max_transition -clock_path``), which the tree
builder aims at and the clock-tree check reads at every corner. The router
takes the top's clock wires round the spine's busy strips in up to twice the
length that the clock-tree stage estimates, so the estimate alone does not
hold the limit. The top's clock nets are therefore held to a clock reach: no
load of a net stands more than 45 um, along x and y, from a buffer of BUFx8
or larger, nor more than 20 um from a clock gate, a mux or a smaller buffer.
Repeaters (BUFx12f) make up the rest, in rows that a wire from their driver
reaches without crossing a partition, before the delay buffers are planned
and again after them. The trunk's own nets keep their repeater every 70 um
and are drawn at three times the layer's width and spacing.

Resets
------

There are four asynchronous resets, one per domain, each asserted low.
Registers that a reset clears take it from a reset synchronizer
(``rst_sync``) on their own clock, which asserts the reset at once and
releases it after two edges. Where a unit keeps registers through a reset
alone, it takes that reset instead from a two-flip-flop synchronizer
(``sync_2ff``), which asserts and releases it on the second edge of the
unit's own clock, so that none of the kept registers samples a reset that
falls inside its setup window.

.. list-table::
   :header-rows: 1

   * - Level
     - Reset
     - Clock
     - Synchronizer
     - Registers
   * - partition
     - ``rst_dsp_n``
     - ``clk_dsp``
     - ``rst_sync`` (``u_rst_dsp``)
     - the port's ``clk_dsp`` logic, including the flush that holds the
       window clear
   * - partition
     - ``rst_lnk_n``
     - ``clk_lnk``
     - ``rst_sync`` (``u_rst_lnk``)
     - the receiver's FIFO, credits, packet in progress, claims and commits
   * - partition
     - ``rst_dsp_n``
     - ``clk_lnk``
     - ``rst_sync`` (``u_rst_dsp_lnk``)
     - the receiver's credit output, which it holds at 0
   * - partition
     - ``rst_dsp_n``, ``rst_lnk_n``
     - ``clk_lnk``
     - ``sync_2ff`` (``u_dsp_hold_lnk``, ``u_lnk_hold``)
     - ``LAST_SLOT``
   * - partition
     - ``rst_dsp_n``, ``rst_lnk_n``
     - ``clk_dsp``
     - ``sync_2ff`` (``u_dsp_hold``, ``u_lnk_hold_dsp``)
     - ``DROP_COUNT``, ``CRC_COUNT``, ``LATE_COMMIT_COUNT`` and
       ``LINK_STATUS``
   * - top
     - ``rst_dsp_n``
     - ``clk_dsp``
     - ``rst_sync`` (``u_dsp_rst``)
     - the spine's logic and the register port's ``clk_dsp`` side
   * - top
     - egress reset (``rst_egr_n`` or ``rst_dsp_n``)
     - ``clk_egr``
     - ``rst_sync`` (``u_egr_rst``)
     - none but ``u_egr_hold``
   * - top
     - egress reset, from ``u_egr_rst``
     - ``clk_egr``
     - ``sync_2ff`` (``u_egr_hold``)
     - the egress FIFO's read side, the beat registers and ``egr_tvalid``
   * - top
     - egress reset, from ``u_egr_hold``
     - ``clk_dsp``
     - ``sync_2ff`` (``u_egress_hold``)
     - the corner-turn's reader, which keeps its position and the pending
       gap bit through the egress reset, and the egress FIFO's write side
   * - top
     - register port reset (``rst_cfg_n`` or ``rst_dsp_n``)
     - ``clk_cfg``
     - ``rst_sync`` (``u_cfg_rst``)
     - the register port's ``clk_cfg`` side

Only the flip-flops of ``rst_sync`` have an asynchronous reset. All other
registers have synchronous resets or none, because no ASAP7 scan flip-flop
has an asynchronous reset.

The egress FIFO's read side stops at the ``clk_egr`` edge that asserts
``u_egr_hold``, the second edge of the reset, and ``egr_tvalid`` falls at that
edge. A beat counts as taken exactly when ``egr_tvalid`` and ``egr_tready``
were both 1 at an edge. The reader's copy (``u_egress_hold``) follows two
``clk_dsp`` edges later, and both sides of the FIFO are cleared only from
then, the read side at the next ``clk_egr`` edge. The reader therefore judges
from counts that have stopped but are not yet cleared whether a block was in
flight.

A port grants no credit while its ``clk_lnk`` or ``clk_dsp`` logic is in
reset. The receiver's credit counts, which ``rst_dsp_n`` keeps, see no reset:
they take each credit from the credit output register a cycle after it is
granted, so every credit that leaves the port is counted exactly once.
``egr_tvalid`` is 0 while ``rst_egr_n`` is in effect, and ``cfg_ack`` is 0
while ``rst_cfg_n`` or ``rst_dsp_n`` is in effect. What each reset does alone
is given in the interface description.

Every reset must be held for at least 40 ns. That covers four ``clk_cfg``
cycles, which the register port's two-flip-flop synchronizers and handshake
need to return to idle, and is far longer than the three edges of any other
clock that a two-flip-flop copy and the register behind it need. The reset
ends on the clock of its own domain after two edges. Registers of a datapath
without a reset are flushed by the valid bits that go with them.

Latency
-------

Release to accumulated sample at the spine is fixed, because the station
timestamp is applied at release. Cycle 0 is the ``clk_dsp`` cycle in which
``rel_seq``'s ``rel_start`` register is 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - release distribution to the port's input register
     - 1
   * - slot mask and read address
     - 1
   * - bank schedule and re-alignment (fixed lag of 3 ``clk_lnk``)
     - 6
   * - bank read and output register
     - 1
   * - crossbar register
     - 1
   * - rotation (phase and phasor computed ahead)
     - 4
   * - tile sum
     - 2
   * - port output to the spine's input register
     - 1
   * - cross-port sum
     - 2
   * - rescale and flag
     - 2
   * - X sample of the first SSN, LANES = 4
     - 21
   * - Y sample of the first SSN, LANES = 4
     - 22

With LANES = 4 the X sample of the release's SSN k leaves the rescale register
in cycle 21 + 2k and its Y sample in cycle 22 + 2k. With LANES = 2 a lane
serves two tiles and the port adds its pairs over two cycles, so the X sample
of SSN k leaves in cycle 23 + 4k and the Y sample in cycle 24 + 4k. Every
port has the same latency, so the eight partial sums meet at the spine in one
cycle.

Scan
----

Chains hold at most 1,000 flip-flops and stay inside one partition or inside
the top, 16 chains in each partition and 16 in the top. A partition's chain
ends are on the die edge beside the partition, and the top's on the south
edge. Clock gates take ``scan_en`` on their test enable, except the
gates of the divided clocks and of the partitions' ``clk_dsp``, which take
``scan_mode`` so that every clock also runs in capture. The reset
synchronizers, the divider registers, the taps' enables and the eight credit
registers are left out of the chains. A credit register's input is a partition
output and its output is a block port, so the tester sees both without it. In
shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every clock is ``scan_clk``
and the dividers hold.

The chains are stitched once the clock tree is built, ahead of the timing
repair that follows it, whose hold repair then pads the shift paths that
remain. A chain never mixes clock domains or edges. Each domain's flip-flops are
taken in the order of a walk down its tree from the domain's first scan
input, which enters the nearest subtree first at every branch and takes the
flip-flops of a leaf nearest first. The walk is cut into the domain's chains,
and a chain whose last flip-flop is a synchronizer's first stage ends on
another flip-flop of the chain instead. The top's ``clk_cfg`` chain always
ends on the register port's request register, which the sign-off
configuration's crossing entry for the scan outputs names. Neighbours on a chain therefore share
a leaf, or else a low branch of the tree, and the stitch report
(``scan_chains.rpt``) gives each chain's number of leaf changes. In scan-leaf-1
the partition's chains changed leaf 247 times for 4,733 flip-flops and the
top's 953 times for 6,059, against 2,221 and 3,671 when the chains were
stitched by location after placement.

Floorplan
---------

The die is 295.92 x 587.52 um. The eight partitions stand in two columns of
four beside a vertical spine, and the spine holds the 12 corner-turn memories
in two back-to-back columns with a logic strip along each. The west column
(``u_port0`` to ``u_port3``, north to south) is placed R0 and the east column
(``u_port4`` to ``u_port7``) MY, so every partition's ingress edge faces the
die edge and its spine-side pins face the spine. A channel crosses both
columns between the second and third rows. The west-edge pins reach the spine
through it, and the clock trunk runs along it.

Die size
~~~~~~~~

The die follows from the partition outline (118.80 x 144.72 um), the spine
width, the channel and the edge strips set in the top's flow settings. The
sums are rounded to the 2.16 um grid of row pairs in y and to the 0.432 um
grid of eight sites and M5 tracks in x.

.. list-table::
   :header-rows: 1

   * - Width
     - um
     - Height
     - um
   * - west edge strip
     - 3.456
     - four partitions
     - 578.88
   * - west partition column
     - 118.80
     - channel
     - 8.64
   * - spine
     - 51.408
     - north and south edge strips
     - 0
   * - east partition column
     - 118.80
     -
     -
   * - east edge strip
     - 3.456
     -
     -
   * - die
     - 295.92
     - die
     - 587.52

The die is 173,859 um2, within the goal of 174,100 um2. The own area, the die
less the eight partition outlines of 17,193 um2, is 36,317 um2. At synthesis
the top's logic took 2,990 um2, which is 4,980 um2 with the scan flip-flops
and a 45% margin for repair buffers, and its memories take 16,854 um2, so the
top's own area is 60.1% used at the 60% target. The spine's width is what
the die's goal leaves once the channel and the edge strips are set. The edge
strips hold the ingress port buffers and each partition's credit register,
which need rows at least one flip-flop long beside the 1 um row halo.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
   * - ``u_port0``, ``u_port1``
     - R0
     - (3.456, 442.80), (3.456, 298.08)
   * - ``u_port2``, ``u_port3``
     - R0
     - (3.456, 144.72), (3.456, 0)
   * - ``u_port4`` to ``u_port7``
     - MY
     - x = 173.664, y as for ``u_port0`` to ``u_port3``

The spine runs from x = 122.256 to 173.664 um. The channel runs from
y = 289.44 to 298.08 um across both columns.

Corner-turn columns
~~~~~~~~~~~~~~~~~~~

A memory (``fakeram_256x128``, 16.72 x 84.00 um) has all 267 signal pins on
M4 along one long edge, the west edge in R0. The memories stand in two
columns of six at the spine's centre, back to back: the west column R0 with
its pins facing the west logic strip, and the east column MY with its pins
facing the east strip. Column c of the corner-turn reads memories c and c + 6
into one register, so the two stand one above the other and share a strip:
columns 0 to 2 in the west column, north to south, and 3 to 5 in the east.
Memories one above the other stand 1.08 um apart, because pins at their
edges shorted across the seam when they abutted, so a column runs from
y = 38.88 to 548.28 um. A column with its middle left open for the
cross-port sum was tried and overflowed global routing where the spine's
vertical wires left that middle (8,038 gcell edges), so the sum is fenced by
row instead. The logic strips are 8.6 um (west) and 9.2 um (east) wide
between the memories and the partitions, less the memories' 1 um halo. The memories are not turned: in R90 and R270 none of
their pins could be reached by global routing, because the M4 obstruction
covers the whole memory and the turned M4 pins lie on no track.

Spine logic
~~~~~~~~~~~

The spine's logic is placed by the placer within these fences:

.. list-table::
   :header-rows: 1

   * - Fence
     - Where
     - Holds
   * - row fences 0 to 3
     - 7.1 um wide and about 20 um tall, rows 0 and 2 in the west strip and
       rows 1 and 3 in the east strip, at the end of row c nearer the die's
       middle
     - the first step of the cross-port sum for ports c and c + 4, which
       face each other across the spine in row c: their input registers,
       the pair adders and the logic between
   * - south end
     - below the memory columns, from y = 4.32 um, across the spine
     - ``u_late_cnt``, whose inputs are registered flags and whose reads are
       slow
   * - edge strips
     - between the partitions' outer edges and the die edges, until the end
       of placement
     - the ingress and scan port buffers and the cells on their nets

.. image:: images/sbc_top_units.png
   :width: 300

The picture is drawn by ``make pictures`` (``flow/scripts/unit_picture.py``)
from the final DEF of release 1.2 (commit 2ab15c3), with one colour for each
unit of the top. ``make pictures`` also counts each unit's cells by band of
the spine, each cell at its centre:

.. list-table::
   :header-rows: 1

   * - Unit
     - South end (y below 41 um)
     - Beside the southern memories
     - Channel band
     - Beside the northern memories
     - North end (y above 545 um)
   * - ``u_xport_acc``
     - 0
     - 3,196
     - 88
     - 678
     - 0
   * - ``u_ctb``
     - 0
     - 919
     - 101
     - 2,783
     - 0
   * - ``u_egr_axis``
     - 0
     - 1
     - 0
     - 2,716
     - 1,116
   * - ``u_late_cnt``
     - 2,287
     - 0
     - 0
     - 0
     - 0
   * - ``u_rel_seq``
     - 0
     - 871
     - 25
     - 144
     - 0

Each partition's partial sum and release pipelines stand at the distance that
the placer gives them between their partition pin and the fences. The
corner-turn's read registers stand in the strip beside their two memories,
and its read data are pipelined north to ``u_egr_axis`` at the spine's north
end. A credit leaves its partition on the inner edge, and its register
stands in the spine on a clock from the partition's tap, because no top wire
can cross a partition below M7 and a register in the edge strip would need
its clock through the channel. The credit's wire then runs through the
channel and along the edge strip to its port. The channel takes no cells
beside the partitions, because spine logic that the placer spread into it
put 457 nets across its mouth, where global routing counts 376 tracks.

Pins
~~~~

Each partition's ingress ports and its 32 scan ports stand on the die edge
beside it, straight beside the partition pins that they feed, on M4, and its
credit port at its end nearer the channel. The egress ports stand on the
north edge across the spine, and the top's own 32 scan ports on the south
edge across it, on M5. All other ports, 93 signal pins (the clocks,
``div_sync``, the register port, the resets, ``scan_en`` and
``scan_mode``), stand on the west edge within the channel, on M4 at one
track apart, where the channel holds 180 tracks.

This places ports differently from the requirements' floorplan (partitions in
two rows of four at about 1.8:1, ingress on the north and south edges, and
the egress, control and scan on the west edge). The outline is a derivative
that meets the die-area goal, which two rows of four did not (release 1.1:
202,023 um2), and is listed among the open items with that reason.

Partition
~~~~~~~~~

The partition outline is set in its flow settings, and the outline script
checks that the synthesized content fits it at the 62% target. For the layout
of port-signoff-2 the content is:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - cells at synthesis (25,458)
     - 3,687
   * - swap of 4,733 flip-flops to scan flip-flops
     - 345
   * - 12% margin for the clock tree and repair buffers
     - 484
   * - eight banks (``fakeram_256x64``, 16.72 x 42.00 um)
     - 5,618
   * - taps
     - 97
   * - sum
     - 10,231

The core is 116.64 um wide and 142.56 um tall, 16,628 um2, which is 61.5%
used. With a 1.08 um margin on every side the outline is 118.80 x 144.72 um,
17,193 um2, within its goal of 17,200 um2.

The ingress pins (``ing_*``) and the scan ports stand on the outer edge,
which is the west edge in the partition's own orientation, spread over the
middle 90% of its height. All other pins are in the middle half of the inner
edge, which faces the spine, with ``clk_dsp`` and ``clk_lnk`` at its centre.
The eight banks stand as two rows of two facing pairs, MY on the west and R0
on the east of each pair, with a 17.84 um pin channel in each pair. The array
is 104.88 x 86.00 um and centred in the partition, which leaves a strip of
about 28 um along the north and south edges for ``lnk_rx``, the window
writes, the lanes and ``tile_sum``. Data enter on the west edge, pass through
the banks' pin channels and the strips, and leave on the east edge. The pin
channels are kept free of logic in global placement, so the hold and repair
buffers of the bank pins can be legalized there.

Layers, power and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes on M1 to M7 with a third of the M7 tracks left free for the chip's
buses, as bands of 8 tracks in every 24, and uses M9 for power. The M9
straps across the die, 0.576 um wide, are the block's supply pins. Their
pitch is seven periods of the M7 bands (10.752 um), with VDD three periods
after VSS, and each strap stands in the middle of the free tracks between
two bands, so the stacked vias that join it to the M6 straps below land
outside the reserved bands. Each partition's M6 pin straps reach the M9
straps by stacked vias where they cross, and so do the own area's M6 straps,
whose stacks have a cut pitch of 0.34 by 0.08 um. In the own area the rails
are fed by M5 pairs 0.312 um wide at a 5.4 um pitch, and M6 straps 0.288 um
wide at a 10.8 um pitch. The logic strips beside the memory columns hold rows
only 6.6 and 7.1 um long, so the pairs are placed near the strips' middle,
which leaves no rail end more than 3.6 um from its strap. The partition's abstract
gives each M6 pin strap as pieces, one for each M5 strap of its net and
overlapping by 0.9 um at either end, so that a drop analysis of the top,
which draws a block's current at the middle of each pin shape, draws it along
the strap as the partition's cells do. The 3% static drop per rail is shared as 1% inside
a partition and 2% from the top's supply pins to the partition pins, which
leaves the chip's grid no share when both levels reach their limits.

Utilization is cells, taps and memories over the core: 62% in a partition and
60% in the top's own area.
