Runs
====

Each row is one run of the flow from committed files, in a clean clone at the
commit given. Timing is at the slow corner with placement parasitics unless
the stage says otherwise, in ps, for clk_dsp, the binding clock. Hold is the
worst hold slack that the stage reports before the clock tree, where it means
little. Area is standard-cell area without the memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - :doc:`port-place-1`
     - 8c6b8fa
     - sbc_port
     - placed
     - 25,389
     - -48.7
     - -870
     - n/a
     - n/a
     - n/a
     - 3,670
     - 61%
   * - :doc:`top-place-1`
     - 8c6b8fa
     - sbc_top
     - placed
     - 16,401
     - -485
     - -7,527
     - n/a
     - n/a
     - n/a
     - 2,794
     - 57.3%
