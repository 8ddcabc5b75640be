ci-flow-3: the whole CI from a clean clone
==========================================

``.ci/run`` was run in a fresh clone of commit 440e7ff with an empty build
folder and an empty HOME, at the default eight threads. It passed (exit 0) in
36 minutes 50 seconds of wall time.

.. list-table::
   :header-rows: 1

   * - Part
     - sbc_port
     - sbc_top
   * - model tests, reset, div_sync and lane checks
     - pass
     - pass
   * - lock, design, bench, coverage, mutants
     - 5 passed
     - 5 passed
   * - router markers
     - 0
     - 0
   * - flow check
     - PASS
     - FAIL-pending (top_timing): setup -68.7 ps at slow, hold -8.2 ps at fast
   * - equivalence of the last netlist with the RTL
     - PASS
     - PASS
   * - early sign-off
     - 5 passed, nothing failing
     - 5 passed, nothing failing
   * - floorplan check
     - pass
     - pass, utilization 32.9% listed as open
   * - placed setup, clk_dsp (WNS / TNS)
     - -21.5 / -44.2 ps
     - +30.1 / 0 ps

The top's routed figures equal those of top-pdn-1's second try, built
separately at the same inputs.
