ci-flow-4: the whole CI from a clean clone, with the gated divided clocks
=========================================================================

``.ci/run`` was run in a fresh clone of commit 8fc5d04, whose design and flow
are those of the release commit abff863 (the commits between them change
documents only), with an empty build folder, an environment holding only
PATH and FLOW_HOME, an empty HOME, and the default eight threads. It passed
(exit 0) in 3,089 s (51.5 minutes) of wall time, while the release run's
sign-off shared the machine.

.. list-table::
   :header-rows: 1

   * - Part
     - sbc_port
     - sbc_top
   * - model tests, reset, div_sync (five starts, shift exit), scan mode and lane checks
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
     - FAIL-pending (top_timing): setup -23.8 ps at slow
   * - equivalence of the last netlist with the RTL
     - PASS (51 s)
     - PASS (12 s)
   * - early sign-off
     - 5 passed, nothing failing
     - 5 passed, nothing failing
   * - floorplan check
     - pass, 59.7%
     - pass, utilization 32.9% listed as open

The top's routed setup equals that of the release run's flow, built
separately from the same inputs. The flow checks' slack is the flow's own
final report, not sign-off's.
