top-signoff-1: first whole sign-off of the top
==============================================

The sign-off command was run whole on the top routed at commit 9b746d1
(top-route-3), with ``--record``, in the main checkout. It took 83 minutes,
most of it in the timing audit of each mode, the static drop and the DRC deck.
The partition's run beside it was the first of port-signoff-2, on the
partition's RTL before 48b869e. The verdict::

    SIGNOFF FAIL sbc_top (not signed off): 21 passed; failed: gatesim, crossings, ir, drc,
      slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The layout of 11910dc is the same as that of 9b746d1 (the same final timing to
0.1 ps; the later commits change no input of the layout). On it, in a fresh
clone with port-signoff-2's partition run beside it,
``--only lock,gatesim,crossings,levels`` and then ``--only crossings`` were
run again. gatesim, crossings and levels pass there.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run (9b746d1)
     - Again (11910dc)
     - Cause
   * - gatesim
     - fail, all 18 runs at time 0
     - pass, 18 of 18
     - the partition's link-side assertion fired from random and all-ones
       start states before any reset (48b869e)
   * - crossings
     - fail
     - pass, 10 of 10
     - a scan chain ends on ``u_cfg_port.held_wdata`` at ``scan_out[142]``,
       now listed on its own ahead of the held words' entry
   * - levels
     - fail
     - pass
     - the partition's run was on the RTL before 48b869e
   * - slack
     - fail
     - not run
     - see below
   * - clocks
     - fail
     - not run
     - see below
   * - electrical
     - fail
     - not run
     - scan output buffers drive the west edge with 660 ps of slew
   * - ir
     - fail
     - not run
     - the grid was fed only at 44 M6 pin shapes
   * - drc
     - fail
     - not run
     - the own area's M6 to M9 via stacks
   * - the other 21
     - pass
     - not run
     -

The report lines of the failing checks::

    fail setup/func/SS: -0.031069 ns (at least 0), u_rel_seq.slot_ahead[18]$_SDFF_PP0_/QN to
      u_rel_seq.block_start$_SDFF_PP1_/D; 18 of 16613 endpoints miss, by 0.2622 ns in all
    fail hold/func/FF: -0.00217 ns (at least 0), u_egr_axis.g_pair[1].odd_word[2]$_DFF_P_/QN to
      u_egr_axis.g_pair[0].even_word[2]$_DFF_P_/SI; 3 of 16402 endpoints miss
    fail hold/shift/SS: -0.22722 ns (at least 0), u_cfg_port.held_wdata[4]$_DFF_P_/QN to
      u_cfg_port.reg_wdata[4]$_DFF_P_/D; 40 of 16469 endpoints miss, by 6.269 ns in all
    fail output_hold/shift/FF: -0.083573 ns (at least 0), u_egr_axis.egr_tdata[115]$_DFFE_PP_/QN
      to egr_tdata[115]; 86 of 323 endpoints miss
    fail removal/shift/FF: -0.018213 ns (at least 0), u_clk_ctrl.u_egr_rst.stage2$_DFF_PN0_/QN to
      u_clk_ctrl.u_egress_rst.stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
    fail port_skew/func/SS/clk_dsp: 0.17099 ns (at most 0.037035), u_clk_ctrl.sync_q$_DFF_P_/CLK
      at 0.4129, mean 0.5839; 2 of 2 port registers over
    fail slew/func/TT: 79.352 ps (at most 60), credit_q[7]$_DFF_P_/CLK; 1 of 6081 pins over
    fail slew/func/SS: 63 pins over; worst scan_out_buffer_139/Y 0.6605 ns (at most 0.32)
    fail drop/VDD: 459.34 % (at most 2), 3.22e+03 mV at u_port5 (227.448, 57.78)
    fail rule/M7.W.2: 400 of 'Max. horizontal width of M7 : 640nm' at (372.60, 153.90) in sbc_top
    fail rule/V6.S.1-2-3: 38330 of 'Min. spacing between V6 : 45nm' at (373.08, 153.86) in sbc_top

Figures: 17,488 synthesized cells, 36,688 placed, 5,040 um2 of standard-cell
area, 785,290 um of signal wire, 662 mW on the workload (645 mW of it in the
partitions and memories), mean clock arrival at the slow corner 584 ps on
clk_dsp and 766 ps on clk_lnk.

Findings
--------

- Shift-mode hold is not repaired by the top's flow, which holds ``scan_en``
  low because freeing it times the dividers' hold logic in a way that no mode
  has (top-route-2). The top needs a repair pass in the shift mode's
  constraints.
- The port-skew rule wants div_sync's register near the registers' mean
  clock arrival, and the path from it to the dividers, which are clocked at
  the tree's source about 600 ps earlier, then has about 115 ps. Clocking the
  register earlier (1b0f4af) met that path but breaks the rule. A register
  between them on an intermediate clock would meet both and delays div_sync's
  effect by one clk_dsp cycle, which the specification would have to state.
- The DRC deck ran on 408 of the die's 2,040 windows, and 350,272 markers in
  17 rules that stock blocks break too were not judged.

The project's checks on this layout
-----------------------------------

``make check-scan check-clock-tree check-flat-timing`` was run on the netlists
and parasitics that this run and the partition's wrote (the clock-tree and
flat checks after 8bc9304, which reads the parasitics by their corner names).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - scan shift
     - PASS
     - 16 chains in the partition (4,733 flops), 144 at the top (43,931 flops,
       longest 449), every chain shifted end to end
   * - clock tree
     - FAIL, 12 errors
     - insertion at SS: clk_dsp 677.8 ps (650), clk_lnk 846.5 ps (765),
       clk_egr 588.6 ps; skew at crossing registers up to 321.4 ps (120)
   * - flat timing
     - FAIL-pending (flat_timing)
     - lnk to dsp setup -238.0 ps on 5,345 ends, dsp to lnk hold -160.0 ps at
       SS and -132.9 ps at FF, shift hold -226.9 ps; inside the partitions
       setup is -178.7 to -238.0 ps, all from clk_lnk's lag

The clock-tree check counts the dividers, which are clocked at the source,
among clk_dsp's registers, so its clk_dsp skew (633.6 ps) is between a
divider and a leaf. No SDC limits clock-path slew, so the check measured none.
