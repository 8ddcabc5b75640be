top-route-2: the top on the partition of port-route-3
=====================================================

This record covers the top's runs that followed top-route-1: the corner-turn's
setup and hold misses, the 16 rail shorts along the partitions' outer edges,
and the top on the partition views of port-route-3. Try 9 is commit a79a6c6. No run
reached detailed routing, so no routed figures of the top are given here.

Corner-turn address loop
------------------------

The worst setup path of top-route-1 ran from ``u_ctb.stride[0]`` to
``u_ctb.wr_addr[9]``, a running sum modulo 3,071 of about 625 ps of logic at
the slow corner. The logic fits the period. The two registers stood 44 um
apart on either side of the boundary between the clk_dsp taps at x = 198.5
and 345.4 um, and the first tap's tree ended about 130 ps after the second's::

    708.2  clock network delay, u_ctb.stride[0] (tap clknet_trunk_clk_dsp_7)
    539.9  clock network delay, u_ctb.wr_addr[9] (tap clknet_trunk_clk_dsp_9)
    -57.6  slack (VIOLATED)

The registers of the address loop (``stride``, ``wr_pos``, ``wr_addr``,
``rd_pos``, ``rd_addr`` and ``mem_addr``, 88 in all) now share the tap nearest
their middle (``SBC_TAP_GROUP``). At the clock tree stage, with the slow
corner and placement parasitics, the ``u_ctb`` ends no longer appear among the
worst paths in any run with the group.

Ingress port buffers
--------------------

On the partition views of port-route-3 the ingress pins carry 2.6 fF against
1.6 fF before, and port buffering placed an input buffer on each ingress
bit. The step that moves spine cells out of the die edge strips moved these
buffers into the spine, so that each such bit crossed its partition twice::

    1002.7  clock network delay (mean arrival at the credit registers)
      82.4  input1351/Y (BUFx6f_ASAP7_75t_SL), placed at (60.6, 122.0) um
    -169.3  slack (VIOLATED), ing4_data[88] to u_port4/ing_data[88]

Port buffers now stay by their pins. clk_lnk setup at the clock tree stage
went from -169.3 ps (TNS -12,702) to between +19.7 and +38.3 ps.

Rail shorts
-----------

The 16 markers of top-route-1 lie on the M1 and M2 rails at y = 2.16 and
336.96 um, the boundary between each partition row and the row of cells
beside its outer edge. The tap step keeps that row because the credit
registers are placed in it first. Cutting the rows that touch a partition
before the credit registers are placed moved them one row away, and the tap
step then kept that row instead. Every global route of a top built so
overflowed by about 6,200 gcell edges, mostly on M2, M4, M6 and M7 at the
west ends of the strips, so the cut was taken back.

An abstract of the partition that keeps its own shapes within 1 um of the
outline (no M1 shape lies outside its core, and the nearest M2 shape stands
0.036 um inside the edge) would leave the rails clear of the partition. Tops
built on it overflowed by 470 to 3,760 edges, mostly on M7 above the
partitions, and none reached detailed routing, so it is not in the flow.

Tries
-----

Each try is a top built from its floorplan. Timing is at the clock tree stage
(slow corner for setup, fast for hold, placement parasitics), in ps.

.. list-table::
   :header-rows: 1

   * - Try
     - Partition views
     - Changes
     - Threads
     - clk_dsp setup
     - clk_lnk setup
     - clk_dsp hold
     - Overflow (edges)
   * - top-route-1
     - port-route-2
     - none
     - 8
     - -74.7
     - +175.4
     - -8.9
     - 2
   * - 1
     - port-route-2
     - rows cut, tap group, scan_en free
     - 2
     - -12.3
     - -16.0
     - -23.8
     - 6,229
   * - 2
     - port-route-2
     - rows cut
     - 4
     - +4.9
     - -10.7
     - -82.2
     - 6,224
   * - 3
     - port-route-2
     - tap group, scan_en free
     - 4
     - +1.9
     - +155.2
     - +8.1
     - 59
   * - 4
     - port-route-2
     - tap group, edge abstract
     - 4
     - +8.1
     - +7.5
     - -10.4
     - 3,719
   * - 5
     - port-route-3
     - rows cut, tap group, scan_en free
     - 8
     - -151.7
     - -169.3
     - -110.4
     - 6,293
   * - 6
     - port-route-3
     - tap group, edge abstract
     - 8
     - -153.3
     - -163.3
     - +3.7
     - 3,760
   * - 7
     - port-route-3
     - 6 with port buffers kept and every divider register at the source
     - 4
     - -299.9
     - +19.7
     - +6.9
     - 470
   * - 8
     - port-route-3
     - tap group, port buffers kept, edge abstract
     - 4
     - +3.3
     - +24.0
     - -47.1
     - 617
   * - 9
     - port-route-3
     - tap group, port buffers kept
     - 8
     - -10.2
     - +38.3
     - -182.4
     - 358

Leaving ``scan_en`` free at the top, as the partition's flow does, also times
paths through the dividers' hold logic, which no mode has, and put
``u_clk_ctrl.egr_div[0]`` at -151.7 ps, so the top keeps it held low.

Open
----

The remaining clk_dsp ends at the clock tree stage are in ``u_clk_ctrl``. The
tree keeps the divide-by-4's high bit (``egr_div[1]``) at the source and puts
its low bit (``egr_div[0]``) and ``sync_q`` on the nearest tap, about 540 ps
later. The path from the high bit to the low bit then needs up to 180 ps of
hold padding at the fast corner, which repair does not always add. Clocking
the low bit at the source (try 7 with ``sync_q``, and once without it) moved
the miss to setup from ``sync_q`` (-117 to -300 ps). The top's global routing
overflows on M7 above the partitions in every try on the new partition
views. In try 9 the overflowing nets (``egr_tdata[117]``, the partitions'
scan outputs and repair buffers between them) leave the crowded west end of
the spine and cross a south partition to its die edge strip at x = 31 to
198 um. The 16 rail shorts, the top's timing after routing and the
``make flow-ci`` check of the top's router markers are open.
