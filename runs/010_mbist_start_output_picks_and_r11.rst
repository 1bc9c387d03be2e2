========================================================================
010: MBIST start rules, credits in a run, output picks and layout r11
========================================================================

Tests at the ports against the interface document showed five defects in the RTL of release 1.0.
Four of them lose or corrupt data or hang a request under legal input. This pass mends them, adds a
check to the bench for each, and builds layout r11 from synthesis on the frozen floorplan, macro
positions and power grid. Slack, power and IR drop rest on the SRAMs' typical-only views, so they are
estimates.

.. image:: img/r11_layout_21.png
   :width: 480

Defects and mends
=================

=====================================  ==============================================  =============================================
defect                                 cause                                           mend
=====================================  ==============================================  =============================================
A read that reaches the pins as an     The start is judged on ``slice_idle``, which    New requests and scrubs wait on
MBIST start takes effect is launched   cannot see a request on the pins, and the       ``filter_open``, which falls in the run's
into macros that the BIST drives; its  arbiter's ``filter_ready`` is registered from   first cycle. A start also needs no scrub in
CompData carries BIST data             ``mbist_busy``, so it fell a cycle late         R1 to R5
A run drops every line that the cores  The run overwrites every filter word and the    A start is refused once the filter has
hold, so an owner is no longer         clear after it invalidates every way            looked up a request since its last clear
snooped                                                                                (mesh reset or the clear after a run)
Response-in and data-in credits are    Ingress returned them only while                Returned two cycles after the flit at all
held for the whole run and clear       ``filter_ready`` was 1                          times; the owed counters keep only the
                                                                                       credits owed after reset
CompData, WbGrant and EvictAck of all  Data-out and response-out senders picked by     Round-robin from the entry served last, as
but entries 0 to 2 starve while        the lowest entry, and allocation also takes     the staging register already was
output credits are scarce              the lowest free entry
The BIST never tests the register      The wrapper forced the mask to all ones under   The BIST drives the mask. In the idle
files' bit-write mask                  BIST, and the BIST wrote whole rows             cycles of elements 1 and 2 of the solid
                                                                                       background every row takes two masked
                                                                                       writes of the inverse, read back and
                                                                                       restored. A run still takes 5,123 cycles
=====================================  ==============================================  =============================================

For the second defect, refusing a start was chosen over back-invalidating every tracked line before
the run. The filter is a superset of the caches (a WriteBack that met a SnpShared leaves its core
listed) and coarse vectors cannot be emptied by Evicts, so no count of tracked lines could reach zero
reliably. A mesh reset resets the cores as well, so MBIST runs after a mesh reset and before the
first request, or again straight after a run. The flag behind the rule is set by the launch of any
lookup but a scrub, and is cleared by the start of a filter clear.

The other fixed-priority choices among tracker entries were read for the same effect. Allocation of
tracker and BI entries takes the lowest free one, which delays no request, since requests leave the
queue in order. Snoops and MemRd leave from first-in first-out queues, wake-ups and replays were
already round-robin. Forwarded victim data goes ahead of line-buffer reads only on a credit that its
BI entry reserved, and every victim comes from a read's fill, so the forwards stop once every entry
waits to send.

Bench
=====

Each check below fails on the RTL of 53f49bd and passes on the mended RTL. They run inside the
existing mbist and credits runs, because the sign-off command's design check allows twelve runs.

=====================================  ================================================================
check (run)                            first failure on 53f49bd
=====================================  ================================================================
a read in each of 23 cycles around     "MBIST start accepted with a read on the pins 8 cycles after its
the one in which a start takes effect  address phase, but flits left on the snoop, response-out and
(mbist)                                data-out channels during the run: 1 (MemRd of line 0000071c2d
                                       sent)", then "CompData ... byte 0 is a5, expected 88"
a line held modified through the       "MBIST start while core 12 holds line 00000521b8 modified:
software procedure (mbist)             BIST_STATUS 00000001, expected C", then the owner not snooped
CompAck and MemData to idle entries    "CompAck to an idle entry during MBIST: no response-in credit for
during a run (mbist)                   the flit on the pins 8 cycles ago, expected it after 2"
reads with one data-out credit,        "RdShared of line 0003e800d7 by core 22 unanswered 2001 cycles
returned 0 to 4 cycles late (credits)  after it reached the pins, the bound is 2000"
Evict and WriteBack with one, then     "Evict of line 0007d0011a by core 4 unanswered 2001 cycles after
two response-out credits (credits)     it reached the pins, the bound is 2000"
=====================================  ================================================================

On the mended RTL the sweep saw 6 starts refused and 17 accepted. The point that ran to the end sent
the read's MemRd 5,384 cycles after the read reached the pins, after the clear. Under the loads, 1,541
reads were answered in 12,000 cycles with a longest wait of 212 cycles, and 874 and 1,781 Evicts and
WriteBacks in 6,000 cycles each with one and two credits (longest waits 201 and 173). The bound of
2,000 cycles is the bench's own choice, about ten times the longest wait seen.

The mask check is a planted fault, because the bench may not reach inside the design.
tests/faults/line_buffer_mask_bit43.patch holds bit 43 of every register file's write mask active at
the macro pin, and the faults check requires the mbist run to fail on it. With the mended RTL it
fails (``BIST_STATUS reads 0000000a in a run that must pass``). With the RTL and bench of 53f49bd and
the same fault, all 16 bench items pass.

The mbist run now starts each run that must run after a mesh reset or straight after a run, and a
refused start is followed by a mesh reset. Every earlier check is kept. The mesh-stop model can
return output credits after a random delay, which only the two loads use.

Layout r11
==========

``make final gds`` rebuilt the layout from synthesis with no change to flow/ or constraints/. The
flow's own reports, against r9's (record 008):

==================================  ====================  ====================
figure                              r9                    r11
==================================  ====================  ====================
cells after synthesis               85,760                88,688
registers                           11,777                11,865
cells routed                        107,699               113,124
SS setup WNS, func                  +19.5 ps              +17.9 ps
hold WNS, SS and FF                 +35.3 / +12.3 ps      +34.3 / +11.9 ps
port registers to mean arrival      20.5 ps               22.3 ps
router DRC, final overflow          0, 0                  0, 0
SLVT share                          22.0%                 22.0%
scan chains                         490 to 491            494 to 495
==================================  ====================  ====================

``make own`` passed (flow checks, floorplan, 24 chains shifted with each clock late, test logic,
reset X check, pin order), and ``make equivalence`` proved the routed netlist equal to the RTL
(EQUIVALENT, exit 0, with ``scan_en`` at 0 and the 40 macros at their pins).

Sign-off on r11
===============

The sign-off command (1.6d) ran on r11 in three runs of parts, each with its own output folder, and
together they cover every check. Each ends with SIGNOFF PARTIAL, since none is a whole run.

=====  ==============================================  ================================================
run    checks                                          result
=====  ==============================================  ================================================
f11    size, placement, routing, power, slack,         all pass; slack 63 of 63, setup +17.4 ps (SS),
       with ``--record``                               hold +32.7 ps (SS) and +11.2 ps (FF); power
                                                       253.4 mW, 218.6 mW of it in the macros
g2     lock, design, function and project groups,      all pass; bench 16 of 16, coverage 99.74% lines
       placement, with ``--record``                    and 99.39% branches, mutants 28 of 30 and 20 of
                                                       20 (survivors 17 and 20 as before), gatesim 24
                                                       of 24, faults 10 of 10, goals 4 of 4
s11    logic, layout, decks and timing groups          all pass; size, structure, crossings, equiv,
                                                       rtl, placement, grid, macros, routing, power,
                                                       ir, drc, lvs, parasitics, corners, electrical,
                                                       slack, clocks, sdc, constrained, exceptions
                                                       (21); frozen and antenna not applicable; port
                                                       registers within 20.5 ps of the mean arrival,
                                                       mesh_clk insertion 395.3 ps at SS and 243.5 ps
                                                       at FF
=====  ==============================================  ================================================

.. code-block:: text

   SIGNOFF PARTIAL bucheon_ha (not signed off): 5 passed; not applicable: record; ...        (f11)
   SIGNOFF PARTIAL bucheon_ha (not signed off): 9 passed; not applicable: rebuilt, levels,
   record; ...                                                                              (g2)

The worst setup path is now the R3 compare in bank 0 (tag macro 3 read data to ``r4_way[0]``), at
+17.4 ps, and the link inputs keep +37.9 ps. The worst hold at FF is +11.2 ps, inside the
pass-through's scan path. The inputs hold at FF at +20.0 ps or more on the link
(``vl_sb_in[64]``), +21.8 ps on the mesh stop and +30.4 ps on the scan inputs, and IR drop reads
1.97% on VDD and 2.60% on VSS of the 0.70 V analysis supply. The record figures of f11 and g2 are in
runs/signoff.csv. The timing-audit figures there (exceptions and endpoints) are still those of w7; s11 read 93,656
timed endpoints (w7: 92,616) and the same 17 exceptions over 868 endpoints.
Cell and macro area is 61,294 um2 by the placement check (14,478 of cells and 46,816 of macros).

s11 ran from 20:42 to its end with the verdict below. Its timing audit asks for each of the 3,807
ports' paths alone, before and after the exceptions: the func and shift audits ran side by side from
21:14 to about 23:25 UTC, and the mbist audit alone after them.

.. code-block:: text

   SIGNOFF PARTIAL bucheon_ha (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``make views handoff_timing`` on r11 read each hand-off SDC with the netlist and SPEF in a fresh
session and agreed with the flow's reports 12 of 12 within 0.0 ps. ``make ci`` from a clean clone
with an empty HOME passed 14 of 14 checks in about 17 minutes.

Not run
=======

* No whole sign-off run and no release run on r11. A whole run takes about five hours, mostly the
  timing audit of the three modes, and only a whole run can give SIGNOFF PASS. The runs of parts
  above hold every check once, and every one passed.
* The read's life in the specification (CompData in cycle 136, entry free in 142) and the bound on a
  configuration copy in the interface (10 fab plus 15 mesh cycles) were read from the RTL, not
  measured by a run. The integration notes' credit-loop bound of 10 cycles at 21 entries is not
  measured by the bench either, whose mesh stop returns credits at once, or after 0 to 4 cycles in
  the two loads.
* The start rule is conservative: any lookup since the last clear refuses a start, also one whose
  line has since left every cache.
* Every run used seed 1. The bench's runs take about 51 s together, over the 40 s at which the
  sign-off command notes that gatesim and mutants slow down.
