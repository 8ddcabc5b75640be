scan-leaf-1: scan chains stitched after the clock tree, leaf by leaf
====================================================================

In release 1.1 the chains were stitched by location right after the first
global placement, before any clock tree existed. The tree builder then
clustered the registers by its own measure, so that neighbours on a chain
sat on different leaves: on the routed netlists the partition's 16 chains
changed leaf 2,221 times over 4,733 scan flip-flops, and the top's 3,671 times
over 6,059. Where the two leaves lie on different subtrees their arrivals
differ by up to 181 ps at the top, and hold repair padded almost every shift
path. Of the top's 9,501 hold buffers 6,410 pad scan inputs, and 474 of the
partition's 4,482 (``make hold-buffers``).

The stitch now runs at the clock-tree stage (``SBC_SCAN_STAGE = cts`` in both
levels' settings), in ``cts_finish.tcl`` after the tree, the latency plan and
the delayed roots and ahead of ``repair_timing_helper``, whose hold repair then
pads the shift paths that remain. The call after global placement returns at
once, so the placed database has no chains. Each clock domain is walked down
its tree from its first scan input, the nearest subtree first at every
branch and a leaf's flip-flops nearest first, and the walk is cut into the
domain's chains. ``scan_chains.rpt`` gains a column with each chain's leaf
changes::

    chain domain edge length leaf_changes first last
    0 clk_dsp H 302 12 g_lane\[1\].u_lane.piece\[212\]$_DFF_P_ g_lane\[1\].u_lane.piece\[167\]$_DFF_P_
    128 u_clk_ctrl.u_dsp_mux.u_ao H 399 89 u_egr_axis.egr_tdata\[98\]$_DFFE_PP_ u_egr_axis.g_pair\[3\].even_word\[77\]$_DFF_P_
    143 u_clk_ctrl.u_cfg_mux.u_ao H 85 23 u_cfg_port.held_addr\[14\]$_DFF_P_ u_cfg_port.request$_SDFF_PP0_

The clk_cfg chain now ends on the register port's request, which sign-off's
crossings check failed as a synchroniser source that reaches
``scan_out[143]``. The top's crossing entry for the chain's end names the
request instead of the held address bit, and crossings passes (10 of 10).

Runs
----

Both levels were built with ``TOOL_THREADS=4`` in one clone, first at
bd1268b (release 1.1's design, unchanged) and then at a1983ba. The build at
bd1268b gave release 1.1's figures exactly (9,501 and 6,410 hold buffers at
the top, -24.1 ps of flow setup). The partition's new timing views made
synthesis rebuild the top (17,514 cells against 17,539), so the top's
layouts differ by more than the chains.

::

    make port-final port-views TOOL_THREADS=4
    make top-final TOOL_THREADS=4
    make hold-buffers HOLD_NETLIST=build/sbc_port/final.v
    make hold-buffers
    make early TOOL_THREADS=4
    make check-floorplan
    signoff run signoff/sbc_port.toml --only timing,crossings,structure,equiv -j 4 --out build/signoff/scan-leaf/sbc_port
    signoff run signoff/sbc_top.toml --only timing,crossings,structure,equiv -j 4 --out build/signoff/scan-leaf/sbc_top
    make check-scan CHECK_SIGNOFF_DIR=build/signoff/scan-leaf
    make check-flat-timing CHECK_SIGNOFF_DIR=build/signoff/scan-leaf
    signoff run signoff/sbc_top.toml --only slack,electrical -j 4 --out build/signoff/scan-leaf/sbc_top-pending

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, before
     - Partition, after
     - Top, before
     - Top, after
   * - leaf changes on the chains
     - 2,221
     - 247
     - 3,671
     - 953
   * - hold buffers, all
     - 4,482
     - 3,668
     - 9,501
     - 3,085
   * - hold buffers at scan inputs
     - 474
     - 23
     - 6,410 (and 29 shared with logic)
     - 229 (and 1)
   * - hold buffers at register data inputs
     - 1,212
     - 1,159
     - 1,421 (and 34 shared with logic)
     - 1,280 (and 217)
   * - logic cells in the final netlist
     - 32,418
     - 31,618
     - 39,652
     - 32,697
   * - clk_dsp setup at the clock-tree stage, slow
     - +7.4
     - +3.7
     - -56.3
     - +2.3
   * - clk_dsp setup, flow's final report, slow
     - +11.2
     - +10.4
     - -24.1
     - +5.4
   * - clk_dsp hold, flow's final report, fast
     - +4.8
     - +3.6
     - +12.2
     - +13.4
   * - setup, sign-off
     - +22.0 (release 1.1)
     - +19.2
     - -21.5 (release 1.1)
     - +5.8
   * - hold, sign-off
     - +2.4 (release 1.1)
     - +0.8
     - +2.9 (release 1.1)
     - +4.0
   * - scan shift check
     - PASS (release 1.1)
     - PASS
     - PASS (release 1.1)
     - PASS
   * - flat timing, worst clk_dsp setup
     - n/a
     - n/a
     - -21.8 (release 1.1)
     - -26.4
   * - flat timing, shift hold at FF
     - n/a
     - n/a
     - +2.9 (release 1.1)
     - +0.1

The placed databases carry no chains now. ``make early`` passed at both
levels on them (lock, placement, sdc, constrained and exceptions), and
``make check-floorplan`` passed, reading the chain report of the clock-tree
stage (16 chains of at most 302 flip-flops in the partition and 399 at the
top). The placement hook's timing report reads no chain.

Slack is in ps. Leaf changes are counted on the routed netlists before and
from ``scan_chains.rpt`` after, which agree on the new layouts. At the top's
clock-tree stage hold repair inserted 578 buffers instead of 2,860, and setup
repair 2,459 instead of 1,085. The chains' jumps between subtrees are no longer
buffered by the placement's design repair, which ran before the stitch, and
the setup repair of the functional shift paths on clk_dsp buffers them
instead. The top's routed wire grew from 788,486 to 800,666 um.

Sign-off
--------

The partition passed every check that was run: structure, equiv, crossings,
electrical, parasitics, slack, corners, constrained, clocks, exceptions and
sdc. Its worst hold (+0.8 ps, shift at FF) is on the ``reg_wdata[8]`` input,
not on a chain. The top's run gave::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer8093/A 0.3226 ns (at most 0.32)
    FAIL  slack        48 of 49 items passed
          fail pending/*: nothing fails under the pending row sbc_top:slack: remove the row
    setup/func/SS: 0.005813 ns (at least 0), div_sync to u_clk_ctrl.sync_q$_DFF_P_/D
    hold/func/FF: 0.00395 ns (at least 0), u_ctb.mem_addr[3]$_DFFE_PP_/QN to u_ctb.g_mem[3].u_sram.u_mem/addr_in[3]
    PASS  crossings    10 of 10 items passed
    PASS  clocks       19 of 19 items passed

Structure, equiv, parasitics, corners, constrained, exceptions and sdc
passed as well.

``rebuffer8093`` is the top's first cell after ``u_port5/scan_out[8]``. In the
partition that pin is driven by the chain's port buffer, which stands beside
the chain's last flip-flop 111 um from the pin. A port buffer at each of the
partition's scan outputs, as the top has, was tried: it changed the
partition's views, synthesis rebuilt the top once more (17,529 cells), and
that top's routed repair rounds ended at -66.2 ps of setup with 1,734 router
markers, so the flow stopped in extraction. It was not kept, and the slew is
listed in ``signoff/pending``. The top's setup now passes sign-off and the
top's flow (+5.4 ps), so the ``sbc_top:slack`` and ``top_timing`` rows are
removed. The register-port write that they named moved between +7.7 and
-24 ps from one routed top to the next (top-plan-1), and this top was also
synthesized anew, so the gain is not credited to the chains.

Flat timing (``make check-flat-timing``) still fails on one pair. Timed flat,
clk_dsp setup misses by 26.4 ps on 2 ends, both from ``div_sync`` to
``u_clk_ctrl.sync_q``, the path that sign-off at the top alone passes by
5.8 ps. The register-port write meets. Shift hold at FF is met by 0.1 ps,
against 2.9 ps in release 1.1. The ``flat_timing`` row now gives these
figures.

With the rows changed, the top's run of slack and electrical alone read
slack PASS (48 of 48 items) and electrical OPEN.

Not run
-------

The whole sign-off of either level (placement, routing, DRC, LVS, power, IR,
gate-level simulation and the record check among others), the clock-tree
check, the project's equivalence check (``make equiv``) and CI as a whole.
``runs/signoff.csv`` was not renewed, so a whole run's record check will see
the changed slack.
