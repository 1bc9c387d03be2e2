====================================
003: first routed design, 21 entries
====================================

The 21-entry netlist (about 102,000 cells after scan swap, repair and the clock tree, 11,456 scan
flops) went through clock tree, global and detailed routing and the GDS merge on 8 threads in about
8 minutes. Slack at SS uses the router's extracted parasitics, 5% OCV and the 10% derate on the SRAM
views, so SRAM paths are estimates.

.. image:: img/r1_routed_21.png
   :width: 480

=========================  =================  =========  =========
stage                      SS setup WNS/TNS   SS hold    FF hold
=========================  =================  =========  =========
place (ideal clock)        +23.8 / 0          -5.3       n/a
clock tree                 +1.7 / 0           +27.9      +8.4
global route               -15.3 / -68        +20.8      +5.5
detailed route and repair  +6.1 / 0           +21.0      +8.7
=========================  =================  =========  =========

.. code-block:: text

   mode func, stage 10_final, wires from extracted (ps)
   corner SS: setup WNS 6.1 TNS 0.0, hold WNS 21.0 TNS 0.0
   corner FF: setup WNS 193.9 TNS 0.0, hold WNS 8.7 TNS 0.0

Two causes were found and fixed on the way. The south macro row first had its pin edges at the die
edge, which gave about 24,000 global-route overflows. Mirroring the row turned its pins to the band,
and global route then ended with no overflow. Back-to-back macros 0.02 um apart gave 14 M4 spacing
markers, so they are now one site apart. The clock tree starts at the die centre, and the port
registers sit within 22.7 ps of the mean mesh_clk arrival (30 ps allowed). Detailed routing left no
router DRC marker and no unrouted net. The equivalence check proves the final netlist equal to the
RTL with scan_en held at 0.

An earlier routed layout was checked by the sign-off command for slack (63 of 63 items, SS setup
+8.7 ps, FF hold +5.9 ps) and routing, which passed. Its crossings check failed on 30 unlisted
configuration-field crossings and its electrical check on 16 unbuffered ports; both were fixed in
the flow afterwards but have not been checked again. Its sdc, constrained and clocks steps did not
finish within 60 minutes and were not judged. No whole sign-off run has been made.
