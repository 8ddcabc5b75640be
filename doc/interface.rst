Interface
=========

The station beam combiner (``sbc_top``) is seen from outside through eight
tile-link ingress ports, one AXI4-Stream egress port, a register port, clocks,
resets and scan. The hardened port partition (``sbc_port``) is seen by the top
through the ports listed in `Partition ports`_. Signal timing and formats are
given here. The behaviour behind them is in the specification.

Top-level ports
---------------

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_dsp``
     - in
     -
     - 1.35 GHz (740.7 ps) from the chip PLL. Source of every on-block clock
       in functional mode.
   * - ``clk_cfg``
     - in
     -
     - 100 MHz register port clock, asynchronous to ``clk_dsp``.
   * - ``scan_clk``
     - in
     -
     - 100 MHz shift clock. Replaces every clock while ``scan_mode`` is 1.
   * - ``div_sync``
     - in
     - clk_dsp
     - Divider restart. See `Clock dividers`_.
   * - ``rst_dsp_n``, ``rst_lnk_n``, ``rst_egr_n``, ``rst_cfg_n``
     - in
     - async
     - Domain resets, asserted low. See `Resets`_.
   * - ``ing<p>_valid``
     - in
     - clk_lnk
     - Ingress word valid for port p (p = 0 to 7).
   * - ``ing<p>_sop``
     - in
     - clk_lnk
     - The word is a packet header.
   * - ``ing<p>_data[255:0]``
     - in
     - clk_lnk
     - Ingress word.
   * - ``ing<p>_credit``
     - out
     - clk_lnk
     - One credit granted in this cycle.
   * - ``egr_tvalid``
     - out
     - clk_egr
     - AXI4-Stream valid.
   * - ``egr_tready``
     - in
     - clk_egr
     - AXI4-Stream ready.
   * - ``egr_tdata[127:0]``
     - out
     - clk_egr
     - One channel's two time samples of both pols. See `Egress beats`_.
   * - ``egr_tlast``
     - out
     - clk_egr
     - Last beat of a block.
   * - ``egr_tuser[7:0]``
     - out
     - clk_egr
     - Block start, gap, slot flags and timestamp. See `Egress beats`_.
   * - ``cfg_req``, ``cfg_we``
     - in
     - clk_cfg
     - Register request and its direction (1 is a write).
   * - ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - Word address and write data, stable while ``cfg_req`` is 1.
   * - ``cfg_ack``
     - out
     - clk_cfg
     - Access complete.
   * - ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is 1 after a read.
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - 0 and 0 in functional mode, 1 and 1 in shift mode.
   * - ``scan_in[143:0]``, ``scan_out[143:0]``
     - in, out
     - scan_clk
     - Chains 16p to 16p + 15 run inside partition p, chains 128 to 143
       inside the top. The outputs are tied low in the RTL and connected
       when the chains are stitched.

The generated clocks are ``clk_lnk`` (divide by 2, 1481.4 ps) and ``clk_egr``
(divide by 4, 2962.8 ps). They are not ports of the top.

Ingress link
------------

Each ingress port carries one 256-bit word per ``clk_lnk`` cycle under credit
flow control. The receiver holds an 8-word FIFO. After ``rst_lnk_n`` ends, and
once the port's ``clk_dsp`` logic is also out of reset, the receiver grants 8
credits, one per cycle, by pulsing ``ing<p>_credit``. Each word taken from the
FIFO grants one more credit. A sender holds a credit count and sends a word
(``ing<p>_valid`` high for one cycle) only while its count is positive.

The link senders must be reset together with ``rst_lnk_n``, because the credit
count restarts at zero in the receiver. A word that arrives while the FIFO is
full is dropped and sets the sticky bit ``LINK_STATUS.overflow``.

A packet is one header word with ``ing<p>_sop`` high followed by exactly 16
payload words with ``ing<p>_sop`` low. Words may be separated by idle cycles.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Rule
   * - 31:0
     - ``slot``
     - Slot number, the packet's first SSN divided by 64.
   * - 39:32
     - ``tile``
     - Station tile, 0 to 31. Port p takes tiles 4p to 4p + 3.
   * - 47:40
     - ``beam``
     - 0 or 1.
   * - 55:48
     - ``chblk``
     - Channel block, 0 to 5.
   * - 95:64
     - ``crc``
     - CRC-32 of the 16 payload words.
   * - 63:56, 255:96
     - reserved
     - Sent as 0, ignored by the receiver.

Payload word w (0 to 15) holds SSNs 64 x slot + 4w to 64 x slot + 4w + 3, one
tile sample of 64 bits each, the lowest SSN in bits 63:0. A tile sample holds X
I in bits 15:0, X Q in 31:16, Y I in 47:32 and Y Q in 63:48, all two's
complement.

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, start
value and final XOR 0xFFFFFFFF) over the 512 payload bytes, taken word by word
from word 0 and within a word from bits 7:0 up to bits 255:248.

Egress beats
------------

The egress sends the corner-turned blocks under AXI4-Stream rules: a beat
moves when ``egr_tvalid`` and ``egr_tready`` are both 1, and a valid beat
never changes or withdraws before it moves. A block is 3,072 beats. Beats go
out for beam 0 then beam 1, within a beam for channel pairs (2c, 2c + 1) in
rising order, within a pair for time pairs (0, 1), (2, 3), (4, 5) and (6, 7),
and within a time pair channel 2c first.

.. list-table:: Egress beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - ``tdata[31:0]``
     - X pol at the earlier time (I in 15:0, Q in 31:16)
   * - ``tdata[63:32]``
     - Y pol at the earlier time
   * - ``tdata[95:64]``
     - X pol at the later time
   * - ``tdata[127:96]``
     - Y pol at the later time
   * - ``tuser[0]``
     - First beat of a block
   * - ``tuser[1]``
     - On a first beat, 1 when one or more blocks were dropped before this
       one, 0 on every later beat
   * - ``tuser[2]``
     - Slot flag of the earlier time's slot
   * - ``tuser[3]``
     - Slot flag of the later time's slot
   * - ``tuser[7:4]``
     - On beat k = 0 to 7 of a block, bits 4k + 3 to 4k of the block's
       timestamp, 0 on every later beat
   * - ``tlast``
     - Last beat of a block

A slot flag is 1 when an enabled tile's samples were left out of that slot's
sums because they arrived late. The timestamp is the slot number of the
block's first slot.

Register port
-------------

The register port uses a four-phase handshake on ``clk_cfg``. The master
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The
block performs the access in the ``clk_dsp`` domain and raises ``cfg_ack``,
with ``cfg_rdata`` valid after a read. The master then drops ``cfg_req``, and
the block drops ``cfg_ack``. A new request may start once ``cfg_ack`` is 0.
``cfg_ack`` is 0 while ``rst_cfg_n`` or ``rst_dsp_n`` is asserted. An address
that no register decodes reads as 0 and ignores writes, and is still
acknowledged. ``cfg_rdata`` is 0 whenever ``cfg_ack`` is 0.

Registers
---------

Addresses are word addresses. RW registers read back the value written. The
spine's registers are at 0x0000 to 0x00FF and those of port p at
0x1000 + 0x100 x p.

.. list-table:: Spine registers
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x5BC0_000L
     - Bits 3:0 give LANES.
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``run``: writing 1 arms the release sequencer, writing 0 stops
       it at the end of the current slot period.
   * - 0x0002
     - ``APPLY``
     - W, RO
     - 0
     - Writing 1 requests a global apply. Bit 0 reads 1 while the apply is
       pending.
   * - 0x0003
     - ``REL_FIRST``
     - RW
     - 0
     - First slot to release after arming. A write while the sequencer is
       idle or armed also sets ``REL_SLOT``, and while it is armed starts its
       wait for a commit again (specification, Starting the release).
   * - 0x0004
     - ``REL_DELAY``
     - RW
     - 0
     - Bits 15:0: ``clk_lnk`` cycles from the start of the count
       (specification, Starting the release) to the release of
       ``REL_SLOT``.
   * - 0x0005
     - ``REL_PERIOD``
     - RW, shadow
     - 68 x 4 / LANES
     - Bits 11:0: ``clk_lnk`` cycles per slot. A write whose bits 11:0 are
       below 68 x 4 / LANES is refused, leaves the register unchanged and
       sets ``ERROR.period``.
   * - 0x0006
     - ``STATUS``
     - RO
     - 0
     - Bits 1:0 sequencer state (0 idle, 1 armed, 2 running).
   * - 0x0007
     - ``REL_SLOT``
     - RO
     - 0
     - The next slot to be released.
   * - 0x0008
     - ``OVERRUN_COUNT``
     - RO, write clears
     - 0
     - Blocks dropped by corner-turn overrun, saturating at 0xFFFF.
   * - 0x0009
     - ``ERROR``
     - RO, write 1 clears
     - 0
     - Bit 0 ``period``: a refused ``REL_PERIOD`` write.
   * - 0x0020 + t
     - ``LATE_COUNT``
     - RO, write clears
     - 0
     - Releases in which enabled tile t (0 to 31) was late, saturating at
       0xFFFF.

.. list-table:: Port registers (offsets from 0x1000 + 0x100 x p; tile t = 0 to 3)
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x10 t + 0
     - ``SLOPE0``
     - RW, shadow
     - 0
     - Bits 15:0: beam 0 phase step per channel.
   * - 0x10 t + 1
     - ``PHASE0``
     - RW, shadow
     - 0
     - Bits 15:0: beam 0 phase at channel 0.
   * - 0x10 t + 2
     - ``SLOPE1``
     - RW, shadow
     - 0
     - Beam 1 phase step per channel.
   * - 0x10 t + 3
     - ``PHASE1``
     - RW, shadow
     - 0
     - Beam 1 phase at channel 0.
   * - 0x10 t + 4
     - ``OFFSET``
     - RW, shadow
     - 0
     - Bits 6:0: signed read offset in SSNs, -63 to 63. A write whose bits
       6:0 are 0x40 (-64) is refused and leaves the register unchanged.
   * - 0x10 t + 5
     - ``ENABLE``
     - RW, shadow
     - 0
     - Bit 0: the tile contributes to the sums.
   * - 0x40
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - Packets dropped at the header, saturating at 0xFFFF.
   * - 0x41
     - ``CRC_COUNT``
     - RO, write clears
     - 0
     - Packets whose CRC failed, saturating at 0xFFFF.
   * - 0x42
     - ``LATE_COMMIT_COUNT``
     - RO, write clears
     - 0
     - Packets whose commit came after their slot's release, saturating at
       0xFFFF.
   * - 0x43
     - ``LINK_STATUS``
     - RO, write 1 clears
     - 0
     - Bit 0 ``overflow`` (a word arrived with the FIFO full), bit 1
       ``framing`` (a payload word without a header, or a header before 16
       payload words).
   * - 0x44
     - ``LAST_SLOT``
     - RO
     - 0
     - Slot number of the last header with a good tile, beam and channel
       block, whether or not it lay in the window.

Shadow registers are read back as written. Their active copies are loaded by
a global apply, see the specification.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A shadow register write and the apply's load in the same cycle
     - The active copy takes the value held before the write. The write then
       stands in the shadow and waits for the next apply.
   * - A write of 1 to ``APPLY`` while an apply is pending
     - No effect beyond the pending apply.
   * - A counter's increment and a write that clears it in the same cycle
     - The counter reads 0 afterwards. The increment is lost.
   * - A sticky bit's set and its write-1 clear in the same cycle
     - The bit stays 1.
   * - A release and a commit of the same slot in the same ``clk_lnk``
     - The commit is refused and counted in ``LATE_COMMIT_COUNT``. The tile
       is late for that release.
   * - A header claim and the freeing of the same position in the same cycle
     - The claim is refused and the packet dropped.
   * - A bank write and a bank read
     - Never in the same cycle: writes use the odd ``clk_dsp`` edges and
       reads the even ones.
   * - A corner-turn write and read to one macro in one cycle
     - The write goes first and the read is issued again in the next cycle,
       because the writer never waits.
   * - ``run`` written 0 and then 1 within one slot period
     - The sequencer stops at the end of the period and is armed again,
       and starts the count as after any arm (specification, Starting the
       release).
   * - A commit of slot ``REL_SLOT`` and the arm, in either order
     - The count of ``REL_DELAY`` starts once both have happened
       (specification, Starting the release).
   * - A write of ``REL_FIRST`` during the count of ``REL_DELAY``
     - The count ends and the sequencer waits for a commit of the new slot
       (specification, Starting the release).

Clock dividers
--------------

``clk_lnk`` and ``clk_egr`` are gated from ``clk_dsp`` by dividers that no
reset pin touches. Let n be the last ``clk_dsp`` edge that samples
``div_sync`` high. ``clk_lnk`` then rises on edges n+3, n+5, n+7 and on, and
``clk_egr`` on edges n+5, n+9 and on. This holds at every partition's clock
pins and at the egress unit, edge for edge with ``clk_dsp`` there, and neither
divided clock is unknown from edge n+2 on. A ``div_sync`` that arrives in phase
changes nothing, and the divided clocks then also rise on edge n+1. One that
arrives out of phase lengthens one cycle of each divided clock and never
shortens one. It is allowed only while ``rst_dsp_n``, ``rst_lnk_n`` and
``rst_egr_n`` are all asserted, because the sequencer's copy of the ``clk_lnk``
phase can be wrong for that cycle. A ``div_sync`` held high for several cycles
stops the divided clocks after at most one more rising edge.

The divided clocks are undefined until the first ``div_sync``, which must be
pulsed after power-up and again after each shift. ``scan_mode`` may change
only while ``clk_dsp`` and ``scan_clk`` are stopped, because the root clock
mux is not glitch-free.

Resets
------

Each reset is asserted asynchronously, except at the registers that keep
their value through it alone (specification, Resets), and ends synchronously
to its own clock in every place that uses it. Each must be held asserted for
at least 40 ns. The edges below are counted from the first edge after the
reset falls. A reset that falls within the setup window of that edge can be
taken one edge later.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect alone
   * - ``rst_lnk_n``
     - Every receiver's FIFO, credits, packet in progress, claims and commits
       are cleared. No credit is granted until it ends, and
       ``ing<p>_credit`` is 0 from the second ``clk_lnk`` edge after
       ``rst_lnk_n`` falls. Words up to the next header are then discarded.
       Releases that find their slots cleared count the tiles as late. ``LAST_SLOT``, the receivers' counters and
       ``LINK_STATUS`` are kept.
   * - ``rst_dsp_n``
     - Every register of the spine and every coefficient returns to its
       reset value, the sequencer goes idle, the corner-turn, its blocks in
       progress and the egress FIFO are emptied, and ``egr_tvalid`` is 0 as
       for ``rst_egr_n``. No credit is granted until it ends, and ``ing<p>_credit`` is 0 from
       the second ``clk_lnk`` edge after ``rst_dsp_n`` falls. The window is
       cleared while the reset
       lasts. Words that arrive while it lasts are discarded, and no counter
       or ``LINK_STATUS`` bit records them, except that a word that arrives
       at the last ``clk_lnk`` edge before the reset ends can still be
       counted. The receivers keep their credit counts, ``LAST_SLOT``,
       counters and ``LINK_STATUS``, which are cleared only when
       ``rst_dsp_n`` and ``rst_lnk_n`` are asserted together, as at
       power-up. The first block sent afterwards has no gap bit, as after
       power-up. Software must program and arm the block again.
   * - ``rst_egr_n``
     - The egress FIFO is emptied, and ``egr_tvalid`` is 0 from the second
       ``clk_egr`` edge after ``rst_egr_n`` or ``rst_dsp_n`` falls. A beat
       counts as sent when ``egr_tvalid`` and ``egr_tready`` are both 1 at a
       ``clk_egr`` edge, the first two edges of the reset included. A block being
       sent is abandoned, and the next complete block is sent with the gap
       bit set on its first beat. Blocks that complete while it lasts are
       dropped too, without a count in ``OVERRUN_COUNT``. With no block in
       flight the gap bit is not set.
   * - ``rst_cfg_n``
     - The register port's handshake returns to idle and ``cfg_ack`` is 0. A
       request in progress may or may not take effect.

Partition ports
---------------

The partition is clocked by ``clk_dsp`` and ``clk_lnk`` from the top, takes
the raw resets ``rst_dsp_n`` and ``rst_lnk_n``, and learns its number from
``port_index[2:0]``, tied at the top. All ``rel_*``, ``psum_*`` and ``reg_*``
signals are on ``clk_dsp`` and are registered at both ends.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk_dsp``, ``clk_lnk``
     - in
     - Clocks.
   * - ``rst_dsp_n``, ``rst_lnk_n``
     - in
     - Raw domain resets.
   * - ``port_index[2:0]``
     - in
     - Port number p.
   * - ``ing_valid``, ``ing_sop``, ``ing_data[255:0]``, ``ing_credit``
     - in, out
     - The port's ingress link, as at the top.
   * - ``rel_start``
     - in
     - One ``clk_dsp`` cycle, starting on an even edge: the release of slot
       ``rel_slot`` begins.
   * - ``rel_slot[31:0]``
     - in
     - The next slot to be released. It steps by one in the cycle after
       ``rel_start``.
   * - ``rel_apply``
     - in
     - One cycle: load the active coefficients from the shadow copies. It
       comes with the ``rel_start`` of a block's first slot, or alone while
       the sequencer is idle or armed.
   * - ``psum_valid``
     - out
     - A partial sum of one station sample.
   * - ``psum_first``
     - out
     - The sample is the X sample of a release's first SSN.
   * - ``psum_i[19:0]``, ``psum_q[19:0]``
     - out
     - Sum of the contributing tiles' rotated samples.
   * - ``psum_mask[3:0]``
     - out
     - Contributing tiles (enabled and committed) of this release.
   * - ``psum_late[3:0]``
     - out
     - Enabled tiles that were late for this release.
   * - ``psum_hit``
     - out
     - Slot ``rel_slot`` is committed for one or more of the port's tiles,
       enabled or not.
   * - ``reg_valid``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[15:0]``
     - in
     - Register access, one cycle. The port's registers are at most 16 bits
       wide, so only the low half of the write data reaches it.
   * - ``reg_rdata[31:0]``
     - out
     - Read data two cycles after ``reg_valid``, 0 otherwise.
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan, outputs tied low in the RTL.
