signoff-corners-1: sign-off with the clock tree read at every corner
=====================================================================

Sign-off's run writes each level's parasitics at SS, TT and FF, but the
project's clock-tree check, the part of ``make signoff`` that holds every pin
of the clock network (tree buffers, clock gates, muxes and clock pins) to the
constraints' clock-path slew limit of 80 ps, read the slow and fast corners
only: its make target used the flat timing's corners. Sign-off's electrical
check applies Liberty's limit at TT, and its clock check reads only the
register clock pins against its own 60 ps, so a layout with a clock-network
pin over 80 ps at typical alone would have passed ``make signoff``.

Change
------

- Commit 030f8bd: ``check_clock_tree.py`` takes the run's parasitics with
  ``--all-parasitics GLOB`` and fails, before it times anything, on a corner
  of theirs that it does not read; its default corners are slow, typical and
  fast; it keeps its printed report. The new
  ``check_clock_tree_corners.py`` tests the check's corners
  (``scripts/README.rst``, Clock tree corners).
- Commit 90fa626: ``make check-clock-tree`` reads slow, typical and fast with
  both levels' parasitics of sign-off's run as the run's, and ``make
  check-clock-tree-corners`` runs in ``checks-layout`` after it. The flat
  timing and the clock-pair table keep the slow and fast corners, where the
  requirements time setup and hold.

Test before and after
---------------------

On release 1.6's sign-off outputs (``runs/release-9.rst``), with the
clock-tree check and make target of commit f757c9b, the new test script
copied in, and that check's printed output saved as its report, the test
failed with 12 errors::

    without slow: exit 0, does not name the unread corner
    without typical: exit 0, does not name the unread corner
    without fast: exit 0, does not name the unread corner
    at 40 ps: func typical: 0 pins over, not failed on them
    at 40 ps: shift typical: 0 pins over, not failed on them
      no slew row for func at typical
      no insertion row for clk_dsp in func at typical
      ...
    clock tree corners check: FAIL, 12 errors

On the same outputs, with commit 90fa626's check and target, the test passed.
The check also failed, as it should, when given a glob that matched no file
(``no parasitics match``) and a file named ``XX.spef`` (``no corner in the
file's name``).

Run
---

One whole run of ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 90fa626, with an empty build folder, at the default eight threads,
while CI ran beside it at low priority for its first 33 minutes. It started at
22:02 and exited 0 after 3,520 s (59 minutes).

The layout is release 1.6's: both levels' final DEF and netlists are byte for
byte those of release-9's run, and their GDS files differ only in the dates
that each library and structure record carries. ``--record`` left
``runs/signoff.csv`` unchanged.

::

    SIGNOFF PASS sbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed: the seven checks of ``checks-rtl``, the scan shift
at both levels, the clock tree, the test of its corners, flat timing (clk_dsp
setup +12.5 ps at SS and hold +11.3 ps at FF, scan_clk hold +11.3 ps at FF
in shift) and the netlist's
div-sync check (5 starts).

Clock tree at every corner
--------------------------

The clock-tree check's report, from the run's log::

    mode   corner  clock     sinks insertion  limit   skew  limit
    func   slow    clk_dsp   37350     590.1    650  105.5    120
    func   slow    clk_lnk    6576     566.0    765   61.8    120
    func   slow    clk_egr     147     585.9    765   51.5    120
    func   typical clk_dsp   37350     460.8    650   87.5    120
    func   typical clk_lnk    6576     434.7    765   42.1    120
    func   typical clk_egr     147     453.9    765   39.4    120
    func   fast    clk_dsp   37350     393.2    650   80.5    120
    func   fast    clk_lnk    6576     367.0    765   45.8    120
    func   fast    clk_egr     147     384.8    765   35.8    120
    clock-path slew limits: * 80 ps
    func   slow      53030 pins, highest 76.3 ps at clkbuf_0_u_egr_axis__2171_/A, 0 over
    func   typical   53030 pins, highest 59.1 ps at clkbuf_trunk_clk_dsp_13/A, 0 over
    func   fast      53030 pins, highest 57.5 ps at clkbuf_trunk_clk_dsp_13/A, 0 over
    shift  slow      53032 pins, highest 76.3 ps at clkbuf_0_u_egr_axis__2171_/A, 0 over
    shift  typical   53032 pins, highest 59.1 ps at clkbuf_trunk_clk_dsp_13/A, 0 over
    shift  fast      53032 pins, highest 57.5 ps at clkbuf_trunk_clk_dsp_13/A, 0 over
    clock tree check: PASS

The crossing registers read 62.0, 49.2 and 44.8 ps at worst at slow, typical
and fast (``u_clk_ctrl.u_egress_hold.stage2`` to ``egr_tdata``). The test of
the corners::

    without slow: exit 2, names the unread corner
    without typical: exit 2, names the unread corner
    without fast: exit 2, names the unread corner
    at 40 ps: func typical: 140 pins over, failed on them
    at 40 ps: shift typical: 140 pins over, failed on them
    clock tree corners check: PASS

CI
--

CI (``.ci/run`` with an empty HOME) ran on commit 90fa626 beside this run, at
low priority, and exited 0 after 1,975 s (33 minutes).

Not run: ``make clock-pairs``, ``make handoff`` and the pictures, whose inputs
are release 1.6's byte for byte.
