shift-restart-1: the egress phase assertions after a shift and a restart under reset
===================================================================================

The shift-restart check (``make check-shift-restart``) was run at 881b49b,
whose RTL is that of f11a7eb. Each run streams a block, stops ``clk_dsp`` and
``clk_cfg`` low with 400 beats sent, shifts for 50 to 650 ``scan_clk`` cycles
on each side of one capture, and then starts ``clk_dsp`` again at the instant
that all four resets are asserted, with ``div_sync`` 4 to 34 cycles later and
the resets released after 40 ns. Seven of the eight runs failed, at both lane
counts, on the first ``clk_dsp`` edge after the restart::

    lanes4_stop0 four-state start (5.3 s):
      restart at 19365.540 ns, first clk_dsp edge 0.370 ns later, div_sync after 4 cycles at 19368.315 ns
      ERROR: rtl/top/egr_axis.sv:207: write count changed at an egr_clk edge at 19365910 ps
      ERROR: rtl/top/egr_axis.sv:211: egr_phase off the egr_clk edges at 19365910 ps
    lanes2_stop0 four-state start (5.9 s):
      restart at 29222.340 ns, first clk_dsp edge 0.518 ns later, div_sync after 34 cycles at 29247.463 ns
      ERROR: rtl/top/egr_axis.sv:207: write count changed at an egr_clk edge at 29222858 ps
      ERROR: rtl/top/egr_axis.sv:211: egr_phase off the egr_clk edges at 29222858 ps
    shift-restart check: FAIL, 7 of 8 starts

No other design assertion fired after the restart, no control output was
unknown after either release, ``egr_tvalid`` was 0 from the third
``clk_egr`` edge of the reset on, and after the restart every run sent one
whole block with the armed slot as its timestamp and no gap bit.

Cause
-----

In scan mode ``scan_clk`` drives ``dsp_clk`` and ``egr_clk`` alike, so
``egr_phase`` and the assertions' ``egr_toggle`` both step on every shift
edge, while the dividers hold. When ``clk_dsp`` starts again, the held
dividers give ``clk_egr`` edges in the old phase, but ``egr_phase`` is left
where the shift put it. The raw egress reset reaches ``egress_hold_n`` only
through its two-flop copy on ``dsp_clk``, and ``reset_seen`` has been 1 since
power-up, so the assertions are still on at the first two edges of the
restart. They fire unless ``egr_phase`` happens to be 0 at the first edge.
That was the case in ``lanes4_stop1`` (431 shift edges, stop in cycle 1),
which passed.

Local trial
-----------

The mend was tried in the working tree only and withdrawn afterwards. In
``egr_axis`` ``reset_seen`` is cleared while ``sbc_top.scan_mode`` is 1,
and ``!egr_rst_n`` is added to ``checks_off``, so the assertions are off from
the raw reset's assertion and after every shift until the egress reset has
been seen again. With it all eight runs pass. Each half alone also passed all
eight runs (checked with ``--replace``).

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Shifts
     - ``div_sync`` delay
     - First edge (period)
     - f11a7eb
     - Local trial
   * - ``lanes4_stop0``
     - 4
     - 50, 650
     - 4
     - 0.5
     - FAIL, 5.3 s
     - PASS, 5.5 s
   * - ``lanes4_stop1``
     - 4
     - 333, 97
     - 34
     - 0.1
     - PASS, 4.9 s
     - PASS, 4.4 s
   * - ``lanes4_stop2``
     - 4
     - 650, 50
     - 17
     - 0.9
     - FAIL, 5.2 s
     - PASS, 6.1 s
   * - ``lanes4_stop3``
     - 4
     - 128, 401
     - 9
     - 0.3
     - FAIL, 5.6 s
     - PASS, 6.3 s
   * - ``lanes2_stop0``
     - 2
     - 50, 650
     - 34
     - 0.7
     - FAIL, 5.9 s
     - PASS, 6.9 s
   * - ``lanes2_stop1``
     - 2
     - 512, 263
     - 4
     - 0.2
     - FAIL, 7.6 s
     - PASS, 5.0 s
   * - ``lanes2_stop2``
     - 2
     - 201, 202
     - 23
     - 0.5
     - FAIL, 5.8 s
     - PASS, 5.3 s
   * - ``lanes2_stop3``
     - 2
     - 650, 649
     - 12
     - 0.95
     - FAIL, 7.5 s
     - PASS, 5.8 s

The whole check took 49 s at f11a7eb and 46 s with the trial.

Assertions in scan mode
-----------------------

The partitions' assertions and the spine's release latency check have no
scan mode term, and with releases in progress at the stop they fire during
the shift in every run, 24 to 586 times a run, with and without the trial.
The check prints them as notes. They were (``sbc_port.sv`` unless named):

* line 434, window free request changed at a ``clk_lnk`` edge (every run),
* line 437, window free slot changed at a ``clk_lnk`` edge,
* line 428, ``rel_start`` not in the cycle that starts with a ``clk_lnk``
  edge,
* line 431, release, slot or flush for ``clk_lnk`` changed at a ``clk_lnk``
  edge,
* line 470, ``psum_valid`` off its fixed latency after ``rel_start``,
* ``sbc_top.sv`` line 726, station sample valid outside the release latency.

Not checked
-----------

The beats' data are not compared with the model, and only tile 0 of each
port sends packets. The chains are not stitched in the RTL, so ``scan_in``
reaches no flip-flop and the shift only clocks the functional logic. The
netlists, random start states, Verilator and the restart phase of
``clk_cfg`` (always a half period after the restart) were not run. Three
copies of ``egr_axis`` were run with the trial to see the bench's own checks
fail, and each failed all eight runs. With ``egr_tvalid`` kept through the
reset, ``egr_tvalid`` was 1 on ``clk_egr`` edge 3 of the reset. With
``egr_tuser`` left out of the reset, it was unknown from the power-up release
on. With ``fifo_write`` left out of the reset, no beat left the egress before
the shift or after the restart, and both waits for beats failed.
