top-route-3: the top routed with no router marker
==================================================

The top was built from synthesis to GDS in ``build/`` with eight threads, on
the partition of port-signoff-2. Each try below is a whole top flow. The
routed figures are from the flow's final report: slow corner for setup, fast
for hold, extracted parasitics, in ps.

Die edge strips
---------------

The 358 overflowing gcell edges of top-route-2 (355 on M7) had one cause. The
channels beside the corner-turn row are full after the first resize, so the
legalizer moved repair buffers to the nearest free rows, which were the strips
between the partitions' outer edges and the die edge. Their nets then crossed
a partition on M7, where the partition's M6 pin straps are joined to the M8
straps by via stacks and where the reserved bands leave no track::

    violation type: Vertical congestion
        srcs: net:egr_tdata[117]
        comment: capacity:0 usage:1 congestion:1
        bbox = (31.3500, 2.8500) - (31.9200, 3.4200) on Layer -
    egr_tdata[117]: load_slew17882 BUFx5_ASAP7_75t_R Y 219.024 1.89

The strips are now an exclusive region whose members are the ingress port
buffers and the credit registers (``flow/scripts/edge_fence.tcl``). The credit
registers stand in the first row clear of the rows that the tap step cuts
around a partition, so the row next to the partition is cut too, and its M1
and M2 rails no longer overlap the partition's obstruction, which caused the 16
shorts of top-route-1. Global routing then ended with 4 edges over, all with
free tracks, and detailed routing with no marker.

Placed timing
-------------

The placed clk_dsp miss of ci-flow-1 (-359.1 ps, ``u_ctb.drop_pending``) was
sizing that placement had not repaired: an INVx1 drove 16 fF with 205 ps of
delay. Setup is now repaired after detailed placement, and the clock source
cells (dividers, their next-state logic, div_sync's registers) are moved to the
clock mux before the first resize. div_sync's register had been placed 373 um
from its pin, and its 400 ps input budget left -455.6 ps. Placed clk_dsp slack
is now +22.5 ps (4dc0063) and 0 failing ends in every later try.

Dividers
--------

The divide-by-4's low bit is now clocked at the source with its high bit,
which took fast hold at the clock tree stage from -182.4 to +7.1 ps. That left
the path from div_sync's register, clocked at the register leaves about 600 ps
after the source, to the dividers at -75.0 ps. div_sync is now registered
twice (RTL): ``sync_q`` beside the dividers, clocked from the first level of
the nearest tap's tree at about 487 ps, and ``sync_phase`` for the link phase.
The low bit's next-state gates and ``sync_phase`` are moved to the clock mux
with the dividers.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placed clk_dsp
     - Tree clk_dsp setup / fast hold
     - Overflow
     - Markers
     - Routed clk_dsp setup (TNS)
     - Routed clk_egr setup
     - Routed fast hold
   * - 9c75121
     - none (start of this record)
     - -455.6
     - not run
     - 358 edges
     - not routed
     - n/a
     - n/a
     - n/a
   * - 4dc0063
     - fence, credit row, placement repair, low bit at the source
     - +22.5
     - -75.0 / +7.1
     - 4 edges
     - not routed
     - n/a
     - n/a
     - n/a
   * - 1b0f4af
     - sync_q on a tap's first level, div_sync registered twice
     - met
     - -49.4 / n/a
     - 4 edges
     - 0
     - -54.5 (-1,016.7)
     - -41.7
     - -6.5
   * - 9b746d1
     - next-state gates and sync_phase at the clock mux; egress assertion fix
     - met
     - +11.2 / n/a
     - 4 edges
     - 0
     - -41.4 (-619.2)
     - +31.4
     - -1.7

A try on 9b746d1 less the egress fix but with the credit registers on a buffer
outside their tap's tree is not in the flow. The tree builder balanced the
partitions' clk_lnk pins against that buffer and they came 40 to 65 ps later
(649 to 716 ps against 605 to 651 ps), and routed clk_dsp setup went to
-89.0 ps. The buffer's net had a slew of about 600 ps.

Open
----

- Global-route repair adds about 4,300 hold buffers. The gated branches of
  the tap trees end up to 280 ps after the free ones once the wires are
  routed, which the tree stage's estimate does not show (``u_egr_axis`` pair
  registers at 689 ps against ``u_cfg_port`` at 411 ps).
- clk_lnk reaches the partitions' pins 150 to 300 ps after clk_dsp at the
  clock tree stage of 1b0f4af (605 to 651 ps against 395 to 504 ps), because
  the tree builder balances the partitions' clk_lnk registers with the credit
  registers across the partitions. The partition was signed off for 60 ps.
  The flat timing check shows it, see the README's open items.
- The top's final-stage constraint check reports the partitions' 16 reset
  pins as unconstrained endpoints, although the reset bounds time them
  (``report_checks`` gives each a 2 ns path), so ``make top-final`` ends with
  an error after writing the GDS and picture.
