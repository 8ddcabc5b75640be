top-place-1: first placement of the top
=======================================

The top was synthesized with the partitions as black boxes timed by their
placed views, floorplanned, placed and stitched from commit 8c6b8fa with
``make top-place``. Synthesis gave 16,401 cells of the top's own logic
(2,794 um2), against the plan's 28,000. The die came out at 560.7 x 313.2 um
with 7.78 um channels, and the top's own area was 57.3% utilized.

Placed timing at the slow corner was -485 ps WNS and -7,527 ps TNS at
``clk_dsp``. The worst ends were:

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Cause
   * - ``u_cfg_port.read_hold[*]``
     - -485
     - read data of eight partitions and the spine ORed into one register
       across the die
   * - ``u_port7/reg_addr[*]``, ``u_port3/reg_addr[*]``
     - -207
     - register bus to the far partitions in one cycle
   * - ``u_port7/rel_slot[*]``, ``u_port3/rel_slot[*]``
     - -151
     - one ``rel_slot`` register drives all eight partitions through a chain
       of BUFx2 length buffers, and the partition asks for the pin 173 ps
       before the edge
   * - ``u_rel_seq.rel_apply``
     - -101
     - apply decision logic
   * - ``u_ctb.wr_addr[9]``
     - -86
     - corner-turn address sum
   * - ``u_clk_ctrl.u_egress_rst.stage2`` recovery
     - -20
     - the egress reset synchronizer's output, spread over the egress
       domain, also resets a second synchronizer through a long buffer chain

A try that held ``rel_seq``, ``xport_acc`` and the spine registers at
mid-spine and the clock, register and egress units at the west end by regions
made WNS -2,729 ps and was reverted.

Fix that followed: pipeline registers on the register bus and its read
return, one release register per partition, and a short egress reset path,
all in the top's RTL.
