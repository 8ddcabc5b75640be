top-place-2: the top with one release register set per partition
=================================================================

Commits 7b297b1 and 1351edc gave each partition its own release registers
(with the slot count a cycle ahead, so each ``rel_slot`` copy is one register
after it) and made the cross-port sum first add the two ports that face each
other across the spine. Placed at the slow corner, ``clk_dsp`` came to
-59.0 ps WNS and -105.8 ps TNS over 9 ends, against -485 ps and -7,527 ps in
top-place-1. Two runs of the same inputs gave identical reports.

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
   * - ``u_xport_acc.part_q[2][12]/SI`` (scan hop through four buffers)
     - -59.0
   * - ``u_xport_acc.pair_q[0][7]``
     - -12.7
   * - ``u_ctb.word_data[35]``
     - -12.4
   * - ``u_xport_acc.sum_q[21]``
     - -8.0
   * - ``u_spine_regs.spine_rdata[7]``
     - -3.8

Every functional end is within the -37 ps target. The only end beyond it is a
scan shift path whose chain neighbour was placed about 600 um away, which the
stitching by location after global placement does not see once detailed
placement moves cells.

Five further RTL variants (a register bus with a copy per column, a two-stage
corner-turn merge, half sums per spine side) were placed and were all worse,
between -171.7 and -785.5 ps, because whole units moved along the spine from
run to run; none was committed. The register-bus variant also pushed a
register access past the 60 ``clk_lnk`` cycles that the testbench's scenario
allows.

Open after this run: the scan hop, and placement bounds for the spine's units.
