port-signoff-2: the partition signed off
========================================

The sign-off command was run whole on the partition, built from synthesis to
GDS and views in ``build/`` at commit 1b0f4af (the partition's inputs are the
same at 9b746d1), with the RTL and bench of commit 9b746d1, and with
``--record``, which wrote the partition's rows of ``runs/signoff.csv``. It took
17 minutes. The verdict::

    SIGNOFF PASS sbc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it, on commit 1b0f4af, failed gatesim and record. Every gate-level
run stopped at time 0 on the egress phase assertion of the top's RTL, which the
partition's bench runs around the partition::

    fail synth/test=late: fails from seed1: %Error: egr_axis.sv:178: Assertion failed in
      sbc_top_tb.dut.u_egr_axis: write count changed at an egr_clk edge

From a random start state the synchronized egress reset could read released at
time 0. The assertions now start after the first reset (c72db67). Record failed
because ``runs/signoff.csv`` had no row for the partition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +21.1 ps
   * - hold slack, func, FF
     - +8.9 ps
   * - hold slack, shift, FF
     - +9.4 ps
   * - clock arrival at the registers, SS
     - clk_dsp 186 ps, clk_lnk 165 ps from the partition's pins
   * - coverage, lines and branches
     - 99.7% and 99.5%
   * - mutants, all and control
     - 86.7% and 85.0%
   * - power, workload
     - 69.0 mW
   * - static drop
     - 0.89% (6.2 mV)
   * - synthesized cells
     - 25,458
   * - die area
     - 17,193 um2 (144.72 x 118.80 um)

Notes from the report that limit what was judged::

    drc: the deck ran on 36 of the die's 180 windows; --seed draws others
    lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    rtl: not a full proof: 1027 of 14901 compare points rest on 20000 random cycles
    slack: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    ir: static, with ideal supplies: VDD over its 11 pin shapes on M6
