bench-1: testbench and mutants at both levels
=============================================

The nine testbench runs (workload, late, errors, spread, egress, coef, link,
resets, clocks) were run by the sign-off command's bench check at both
levels at commit 24024e0, and by ``tests/run_bench.py`` at both lane counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - sbc_port
     - sbc_top
   * - bench check
     - 13 of 13 items passed
     - 14 of 14 items passed
   * - ``bench_station_msps``
     - 1,272
     - 1,272
   * - ``rtl_simulation_s``, all nine runs
     - 29.1 s
     - 26.4 s

At LANES = 2 the workload gives 636 Msample/s, one beam at full band, as the
specification's Size parameter section says. ``tests/run_bench.py`` measured
the LANES = 4 set at 35 to 45 s of wall time on the shared machine, which
includes the simulator's start of each run; the sign-off command's own figure
is the one above.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All (at least 85%)
     - Control (at least 70%)
   * - sbc_top, bench of commit 5a7df0b
     - 76.7% (23 of 30)
     - 70.0% (14 of 20)
   * - sbc_top, bench of commit 2544b73
     - 90.0% (27 of 30)
     - 75.0% (15 of 20)
   * - sbc_top, bench of commit ee16f86
     - 93.3% (28 of 30)
     - 80.0% (16 of 20)
   * - sbc_top, commit 24024e0
     - 93.3% (28 of 30)
     - 80.0% (16 of 20)
   * - sbc_port, bench of commit 5c7376f
     - 86.7% (26 of 30)
     - 80.0% (16 of 20)
   * - sbc_port, commit 24024e0
     - 86.7% (26 of 30)
     - 85.0% (17 of 20)

The first top run's survivors were answered by tests, not by design changes:
a phase and slope on every tile of the workload, bad CRCs from two tiles
after the other tiles' commits on every port, ``rst_dsp_n`` just after a
``clk_lnk`` edge while credits are granted, ``egr_tvalid`` held low during
``rst_dsp_n``, ``OVERRUN_COUNT`` read twice before its clear, 17 bad CRCs in
a row on one tile of every port, packets that span ``rst_dsp_n``, and a
register read in scan mode with ``clk_cfg`` stopped and running, whose
``scan_clk`` cycle counts must be equal.

Survivors of the last top run, and why no test shows them:

* ``lane_timing`` ``stage[9]`` (port 1) and ``tile_sum`` ``lane_x`` (port 3)
  change only a port's ``psum_valid`` or ``psum_first`` outside valid cycles,
  which the spine does not read at LANES = 4.
* ``rel_seq`` ``block_start`` from ``reg_wdata[7]`` lasts one cycle after a
  ``REL_FIRST`` write and shows only if a release fires in that cycle.
* ``win_rd`` ``due`` and ``read_select`` change reads past the 64th of a
  release, or at ``rel_start``, which never reach a lane.
* The reset of ``free_hold`` coincides with the window flush in
  ``rst_dsp_n``, so nothing differs.

Coverage was measured only in port-signoff-1 (99.7% of lines and 99.5% of
branches of the partition's RTL). The netlist simulations (gatesim) have not
been run with this bench.
