release-3: release 1.1, the top's clock tree built to one latency plan
======================================================================

Release 1.1 was made twice, each time as ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff`` in a fresh clone with an empty
build folder, at the default eight threads. The first run, of commit
7609e49, found two faults, which commits 26f6f4f and 0c3eba0 mend. The second
run, of commit 0c3eba0, is the release.

First run, commit 7609e49
-------------------------

``make signoff`` exited 2 after 6,314 s (105.2 minutes) and ``make handoff``
exited 0 after 61 s. The partition was signed off (SIGNOFF PASS, 28 checks:
setup +22.0 ps, hold +2.4 ps, drop 0.72%). The top read SIGNOFF FAIL, with
26 checks passed::

    FAIL  crossings    8 of 10 items passed
          fail qualified/u_cfg_port.held_we: scan_out[143] takes u_cfg_port.held_addr
               with no select, enable or clock gate that follows from a listed synchroniser
          fail other/u_cfg_port.held_wdata: u_cfg_port.held_wdata, scan_out*: matches no
               crossing that an earlier entry has not taken
    OPEN  slack        46 of 48 items passed
          fail hold/func/FF: -0.00637 ns, u_ctb.g_column[1].data[125]$_DFF_P_/QN to
               u_ctb.g_column[0].data[125]$_DFF_P_/SI; 4 of 16428 endpoints miss
    OPEN  goals        1 of 2 items passed
    PASS  clocks       19 of 19 items passed

Setup met at sign-off (+7.7 ps), the clock items passed (credit registers
within 50.3 ps of their mean at SS, clock-pin slew 36.7 ps at typical), and
the drop read 1.38% (VDD) and 1.39% (VSS).

The scan chains are stitched by location, and the layout's chain 143 now
ends on a held register-port address bit instead of a held data bit. The
crossing entry that names the chain's end for sign-off named the data bit,
so it matched nothing and the address bit was unlisted (0c3eba0 names it).

Flat timing found the second fault: hold from clk_dsp to clk_lnk missed by
91.3 ps at the fast corner on 133 ends inside ``u_port4``, and shift hold by
as much. The latency plan had moved that partition's clk_dsp gate onto a
branch from the trunk and left its clk_lnk gate on the tap, so the two
clocks no longer shared their path up to the gates. 26f6f4f joins every
clk_lnk gate to its clk_dsp gate's net (top-plan-1, plan-i). The clock-tree
check read clk_dsp at 678.6 ps with 174.1 ps of skew, clk_lnk at 665.0 ps
with 130.0 ps, and clk_egr at 644.1 ps with 108.6 ps, at the slow corner.

Second run, commit 0c3eba0: the release
---------------------------------------

``make signoff`` exited 2 after 6,420 s (107.0 minutes), because the
project's clock-tree check fails and the flat timing check ends
FAIL-pending, and ``make handoff`` exited 0 after 54 s. With ``--record`` both
sign-off runs wrote their figures to ``runs/signoff.csv`` in place of comparing
them, so the record check reads N/A, and the renewed file is committed after
the run. The CI of the same commit passed (ci-flow-8).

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

    fail setup/func/SS: -0.021453 ns (at least 0), u_cfg_port.reg_wdata[16]$_DFF_P_/QN to
         u_rel_seq.block_start$_SDFF_PP1_/D; 11 of 16639 endpoints miss, by 0.08634 ns in all
    hold/func/FF: 0.002879 ns (at least 0)
    fail die_area_um2: 2.0202e+05 (at most 1.741e+05)
    drop/VDD: 1.856 % (at most 2); drop/VSS: 1.4719 % (at most 2)
    port_skew/func/SS/clk_lnk: 0.071435 ns (at most 0.07407), credit_q[5]$_DFF_P_/CLK at 0.6952, mean 0.6238
    slew/func/TT: 36.482 ps (at most 60), u_ctb.stride[9]$_SDFFE_PP0P_/CLK; 0 of 6098 pins over
    PASS  crossings    10 of 10 items passed

The partition passes as in the first run: setup +22.0 ps, hold +2.4 ps and
0.72% of drop. Its hold margin was 8.9 ps in release-2; the partition's tree
is now built to the 80 ps clock slew limit of its constraints.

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
     - FAIL: clk_dsp insertion 692.2 ps against 650 and skew 181.0 ps,
       clk_lnk 704.5 ps and 196.1 ps, clk_egr 628.9 ps and 113.1 ps; crossing
       registers within 97.7 ps; 142 clock-network pins over 80 ps of slew
       at slow (release-2: 734.8 and 318.8 ps, 804.1 and 302.7 ps, 321.4 ps
       at crossings)
   * - flat timing
     - FAIL-pending: clk_dsp setup -21.8 ps on 13 ends, the register-port
       write; every crossing met, dsp to lnk hold +52.6 ps at FF, lnk to dsp
       setup +59.9 ps; shift hold +2.9 ps at FF
   * - divided clocks on the netlists
     - PASS, 5 starts

Hand-off and tables
-------------------

``make handoff`` wrote every view of both levels to ``build/handoff``.
Afterwards the integration tables (``make integration-tables``), the
clock-pair table (``make clock-pairs``, 67 of 68 entries met), the cell
table (``make cell-table``) and the hold-buffer count (``make
hold-buffers``, 9,501 buffers, 6,410 of them on scan inputs) were generated
from this run's build, and the README's picture was reduced from its
``final.png``.

Not run: the fast corner of the top's clock check in the flow, and sign-off
with ``--release``.
