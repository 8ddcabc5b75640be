port-route-3: scan stitching, scan port buffers and shift hold
==============================================================

The partition's first whole sign-off (port-signoff-1) failed four checks on
the scan chains. This run carries commit 2b08e29 from synthesis through
routing, GDS and the three timing views, and runs the equiv, rtl, structure,
electrical and slack checks on the routed layout.

Cause
-----

Synthesis ties the RTL's scan outputs low, and the same tie cell holds the D
pin of ``u_coef_regs.active_lag[1]``, whose next state is constant 0 at
LANES = 4. Placement removed the buffers behind the tie cell and named the
tie net after ``scan_out[0]``. The stitch script then moved each scan output
to a new net of its own, but left the tie net under the port's name. In the
DEF the port and the tie net therefore shared a name, and sign-off read them
as one net::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail registers: 1 of 4697 registers' next states differ from the synthesised netlist: u_coef_regs.active_lag[1]

The scan inputs were connected after the flow's port buffering, so seven of
them met a flop directly. The flow's constraints held ``scan_en`` low and
took hold off the scan inputs, so no step of the flow saw a shift path::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[11], scan_in[3], ...
    fail hold/shift/SS: -0.03795 ns (at least 0), scan_in[6] to g_lane[2].u_lane.piece[65]$_DFF_P_/SI

Fix
---

The stitch script disconnects each scan output, renames any net that carries
the port's name, and gives the port a new net under its own name, driven by a
buffer from the chain's last flop. Every other pin stays on the tie net, so
the constant register keeps its tie. Each chain now starts at a buffer at its
scan input. Both port buffers are kept from repair. The functional
constraints leave ``scan_en`` free and keep the hold check on the scan ports
when the flow reads them (``SBC_SHIFT_PATHS``), so hold repair pads the shift
paths on the functional clocks. Sign-off reads the same files without that
variable. The partition's hold margin rose from 6 to 12 ps, because routing
left the port-to-register ends (``rel_slot_q``) up to 6 ps below the margin
that repair had given them after the tree.

Results
-------

.. list-table:: Sign-off checks on the routed layout
   :header-rows: 1

   * - Check
     - port-signoff-1
     - This run
   * - structure
     - fail (``scan_out[0]``)
     - pass
   * - equiv
     - fail (``active_lag[1]``)
     - pass
   * - electrical
     - fail (seven ``scan_in``)
     - pass
   * - slack
     - fail
     - pass
   * - rtl
     - fail (``active_lag[1]``)
     - pass (1,027 of 14,901 points on random runs)

.. list-table:: Worst slack from sign-off, ps
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +21.1
     - +24.4
   * - func, FF
     - +185.8
     - +8.9
   * - shift, SS
     - +141.8
     - +22.9
   * - shift, FF
     - +185.8
     - +9.4

The flow's own final report gives setup +15.2 ps at slow and hold +4.9 ps at
fast on ``clk_dsp``. Global routing left 5 gcell edges over the adjusted
capacity, all with free tracks, and detailed routing left no marker. The
layout holds 31,930 cells besides taps and fill, 2,139 of them delay cells,
at 62%.

Not run on this layout: the other sign-off checks, among them gatesim,
crossings and drc.
