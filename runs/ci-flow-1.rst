ci-flow-1: the flow of CI from a clean clone
============================================

``make route-ci early check-floorplan`` was run in a fresh clone of commit
ee16f86 with an empty build folder and the default eight threads. It took 12
minutes of wall time.

The partition went from synthesis to detailed routing with no router marker.
The top went through placement and the clock tree, and its global routing
stopped with congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

``route-ci`` accepted this because ``signoff/pending`` lists the top's routing
under ``top_routing``. The early sign-off gave SIGNOFF PARTIAL at both levels,
with placement (taps), constrained, exceptions and sdc passing; the lock was
not judged, because the clone had no locked folder beside it. The floorplan
check passed at both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - sbc_port
     - sbc_top
   * - utilization at placement
     - 59.7% (target 62%)
     - 33.3% (target 60%, listed as open)
   * - longest scan chain
     - 302 of 16 chains, 4,733 flops
     - 449
   * - channels
     - n/a
     - 2.16 um
   * - pin sides, orientations, layers
     - pass
     - pass

Placed timing at the slow corner, from each level's placement report:

.. list-table::
   :header-rows: 1

   * - Clock
     - sbc_port WNS / TNS (ps)
     - sbc_top WNS / TNS (ps)
   * - clk_dsp
     - -21.5 / -44.2
     - -359.1 / -9,674.5
   * - clk_lnk
     - +103.8
     - +114.8
   * - clk_egr
     - n/a
     - +57.1
   * - clk_cfg
     - n/a
     - +3,278

The partition is within the 5% target (-37 ps) at placement. The top is not:
its worst ends are ``u_ctb.drop_pending`` (-359.1 ps) and ``u_ctb.rd_pos``
(-212.7 ps), the corner-turn's overrun and read-position logic, which this
commit placed far from the memories' row. Commit a79a6c6, which came after
this run, put the corner-turn's address loop on one clock tap, and
top-route-2 gives the top at -10.2 ps after the clock tree with it; it was
not placed again from a clean clone.

The testbench and mutants part of CI was not run in this clone; bench-1 gives
its figures.
