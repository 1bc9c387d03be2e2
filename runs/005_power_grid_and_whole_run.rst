=====================================================
005: power-grid ties and the whole sign-off run (w2)
=====================================================

This pass made the whole sign-off run that record 004 could not finish, on the layout at freeze
(r2), and rebuilt the power grid, whose static drop on r2 was 58.6% on VDD and 64.4% on VSS against
3%. The RTL, the netlist, the floorplan and the macro positions are unchanged. The new layout is r3.
Slack, power and IR drop rest on the SRAMs' typical-only views and the specification's macro powers,
so they are estimates.

.. image:: img/r3_routed_21.png
   :width: 480

Why the drop was high
=====================

The sign-off IR check feeds each net only at its bumps, one point on an M9 strap every 50 um (VDD
from (25, 25), VSS from (50, 50)), so only one M9 strap in five of each net is fed. On r2 the other
straps reached a fed one only through the M1 and M2 rails (0.832 ohm a square at 18 nm wide, about
46 ohm/um) and through the macro grids, which end at each SRAM. The drop map of r2 showed it:
SRAMs under a fed strap read 3 to 5 mV, their neighbours 60 to 90 mV once the grid was tied, and
410 mV before. The solver also takes each macro's whole current at its pins at once, so an SRAM is only
as good as its grid's path up to M9.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason
   * - an M8 strip, 0.224 um wide, over every rail on the rail's own net
     - ties the M9 straps together across the rows. Strips 0.046 um apart need only the narrow-wire
       spacing, and each touches only the M8 pads of its own rail's stacks, so it adds no cut.
       pdngen cannot draw it (any M8 layer in the core grid ends in "Unable to repair all
       channels"), so flow/pdn.tcl draws it with odb
   * - M8 bridges across the seams between abutting SRAMs
     - each macro grid ends at its own halo, so the straps of back-to-back SRAMs did not meet
   * - macro-grid M8 straps every 5.4 um (was 10.8), grid halo 0.3 um (was 1.0)
     - more lateral M8 over the SRAM rows; with the 1.0 um halo the rail beside each macro row lost
       its stacks to the grid's M5 straps (VDD 87.6% in one trial)
   * - rail stacks that meet a macro grid's V8 array end in the macro strap, or are taken out where
       the rail has another stack
     - the macro straps run on over the M9 straps they join; their V8 arrays then fell on the rails'
       stacks (5,610 V8 markers in one trial)
   * - M9 pairs of 3.0 um (was 1.6), centred on the channels
     - pdngen puts a strap's centre at its offset, so the pairs stood half a strap west of the
       channel centres; centred, a 7 um pair stays inside the 7.96 um channel and clear of the
       macro grids
   * - strips keep 1 um from wide M8 and merge only into a strap that contains them
     - the M8 spacing table asks 1 um beside a wide wire over a long run; a strip that overlapped a
       strap in part widened it (30 spacing and 40 min-step markers in one trial)

The grid was judged at placement with an OpenROAD PSM run of our own (the kit's sheet and via
resistances, the sign-off power table of the workload, the same feed points), which matched the
sign-off figure of r2 to the digit and that of r3 within 0.1 point; that script is not kept in the
repository. Each candidate grid was then routed to count router DRC markers. Wider M9 pairs (4 um)
read 0.3 point lower but straddle the channel edges and left V8 markers; strips reaching further
over the macros and 3.4 um pairs moved VDD and VSS in opposite directions.

The layout after the change (r3)
================================

=========================  ============================  ============================
figure                     r2                            r3
=========================  ============================  ============================
SS setup WNS (flow)        +15.4 ps                      +6.5 ps
hold SS / FF (flow)        +20.2 / +10.8 ps              +26.7 / +9.4 ps
port registers off mean    16.6 ps                       20.4 ps
mesh_clk insertion         388 ps                        398.7 ps
router DRC                 0                             0
static IR drop VDD / VSS   58.6% / 64.4%                 3.21% / 3.67% (f3)
=========================  ============================  ============================

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1058 s
           fail drop/VDD: 3.2103 % (at most 3), 22.5 mV at u_line_buffer.g_slice[1].u_rf.u_macro (43.438, 158.208)
           fail drop/VSS: 3.6704 % (at most 3), 25.7 mV at u_line_buffer.g_slice[0].u_rf.u_macro (27.184, 158.208)

The worst points are now the line buffer's register files in the west band, which sit among the
densest logic (the ``ms_*`` port registers) and 25 to 45 um from the nearest VSS bump. Sensitivity
runs of the estimate at placement put the remaining drop about evenly on M8, M9, the vias and the
rails (halving any one of them lowers VSS by 0.2 to 0.6 point), so no single change closes it.

The whole run (w2)
==================

``signoff run signoff/bucheon_ha.toml -j 8 --record`` on r2, the layout at freeze, at commit 9b3b7c6
(the RTL, bench and configuration of the freeze, with the planted faults added).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - check
     - result
     - figure or reason
   * - lock, size, design, structure, placement, grid, equiv, rtl, lvs, macros, crossings,
       parasitics, electrical, corners
     - pass
     - structure 7 of 7, rtl 7 of 7, lvs 7 of 7, crossings 9 of 9, electrical 19 of 19
   * - bench, coverage, gatesim
     - pass
     - 16 of 16, 3 of 3, 24 of 24 (MBIST on the final netlist included)
   * - drc
     - pass
     - 3 of 3 on the deck's sampled windows
   * - slack
     - pass
     - 63 of 63: SS setup +22.2 ps, hold +14.5 ps SS and +1.1 ps FF
   * - power
     - pass
     - 251.8 mW in the workload (an estimate)
   * - mutants
     - open
     - the mutant flow's reading of the filter bank fails the workload run with no mutant on
       (pending, 'tool:')
   * - routing, ir, sdc, constrained, clocks, exceptions, faults, goals, record
     - not reported
     - the run was killed by the kernel when the machine ran out of memory, 38 minutes in, while
       layout trials and another sign-off run shared it. Its timing audit had then reached 2,900 of
       the 3,807 ports of the mbist and shift modes, at about 60 ports a minute, and func had not
       started

The worst FF hold paths are the input ports into their port registers (``vl_sb_in[532]`` into
``u_passthru.sb_out[532]`` at +1.1 ps), whose minimum input delay of 0 counts from the port
registers' mean clock arrival.

The checks on r3 (f3)
=====================

Two partial runs with the new feed points (``--only`` the layout, timing and logic checks), on two
builds of the same commit whose final DEFs are identical: the first judged grid, power, ir and
routing, the second the rest. The second was stopped before its drc check ended; the whole run w3
judges drc again.

=====================================  ======================================================
check                                  result on r3
=====================================  ======================================================
size, structure, equiv, rtl, lvs       pass (7 of 7 for structure, rtl and lvs)
crossings, gatesim                     pass (9 of 9, 24 of 24)
placement, grid, macros, parasitics    pass
routing                                pass (6 of 6), 1.907 m of signal wire
electrical, corners                    pass (19 of 19, 14 of 14)
slack                                  63 of 63: SS setup +17.8 ps, hold +30.5 ps SS and
                                       +9.3 ps FF
power                                  252.4 mW in the workload (an estimate)
ir                                     open: 3.21% VDD, 3.67% VSS
=====================================  ======================================================


The whole run on r3 (w3)
========================

``signoff run signoff/bucheon_ha.toml -j 8 -D flow=build/flow3 --record`` on r3 (a build of the
current commit in its own folder), with a CI run and small layout trials beside it in its first
hour.

State at 02:22 UTC, 84 minutes in. The timing audit of the mbist and shift modes had then queried
1,828 and 1,955 of the 3,807 ports before the exceptions, at 30 to 80 ports a minute, and has the
same pass after them to make; the func audit had not started. At that rate the run needs several
more hours, more than this session had left, so its verdict and its record of the figures are not
in this record.

===========  ============  ==========================================
check        result        items or reason
===========  ============  ==========================================
lock         pass          2 of 2 items passed
design       pass          14 of 14 items passed
bench        pass          16 of 16 items passed
coverage     pass          3 of 3 items passed
mutants      open          0 of 1 items passed
gatesim      pass          24 of 24 items passed
size         pass          2 of 2 items passed
equiv        pass          6 of 6 items passed
rtl          pass          7 of 7 items passed
structure    pass          7 of 7 items passed
crossings    pass          9 of 9 items passed
frozen       n/a           the configuration freezes nothing
placement    pass          4 of 4 items passed
macros       pass          11 of 11 items passed
grid         pass          7 of 7 items passed
routing      not reported  still running when this record was written
antenna      n/a           the kit has no antenna rules
power        pass          4 of 4 items passed
ir           open          0 of 2 items passed
drc          pass          3 of 3 items passed
lvs          pass          7 of 7 items passed
corners      pass          14 of 14 items passed
parasitics   pass          3 of 3 items passed
slack        pass          63 of 63 items passed
clocks       not reported  still running when this record was written
electrical   pass          19 of 19 items passed
sdc          not reported  still running when this record was written
constrained  not reported  still running when this record was written
exceptions   not reported  still running when this record was written
rebuilt      n/a           no [[rebuilt]] view is listed
levels       not reported  still running when this record was written
goals        not reported  still running when this record was written
faults       not reported  still running when this record was written
record       not reported  still running when this record was written
===========  ============  ==========================================

Planted faults in the filter bank
=================================

The mutants check draws its mutants from the RTL as its own front end reads it, and that reading
gets the filter bank's merge (``tag_merged[32*r4_way[1:0] +: 32]`` and the sharer twin) wrong, so the
workload run fails with no mutant on and the check cannot start. It stays open as a 'tool:' row. In
its place for that module, the configuration plants nine faults of the kinds the check draws
(tests/faults/filter_bank_*.patch: a stuck register, a compare bit, both merge slot indices, the
victim mask, the broken-way mask, a coarse pointer bit in the sharer update, the set-correction
count and the lost reset of the init request), and the faults check requires each to fail the
bench. The lost reset first survived, because no run looked at the filter after a mesh reset; the
``reset_mesh`` run now holds eight lines across the reset and fails on any snoop for them
afterwards, and on a credit that comes back before the 256-set clear. ``--only faults`` then caught
9 of 9 (9 min 46 s), and bench and coverage passed (lines 99.73%, branches 99.21%). The bench now
takes 36 to 42 s, at the 40 s the command allows before it notes it.

Still open
==========

- Static IR drop, 3.21% on VDD and 3.67% on VSS against 3%, at the line buffer's register files in
  the west band. The next step is more M8 over the register files and the port-register band, for
  example narrow macro straps (under 0.5 um they need only 0.04 um of spacing) in place of the
  1.6 um ones, and checking the gain on the estimate before routing.
- The mutants check ('tool:' row); the planted faults stand in for it in the filter bank only.
- The whole run's timing audit (sdc, constrained, clocks, exceptions) needs one to two hours a mode
  for each of its two passes, so a whole run takes five hours or more. It has to be started on its
  own at the beginning of a session to end within it; w3's verdict, routing, faults, goals and
  record are not in this record.
- The limits' cell count (164,000 against the specification's 82,000), listed as pending.
