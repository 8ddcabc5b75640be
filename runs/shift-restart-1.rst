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

Mend
----

Commit f79fe17 switches the egress assertions off from the raw reset's
assertion (``!rst_egr_n`` or ``!rst_dsp_n`` of ``sbc_top``) and clears
``reset_seen`` while ``scan_mode`` is 1, so they stay off after every shift
until the egress reset has been seen again. The same trial in the working
tree at 881b49b had passed all eight runs, and each half alone also passed.

The partitions' assertions and the spine's checks had no scan mode term, and
with releases in progress at the stop they fired during the shift in every
run. At first the check printed those as notes. The judge now fails on them
as on any other, and the clone of 0b04f27 (egress assertions mended, the
others not) failed all eight runs on them::

    ERROR: rtl/port/sbc_port.sv:434: window free request changed at a clk_lnk edge at 12433040 ps
    ERROR: rtl/port/sbc_port.sv:437: window free slot changed at a clk_lnk edge at 12433040 ps
    ERROR: rtl/port/sbc_port.sv:428: rel_start not in the clk_dsp cycle that starts with a clk_lnk edge at 12393780 ps
    ERROR: rtl/port/sbc_port.sv:431: release, slot or flush for clk_lnk changed at a clk_lnk edge at 12393780 ps
    shift-restart check: FAIL, 8 of 8 starts

The next commit clears the ``reset_seen`` flags of ``sbc_port``, ``win_rd``,
``xport_acc`` and ``sbc_top`` during a shift (``scan_en`` in the partition,
``scan_mode`` at the top) and holds their assertions off meanwhile, as for
the egress. With it the check passes all eight runs, with no note.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - f11a7eb
     - FAIL, 7 of 8 (egress phase assertions at the restart), besides the
       notes in scan mode
   * - 0b04f27
     - FAIL, 8 of 8 (partition assertions in scan mode)
   * - with the scan mode mend
     - PASS, 8 of 8

Not checked
-----------

The beats' data are not compared with the model, and only tile 0 of each
port sends packets. The chains are not stitched in the RTL, so ``scan_in``
reaches no flip-flop and the shift only clocks the functional logic. The
netlists, random start states, Verilator and the restart phase of
``clk_cfg`` (always a half period after the restart) were not run. Three
copies of ``egr_axis`` were run with the egress mend to see the bench's own checks
fail, and each failed all eight runs. With ``egr_tvalid`` kept through the
reset, ``egr_tvalid`` was 1 on ``clk_egr`` edge 3 of the reset. With
``egr_tuser`` left out of the reset, it was unknown from the power-up release
on. With ``fifo_write`` left out of the reset, no beat left the egress before
the shift or after the restart, and both waits for beats failed.
