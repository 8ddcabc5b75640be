top-clock-1: divided clocks gated at the partitions' pins
=========================================================

top-signoff-1 had clk_lnk reach the partitions 150 to 300 ps after clk_dsp,
against the 60 ps that the partition was signed off for. The divided clocks
each had a trunk of their own behind the divider register, an inverter and a
mux, 165 ps before the trunk started, so no tree could balance them against
clk_dsp. Flat timing missed lnk to dsp setup by 238 ps on 5,345 ends, and the
clock-tree check read 321 ps of skew at crossing registers::

    slow: clk_dsp insertion 677.8 ps, clk_lnk insertion 846.5 ps
    lnk to dsp setup -238.0 ps on 5,345 ends, dsp to lnk hold -160.0 ps

The divided clocks are now gated from the clk_dsp distribution: a tap of three
gates of one cell at each partition (its clk_dsp, its clk_lnk and its credit
register's clock) and one gate for the egress. The dividers are ordinary
clk_dsp registers. The review of the change before layout is in the design
review (Findings on the gated divided clocks). The layout then needed a clock
step of its own: the partitions' gates and the egress gate leave the net
before the tree is built and join a tap (the egress gate a trunk net) after
it, because balanced as leaves they put the partitions' registers 190 ps and
the egress registers 390 ps after the top's. Repair after the tree runs on
merged constraints that add scan_clk, exclusive of the functional clocks, so
that shift-mode hold is repaired too.

Each row is the top built from synthesis to the routed layout at the commit
given, with the partition of port-signoff-2 and eight threads, read in the
flow's final report. Hold buffers are those that global-route repair added.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - clk_dsp setup, slow (TNS)
     - Hold, fast, clk_dsp / scan_clk
     - Hold buffers
   * - 9b746d1 (top-route-3)
     - before
     - -41.4 (-619.2)
     - -1.7 / not repaired
     - about 4,300
   * - 98a9de8
     - gates at the pins, fed from the taps after the tree
     - met at global route, -8.6 at its worst end
     - not routed
     - 3,481
   * - dc0742e
     - div_sync's registers at the mean arrival
     - +6.4 (0)
     - -2.0 / -42.2
     - about 1,500
   * - b142845
     - H-tree repeaters, clk_cfg's tree delayed
     - -56.1 (-655.7)
     - -3.8 / -3.8
     - about 1,500
   * - 77033b0
     - the trees' gates moved toward the mean, nets up to 100 um away
     - -33.3 (-723.2)
     - -71.6 / -71.6
     - 1,551, repair failed at -84.6
   * - e10014c
     - the same within 25 um and 30 ps, egress gate on the trunk
     - -39.0 (-423.9)
     - -9.8 / -24.5
     - 170 after the tree's own repair
   * - e10014c, egress gate alone
     - only the egress gate moved
     - -91.9 (-2,307)
     - -7.6 / -21.7
     - not read

At global route on 98a9de8 the partitions' pins saw clk_dsp at 323 to 366 ps
and clk_lnk at 312 to 354 ps, so the two clocks now differ by 11 ps at a
partition. The top's own registers saw 393 to 552 ps (mean 501) and the
egress registers 593 to 611 ps, placement parasitics at the slow corner.

Sign-off's slack, clocks and electrical checks on the layout of dc0742e
(``--only``, out folder top-q1) read setup -2.1 ps on one end (div_sync to
its register), hold -10.8 ps at the fast corner on 28 memory data pins, and
shift hold -181 ps from ``scan_in[135]``, because the scan ports' exceptions
named every clock and so hid the shift checks at the chain ends from the
merged repair. The scan output buffers no longer break the slew limit (they
stand at their ports), but six pins behind hold buffers do::

    fail hold/shift/SS: -0.18102 ns, scan_in[135] to u_egr_axis.egr_tdata[84]$_DFFE_PP_/SI
    fail slew/func/SS: 6 pins over; worst hold38363/A 0.4216 ns (at most 0.32)

The project's clock-tree check on the same layout read clk_dsp insertion
701.4 ps, at a register behind two gates in the egress unit, 275.9 ps of
clk_dsp skew, 243.7 ps between credit registers and 123.7 ps between clk_dsp
and clk_lnk inside one partition.

Setup at the top moved by up to 100 ps between runs that differ only in the
clock step, at the cross-port sum and at the corner-turn's paths to the
egress, so the effect of each change on setup is within that noise. The
release's settings (commit 9c562c3) are those of e10014c with 20 ps of setup
and hold margin in the repair. The flat timing check and the whole sign-off
were not run on these layouts. The release run gives them.
