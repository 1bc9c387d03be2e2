============================================================
004: balanced scan, power grid and the first whole sign-off
============================================================

This pass took the 21-entry design through the last layout changes before RTL freeze and made the
first run of every sign-off check. Three layouts matter here. w1 is the layout that the whole run
judged (balanced scan chains, wrappers kept in synthesis, the first power grid). r2 is the layout at
RTL freeze, after the power-grid and port-buffer fixes that w1's reports asked for. Between them
the netlist did not change, since the RTL change of this pass (the lookup arbiter's busy-set logic)
synthesizes to the same gates. All slack involving an SRAM pin rests on the typical-only SRAM views
with the 10% derate, so it is an estimate, and so are power and IR drop, which take the macros'
power from the specification's figures.

.. image:: img/r2_routed_21.png
   :width: 480

Changes and what asked for them
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - report line that asked for it
     - effect
   * - SRAM and register-file wrappers kept as modules in synthesis
     - test-logic check: 32 ``we_in`` pins with two levels of test logic
     - at most one test level on 5,552 macro input pins
   * - 24 chains cut from one location order, lockup latches between the trees
     - own check: fab_clk chain of 129 flops against 493
     - 490 to 491 flops, 4 lockup latches
   * - busy-set logic of the lookup arbiter out of a function
     - synthesis: ``hist_valid is read inside a subroutine ... simulation does not``
     - same netlist; RTL simulation and netlist agree by construction
   * - unread inputs and latches listed
     - structure: 123 unread inputs and 4 latches not listed
     - structure 7 of 7
   * - feed points on the current die
     - ir: ``power.sources ... lies on no wire of VDD``
     - ir judged
   * - via stacks at most four cuts wide
     - drc: 5,835 M7.W.2 and 441 M6.W.2
     - see the r2 table
   * - M8 mesh over the M9 straps (tried, taken out again)
     - ir: 28.1% on VDD, 42.5% on VSS
     - see below; not kept
   * - output port that shares its register with logic is buffered
     - electrical: ``scan_out[23]`` meets logic with no buffer
     - 57 ports buffered

Three grids with an M8 mesh were tried to spread the current between the M9 straps, which are fed
only at the bumps. In the rails' own grid, pdngen took M8 as the layer above the rails and stopped
with "Unable to repair all channels". As a second core grid of 0.224 um straps on rails of their own
net, it built, and drop fell to 16.1% on VDD and 18.5% on VSS, but its vias to M9 sat beside the
rails' stacks and left 24,336 V8 spacing markers in detailed routing. With those vias cut to the
rails' four cuts, routing was clean but drop rose to 48.7% and 49.5%, worst at the south SRAM row,
which is not understood yet. The mesh was taken out, so r2 has the rails, the M9 straps and the
macro grids only, with four-cut stacks.

The whole run (w1)
==================

``signoff run signoff/bucheon_ha.toml --record`` on 4 threads, with the design of commit db02c48
(the configuration before the unread-input and latch entries and the new feed points).

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - check
     - result
     - figure or reason
   * - lock, size, design
     - pass
     - 
   * - bench
     - pass
     - 16 of 16, twelve runs BENCH PASS
   * - coverage
     - pass
     - 3 of 3 (lines and branches over 90%)
   * - mutants
     - error
     - with no mutant on, ``test=workload`` fails on the RTL as the mutant flow reads it (pending, 'tool:')
   * - gatesim
     - pass
     - 24 of 24: every run on the synthesized and the final netlist, MBIST included
   * - equiv, rtl
     - pass
     - 6 of 6 and 7 of 7 (6 of 42,851 compare points by random cycles)
   * - structure
     - fail
     - 4 latches and 123 unread inputs not listed (listed since; 7 of 7 on r2)
   * - crossings
     - pass
     - 9 of 9
   * - placement, macros, grid, parasitics, corners
     - pass
     - 
   * - slack
     - pass
     - 63 of 63; SS setup +24.2 ps, hold +20.3 ps SS and +6.6 ps FF
   * - electrical
     - fail
     - ``scan_out[23]`` without a port buffer (fixed in the tree stage)
   * - power
     - pass
     - 252.3 mW at SS in the workload run (estimate)
   * - ir
     - error
     - feed points from the 64-entry die (regenerated; see r2 below)
   * - lvs
     - pass
     - 7 of 7
   * - drc
     - fail
     - 5,835 M7.W.2 and 441 M6.W.2 on 196 of 980 windows
   * - sdc, constrained, clocks, exceptions
     - open
     - the timing audit queries each of the 3,807 ports alone, before and after the exceptions, at about one second a query: 2 to 2.5 hours a mode, and the modes run one after another. It had not ended when the session did
   * - routing, goals, faults, record
     - open
     - had not reported when the session ended

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2294 s
           fail rule/M6.W.2: 441 of 'Max. vertical width of M6 : 640nm' at (279.07, 195.95) ...
           fail rule/M7.W.2: 5835 of 'Max. horizontal width of M7 : 640nm' at (118.76, 89.64) ...
   PASS  slack        63 of 63 items passed, 4010 s
   PASS  gatesim      24 of 24 items passed, 586 s

The layout at freeze (r2)
=========================

=========================  ===========================  ===========================
figure                     w1                           r2
=========================  ===========================  ===========================
SS setup WNS (flow)        +13.0 ps                     +15.4 ps
hold SS / FF (flow)        +21.3 / +7.9 ps              +20.2 / +10.8 ps
port registers off mean    21.8 ps                      16.6 ps
SLVT share                 24.4%                        16.4%
router DRC                 0                            0
static IR drop VDD / VSS   28.1% / 42.5%                58.6% / 64.4%
sign-off DRC               6,276 width markers          pass (3 of 3, sampled windows)
=========================  ===========================  ===========================

On r2 the sign-off command (``--only structure,size,bench,slack,electrical,power,ir,drc --record``)
passed size, structure (7 of 7), bench (16 of 16), power (251.8 mW, an estimate), DRC (3 of 3 on
its sampled windows), electrical (19 of 19) and slack (63 of 63: SS setup +22.2 ps, hold +14.5 ps at SS and +1.1 ps
at FF, which leaves little margin at the fast corner).

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2262 s
           fail drop/VDD: 58.597 % (at most 3), 410 mV at u_bank2.g_quad[2].u_tag.u_macro (105.884, 43.224)
           fail drop/VSS: 64.353 % (at most 3), 450 mV at u_bank3.g_quad[3].u_sharer.u_macro (337.922, 43.224)
   PASS  electrical   19 of 19 items passed, 2305 s
   PASS  slack        63 of 63 items passed, 2307 s

Still open: IR drop is far over the 3% limit, and worse on r2 than on w1. The worst points are at the
south SRAM row, so the four-cut limit on the macro grid's M5 to M8 stacks, which clears the M6 width
rule, starves the SRAMs. The next grid needs more M8 over the macros (so that each stack can stay four
cuts) and a horizontal tie between the M9 straps that keeps V8 spacing. The mutants check cannot start while the workload run fails on the RTL
as Yosys reads it, although it passes in the RTL simulation and on both netlists.
