Integration notes
=================

The station beam combiner is delivered as one hard block, ``sbc_top``, which
contains eight placed copies of the hardened port partition ``sbc_port``. The
chip sees only ``sbc_top``. Its ports, registers and formats are given in the
interface description, and its behaviour in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make signoff``
     - Top cell ``sbc_top``, with the partition and memory cells merged
   * - LEF
     - the flow's abstract step
     - Pins, obstructions and the M7 tracks left free for the chip
   * - Liberty, SS, TT and FF
     - one timing session per corner
     - Written from constraints without a driving cell
   * - Netlist
     - the flow's final stage
     - Flat at the top, with the partitions as instances
   * - SPEF
     - the sign-off extraction
     - One file per corner and level
   * - SDC
     - ``constraints/``
     - Modes ``func`` and ``shift`` per level

The hand-off views are rebuilt from the repository by the Makefile. None of
them is committed.

Clocks and start-up
-------------------

``clk_dsp`` (1.35 GHz) enters on the west edge and is the only functional
clock source apart from ``clk_cfg``. The block makes ``clk_lnk`` and
``clk_egr`` itself. Its dividers have no reset, so ``div_sync`` must be pulsed
once after power-up, with ``rst_lnk_n`` and ``rst_egr_n`` asserted, before
those domains are used. The chip should drive ``div_sync`` from the same
source as the neighbouring blocks' dividers, so that all divided clocks rise
on the same ``clk_dsp`` edge. A ``div_sync`` in phase may be repeated at any
time.

Insertion delay from the block's clock pin is at most 650 ps for ``clk_dsp``
and 765 ps for the divided clocks, to match the neighbours' registers. Port
budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay outside the block
   * - Ingress ``ing<p>_*``
     - ``clk_lnk``
     - 590 ps
   * - Egress ``egr_*``
     - ``clk_egr``
     - 1,330 ps
   * - ``div_sync``
     - ``clk_dsp``
     - 400 ps
   * - Register port ``cfg_*``
     - ``clk_cfg``
     - 5 ns

Resets
------

The four resets are asynchronous and active low. Each must be held for at
least 40 ns. The link senders must be reset together with ``rst_lnk_n``,
because the receivers' credit count restarts with it. After ``rst_dsp_n``
software must write ``REL_FIRST``, ``REL_DELAY``, the coefficients and
``CTRL.run`` again.

Start-up sequence
-----------------

1. Hold all four resets, pulse ``div_sync``, then release the resets.
2. Write the coefficients, offsets, enables and ``REL_PERIOD``, and write
   ``APPLY``. While the sequencer is idle the apply loads at once.
3. Read ``LAST_SLOT`` of a port that receives traffic, write ``REL_FIRST`` a
   few slots ahead of it and ``REL_DELAY`` for the expected arrival spread,
   then write ``CTRL.run`` = 1.
4. Egress starts with the first complete block. Its first beat carries
   ``tuser[0]`` and the block's timestamp in ``tuser[7:4]`` of beats 0 to 7.

Floor and power
---------------

The ingress buses of ports 0 to 3 enter on the north edge and those of ports 4
to 7 on the south edge, each over its own partition. Clocks, ``div_sync``,
egress, the register port, resets and scan are on the west edge. The block
routes signals on M1 to M7 and leaves one third of the M7 tracks free for the
chip's timing and tile-link buses that cross above it. M8 and M9 carry power
only. The block's supply pins are its M9 straps, 0.576 um wide at a 10.8 um
pitch, and the chip's grid joins them from above. The static drop inside
the block is held to 2% at the top and 1% inside each partition, of the 3%
per rail, at the estimated memory power (2.5 mW per 256x64 and 4 mW per
256x128 memory).

Scan
----

``scan_mode`` and ``scan_en`` are 1 in shift mode, where every clock is
``scan_clk`` and the dividers hold. There are 144 chains of at most 1,000
flip-flops: 16 in each partition (``scan_in[16p + k]``) and 16 in the top
(``scan_in[128 + k]``). The reset synchronizers and divider registers are not
in the chains.
