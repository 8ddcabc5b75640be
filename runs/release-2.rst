release-2: make signoff and make handoff from a clean checkout of b7e3589
=========================================================================

A fresh clone of commit b7e3589 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` once, at the
default eight threads. ``make signoff`` built both levels from synthesis to
GDS, ran the whole sign-off of the partition and of the top, then the
project's checks. It exited 2 after 6,881 s (114.7 minutes), because the project's clock-tree check fails and the flat-timing check ends FAIL-pending. ``make handoff`` exited 0 after 62 s. With ``--record`` both sign-off runs wrote their
figures to ``runs/signoff.csv`` in place of comparing them, so the record
check reads N/A here, and the renewed file is committed after the run.

The top's flow reproduced top-e exactly (the same slack after each repair
round, -20.4 ps setup and +12.2 ps hold in its final report), and the
partition's figures equal those of release-1.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Open under ``signoff/pending``
   * - sbc_port
     - SIGNOFF PASS
     - 28
     - none
   * - sbc_top
     - SIGNOFF OPEN
     - 27
     - slack, goals

Lines from the top's run::

    fail setup/func/SS: -0.021563 ns (at least 0), u_xport_acc.in_i[0]$_DFF_P_/QN to
         u_xport_acc.pair_i[0][17]$_DFF_P_/D; 27 of 16639 endpoints miss, by 0.2322 ns in all
    fail die_area_um2: 2.0202e+05 (at most 1.741e+05)
    drop/VDD: 1.3843 % (at most 2), 9.69 mV at rebuffer25232 (177.336, 211.95)
    drop/VSS: 1.494 % (at most 2), 10.5 mV at clkbuf_trunk_clk_dsp_1 (35.262, 169.56)
    port_skew/func/SS/clk_lnk: 0.052435 ns (at most 0.07407), credit_q[1]$_DFF_P_/CLK at
         0.791, mean 0.7386; 0 of 8 port registers over

Against release-1, the top's drop, clock, electrical and record checks now
pass (top-close-1). Hold is met at every corner in both modes (+8.1 ps), and
DRC, LVS, routing, gatesim, crossings, equivalence, levels, grid and mutants
pass. The partition passes as in release-1: setup +21.1 ps, hold +8.9 ps
(func) and +9.4 ps (shift), 0.89% of drop, and an outline of 17,193 um2
against 17,200.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset, div-sync, scan-mode, lanes, reset-alone, reset-traffic
     - PASS
   * - scan shift, both levels
     - PASS
   * - clock tree
     - FAIL: clk_dsp insertion 734.8 ps against 650 and skew 318.8 ps,
       clk_lnk 804.1 ps against 765 and skew 302.7 ps, dsp to egr 321.4 ps
   * - flat timing
     - FAIL-pending: clk_dsp setup -21.8 ps on 30 ends (u_xport_acc); shift
       hold +8.1 ps at FF, every crossing met
   * - divided clocks on the netlists
     - PASS, 5 starts

The two setup misses are the same paths, seen by sign-off through the
partition's views and flat: ``u_xport_acc.in_i`` and ``u_xport_acc.pair_i``
take clk_dsp from two taps of the trunk 185 ps apart. Balancing the taps
(top-f in top-close-1) removed that skew but moved the worst path to
``div_sync``'s registers at -46.0 ps, so it was not kept.

Hand-off
--------

``make handoff`` wrote every view of both levels to ``build/handoff``: GDS,
LEF, Liberty at SS, TT and FF, the netlist with and without power pins, SPEF
at each corner and both modes' SDC. The partition's LEF has its supply pins
in pieces and its Liberty the scan-input hold arcs (top-close-1). The
integration tables (``doc/generated``) and ``doc/clock_pairs.rst`` were
generated afterwards from this run's build.
