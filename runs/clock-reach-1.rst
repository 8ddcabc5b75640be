clock-reach-1: the top's clock nets held to a reach
===================================================

Release 1.5 met sign-off's electrical check, which holds pins to Liberty's
limits, but not the constraints' 80 ps on clock paths
(``set_max_transition 80 -clock_path``). Read on sign-off's parasitics
(``signoff run signoff/sbc_top.toml --only slack,electrical`` on the top that
make built from 967ba98, whose slack and clock slews were release 1.5's),
19 clock pins were over it at the slow corner, 8 at the typical and 7 at the
fast, up to 176.0 ps at ``clkbuf_leaf_1_u_ctb__2837_/A`` and 142.0 ps at
``clkbuf_1_1_0_u_cfg_port__0350_/A``. The flat clock-tree check had failed on
them since outline-1.

Runs a to g were ``make top-final`` in working clones of 967ba98, with the
partition's views and the top's netlist of that commit's build, and with
the flow's changes uncommitted at the time; the settings of run f are
commit 027087b. Runs a, d and f used 8 threads, the others 4 or 6.

Cause
-----

At the clock-tree stage every one of these pins was under 60 ps on the
placement estimate: the tree builder sized the nets for wires on M5 along
their shortest way. The router took them round the spine's busy strips on M6
and M7 in up to twice that length. ``clknet_1_0__f_u_ctb__2837_``, one
BUFx16f driving two leaf buffers 62 and 83 um away, was estimated at 39.9 ps
and routed in 264 um (183 um of M7, 74 um of M6, in steps between x = 123 and
155 um), with 169.8 ps on the router's extraction. The leaf buffer's one
register, ``u_ctb.rd_gap``, was clk_dsp's latest sink. The other pins were
alike: a clock gate (ICGx3) driving its tree's first buffers 4 and 66 um away
(157 um routed), tree nets from the spine to the register port's registers
in the west edge strip across the 120 um channel, and the trunk's steps of
70 um each way (231 and 245 um routed, 83.9 ps).

The channel's piece of rows that was to hold the trunk's repeater (4.32 um,
``macro_place_top.tcl``) had no rows: the tap step cuts rows 1 um short of
each blockage and dropped what was left. Its buffer stood at the west edge
and drove the 122 um channel on M6 alone (86.4 ps).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - a
     - a repeater pass before the latency plan: no load of a clock net more
       than 45 um from a buffer or 20 um from another driver; the channel's
       piece of rows widened to 6.912 um
     - 191 repeaters. The plan found five first nodes late and fed them from
       the trunk buffer at the west edge, with branch wires of up to 281 um
       (205.3 ps on the router's extraction). The final report stopped on
       PSM-0069: the piece's VDD rails were open, because only a VSS strap
       of M6 crossed the channel. A run with a reach of 55 and 25 um failed
       alike, with eleven branches
   * - b
     - the own area's M6 straps moved (offset 10.26 um), so that a VDD and a
       VSS strap cross the channel; the pass after the plan instead of
       before it, on the trunk's nets too
     - routed. Sign-off: setup +7.9 ps, hold +12.0 ps, no clock pin over
       80 ps (78.7 ps). Flat clock tree: clk_dsp insertion 681.8 ps (limit
       650), skew 134.8 ps; five repeaters on the trunk's way to a tap added
       about 20 ps each
   * - c
     - the pass before the plan again, the trunk's own nets left out, the
       trunk's wires at three times the width and spacing; a branch only
       from a trunk buffer within 45 um
     - global route stopped (GRT-0116, 264 tracks over on 259 edges): 209 of
       the congested edges held ``u_cfg_port._0346_``, whose repeater stood
       in the west edge strip at y = 25 um, so its wire crossed ``u_port3``
   * - d
     - a repeater only where an L-shaped wire from its driver keeps clear of
       the partitions
     - routed. Sign-off: setup +26.6 ps, hold +12.3 ps. Flat clock tree:
       clk_dsp 589.7 ps and skew 102.1 ps, clk_lnk 593.9 and 89.8, clk_egr
       576.6 and 50.6. Two clock pins over 80 ps at SS: a memory's first
       delay buffer (108.0 ps), whose memory the plan had fed from its tap
       161 um away, and a repeater behind a BUFx4 leaf with loads 37 and 43 um
       away (83.3 ps)
   * - e
     - run d's settings with the pass after the plan
     - no clock pin over 80 ps (75.0 ps); sign-off setup +11.0 ps, hold
       +12.2 ps; clk_dsp insertion 638.7 ps, skew 154.5 ps, between a
       partition's memory and the egress registers, which the plan had not
       seen with their repeaters
   * - f
     - run d's, a memory fed from the highest net above it whose driver is
       within the reach, BUFx4 and smaller buffers held to 20 um, and the
       pass run again after the plan for the nets that the plan made
       (027087b)
     - see below
   * - g
     - run f's with a reach of 40 um
     - 222 and 89 repeaters; the flow check failed on two pins of an egress
       clock gate (80.27 and 80.16 ps), so 45 um stays

Run f (027087b)
---------------

* Clock-tree stage: 179 repeaters before the latency plan and 70 after it;
  one late first node took a branch from a trunk buffer within the reach;
  the plan's latest sink 28.7 ps after its target of 510 ps (release 1.5:
  23.1 ps). The trunk's buffers and the repeaters stood at most 17.7 um from
  their places after legalizing, and the trunk's repeater in the channel
  stood in its piece of rows.
* Global route: 28 tracks over on 26 gcell edges. Detailed route: no marker.
* Flow check (``scripts/check_flow.py``, with the limit check of b90a384):
  PASS, setup +20.9 ps at SS, hold +12.4 ps at FF, no slew, capacitance or
  fanout violation.
* ``signoff run signoff/sbc_top.toml --only slack,electrical``: both passed,
  setup +12.2 ps, hold +12.1 ps. On its parasitics no clock pin is over 80 ps:
  76.3 ps at worst at SS (``clkbuf_0_u_egr_axis__2171_/A``, behind an egress
  clock gate, ICGx1), none over 70 ps at TT or FF.
* The flat clock-tree check on those parasitics, with the partition's router
  extraction in place of its sign-off parasitics: PASS, clk_dsp insertion
  590.1 ps and skew 105.1 ps, clk_lnk 566.0 and 64.6 ps, clk_egr 585.9 and
  51.5 ps.

Run f's final DEF is byte for byte the one of release-9, which gives the
figures of the whole sign-off.

Not run: sign-off's whole set of checks on runs a to g, and the flat timing
check on any of them.
