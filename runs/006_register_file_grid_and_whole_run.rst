=====================================================
006: register-file grid (r4) and the whole run (w5)
=====================================================

This pass brought the static IR drop under 3% and made the whole sign-off run on the new layout.
The RTL, the netlist, the floorplan and the macro positions are unchanged. The new layout is r4 and
differs from r3 only by the power grid and what placement, the clock tree and routing then made of
it. Slack, power and IR drop rest on the SRAMs' typical-only views and the specification's macro
powers, so they are estimates.

.. image:: img/r4_routed_21.png
   :width: 480

Why the drop was still high
===========================

On r3 the sign-off IR check read 3.21% on VDD and 3.67% on VSS, worst at the line buffer's register
files in the west band. The drop map of that run (its VSS voltage file, binned in 20 um squares)
showed a region of 18 to 25 mV from x = 0 to 100 um and y = 100 to 180 um, with the rest of the die
under 12 mV, so the whole band was high and the register files only about 1 mV above their
neighbours. The west VSS bumps stand at x = 47.7 um, so the band's current has to travel east on
M8 for up to 45 um before an M9 strap takes it to a bump.

Scaling one layer's resistance at a time in our own estimate (OpenROAD's grid analysis with the
kit's resistances, the sign-off power table of f3 and the same feed points, which read r3 at 3.72%
for VSS) gave:

==========================  ============
resistance x 0.5 of         VSS estimate
==========================  ============
nothing                     3.72%
M1 and M2 (rails)           3.70%
V1 to V4                    3.65%
M3 to M7                    3.49%
V5 to V7                    3.43%
M9 (x 0.75)                 3.45%
V8 (x 0.2)                  3.61%
M8                          3.04%
==========================  ============

M8 carried the band's current sideways, and the register files broke it. Their macro grids had
1.6 um M8 straps every 5.4 um, over the macro only, so the rails' 0.224 um strips of the rows ended
at each register file's halo, and only the few strips that lay wholly inside a strap of their net
went on.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason
   * - the register files' M8 is a set of 0.224 um lines on the rails' tracks and nets, one macro
       grid for each point of the row grid on which a macro's lower edge falls (two for the eight
       register files)
     - the rows' strips now run on across each register file, so M8 is continuous over the band;
       its M5 to M8 stacks are single cuts at each crossing
   * - strips keep the narrow-wire spacing (0.04 um) from M8 narrower than 0.5 um and from pads as
       tall as a strip; 1 um and 0.06 um stay for wide straps and short stack pads
     - the 1 um and 0.06 um that had served the SRAMs cut every strip at the new lines
   * - where a strip runs under an M9 strap of its net, the rail stack's four V8 cuts become one
       row across the strap, kept 0.07 um from other V8 cuts
     - V8 joins two layers that carry power only, so the wider row costs no signal track
   * - a rail stack is taken out only where its rail keeps another stack that stays, and parts of
       one stack that differ in centre by a unit count as one stack
     - written while wider M9 straps were tried; it changed no count in the trials, and r4 takes
       out no stack

Trials
======

Each trial was built in its own folder from the floorplan to the routed layout (eight minutes at
four threads) and judged with the estimate above.

=====  =====================================================  ===============  ============
trial  grid                                                   VDD / VSS est.   router DRC
=====  =====================================================  ===============  ============
t1     M9 pairs of 4.184 um                                   grid check       n/a
                                                              failed
t1     3 um M9 widened to 3.96 um after the vias, V8 rows     2.54% / 3.19%    3
t2     as t1, and the register-file lines                     1.56% / 2.13%    0
t3     3 um M9, V8 rows and the register-file lines (r4)      1.86% / 2.40%    0
=====  =====================================================  ===============  ============

t4 and t5, below, are trials on r4's grid about its SLVT share and were not judged for IR.

Drawn at 4.184 um, the M9 pairs overlap the macros beside a channel, the macro grids' M8 then runs
on over the rows, and pdngen leaves out the rail stacks under it, which cut 20 VDD rails and 256
VSS rails off. Widening the straps after the vias were placed avoided that, and the 3 router DRC
markers of the first widened build were the die-edge strap's pin, which the widening had left
outside the strap. We kept the straps at 3 um: t3 passes with 0.6 point to spare, and the sign-off
deck's M9 maximum-width rule, whose text gives 2 um, flags M9 only above 4 um as it is coded, which
is a narrow margin to build on.

The layout after the change (r4)
================================

=========================  ============================  ============================
figure                     r3                            r4
=========================  ============================  ============================
SS setup WNS (flow)        +6.5 ps                       +14.8 ps
hold SS / FF (flow)        +26.7 / +9.4 ps               +20.9 / +6.9 ps
port registers off mean    20.4 ps                       22.5 ps
mesh_clk insertion         398.7 ps                      403.6 ps
router DRC                 0                             0
SLVT share                 14.6%                         24.9%
static IR drop VDD / VSS   3.21% / 3.67% (f3)            see w5 below
=========================  ============================  ============================

The SLVT share rose because the power recovery after the repair at global routing resized no cell
on r4, where on r3 it gave 16,457 cells back (10,162 of them to a slower threshold). Setup repair
at global routing had 655 endpoints to mend on r4 against 446 on r3, and recovery then found no
cell to give back. The share stays within the specification's 25% by 0.1 point. Two trials on r4's
grid looked for the cause. A second recovery pass after hold repair (t4) also resized no cell
(24.9% again). Taking out two of every three of the register files' single-cut M5 to M8 stacks
(t5), whose M6 and M7 pads stand in the port band's routing, left 484 endpoints to mend at global
routing, but recovery again resized nothing, and the share came to 26.2%, which our floorplan check
fails. The recovery step gives no reason when it resizes nothing, so the next step is a Vt recovery
of our own after routing (a swap to LVT or RVT wherever the slack allows it, which needs no new
routing), judged on SLVT share, slack and power.

The whole run on r3 (w4)
========================

``signoff run signoff/bucheon_ha.toml -j 8 -D flow=build/flow3 --record`` on r3, started first in
the session. Every check that it reported passed, except mutants (open, 'tool:' row). At 66
minutes its timing audit had reached about 400 of the 3,807 ports before the exceptions in func
and mbist, at 32 ports a minute each, while the shift audit, ir and routing waited for them, so it
could not end within the session. It was stopped once r4 was routed, and w5 was started on r4 in
its place.

===============================================  ======  ==============================
checks                                           result  items
===============================================  ======  ==============================
lock, size, structure, design, placement         pass    2, 2, 7, 14, 4
bench, coverage, crossings                       pass    16, 3, 9
equiv, gatesim, rtl                              pass    6, 24, 7
grid, lvs, drc, macros                           pass    7, 7, 3, 11
power, parasitics, electrical, slack, corners    pass    4, 3, 19, 63, 14
mutants                                          open    0 of 1 ('tool:')
ir, routing, sdc, constrained, clocks,           not     stopped before they reported
exceptions, faults, goals, record                ended
===============================================  ======  ==============================

The whole run on r4 (w5)
========================

``signoff run signoff/bucheon_ha.toml -j 12 --record`` on r4 at commit 1db381c, started at
03:51 UTC with nothing else on the machine until its timing audits had begun.

===============================================  ======  ==========================================
checks                                           result  items or figure
===============================================  ======  ==========================================
lock, size, structure, design, placement         pass    2, 2, 7, 14, 4
bench, coverage                                  pass    16; lines 99.73%, branches 99.21%
crossings, equiv, gatesim, rtl                   pass    9, 6, 24 (MBIST on the final netlist), 7
grid, lvs, drc, macros                           pass    7, 7, 3, 11
parasitics, electrical, corners                  pass    3, 19, 14
slack                                            pass    63 of 63: SS setup +21.8 ps, hold +20.5 ps
                                                         SS and +6.6 ps FF
power                                            pass    252.6 mW in the workload (an estimate)
mutants                                          open    0 of 1 ('tool:' row, the same message as
                                                         on r3)
ir, routing, faults, goals                       not     scheduled after the timing audit; judged
                                                 ended   on r4 in f4 and f5 below
sdc, constrained, clocks, exceptions, record     not     the timing audit had not ended
                                                 ended
===============================================  ======  ==========================================

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2185 s
   PASS  corners      14 of 14 items passed, 2187 s
   PASS  power        4 of 4 items passed, 2200 s
           pass total: 252.6 mW on the run test=workload, mode func, corner TT

What the run left out, from its notes: drc ran its deck on 196 of the die's 980 windows (other
draws need --seed) and does not judge 169,795 markers in 19 rules that stock blocks also break; lvs
traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck; rtl rests 6 of
42,851 compare points (``u_egress.job_count``) on 20,000 random cycles; equiv and rtl compare with
``scan_en`` at 0; the bench's runs took 46 s, over the 40 s after which the command notes that
gatesim and mutants slow down.

The timing audit queries each of the 3,807 ports of every mode twice, before and after the
exceptions. The command ran two modes' audits at a time, both in w5 (-j 12, nothing else running
when they began, 36 minutes in) and in w4 (-j 8, with layout trials beside it), and held the third
mode, ir and routing until one of them ended. Times of the audit in w5 (UTC):

========  ===========================  ===========================  ===========================
mode      first pass (3,807 ports)     second pass                  rate, ports a minute
========  ===========================  ===========================  ===========================
func      04:27 to 05:47               05:47 to about 07:15         25 to 83
shift     04:27 to about 05:45         05:45 to 06:50               25 to 81
mbist     06:50 to about 07:55         07:55 to (1,633 at 08:26)    about 46 to 54
========  ===========================  ===========================  ===========================

The run ended at 09:15 UTC, 5 h 24 min in, with ``SIGNOFF FAIL bucheon_ha (not signed off): 27
passed; failed: sdc; open: mutants``, the first whole run of the project to end. ir (2.04% /
2.48%), exceptions 3 of 3, clocks 24 of 24, constrained 26 of 26, routing 6 of 6, faults and goals 3
of 3 passed, and record wrote 19 figures to runs/signoff.csv. sdc failed 5 of 33 items:

.. code-block:: text

   FAIL  sdc          28 of 33 items passed, 18562 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: [-0.3763, -0.1963] ns against the mean clock arrival at SS (min at most 0, max at least 0.18)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 21 more: [0.3763, 0.5563] ns against the mean clock arrival at SS (min at most 0, max at least 0.18)
           (the same for mbist, and output_delay/shift up to 1.376 ns)

The scan ports' delays in constraints/scan.sdc count from the ideal clock edge, while every other
port's budget (constraints/budgets.sdc) counts from the registers' mean clock arrival, so against
that arrival they are off by the 376 ps of insertion delay. The fix is to offset them the way the
budgets do. Since the flow reads the same file, that changes a flow input, and the layout and the
whole run have to be made again; it is listed as pending (bucheon_ha:sdc).

The partial runs on r4 (f4, f5)
===============================

``signoff run signoff/bucheon_ha.toml --only ir,routing,faults,goals -j 4`` (f4), beside w5, and
``--only bench,goals`` (f5), since goals read the bench's figures and f4 had no bench run.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1597 s
           pass drop/VDD: 2.0407 % (at most 3), 14.3 mV at clkbuf_leaf_270_mesh_clk_centre31115 (37.638, 169.83)
           pass drop/VSS: 2.4836 % (at most 3), 17.4 mV at clkbuf_leaf_261_mesh_clk_centre31115 (32.994, 131.76)
   PASS  routing      6 of 6 items passed, 2032 s

.. code-block:: text

   PASS  faults       9 of 9 items passed, 863 s
   PASS  goals        3 of 3 items passed, 0 s          (f5)
           pass throughput_ratio: 1.043 (at least 1)
           pass bench_snoop_latency_cycles: 7 (at most 8)
           pass bench_mbist_cycles: 5123 (at most 5999)

f4 also reported goals as an error, since a run without the bench measures none of the bench's
figures; its verdict line is therefore SIGNOFF FAIL, and f5 judged goals with the bench (16 of 16).

The worst points are now clock buffers in the row band between the two rows of register files, and
the register files themselves read under them. Our estimate read r4 at 1.86% and 2.40%, within 0.2
point of the sign-off figures.

The project's own checks on r4 (``make own``) passed: flow bars (0 router DRC, 0 unrouted nets, 0
unconnected supply pins), floorplan and scan targets (24 chains of 490 to 491 flops, 4 lockup
latches), scan shift through every chain on the final netlist, test logic on the macro pins, the
four-state reset check and the pin order (576 bits each way at a 0.576 um pitch). CI (``.ci/run``
in a fresh clone with an empty HOME) passed 14 of 14 at commit 1db381c in 863 s.

Still open
==========

- sdc: the scan ports' delays do not count from the mean clock arrival (5 of 33 items, pending).
  A whole run takes about five and a half hours here, so the next one must be the first thing
  started in a session.
- The mutants check ('tool:' row); the planted faults stand in for it in the filter bank only.
- The SLVT share of r4 (24.9% against 25%), for the reason above.
- The limits' cell count (164,000 against the specification's 82,000), listed as pending.
