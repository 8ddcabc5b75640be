outline-1: the outline of four rows of two, layouts a to k
=========================================================

These layouts took the block from two rows of four to four rows of two
beside a vertical spine (specification, Floorplan). Each ran in the working
tree of the main checkout at eight threads, from the top's synthesis or from
the stage that changed, with the partition rebuilt where its settings
changed. The state of layout k is committed as a609032. Figures are the
flow's own at the slow corner unless a line names the clock-tree check or
sign-off.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - a
     - the new outlines and pins, credit registers in the edge strips
     - placed ingress credit paths -3,690 ps: repair led their wires round
       the strips, whose rows are 2.4 um long, and strung 40 inverters on
       them
   * - b
     - credits leave the partition on its inner edge and their registers
       stand in the spine; strip cells anchored beside their pins
     - placed +69.2 ps with ideal clocks; the latency plan's latest tap
       branch came 41.4 ps before T = 550 ps, so T became 510 ps
   * - c
     - the same
     - global routing failed: 457 nets crossed the channel's mouth, where
       it counts 376 tracks, because the placer spread spine logic into the
       channel
   * - d
     - the channel takes no cells
     - global routing failed with 9,752 overflowed gcell edges across the
       partitions: the hold buffers of the partitions' scan inputs were
       legalized out of the strips' fence into the spine
   * - e
     - the strips' fence ends with placement
     - global routing met (211 edges over); detailed routing left 23
       markers, shorts between the pins of memories that abut
   * - f
     - memories 2.16 um apart, placement density 0.62
     - placed -97.2 ps in the cross-port sum's rescale, spread along the
       8 um strips
   * - g
     - an open middle of 38.88 um in the memory columns, with the later
       steps of the cross-port sum and the release sequencer fenced in it
     - global routing failed with 15,293 edges over (8,038 without the
       sequencer), where the spine's vertical wires leave the middle
   * - h
     - memories 1.08 um apart, no open middle; the sum's first step fenced
       at each row's inner end in alternating strips; the late counters in
       the south end; M9 on the M7 bands' grid
     - routed with no marker, +12.0 ps setup, +12.1 ps hold at FF. Clock
       tree check: clk_dsp 609.3 / 107.3 ps, clk_lnk 591.9 / 77.4 ps,
       clk_egr 576.6 / 60.3 ps, 17 clock pins over 80 ps (116.8 ps at the
       trunk's second buffer, behind the 120 um channel). Sign-off:
       setup -9.3 ps from ``div_sync``, 48 pins over the slew limit at the
       partitions' scan outputs
   * - i
     - a 4.32 um island of rows at the channel's middle for the trunk's
       repeater; clock gates of the register port, the corner-turn and the
       late counters at the middle of their registers
     - routed with no marker, +6.3 ps. Clock tree check: clk_dsp 598.8 /
       95.5 ps, 22 pins over 80 ps (129.0 ps at the leaves of a corner-turn
       column's gate)
   * - j
     - chains stitched after the clock tree, leaf by leaf, at both levels;
       the partition's scan-output buffers at their pins
     - routed with no marker, +2.4 ps setup, +12.3 ps hold. Hold buffers
       2,793 in the top (201 at scan inputs) and 2,775 in the partition
       (28 at scan inputs), against 9,501 (6,410) in release 1.1
   * - k
     - a gate with more than four loads drives them through a BUFx16f
     - routed with no marker, +24.6 ps setup, +12.3 ps hold at FF

Causes
------

No top wire crosses a partition below M7, and M7 runs only north to south,
so anything that links the spine to an edge strip goes through the channel.
A register in an edge strip needs its clock that way too, which is why the
credit registers moved into the spine, and repair buffers on strip nets must
stay in the strip, which is why the fence ends once the placed cells are in
it. The spine's strips are about 9 um wide, so its datapath is long and
thin: the cross-port sum met timing only once its first step was fenced by
row, and its vertical wires overflowed when its later steps were gathered in
the middle of the memory columns.

Not run
-------

Sign-off was run on layouts h, i and k only for slack, the electrical
limits, the crossings and the goals, and the clock-tree check on h, i and k.
Layouts a to g were not signed off.

Layout l
--------

After release 1.2 read a static drop of 2.26% (VDD) and 2.12% (VSS) at the
top, the M9 straps were tried at four periods of the M7 bands (6.144 um) with
VDD two periods after VSS. The flow routed with no marker (+7.4 ps setup,
+12.8 ps hold at FF), and sign-off's ir check alone read 2.52% and 2.48%, at
the same clock leaf buffer where ``u_port6`` and ``u_port7`` meet. The
settings went back to the release's.
