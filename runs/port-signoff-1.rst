port-signoff-1: first whole sign-off of the partition
=====================================================

The sign-off command was run whole on the layout of port-route-1 (routed at
commit 504d96b), from a checkout of commit e9e7562 for the RTL, constraints,
bench and configurations, with four cores. It took about 27 minutes. The lock check had no locked folder to
compare in that checkout and was not judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Reason
   * - design, size, placement, lvs, grid, crossings, routing, macros, bench,
       parasitics, corners, power, exceptions, clocks, constrained, sdc, ir,
       coverage, mutants, drc
     - pass
     -
   * - structure
     - fail
     - ``reg_wdata[31:16]`` unread; ``scan_out[0]`` with two drivers
   * - equiv, rtl
     - fail
     - ``u_coef_regs.active_lag[1]``: the stitched flop's D takes the scan
       output's net and its SI the flop's own next state
   * - electrical
     - fail
     - seven ``scan_in`` ports reach a flop with no buffer
   * - slack
     - fail
     - hold -0.4 ps in func at FF (``rel_slot[21]``); hold -38 to -41 ps in
       shift on ``scan_in[6]`` into a lane's chain
   * - gatesim
     - fail
     - the spine's lockstep assertion fired at time 0 from random start
       states, before the reset had acted

The report lines of the failing checks::

    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail registers: 1 of 4697 registers' next states differ from the synthesised netlist: u_coef_regs.active_lag[1]
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[11], scan_in[3], ...
    fail hold/func/FF: -0.000438 ns (at least 0), rel_slot[21] to rel_slot_q[21]$_DFF_P_/D
    fail hold/shift/SS: -0.03795 ns (at least 0), scan_in[6] to g_lane[2].u_lane.piece[65]$_DFF_P_/SI
    fail synth/test=workload: fails from seed1, seed2: %Error: xport_acc.sv:190: Assertion failed ...

   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +19.7 / +194.0 / +224.0 ps
   * - Hold slack, func, SS / TT / FF
     - +18.4 / +7.9 / -0.4 ps
   * - Clock latency, clk_dsp at SS
     - 189 ps
   * - Clock skew
     - 58 ps
   * - Clock slew at the registers, TT
     - 25.1 ps
   * - Utilization
     - 60.5%
   * - Power, workload at TT
     - 69.3 mW, of which 51.0 mW is the banks' estimate
   * - Static IR drop
     - 0.73% (5.1 mV)
   * - Lines and branches covered
     - 99.7% and 99.5%
   * - Mutants caught, all and control
     - 86.7% and 85.0%

Fixes that followed: the assertions wait for the reset (committed); the
partition's ``reg_wdata`` narrows to the 16 bits that its registers use; the
chain stitching and the scan ports' buffering and hold repair in shift go to
the flow. Coverage and mutants passed on the partition's RTL. At the top, the mutants
check had earlier failed to start, because its reading of the RTL failed the
workload with no mutant on (a race between the divided clocks and
``clk_dsp`` in zero-delay simulation, under repair in the RTL).
