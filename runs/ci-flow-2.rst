ci-flow-2: the flow check and equivalence in CI
===============================================

``make route-ci TOOL_THREADS=4`` was run in a fresh clone of commit 7d127ee
with an empty build folder. It passed in 799 s of wall time. Both levels
routed with no router marker, both flow checks ended without a fault of
their own, and both last netlists were proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - sbc_port
     - sbc_top
   * - stage checked
     - final
     - routed, parasitics extracted in the check's session
   * - router markers
     - 0
     - 0
   * - constraint warnings in the flow's logs
     - 0 in 16 logs
     - 0 in 14 logs
   * - illegal placements and macros
     - 0 (8 macros)
     - 0 (20 macros)
   * - unconnected supply pins, unrouted nets
     - 0, 0
     - 0, 0
   * - unconstrained endpoints
     - 0
     - 0, and 16 timed only by a max-delay bound
   * - worst setup, slow / fast (ps)
     - +15.2 / +188.0
     - -41.4 / +120.2
   * - worst hold, slow / fast (ps)
     - +20.9 / +4.9
     - +1.6 / -1.7
   * - flow check
     - PASS
     - FAIL-pending (``top_timing``)
   * - equivalence
     - PASS in 56 s, ``final.v``
     - PASS in 14 s, ``routed.v``, 8 partitions and 12 memories as boxes

The top's negative slack is listed in ``signoff/pending`` under
``top_timing``. Its worst setup end is ``u_ctb.rd_addr[3]`` at clk_dsp, and
its worst hold end a scan input of ``u_egr_axis``. The total negative setup
slack is -619.2 ps.

Partition reset pins
--------------------

A first run of the same checks, before they counted bounded pins as
constrained, failed the top on the partitions' reset pins::

    constraint check: Warning: There are 16 unconstrained endpoints.
    unconstrained endpoint: u_port0/rst_dsp_n
    unconstrained endpoint: u_port0/rst_lnk_n

All 16 are ``rst_dsp_n`` and ``rst_lnk_n`` of the eight copies. The
partition's slow view gives each of these pins a setup check against
``clk_dsp`` and ``clk_lnk``, but the top's reset ports have no input delay,
because they are asynchronous, so no clocked arrival reaches those checks. The
``set_max_delay 2000 -to [get_pins u_port*/rst_dsp_n]`` bounds time the paths
(about 1.9 ns of slack at ``u_port0/rst_dsp_n``) without making the checks
constrained, and a ``set_min_delay`` on the same pins changed nothing. In a
trial session on the same database, ``set_input_delay 0 -clock clk_dsp`` on
``rst_dsp_n`` took its eight pins off the list and left the eight
``rst_lnk_n`` pins.

The final constraint report counts a listed pin that a max-delay bound times
as constrained (commit 11910dc), and the flow check now does the same. With
the three bounds from the two reset ports taken out of a copy of the
constraints, the 16 pins are listed again and the check fails.

Skipped top
-----------

The branch of ``route-ci`` that skips the top's checks was tried on a build
whose router report held one marker, while the pending file still listed
``top_routing``: ``route-ci`` printed that the top's flow check and
equivalence are skipped and ended with status 0.

Not run
-------

The testbench, mutants, early sign-off and floorplan check of ``make ci``
were not run in this clone. The flow check reads setup and hold at the slow
and fast corners only, without the typical corner, and does not judge slew,
capacitance, antennas or opens inside a wire, which sign-off covers.
