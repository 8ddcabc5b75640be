top-grid-2: the own area's rails, and the port skew of div_sync's registers
==========================================================================

Release 1.2 (``runs/release-4.rst``) failed two checks of the top's sign-off
that are both in this record: the static drop, 2.26% on VDD and 2.12% on VSS
against 2%, and the port skew of ``div_sync``'s two registers, 42.8 ps after
their mean against 37.0 ps.

Cause of the drop
-----------------

Both hot spots are single rows at the end of a logic strip. The strips beside
the memory columns hold rows from 123.28 to 129.87 um (west) and from 165.51
to 172.64 um (east). The own area's M5 pairs stood at a 5.4 um pitch from
0.3 um, so the east strip's VDD straps were at 167.83 and 173.23 um. The
second one lies past the rows' end and has no via down to the rails. Each row
was therefore fed from one strap, and its far end stood 4.8 um (east) and
5.3 um (west) from it, along M1 and M2 rails 0.018 um wide. The worst row,
at y = 144.99 um in the east strip, holds a trunk repeater and three leaf
buffers of the clock tree:

.. code-block:: text

   row 144.45   x = 165.6: 9.2 mV   167.7: 9.1 mV   172.0: 11.0 mV
   row 144.99   x = 165.6: 12.2 mV  167.6: 11.6 mV  172.4: 15.8 mV
   row 145.53   x = 165.6: 9.2 mV   167.9: 8.4 mV   172.6: 8.5 mV

About 4 mV of the 15.8 mV lies along the rail, 2.5 mV in the single-cut stack
from M2 to M5, and the rest in the M5 strap between the M6 straps 10.8 um
apart and in the stacks above them. The M9 pitch does not enter, which is why
the 6.144 um M9 of outline-1's layout l did not help.

Grid variants
-------------

The variants were compared on release 1.2's final database, with the top's
grid script run again on it, the signal wires removed, and every instance
given its power from the release's sign-off power table. The layout tool's
own drop analysis read 18.0 mV (VDD) and 15.8 mV (VSS) for the release's own
grid, against sign-off's 15.8 and 14.8 mV, at the same two instances, so the
estimates below run 7 to 14% high. This is a ranking, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - M6 pitch
     - VDD / VSS estimate (mV)
     - In a layout
   * - 0.12 um at the strips' edges (release 1.2)
     - 10.8 um
     - 18.0 / 15.8
     - 15.8 / 14.8 mV at sign-off
   * - 0.12 um in the strips' middle
     - 10.8 um
     - 16.3 / 14.4
     -
   * - 0.12 um at the edges
     - 5.4 um
     - 12.9 / 12.5
     -
   * - 0.12 um in the middle
     - 5.4 um
     - 10.6 / 10.0
     - global route failed, 15 overflow (14 on M6)
   * - 0.12 um at a 2.7 um pitch
     - 5.4 um
     - 5.9 / 6.2
     - 2,526 overflow, 8 shorts after detailed routing
   * - 0.216 um in the middle
     - 10.8 um
     - 12.3 / 11.2
     - 11.7 / 11.1 mV (1.67 / 1.58%) at sign-off
   * - 0.312 um in the middle
     - 10.8 um
     - 11.4 / 10.1
     - 10.4 / 10.5 mV (1.49 / 1.50%) at sign-off

Halving the M6 pitch takes a tenth of M6's routing resource in the spine,
where its horizontal wires cross to the partitions, and halving the M5 pitch
took more than the spine's vertical buses could spare. Wider M5 pairs in the
strips' middle cost one or two M5 tracks in each 5.4 um and routed with no
overflow. The grid now has 0.312 um pairs from 1.58 um, which put them at
125.62 to 126.32 um and 168.82 to 169.52 um, 3.6 um at most from a row end.

div_sync's registers
--------------------

The registers were planned 30 ps after the clock target, because in release
1.1's outline they stood 360 um from the pin and missed setup at the target.
Here they stand about 240 um from it (Manhattan), and the plan put them 42.8
ps after the mean at SS. Planned at the target in the layouts above, they
read 20.1 ps after the mean at SS (0.5752 against 0.5551 ns), within the
37.0 ps limit.

At the target their setup from ``div_sync`` failed by 10.8 ps (0.216 um grid)
and 0.8 ps (0.312 um grid), with 52 ps of hold to spare at FF. The path
carried 113 ps of hold buffers, which the repair on the routed wires did not
remove, because the flow read the path about 11 ps better than sign-off. The
port budgets count from the register nearest the mean clock arrival, chosen
when the constraints were last read at the clock tree, on placement wires,
and sign-off chooses it on the extracted ones. The repair on the routed wires
now reads the constraints again after extraction, and removes hold buffers
on paths under 25 ps of setup (10 before) where hold allows it:

.. list-table::
   :header-rows: 1

   * - 0.312 um grid, four threads
     - ``div_sync`` setup, SS
     - Top setup, SS
     - Top hold, FF
   * - registers at the target
     - -0.8 ps
     - -0.8 ps
     - not read
   * - and hold buffers removed below 25 ps
     - +2.1 ps
     - +2.1 ps
     - +11.9 ps
   * - and the constraints read again after extraction
     - +27.7 ps
     - +3.4 ps (``u_xport_acc.scale_q[13]``)
     - +11.9 ps

The flow read +11.1 ps on the last layout, where sign-off's worst register
path of the cross-port sum read +3.4 ps. A repair aim of 12 ps instead of 5
was considered and not kept, because it had no trial layout of its own.

The partition's banks
---------------------

The flat skew of ``clk_dsp`` in release 1.2 was 138.5 ps against 120,
between the partitions' banks (early) and the top's latest registers. Inside
the routed partition the banks' clock came 25 to 76 ps before its registers'
mean of 188.2 ps, because each bank takes its clock from a copy of a leaf
buffer fed from the level above that leaf. A trial fed each bank from a
BUFx12 on its nearest register's leaf net instead:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's partition
     - Banks beside the leaf
   * - Banks' clock, routed partition, SS
     - 111.7 to 163.2 ps
     - 167.2 to 191.2 ps
   * - Registers' mean, routed partition, SS
     - 188.2 ps
     - 183.2 ps
   * - Partition sign-off setup, SS / hold, FF
     - +13.9 / +8.1 ps
     - +18.8 / +10.8 ps
   * - Flat ``clk_dsp`` skew at the top's clock-tree stage
     - 131.5 ps
     - 65.6 ps
   * - Top, global route
     - no overflow
     - 16 edges over a partition (one scan output net)
   * - Top, flow setup at SS
     - +11.1 ps
     - -6.2 ps (``u_cfg_port.reg_valid`` to ``u_rel_seq.port_slot[179]``)

The top on the new partition placed differently, and global routing left a
scan output net, whose chain ends 376 um north of its pin, over a
partition's edge where no horizontal layer is free. With overflow allowed,
detailed routing routed it with no marker, but the routed top missed setup in
the flow on a register-port path whose launch leaf came 139 ps after its
capture leaf. The change is not in the release, and the skew stays open.

At the clock-tree stage, with release 1.2's partition, the layout of this
record's settings reads 115.9 ps of ``clk_dsp`` skew, between the latest
register of a partition (``u_port6``, 520.3 ps) and the earliest bank of
another (``u_port5``, 404.4 ps early). Release 1.2's settings read 131.5 ps
there. A trial that padded each node of the latency plan with a BUFx2 (18 ps)
where it stood more than 9 ps short of the nearest whole BUFx4 (32 ps) left
``clk_dsp``'s skew at 115.9 ps, and took ``clk_lnk``'s from 56.1 to 46.9 ps
and ``clk_egr``'s from 35.2 to 31.1 ps, so the rounding of the plan is not
what sets ``clk_dsp``'s skew. It is not in the release either.

Not run
-------

The layouts were built in clones of main with the partition of release 1.2
(but for the banks' trial), the 0.216 um one at eight threads and the others
at four. The global router gave the same overflow on the same net at four
and at eight threads for the banks' trial. Only the drop, slack, electrical
and clock checks (and crossings on the 0.216 um layout) of sign-off were run
on them, and on the banks' trial only the partition's slack and electrical
checks and the top's clock-tree check at its clock-tree stage.
