==================================================
007: scan port budgets, Vt recovery (r5) and w6
==================================================

The whole run on r4 (w5, record 006) failed only its sdc check, on the scan ports. This pass fixed
their constraints, added a Vt recovery step after routing because the rebuilt layout went over the
SLVT limit, and started the whole run on the new layout r5. The RTL, the netlist, the floorplan, the
macro positions and the power grid are unchanged. Slack, power and IR drop rest on the SRAMs'
typical-only views and the specification's macro powers, so they are estimates.

.. image:: img/r5_routed_21.png
   :width: 480

Scan port delays
================

constraints/scan.sdc gave the scan ports their delays with ``-clock mesh_clk``, that is from the
ideal clock edge, while every other port budget in constraints/budgets.sdc counts from the
registers' mean clock arrival (``at_mean_arrival``, which adds a reference pin once the tree is
built). Against that arrival the scan ports were 376 ps off, which is the mesh clock's insertion
delay at SS, so w5 read scan_in at [-0.376, -0.196] ns and scan_out at [0.376, 0.556] ns where the
limits ask for a minimum of at most 0 and a maximum of at least 0.18 ns. The scan ports now take the
same reference as the other ports, so their window is [0, 0.18] ns in the functional and BIST modes
and [0, 1.0] ns in shift.

The flow reads the same file, so the layout was built again from synthesis. The netlist came out
unchanged and the floorplan stages were reused. Before the tree the reference is the ideal edge as
before, so only the clock tree, routing and their repairs saw the change.

Vt recovery
===========

The first build with the new constraints ended at 25.1% SLVT, over the specification's 25%
(``SLVT share FAIL 27093 of 107915 cells (25.1%)`` in our floorplan check). As on r4, the power
recovery after the repair at global routing gave back almost nothing. Slack was spread widely over
the SLVT cells on that build's routed layout, with 6,305 of the 27,093 above 100 ps of setup slack on the
extracted wires:

==============  =====  ======  ======  ======  =====  ======
setup slack ps  0-25   25-50   50-75   75-100  100+   total
==============  =====  ======  ======  ======  =====  ======
SLVT cells      140    5,725   10,287  4,636   6,305  27,093
==============  =====  ======  ======  ======  =====  ======

flow/final.tcl now swaps SLVT cells back to LVT before the fillers go in. It extracts the routed
wires, visits the SLVT cells from most setup slack to least, starting at 60 ps, and swaps each to
its LVT twin, which has the same layout, so no wire changes. A swap is undone if any path through
the cell is then left with less than 40 ps of setup slack or less than the routed hold margin. Clock
tree cells are left alone. It stops at 22%, three points under the limit, to leave room for ECO
buffers. The 40 ps floor is well clear of the 5 to 7 ps by which the flow's extraction has read
setup slack below sign-off's on r4 and r5.

.. code-block:: text

   final: Vt recovery swapped 3352 cells to LVT, undid 0, SLVT now 23741 of 107915 cells (22.0%)
   worst slack max 18.77
   worst slack min 4.89

The worst setup and hold slack did not move, since no swapped cell lies on a path near them.

The layout (r5)
===============

``make final gds`` at eight threads, 8 min 35 s from synthesis.

=========================  ============================  ============================
figure                     r4                            r5
=========================  ============================  ============================
SS setup WNS (flow)        +14.8 ps                      +18.8 ps
hold SS / FF (flow)        +20.9 / +6.9 ps               +20.0 / +4.9 ps
port registers off mean    22.5 ps                       21.5 ps
mesh_clk insertion         403.6 ps                      398.0 ps
router DRC                 0                             0
SLVT share                 24.9%                         22.0%
design area                61,073 um2                    61,420 um2
=========================  ============================  ============================

The project's own checks on r5 (``make own``) passed: flow bars in all three modes, the floorplan
and scan targets (SLVT 22.0%, 24 chains of 490 to 491 flops, 4 lockup latches), the scan shift
through every chain on the final netlist, the test logic on the macro pins, the four-state reset
check and the pin order. ``make views`` passed (3,936 pins in the abstract).

``signoff run --early build/flow/6_place.def`` passed sdc 33 of 33, constrained 26 of 26 and
exceptions 3 of 3. Before the tree the mean-arrival reference is the ideal edge, so this run cannot
tell the old scan constraints from the new; only a run on the routed layout judges them.

The whole run on r5 (w6)
========================

``signoff run signoff/bucheon_ha.toml -j 12 --record`` on r5 at commit 85047fd, started at
10:54 UTC with nothing else on the machine. The checks that had reported by 14:50 UTC:

===============================================  ======  ==========================================
checks                                           result  items or figure
===============================================  ======  ==========================================
lock, size, structure, design, placement         pass    2, 2, 7, 14, 4
bench, coverage                                  pass    16, 3
crossings, equiv, gatesim, rtl                   pass    9, 6, 24 (MBIST on the final netlist), 7
grid, lvs, drc                                   pass    7, 7, 3
parasitics, electrical, corners                  pass    3, 19, 14
slack                                            pass    63 of 63: SS setup +24.2 ps, hold +14.4 ps
                                                         SS and +3.5 ps FF
power                                            pass    252.5 mW in the workload (an estimate)
macros, ir                                       pass    11; 2.0406% VDD, 2.4833% VSS (estimates)
mutants                                          open    0 of 1 ('tool:' row, the same message)
===============================================  ======  ==========================================

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2116 s
           pass setup/func/SS: 0.024172 ns (at least 0), u_tracker.result_q[87]$_SDFF_PP0_/QN to u_egress.job_count[3]$_SDFF_PP0_/D
           pass hold/func/FF: 0.003495 ns (at least 0), vl_nb_in[57] to u_passthru.nb_out[57]$_DFF_P_/D
   PASS  power        4 of 4 items passed, 2063 s
           pass total: 252.5 mW on the run test=workload, mode func, corner TT

The FF hold slack fell from +6.6 ps on r4 to +3.5 ps, on the same kind of path (a link input to its
pass-through register). It is positive, but it is thinner than the 4 to 6 ps by which hold inside a
block has read worse in flat timing at a top, so the integration notes ask the top to time the
link inputs flat.

The run ended at 15:24 UTC, 4 h 30 min in, with ``SIGNOFF FAIL bucheon_ha (not signed off): 27
passed; failed: sdc; open: mutants``. The scan ports now pass every sdc item, and the only item that
failed is the one that asks for the pending row of the old failure to go:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 16202 s
   PASS  clocks       24 of 24 items passed, 16202 s
   PASS  constrained  26 of 26 items passed, 16202 s
   FAIL  sdc          33 of 34 items passed, 16208 s
           fail pending/*: nothing fails under the pending row bucheon_ha:sdc: remove the row
   PASS  routing      6 of 6 items passed, 16835 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 375 s

The row was then taken out of signoff/pending. Record wrote the run's main figures to
runs/signoff.csv. Among the run's other figures, leakage is 5.47 mW (5.50 mW in w5), the port
registers lie within 20.5 ps of the mean arrival and the mean arrival is 372.6 ps at SS. The shift
audit ran alone from 13:35 to 15:24 UTC.

Still open
==========

- The mutants check ('tool:' row, retried in w6 with the same failure); the planted faults stand in
  for it in the filter bank only.
- No whole run has been made since the sdc row was removed, so no run has yet shown the verdict
  without it.
- The limits' cell count (164,000 against the specification's 82,000), listed as pending.
