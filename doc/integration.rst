Integration notes
=================

The station beam combiner is delivered as one hard block, ``sbc_top``, which
contains eight placed copies of the hardened port partition ``sbc_port``. The
chip sees only ``sbc_top``. Its ports, registers and formats are given in the
interface description, and its behaviour in the specification.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL`` from the final databases, after ``make signoff``,
whose extraction it takes. None of them is committed.

Run that built the views:
release 1.6 (commit 027087b, ``runs/release-9.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Good for
     - Leaves out
   * - GDS
     - ``LEVEL.gds``
     - Tape-out merge. The top's GDS contains the partition's, merged by
       the flow's GDS step.
     - The memories (``fakeram_256x64``, ``fakeram_256x128``) are empty
       cells, because the kit has no layout for them.
   * - LEF abstract
     - ``LEVEL.lef``
     - Floorplanning and routing the chip over and around the block.
     - Every layer that the block uses is closed over the whole outline,
       except the top's reserved M7 bands (see Floor and power).
   * - Liberty, SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Chip timing with the block as one cell, one corner a session.
     - Functional mode, with the partition's shift paths timed as well,
       so that its scan inputs carry hold arcs. Paths through ``-through`` or ``-to``
       exceptions are left out, so the model may be too tight there. The
       top's model times the partitions by their own models, so its arcs are
       estimates, and so are all arcs through the memories, whose Liberty
       is typical only.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - Gate-level simulation and equivalence (``LEVEL.v``), supply-aware
       checks and LVS (``LEVEL.pg.v``).
     - ``LEVEL.v`` leaves out fill, tap and decap cells. The top's netlists
       contain the partitions as instances of ``sbc_port``.
   * - SPEF, SS, TT and FF
     - ``LEVEL_ss.spef`` and so on
     - Flat timing of the chip with this block's wires.
     - ASAP7 has one set of extraction rules, so the three files are the
       same extraction. The top's file has the partitions as instances.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The block's own sign-off constraints, for reading its budgets.
     - They source the sign-off command's ``sdc.tcl`` for the mean clock
       arrival, so they need it at the same path.

Each Liberty model is written from the functional SDC without its
``set_driving_cell`` lines, because the timing model would otherwise count
the clock port's driver into every arc. Each corner is written in a session
of its own, because with several corners loaded the fast model gets the slow
corner's delays and hides hold misses. The models express every check and
arc against ``clk_dsp`` and ``clk_cfg``, the only clock pins of functional
mode, with the divided clocks' latency inside them. The phase of
``clk_lnk`` and ``clk_egr`` relative to ``clk_dsp`` is not in the model. It
is set by ``div_sync`` (see below), and the chip's constraints must time the
ingress and egress ports on the neighbours' divided clocks.

Pins
----

All pins are on the die edge. The partitions stand in four rows of two, and
each port's ingress bus, its credit and its partition's 32 scan ports leave
on the die edge beside its own partition: ports 0 to 3 on the west edge, north
to south, and ports 4 to 7 on the east edge. The egress leaves on the north
edge and the top's own scan ports on the south edge, both across the spine
between the partition columns. The clocks, ``div_sync``, the register port,
the resets, ``scan_en`` and ``scan_mode`` stand on the west edge at
mid-height, in the 8.64 um channel between the second and third partitions.

.. include:: generated/pins.inc

Clocks
------

``clk_dsp`` (740.7 ps) and ``clk_cfg`` (10 ns) are the functional clock
pins, and ``scan_clk`` (10 ns) is used in shift mode only. The block makes
``clk_lnk`` and ``clk_egr`` itself, by gating ``clk_dsp`` on every second and
every fourth edge at each partition's clock pins and at the egress, and
delivers them to every register that uses them. Each gated clock is high for
the high phase of ``clk_dsp``. ``clk_cfg`` is asynchronous to all other
clocks.

The insertion delay from the block's clock pin must not exceed 650 ps for
``clk_dsp`` and 765 ps for the divided clocks, so that the block's registers
are clocked with the neighbours'. The skew within a domain, and between
``clk_dsp`` and a divided clock at a crossing register, must not exceed
120 ps. At an interface with a neighbour both blocks' registers are in one
domain, so the skew that the chip's tree may add between the two clock pins
is what is left of 120 ps after the block's own spread. The tables give the
figures of one run, and "none" where nothing is left.

.. include:: generated/clocks.inc

div_sync and the dividers
~~~~~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is sampled on ``clk_dsp`` and restarts both dividers. Let n be
the last ``clk_dsp`` edge that samples ``div_sync`` high. Then ``clk_lnk``
rises on edges n + 3, n + 5, n + 7 and so on, and ``clk_egr`` on edges n +
5, n + 9, n + 13 and so on. While ``div_sync`` stays high the divided clocks
stop after at most one more rising edge. When the dividers are already in
that phase they also rise on edge n + 1, so a ``div_sync`` in phase changes
nothing and may be repeated at any time. One out of phase only ever
lengthens a divided clock's cycle, and is allowed only while ``rst_dsp_n``,
``rst_lnk_n`` and ``rst_egr_n`` are asserted. The divided clocks are
undefined until the first ``div_sync``, which must follow power-up and every
shift.

The neighbours' dividers must follow the same rule from the same edge n, so
``div_sync`` must reach every block within the same ``clk_dsp`` cycle. Its
budget outside the block is 400 ps after the mean ``clk_dsp`` arrival at the
block's registers, with no hold margin asked (0 ps). The block samples it on
two ordinary ``clk_dsp`` registers that the layout clocks from the tree net
nearest the mean arrival, and the sign-off of the port skew at them shows how
far from the mean they are. The four-state check ``make check-div-sync``
applies ``div_sync`` after power-up, in phase and one to three edges out of
phase, held high, and again after leaving shift mode, and checks the rule
above at every partition's clock pins and at the egress.

Port budgets
------------

The budgets are the share of the period used outside the block, counted from
the mean clock arrival at the block's own registers of that clock (table
above). Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output loaded
with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input, max / min (ps)
     - Output, max / min (ps)
   * - ``ing<p>_valid``, ``ing<p>_sop``, ``ing<p>_data``
     - func
     - ``clk_lnk``
     - 590 / 0
     - n/a
   * - ``ing<p>_credit``
     - func
     - ``clk_lnk``
     - n/a
     - 590 / 0
   * - ``egr_tready``
     - func
     - ``clk_egr``
     - 1,330 / 0
     - n/a
   * - ``egr_tvalid``, ``egr_tdata``, ``egr_tlast``, ``egr_tuser``
     - func
     - ``clk_egr``
     - n/a
     - 1,330 / 0
   * - ``div_sync``
     - func
     - ``clk_dsp``
     - 400 / 0
     - n/a
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - func
     - ``clk_cfg``
     - 5,000 / 0
     - n/a
   * - ``cfg_ack``, ``cfg_rdata``
     - func
     - ``clk_cfg``
     - n/a
     - 5,000 / 0
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk_dsp``
     - 3,000 / 0
     - 3,000 / 0
   * - all data and scan ports
     - shift
     - ``scan_clk``
     - 3,000 / 0
     - 3,000 / 0

In functional mode the scan ports carry nothing, so their paths are bounded
to one ``scan_clk`` period (10 ns) without a hold check. ``scan_mode`` and
``scan_en`` are held by case analysis, at 0 in functional mode and at 1 in
shift mode.

Resets
------

The four resets (``rst_dsp_n``, ``rst_lnk_n``, ``rst_egr_n``,
``rst_cfg_n``) are asynchronous and active low. Each must be held for at
least 40 ns. Release is synchronized inside the block on the domain's own
clock, so the chip's reset network needs no timing to a clock. Inside the
block each reset is bounded from its pin to its synchronizers: 2 ns for
``rst_dsp_n`` and ``rst_lnk_n``, which reach all eight partitions, 2,962.8 ps
for ``rst_egr_n`` and 10 ns for ``rst_cfg_n``. The link senders must be reset
together with ``rst_lnk_n``, because the receivers' credit count restarts
with it. After ``rst_dsp_n`` software must write ``REL_FIRST``,
``REL_DELAY``, the coefficients and ``CTRL.run`` again.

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

The block routes signals on M1 to M7, and M9 carries power only. The chip
may place no cell inside the outline, and may route over it only in the
reserved M7 bands. Signals reach the pins on M4 from the west and east and
on M5 from the north and south.

A third of the M7 tracks is left free for the chip's timing and tile-link
buses that cross above the block. The floorplan blocks 8 tracks in every 24
of the M7 grid (0.064 um pitch, vertical), in bands that run the whole
height of the die from its west edge on (``flow/scripts/m7_reserve.tcl``).
The abstract opens exactly these bands. The supply stacks of the block's
grid that pass through M7 inside a band stay closed in the abstract, so a
chip bus in a band must route round them. Their count is given with the pin
table above.

The block's supply pins are ``VDD`` and ``VSS``, listed in the pin table as
the run's abstract has them, and the chip's grid joins them from above. In
the partition's abstract each M6 pin strap is written as overlapping pieces,
one for each M5 strap of its net, because a drop analysis that takes the
partition as a block draws its current at the middle of each pin shape. The
metal is one strap, and a tool that merges the pieces sees it so. The
static drop is shared out per rail between the levels, because the drops
add: at most 1% inside each partition and 2% in the top, of the 3% per rail.
A cell inside a partition sees the top's drop at the partition's supply pins
and the partition's own, so with both at their limit nothing of the 3% is
left for the chip's grid. The figures measured so far are in the table under
Power on the workload, and the chip's grid must hold its own drop to 3%
minus their sum. For the analysis the memories draw their estimated power
(2.5 mW per 256x64 and 4 mW per 256x128 memory).

Scan
----

``scan_mode`` and ``scan_en`` are 1 in shift mode, where every clock is
``scan_clk`` and the dividers hold. There are 144 chains of at most 1,000
flip-flops, each kept inside one partition or inside the top: chain 16p + k
(``scan_in[16p + k]`` to ``scan_out[16p + k]``, k from 0 to 15) lies in
partition p, and chains 128 to 143 in the top. The ends of a partition's chains are on the
die edge beside that partition, and those of the top's chains on the south
edge, where the pin table places them. The chains follow the clock tree leaf by
leaf. The reset synchronizers,
the divider registers, the clock taps' enables and the eight ingress credit
registers are not in the chains. ``scan_mode`` may change only while
``clk_dsp`` and ``scan_clk`` are stopped, and ``div_sync`` must follow each
shift. ``make check-scan`` shifts a
pattern through every chain of the routed netlists.

Cells
-----

The block as placed, for the chip's cell count and threshold mix:

.. include:: generated/cells.inc

Power on the workload
---------------------

The sign-off command measures power on the testbench's sustained workload at
TT, with the activity of that run. The top's total includes the eight
partitions at the partition's own figure. The memories' power rests on their
typical-only Liberty and on the estimated power per memory, so every figure
is an estimate.

.. include:: generated/power.inc
