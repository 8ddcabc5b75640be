top-close-1: drop at the partitions, credit register skew, repair on the routed wires and shift hold into the partitions
========================================================================================================================

Release-1 left the top with four sign-off checks open besides the die area:
the static drop (5.87% on VDD against 2%), the credit registers' port skew,
six slew pins and setup. Flat timing also missed shift hold from the top's
``scan_in`` ports into the partitions' chains. The layouts below were built
in the main checkout (top-a to top-e) from the partition of b673d80, which no
change here touches, and each was judged with ``signoff run --only``.

Drop at the partitions
----------------------

The drop analysis takes a partition as one block and feeds its current into
the middle of each of its pin shapes. The partition's abstract had each M6
pin strap as one 142.6 um shape, so each partition's 69 mW entered the top's
grid at one point of each of its 11 straps per net. The worst node of
release-1 was that point (``u_port3`` at 521.208, 281.34 um, 41.1 mV). The
partition's cells draw their current along the strap, through the M5 straps
that cross it every 5.4 um, so the abstract now gives each pin strap as one
piece for each M5 strap of its net, cut midway between them
(``flow/scripts/abstract.tcl``). The metal is unchanged.

The solver was first run by hand on release-1's top, with only the
partitions (69 mW each) and the memories (7.8 mW each) drawing power:

.. list-table::
   :header-rows: 1

   * - Pin shapes of a partition strap
     - Worst VDD drop
   * - one per strap (release-1)
     - 5.86%
   * - pieces of 10.8 um
     - 0.84%
   * - pieces of 5.4 um, cut between M5 straps
     - 0.84%
   * - pieces of 2.7 um
     - 0.84%

The worst node then moves to the corner-turn memories, and the length of the
pieces no longer matters. Pieces that abut made the top's grid narrow the
via stack of every M9 strap that crossed a cut to the part over one piece
(286 of 1,166 VDD stacks), so the pieces overlap by 0.9 um on either side of
each cut. The top's floorplan then has exactly the stacks of release-1
(1,166 on VDD, 1,166 on VSS over the partitions).

Sign-off's drop check on top-d, with the partition's own sign-off beside it
(662 mW in all)::

    drop/VDD: 1.37 % (at most 2)
    drop/VSS: 1.66 % (at most 2)

Runs of the drop check without a partition sign-off of the same GDS beside
them take the partitions at no power (110 mW for the top): top-a read 1.37%
and 1.68% so, and that figure is not used.

Credit register skew
--------------------

The eight credit registers are the only registers at clk_lnk's ports, each
behind its own partition's credit gate, and sign-off holds them within 74 ps
of their mean. In release-1 they spread over 160 ps. After the tree, each
register that comes more than a delay step (15 ps) before the latest now gets
buffers ahead of its clock pin (``SBC_BALANCED_REGISTERS``)::

    clock tree: credit_q\[1\]$_DFF_P_ from 480.0 to 672.5 ps with 6 buffers, the latest at 665.1 ps
    clock tree: credit_q\[7\]$_DFF_P_ from 485.1 to 677.4 ps with 6 buffers, the latest at 665.1 ps

The spread fell to 27 ps in the tree step, and sign-off's clock check passes
on top-a.

Repair on the routed wires
--------------------------

The one repair round after detailed routing left four slew pins (hold
buffers added after the slew repair) and setup at -7.2 ps at sign-off on
top-a. The worst path ran through two hold buffers, although its endpoint had
70.3 ps of hold at FF. The round now repairs slew again after hold, and in
its first pass removes every hold buffer on a path with under 10 ps of setup
whose hold slack, less the buffer's own delay, keeps the 12 ps margin and
10 ps more. Routing the changed nets again moved setup by up to 33 ps, so
the round repeats on the new wires, up to three times. Later rounds remove
no hold buffers, because merged nets are timed on their parts' wires until
routed (top-c lost 8 and 5 ps in its second and third rounds).

.. list-table::
   :header-rows: 1

   * - Layout
     - Route repair
     - Flow, setup / hold (ps)
     - Sign-off setup (ps, ends)
     - Slew pins
   * - fix-q1 (b673d80)
     - one round
     - -17.0 / met
     - -21.5, 30
     - 4
   * - top-a
     - one round, slew after hold
     - -12.2 / +12.4
     - -7.2, 4
     - 0
   * - top-b
     - as top-a, hold buffers removed
     - -15.5 / +12.0
     - -8.5, 9
     - 5
   * - top-c
     - three rounds, removal in each
     - -12.7 / +9.0
     - not run
     - not run
   * - top-d
     - three rounds, removal in the first
     - +2.9 / +12.0
     - -2.7, 12
     - 0
   * - top-e (new partition views, see below)
     - as top-d
     - -20.4 / +12.2
     - -21.6, 27
     - 0

On top-d the misses run from ``div_sync`` to its register and from
``u_cfg_port.reg_addr`` to ``u_rel_seq.port_slot``, and total 20.4 ps.

Shift hold into the partitions
------------------------------

The partition's timing views were written from its functional constraints,
which hold ``scan_en`` low and take no hold check from ``scan_in``. The views
therefore had no hold arc at the chain inputs, and the top, timed by them,
never repaired hold from its ``scan_in`` ports into the partitions. Only flat
timing saw it: shift hold at FF missed by 29.3 ps on 15 ends on top-d. The
views are now written with the shift paths timed, as the partition's own
flow times them, and ``scan_in[0]`` of the fast view has a hold arc of 27 to
80 ps. On top-e, the first layout built with these views, flat shift hold at
FF meets by 8.1 ps.

The new views change the top's synthesis, and so its placement and tree.
top-e's worst setup paths run from ``u_xport_acc.in_i`` to
``u_xport_acc.pair_i``, whose clocks come from two taps of the trunk 185 ps
apart at SS (``clknet_trunk_clk_dsp_7`` at 444 ps, ``_11`` at 310 ps). Two
changes were tried on top of top-e and not kept:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup (ps)
     - Sign-off setup (ps, ends)
   * - top-f
     - each tap of the trunk delayed to the latest tap's mean register
       arrival (the west tap by 206 ps with 6 buffers)
     - -27.3
     - -46.0, 5, from ``div_sync`` to its register
   * - top-g
     - as top-f, and ``div_sync``'s registers placed at its pin
     - -42.2, at ``u_ctb.word_data``, ``u_rel_seq.port_slot`` and
       ``u_xport_acc.sum_q``
     - not run

Balancing the taps took clk_lnk's worst setup in the flow from +1.0 to
+147.6 ps and clk_egr's from +15.6 to +58.8 ps, but the clk_dsp paths of
each new layout missed by 20 to 45 ps at different places. Each change of
the synthesis input or of the tree moves the top's worst setup by that much,
so the release is built as top-e.

Not run
-------

The drop check ran on top-d, with the partition's sign-off run port-a of the
same GDS beside it, and not on top-e. The clock check ran on top-a and
top-d (``--only``), not on top-e. The release run (release-2) judges the
final layout whole.

