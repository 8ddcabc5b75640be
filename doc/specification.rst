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
96.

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
reads the end of slot s. A header for slot s + 8 is accepted only once the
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
``REL_FIRST`` sets. The first commit of slot ``REL_FIRST`` in
any port (``psum_hit``) starts a count of ``REL_DELAY`` ``clk_lnk`` cycles,
after which slot ``REL_FIRST`` is released. Each following slot is released
``REL_PERIOD`` cycles after the one before. Writing ``run`` = 0 returns the
sequencer to idle at the end of the current period, or at once while it is
armed. Arming again after a stop resumes at ``REL_SLOT``. ``REL_FIRST`` and
``REL_DELAY`` must be written again after every ``rst_dsp_n``.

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
first block boundary after arming are summed but not written to the
corner-turn, so the first block sent starts at a slot that is a multiple of
96.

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
for any other reason, such as a stopped sequencer, is discarded in the same
way. The packetizer therefore receives only complete blocks.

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
Nothing uses a falling edge of a divided clock.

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
arrival, the target T = 550 ps at the slow corner, counted from the block's
clock pin and read on the clock-tree stage's placement estimate. The routed
wires add about 30 ps to the estimate, so T plus that and half the skew
budget is 640 ps, within the 650 ps of insertion. The top reaches T in the
stages below.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Planned arrival at its end
   * - Root
     - ``clk_dsp`` pin
     - first trunk buffer, after the scan clock mux
     - 60 ps
   * - Trunk
     - west end
     - centre of the H-tree, four buffers 70 um apart, in the channel
       above the corner-turn macros where they fill the spine
     - 200 ps
   * - H-tree
     - centre
     - the four taps, one for each column of partitions
     - 300 to 350 ps
   * - Partition pins
     - tap
     - the ``clk_tap`` gates and the partition's clock pins
     - T less the partition's own mean insertion, 373 ps (``clk_dsp``)
       and 385 ps (``clk_lnk``)
   * - Partition registers
     - clock pin
     - the partition's registers, 177 ps (166 to 189) for ``clk_dsp`` and
       165 ps (161 to 171) for ``clk_lnk``
     - T
   * - Spine registers
     - tap
     - the tap's tree, grown by the tree builder, then delay buffers
     - T
   * - Memories
     - tap
     - a copy of a leaf buffer at the memory's clock pin
     - T
   * - Late branches
     - trunk buffer
     - a branch whose latest sink would come more than half a delay
       buffer after T (the west spine's leaves, the egress unit's gates)
     - T
   * - Egress and credit gates
     - tap
     - the gate, which stands at the middle of its registers
     - T
   * - ``div_sync``'s registers
     - tap
     - part of their tap's tree
     - T plus 30 ps
   * - ``clk_cfg``
     - ``clk_cfg`` pin
     - its own tree from its clock mux, delayed until its registers' mean
       arrival from the mux equals that of ``clk_dsp``'s registers
     - about T in shift mode
   * - ``scan_clk``
     - ``scan_clk`` pin
     - the same mux, trunk and trees as ``clk_dsp``
     - T

The partition's insertion figures are read flat on the routed partition of
release-2. ``div_sync``'s registers are planned 30 ps after T, because the
port's input budget counts from the mean arrival of the top's registers and
the registers stand 360 um from the pin. The 120 ps of skew are shared out
as follows:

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

The partition's memories are clocked about 60 ps before its registers, from
its own tree, which this table does not cover. The clock-tree check counts
them, so the flat skew in ``clk_dsp`` is at least that spread plus the
spread of the partitions' clock pins.

The clock-tree stage walks down from the taps, and gives each node of the
trees as many delay buffers as bring its latest sink nearest to T, so no sink
is padded past T by more than half a buffer. A node whose latest sink would
still come after T takes its clock from a buffer of its own beside the trunk
buffer whose arrival and wire to the node add up least. ``make
check-clock-tree-cts`` times that stage flat, with the routed partition,
before the tree is routed.

Clock-tree slew is limited to 80 ps at every pin of the clock network in
both levels' constraints (``set_max_transition -clock_path``), which the tree
builder aims at and the clock-tree check reads at every corner.

Resets
------

There are four asynchronous resets, one per domain, each asserted low.
``rst_sync`` synchronizes each one where it is used, in every partition for
``rst_dsp_n`` and ``rst_lnk_n``, and once more for ``rst_dsp_n`` on
``clk_lnk``, where it withholds the credits. All other registers have synchronous resets
or none, because no ASAP7 scan flip-flop has an asynchronous reset. A port
grants no credit while its ``clk_lnk`` or ``clk_dsp`` logic is in reset,
``egr_tvalid`` is 0 while ``rst_egr_n`` is in effect, and ``cfg_ack`` is 0
while ``rst_cfg_n`` or ``rst_dsp_n`` is in effect. What each reset does alone
is given in the interface description.

Every reset must be held for at least 40 ns. That covers four ``clk_cfg``
cycles, which the register port's two-flip-flop synchronizers and handshake
need to return to idle, and is far longer than the two edges of any other
clock that a synchronizer and a synchronous reset need. The reset ends on the
clock of its own domain after two edges. Registers of a datapath without a
reset are flushed by the valid bits that go with them.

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
the top, 16 chains in each partition and 16 in the top. All chain ends are on
the west edge. Clock gates take ``scan_en`` on their test enable, except the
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
another flip-flop of the chain instead. Neighbours on a chain therefore share
a leaf, or else a low branch of the tree, and the stitch report
(``scan_chains.rpt``) gives each chain's number of leaf changes. In scan-leaf-1
the partition's chains changed leaf 247 times for 4,733 flip-flops and the
top's 953 times for 6,059, against 2,221 and 3,671 when the chains were
stitched by location after placement.

Floorplan
---------

The die is 595.73 x 339.12 um, an aspect of 1.76:1. The eight partitions
stand in two rows of four, and the spine between the rows holds the 12
corner-turn memories in one row with the spine's logic at the row's east end.
The north row (``u_port0`` to ``u_port3``, west to east) is placed R0 and the
south row (``u_port4`` to ``u_port7``) MX, so every partition's ingress edge
faces the die edge and its spine-side pins face the spine. Positions below are
in um from the die's lower left corner and are read from the final DEF of run
top-route-3 (commit 9b746d1), the layout that top-signoff-1 signed off. The
layout of top-pdn-1 has the same die and the same macro positions.

.. image:: images/sbc_top_units.png

The picture is drawn by ``make pictures`` (``flow/scripts/unit_picture.py``)
from the final DEF of release-1 (commit abff863), whose die
and macro positions are those of top-route-3, with one colour for each unit of
the top. The cells of ``u_clk_ctrl`` and of the partitions' clock taps
(``u_tap0`` to ``u_tap7``) are drawn as 2 um squares, because they would not
show otherwise.

Die size
~~~~~~~~

The die follows from the partition outline (144.72 x 118.80 um), the
corner-turn memory (``fakeram_256x128``, 16.72 x 84.00 um) and the strips
set in the top's flow settings. The spine is one memory tall with a channel
of three row pairs (6.48 um) above and below it, and the top's own area then
needs no wider channels between the partitions than the smallest one. The
sums are rounded up to the 2.16 um grid of row pairs in y and to the 0.432 um
grid of eight sites and M5 tracks in x.

.. list-table::
   :header-rows: 1

   * - Height
     - um
     - Width
     - um
   * - south edge strip
     - 2.00
     - west edge strip
     - 2.00
   * - south partition row
     - 118.80
     - west strip
     - 6.00
   * - spine: 84.00 + 2 x 6.48
     - 96.96
     - four partitions
     - 578.88
   * - north partition row
     - 118.80
     - three channels of 2.16
     - 6.48
   * - north edge strip
     - 2.00
     - east edge strip
     - 2.00
   * - sum
     - 338.56
     - sum
     - 595.36
   * - die, rounded up
     - 339.12
     - die, rounded up
     - 595.728

The channel between partitions is the 2.0 um minimum rounded up to the
0.432 um grid. The top's own area, the die less the eight partition
outlines, is 64,481 um2. At synthesis the top's logic took 2,972 um2, which
is 4,952 um2 with the scan flip-flops and a 45% margin for repair buffers,
and its memories take 16,854 um2. At the 60% target these need 36,343 um2,
so 34% of the own area is used, and the die is set by the partition rows
and the memory row rather than by the top's own utilization.

The partitions are placed on the 2.16 um row-pair grid, which moves the
rounding of the height into the spine and the edge strips:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
   * - ``u_port0`` to ``u_port3`` (n = 0 to 3)
     - R0
     - (8.208 + 146.88 n, 218.160)
   * - ``u_port4`` to ``u_port7`` (n = 4 to 7)
     - MX
     - (8.208 + 146.88 (n - 4), 2.160)
   * - ``u_ctb.g_mem[c]`` (c = 0 to 5)
     - MY
     - (38.016 + 53.568 c, 127.440)
   * - ``u_ctb.g_mem[c + 6]`` (c = 0 to 5)
     - R0
     - (72.576 + 53.568 c, 127.440)

The edge strips are therefore 2.16 um on the north, south and east sides, and
the partitions start 8.208 um from the west edge. The spine runs from
y = 120.96 to 218.16 um, 97.20 um tall, and the memories leave a channel of
6.48 um below them and 6.72 um above.

Corner-turn row
~~~~~~~~~~~~~~~

A memory has all 267 signal pins on M4 along one long edge, the west edge in
R0. Column c of the corner-turn reads memories c and c + 6 into one register,
so the two form a facing pair: memory c is placed MY on the west with its pins
on its east edge, and memory c + 6 R0 on the east with its pins on its west
edge. The pin channel between them is 17.84 um wide and the pairs stand
2.288 um apart, at a pitch of 53.568 um. Each pin channel is a fence
(``column_0`` to ``column_5``, 17.84 x 84.00 um) that holds its column's read
registers and the multiplexers in front of them, 257 cells, and keeps the rest
of the spine's logic out. The memories are not turned: in R90 and R270 none
of their 3,204 pins could be reached by global routing, because the M4
obstruction covers the whole memory and the turned M4 pins lie on no track
(top-cts-1).

The row starts east of the room that the west-end units need. ``u_egr_axis``,
``u_cfg_port`` and ``u_clk_ctrl`` held 1,214 um2 at macro placement. With the
45% buffer margin, at 60% and over the spine's 97.20 um height, that is
30.2 um of spine beyond the edge and west strips (x = 8 um), so the row
starts at x = 38.016 um. It ends at 357.136 um. Mid-spine is at 300.68 um, so the row
passes it by 56.5 um, and the last pair (``g_mem[5]`` and ``g_mem[11]``)
stands east of it.

Spine logic as placed
~~~~~~~~~~~~~~~~~~~~~

The placer places the spine's logic freely, apart from the read registers
fenced in the pin channels and the clock sources, which are moved to the
clock mux. Of the layout's 36,688 cells, 16,429 belong to the units, 868 are
glue logic of the top and 19,391 are repair, hold, port and clock buffers.
``make pictures`` counts them from the DEF, each cell at its centre:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Where
   * - ``u_xport_acc``
     - 4,456
     - 3,857 between x = 357 and 400 um, at the row's east end, and 280 east
       of it
   * - ``u_egr_axis``
     - 3,829
     - 1,698 at the west end (x below 38 um) and 1,824 in the channels along
       the row
   * - ``u_ctb``
     - 3,802
     - the six pin channels and the north channel along the row, and 544
       cells at the row's east end, among them the writer's packing registers
       and the slot flags and timestamps
   * - ``u_late_cnt``
     - 2,140
     - all but one between x = 357 and 400 um
   * - ``u_rel_seq``
     - 1,102
     - 897 between x = 357 and 400 um, 137 along the row and 68 east of it
   * - ``u_cfg_port``
     - 646
     - 477 between x = 357 and 400 um
   * - ``u_spine_regs``
     - 425
     - 423 between x = 357 and 400 um
   * - ``u_clk_ctrl``
     - 29
     - 11 at the west edge (dividers and clock muxes, x below 14 um) and 18
       in the north channel, mostly reset synchronizers and their tie cells

The cross-port sum therefore stands at the partial-sum pins of ``u_port2``
and ``u_port6`` (x = 348 to 364 um), and those of ``u_port0`` and
``u_port4`` are about 290 um west of it. The spine east of x = 400 um holds
about 1,100 cells, most of them buffers. Note that ``u_cfg_port``, which
the row's start counts among the west-end units, is placed mostly at the
row's east end beside ``u_spine_regs``.

Strips and channels
~~~~~~~~~~~~~~~~~~~

The ingress ports stand on the north and south die edges straight over the
partition pins that they feed. All other ports, 520 signal pins, are on the
west edge within the spine's height (y = 121.0 to 218.1 um). The west strip
widens the spine's west end, where ``u_egr_axis`` and the clock sources stand
beside those pins, and beside the partition rows it holds only 28 cells. The
edge strips between the partitions' outer edges and the die edges are a fence
that holds only the ingress port buffers and the credit registers, because
repair buffers legalized there wired across the partitions on M7
(top-route-3). The rows in the 2.16 um channels between partitions are
removed by the row halo, because rows that short would get no taps, so
these channels carry wires only.

Partition
~~~~~~~~~

The partition outline is derived from its synthesized area. For the layout
of port-signoff-2 the figures are:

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
   * - core at 62%
     - 16,502

An aspect of 1.23 gives a core 142.47 um wide, rounded up to 142.56 um, and
116.64 um tall on the row-pair grid, which is 61.5% used. With a 1.08 um
margin on every side the outline is 144.72 x 118.80 um. The aspect is chosen
so that two rows of four partitions and the spine give a die of about 1.8:1.

The ingress pins (``ing_*``) stand on the outer edge, which is the north edge
in the partition's own orientation, spread over the middle 90% of its width.
All other pins are in the middle half of the inner edge, which faces the
spine. The eight banks stand as two rows of two facing pairs, MY on the west
and R0 on the east of each pair, with a 17.84 um pin channel in each pair.
The array runs from x = 19.872 to 124.720 um and from y = 12.96 to 98.16 um,
centred across the partition and a little below the middle, so that a
20.64 um strip along the outer edge is left for ``lnk_rx``, the window writes
and the hold buffers of the ingress paths. The pin channels are kept free of
logic in global placement, so the hold and repair buffers of the bank pins
can be legalized there. As placed, the four lanes surround the array on its
west, south and east sides, the window reads lie along the south and east
sides, the coefficient registers fill the outer west corner, and
``tile_sum`` stands at the middle of the inner edge.

Layers, power and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes on M1 to M7 with a third of the M7 tracks left free for the chip's
buses, as bands of 8 tracks in every 24, and uses M9 for power. The M9 straps across the die, 0.576 um wide at a
10.8 um pitch, are the block's supply pins. Each partition's M6 pin straps
reach them by stacked vias where they cross, and so do the own area's M6
straps, whose stacks have a cut pitch of 0.34 by 0.08 um. The partition's
abstract gives each M6 pin strap as pieces, one for each M5 strap of its net
and overlapping by 0.9 um at either end, so that a drop analysis of the top,
which draws a block's current at the middle of each pin shape, draws it along
the strap as the partition's cells do. The layout of
top-route-3 drawn above still has M8 straps over the rows and 1.6 um M9
straps at a 21.6 um pitch. The 3% static drop per rail is shared as 1% inside
a partition and 2% from the top's supply pins to the partition pins, which
leaves the chip's grid no share when both levels reach their limits.

Utilization is cells, taps and memories over the core: 62% in a partition and
60% in the top's own area.
