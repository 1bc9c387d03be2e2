=======================================================
012: MBIST starts under scrubbing, and layout r12
=======================================================

Tests at the ports against the interface document showed that with SCRUB at 1 to 4 every MBIST start
after a mesh reset was refused, for ever, and at SCRUB = 5 only every few starts ran. This pass mends
the start rule, adds the case to the bench, and builds layout r12 from synthesis on the frozen
floorplan, macro positions and power grid. Slack, power and IR drop rest on the SRAMs' typical-only
views, so they are estimates.

.. image:: img/r12_layout_21.png
   :width: 480

The picture is layout r12, drawn by ``make layout_picture``.

Cause and mend
==============

A start was allowed only while ``lookups_idle`` was 1, that is with no lookup in R1 to R5 and no bank
held by a scrub. Scrubs kept launching while ENABLE was 0, so the start was judged in one cycle
against a pipeline that kept filling, and at an interval of 4 cycles or less some scrub was always in
it. A refusal for a scrub read the same as one after a request lookup, for which the procedure asks
for a mesh reset, and a mesh reset copies SCRUB back from the fabric side, so software had no way
out.

The same cause sat in a second place. A scrub that finds an ECC error leaves its bank repairing the
set for six cycles after its result, when ``lookups_idle`` is already 1, so an allowed start could
let the run meet the repair's reads and writes in the macros. And nothing kept a scrub from
launching in the cycle of the start itself.

The start rule now leaves the scrubs out: ENABLE 0, slice idle, no request looked up since the last
clear, no run in progress. An allowed start closes the filter at once (``mbist_active`` takes over
from ``mbist_busy`` in the arbiter), no scrub launches in the cycle of a start, and the sequencer
waits in a new state, BIST_WAIT, until no lookup is in R1 to R5, no bank is held and no bank is
repairing a set. The longest wait is 8 cycles, for a scrub launched in the cycle before the start
that finds an error. Two assertions in the RTL check that bound and that a run never shares the
macros with a lookup or a repair. BIST_CYCLES still counts the 5,123 busy cycles, and the register
count is unchanged, since the sequencer's state register had a spare code. The interface document
(Memory BIST, Starting a run, and step 4 of the procedure), the specification's rule and the design
review's T-1 row say what the design does now.

Bench
=====

The mbist run ends with eight runs of the procedure with CTRL left at 0, the start written 0 to 20
cycles after the step 2 read: SCRUB at 1, 2, 3, 4, 5, 12 and a random value up to 2,013 (1,151 at seed
1), after both resets or a mesh reset alone in turn, and a last run at SCRUB = 1 in which the scrubs
find errors as the start arrives. Each run must start with no refusal, read done in a poll that
begins 5,132 cycles after the start write ends (5,124 plus the 8-cycle wait), and end with fail bits
0, BIST_CYCLES 5,123 and a filter clear. A start after a request has been looked up, with SCRUB = 1,
must still be refused.

On the RTL of e780f74 the run fails:

.. code-block:: text

   BENCH FAIL 75145.300 ns cycle 82577: MBIST start refused on a disabled slice that the bench left
   idle (1 refusals)

and so on at SCRUB = 1 to 4. SCRUB = 12 was refused once, and 5 and 1,151 ran at the first start at
seed 1. A scratch mend that waited 63 extra cycles failed the 5,132-cycle bound in 7 of 8 runs. A
scratch mend that did not wait for bank repairs is caught only by the RTL's assertion: the BIST mux
blocks the repair's writes, so the overlap does not show at the ports in RTL simulation.

In the last run a stuck-at-1 read bit in every word of one tag macro of each bank, which the cleared
filter holds at 0, gives every scrub a single error. The bits are removed 16 cycles after the start
write ends, about 240 cycles before the run's first read; at seed 1 the scrubs corrected 35 quads
around the start. Left in through the run, or removed 260 cycles after the write, they fail it
("BIST_STATUS reads 0000000a in a run that must pass"). A probe in a scratch copy of the bench
showed three banks repairing when the start took effect at seed 1, and the run waited 7 cycles.

The first form of this case planted flips in every word through a change to the two macro models.
Those files are locked, and the sign-off command's lock check failed on them (run g6a: "2 of 5
locked files are missing or changed"), so the models were restored and the case rewritten with the
locked hooks (commit 8fca57c).

On the current bench (8fca57c) and r12, g6 ran the lock, design, function and project groups with
placement, and every check passed:

.. code-block:: text

   SIGNOFF PARTIAL bucheon_ha (not signed off): 10 passed; not applicable: rebuilt, levels; not run:
   size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ...     (g6)

Bench 16 of 16, coverage 99.74% of lines and 99.40% of branches, mutants 29 of 30 and 20 of 20
(survivor 20, as before), gatesim 24 of 24, faults 10 of 10, goals 4 of 4 (throughput 1.0289, first
snoop 7 cycles, MBIST 5,123 cycles), record 10 of 10. The bench's twelve runs took 68.6 s together,
against 57 s before, because the eight new MBIST runs take about 5,400 cycles each.

The second draw of mutants (m6, ``--seed 2``) on 8fca57c caught 29 of 30 (2 others proved
equivalent) and 16 of 20 in control logic (2 proved equivalent), against 29 of 30 and 15 of 20 in m5.
Survivor 107 of record 011, the arbiter that never marks a bank exclusive for a scrub, is now caught.
Survivors 23, 93, 99, 101 and 111 remain, with the status that record 011 gives them.

``make ci`` from a clean clone of 8fca57c with an empty HOME passed 14 of 14 checks in 20 minutes
(10:55 to 11:15 UTC).

Layout r12
==========

The flow is unchanged. ``make final gds`` built r12 in about 8 minutes from synthesis.

==================================  ====================  ====================
figure                              r11                   r12
==================================  ====================  ====================
cells after synthesis               88,688                88,330
registers                           11,865                11,865
SS setup WNS, func                  +17.9 ps              +14.4 ps
hold WNS, SS and FF                 +34.3 / +11.9 ps      +31.8 / +10.6 ps
port registers to mean arrival      22.3 ps               17.6 ps
router DRC                          0                     0
SLVT share                          22.0%                 17.0%
scan chains                         494 to 495            494 to 495
==================================  ====================  ====================

The figures are the flow's own reports and ``make own``. ``make own`` passed on r12 (flow checks,
floorplan, 24 chains shifted with each clock late, test logic, reset X check, pin order), and ``make
equivalence`` proved the routed netlist equal to the RTL (EQUIVALENT, exit 0, with ``scan_en`` at 0
and the 40 macros at their pins).

Whole run
=========

A clean clone of commit 80b5011 (the RTL mend, before the bench changes), with build/ linked to an
empty folder, ran ``make final gds``, which rebuilt r12 byte for byte (DEF and routed netlist), and
then ``signoff run signoff/bucheon_ha.toml --record -j 12`` (run w10) from 08:19 UTC. The release
bars compare the figures with runs/signoff.csv, which a new layout changes, and the command refuses
``--release`` together with ``--record``, so the record is written first by this whole run.

It ended at 13:36 UTC, about five hours after its start, with exit 0 and:

.. code-block:: text

   SIGNOFF PASS bucheon_ha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

signoff/pending is empty. Setup slack is +20.3 ps at SS and hold +30.2 ps at SS and
+10.5 ps at FF (slack 63 of 63, electrical 19 of 19). Power is 252.48 mW,
IR drop 1.98% on VDD and 2.998% on VSS of the 0.70 V analysis supply, the port
registers lie within 15.1 ps of the mean arrival, and mesh_clk insertion is 399.2 ps at SS
and 241.6 ps at FF. The timing audit read 93,656 timed endpoints and
17 exceptions over 868 endpoints. The mutants check caught 29 of 30, and
20 of 20 in control logic. With ``--record`` the record check does not compare: it wrote its 19
figures to runs/signoff.csv.

Not run or open
===============

* Static IR drop on VSS is 2.998% of the 0.70 V analysis supply, against the 3% limit and 2.60% on
  r11, with the same power grid, so r12 passes it with almost no margin. The cause was not looked
  into.
* w10 judged the bench of 80b5011, without the checks of 510484a and 8fca57c, which g6 ran on r12.
* No release run on r12. It needs a session of its own, since a whole run takes about five hours.
* The bench shows at the ports that a start is never refused for scrubs and that done comes within
  the 5,132-cycle bound, which catches a wait of more than about 25 cycles. The 8-cycle bound
  itself, and the run never meeting a set repair, are checked only by the RTL's assertions, which
  the bench runs. BIST_STATUS 0x0 and STATUS 0x2 in the wait are not seen, since the wait is
  shorter than one register read.
* The sign-off runs use the bench's seed 1. The sign-off command's ``--seed`` changes only its
  mutant draw, so bench runs with it repeat seed 1. The mbist run built from the current tree with
  the simulator and run with ``+seed=2`` to ``+seed=5`` passed as well, with starts 1 to 15 cycles
  after the step 2 read in the repair case and 31 to 37 quads corrected around them.
* The RTL's assertions can fail at time 0 when the RTL is simulated from a random initial state.
  The mbist run built from the current tree and run with ``+verilator+rand+reset+2`` stopped at
  0.000 ns on ``bist_alone`` at simulator seeds 2 and 5 (3 and 4 passed), because an assertion
  samples the registers before the first mesh reset has cleared them. The older assertion
  ``refused_read_corrected`` in the lookup arbiter does the same: with ``bist_alone`` and
  ``short_wait`` held off until the first reset, seed 2 stopped on it. A guard of that kind needs
  code that synthesis does not read, which the sign-off command's design check refuses ("2 places
  where one tool reads other code than another"), so the guard is not in the tree. The sign-off
  bench starts the RTL from zeros, and the gate-level runs from random states carry no assertions.
* The bench's twelve runs take 68.6 s, over the 40 s at which the sign-off command notes that
  gatesim and mutants slow down.
* Seed-2 survivors 23, 93, 99, 101 and 111 and seed-1 survivor 20, as in record 011, and the other
  open items of record 011.
