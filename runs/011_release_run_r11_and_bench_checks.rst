==================================================================
011: release run on layout r11, and bench checks from mutant draws
==================================================================

This pass judged layout r11 by the release bars from a clean checkout, and strengthened the bench
where a second draw of mutants showed it blind. Nothing in rtl/, constraints/ or flow/ changed, so
r11 is still the layout. Slack, power and IR drop rest on the SRAMs' typical-only views, so they are
estimates.

.. image:: img/r11_layout_21.png
   :width: 480

The picture is layout r11, the same as in record 010.

Release run
===========

A clean clone of commit deff631, with build/ linked to an empty folder, ran ``make final gds`` from
02:02 to 02:10 UTC and then ``signoff run signoff/bucheon_ha.toml --release -j 12 --out
build/signoff-release`` (run w9), while the bench work below used the rest of the machine.

The flow rebuilt layout r11 in 8 minutes: its DEF and routed netlist are byte for byte those of
record 010. The sign-off command (1.6d) started at 02:10 UTC and ended at 07:15 (5 h 5 min), with
exit 0 and:

.. code-block:: text

   SIGNOFF PASS bucheon_ha: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff/pending is empty, so the release bars found nothing open. The record check passed 21 of 21
figures against runs/signoff.csv as of deff631.

================================================  ======  =============================================
checks                                            result  items
================================================  ======  =============================================
lock, design, size, structure, crossings          pass    3, 14, 2, 7, 9
bench, coverage, mutants, gatesim                 pass    16, 3, 2 (28 of 30, 20 of 20), 24
equiv, rtl, faults                                pass    6, 7, 10
placement, macros, grid, routing                  pass    4, 11, 7, 6
drc, lvs, power, ir                               pass    3, 7, 4, 2
parasitics, corners, electrical, slack            pass    3, 14, 19, 63 (SS setup +17.4, FF hold +11.2
                                                          ps)
clocks, sdc, constrained, exceptions              pass    24, 33, 26, 3
goals, record                                     pass    4, 21
frozen, antenna, rebuilt, levels                  n/a     nothing to judge
================================================  ======  =============================================

Its figures equal those of f11, g2 and s11 on r11: setup +17.4 ps at SS, hold +32.7 ps at SS and
+11.2 ps at FF, power 253.35 mW, IR drop 2.60% on VSS, port registers within 20.5 ps of the mean
arrival, mesh_clk insertion 395.3 ps at SS, 93,656 timed endpoints and 17 exceptions over 868
endpoints. Most of the time went to the timing audit of the three modes: func and mbist side by side
from about 02:40 to 04:55, and shift after them until about 07:00. The tag v1.1 marks deff631.

Bench
=====

The sign-off command's mutants check draws 30 mutants over all modules and 20 in control logic. Its
usual draw (seed 1) had left survivors 17 and 20. A second draw, ``--seed 2``, on the bench of
deff631 (run m2) passed the bars only just, with ten survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 613 s
   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Each survivor was read against the documents, and where the documents fix the behaviour that the
mutant breaks, the bench got a check at the ports. Every new check runs inside an existing run,
because the design check allows twelve, and each was seen to fail once on a bad input, a bench-side
corruption behind a plusarg that was then removed, or a scratch copy of the RTL.

=====================================  =====================================================  ==========
check (run)                            first failure on the bad input                         commit
=====================================  =====================================================  ==========
first credits after a mesh reset at    one-flop reset synchronizer: "first credit after the   ab63e86
exactly mesh edge 261, after every     mesh reset sampled at mesh edge 260 after mesh_rst_n
mesh reset of every run                rose ..., expected at edge 261"
sustained run with the mesh stop's     none needed: the bar is unchanged, and 12-cycle        ab63e86
part of the snoop and response-in      loops fail it (0.970)
credit loops at 10 cycles (workload)
exactly 21 reads held at once and      "slice holds 20 reads at once, TRACKER_ENTRIES is      0213035
every home ID 0 to 20 used (workload)  21"; "reads held at once left tracker home IDs
                                       unused: 20"
pointer packing: 2 to 4 sharers, each  "RdUnique in bank 1 after 1 of 3 sharers evicted       0213035
pointer position evicting once or      from pointer 0 on: line 0002a94050 snooped cores
twice, in every bank (writeback)       000000080000000c, expected 000000000000000c"
a one-time flip at each of the 32      "single errors in way slot 1 of 128 sets: register     0213035
tag-word bits, in each way position    024 reads 0000007f, expected 00000080"
of a macro word, in every bank (ecc)
victims in a full set fit the          "bank 1: victim ways 14 14 5 9 7 1 2 4 ... fit no      0213035
specification's LFSR from reset        LFSR sequence from reset value 2"
(victims)
second lookup of every corrected set   "second lookups of 128 sets corrected in way slot 0:   c8eb35b
counts nothing (ecc)                   register 024 reads 00000001, expected 00000000"
a stuck tag bit in each bank: 21       "15 lookups of bank 1 set 80 with a stuck tag bit:     c8eb35b
requests of every type on the slow     register 024 reads 00000010, expected 0000000f", and
path while the other banks are busy    for a double error "slow path hit RdShared ...
(ecc)                                  snooped cores 0000000000000000, expected ..."
six slow-path misses per bank in a     "bank 0: 6 slow path misses in a full set all took     c8eb35b
full set take more than one way (ecc)  way 0"
a flip at every bit of every way       "second reads of round 0 find the other tag macros     c3ebd60
position of every tag macro, in ways   corrected: register 024 reads 00000001, expected
that the requests leave alone; a       00000000"
second read counts nothing (ecc)
=====================================  =====================================================  ==========

The interface document's Credits section now gives the first credits' edge exactly, and its Victims
section now refers to the specification's victim rule instead of saying that the victim cannot be
predicted. The victim check allows any of the four usual shift forms of the LFSR and 16 cycles
either way from the count since reset, because the specification gives the polynomial, the reset
value and when it shifts, but not the shift direction or the cycle of the launch at which the start
way is read. In every bank the victims fit one form only.

Two faults of the bench itself came to light. The simulator loses entries when a queue method is
called on one queue of an array of queues inside a class, so the mesh-stop model's random credit
delay never worked while two or more credits were owed; the model now changes that queue through a
copy, and the credits run still passes. And at 13- and 14-cycle credit loops the workload run
failed with "MemRd of line ... overtakes a MemWr of the line that memory has not acknowledged". A
trace showed a RdShared whose snoop returned the whole line dirty: its MemWr of the merged line
left, and its own MemRd, held by the busy snoop channel, left two cycles later. The interface
document allows a read's MemRd to follow its own MemWr, so the model now fails only on another
transaction's MemWr (commit 8dae929). A scratch copy of the RTL whose back-invalidation entries free
before their MemWrAck still fails the victims run with that message.

The sustained run at other loop lengths, each a run of the committed bench with ``+credit_loop=N``
(seed 1):

=========  ===========  ===============
loop       ratio        workload cycles
=========  ===========  ===============
1          1.043        20,548
10         1.029        20,826
11         1.006        21,295
12         0.970        22,081
13         0.924        23,199
14         0.869        24,652
=========  ===========  ===============

The first row is the run before the change, with credits used at once.

Runs on the current bench
=========================

Each of these ran on layout r11 as ``make final gds`` built it in record 010, the same layout as w9's.

=====  =========================  ===========================================================
run    commit, checks             result
=====  =========================  ===========================================================
g3     0213035; lock, design,     all pass but goals, which failed only because the run had no
       function and project       placement figures (die area); bench 16 of 16, coverage
       groups, power, ir, with    99.74% lines and 99.39% branches, mutants 29 of 30 and 20 of
       ``--record``               20 (survivor 20), gatesim 24 of 24, faults 10 of 10, power
                                  253.3 mW, IR drop 1.97% VDD and 2.60% VSS
g3c    0213035; bench,            all pass; goals 4 of 4 with throughput 1.0289
       placement, goals
m3     0213035; mutants,          28 of 30 (2 proved equivalent), 14 of 20 (2 proved
       ``--seed 2``               equivalent)
g4     c8eb35b; design,           all pass (9); bench 16 of 16, coverage as in g3, mutants 29
       function and project       of 30 and 20 of 20, gatesim 24 of 24, faults 10 of 10, goals
       groups, placement, with    4 of 4
       ``--record``
m4     c8eb35b; mutants,          27 of 30 (1 proved equivalent), 15 of 20 (2 proved
       ``--seed 2``               equivalent)
g5     c3ebd60; as g4             all pass (9), with the same figures; mutants 29 of 30 and 20
                                  of 20 (survivor 20)
m5     c3ebd60; mutants,          29 of 30 (2 proved equivalent), 15 of 20 (2 proved
       ``--seed 2``               equivalent)
=====  =========================  ===========================================================

.. code-block:: text

   SIGNOFF PARTIAL bucheon_ha (not signed off): 9 passed; not applicable: rebuilt, levels, record;
   not run: size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power,
   ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions   (g5)

The faults check now sees the exact first-credit edge as well: the planted fault that loses the
filter's reset is caught by "first credit after the mesh reset sampled at mesh edge 8". The
bench's twelve runs take 57 s together in g5 (51 s in g2), over the 40 s at which the sign-off
command notes that gatesim and mutants slow down.

Survivors
---------

Of the usual draw (seed 1, g5), survivor 17, the one-flop reset synchronizer, is now caught by the
first-credit edge. Survivor 20 remains: it sets the reset value of tracker entry 11's
``way_valid`` to 1. That flag is read only in the CAM's held-way term and only while the entry is
allocated, and an entry leaves the free state only by allocation, which writes the flag to 0 in the
same cycle. So this mutant changes no port. This rests on reading ha_tracker.sv; no tool proved it.

Of the second draw (seed 2), survivors 10, 20, 29 and 95 of m2 are caught in m5 by the workload,
writeback and ecc runs. Survivor 22 was proved equivalent by the command in m2, m3 and m5, but its
proof did not end in m4, which ran on four cores beside other runs, so it counted as a survivor
there. Six remain:

=====  ==============================================================  ==============================
no.    mutant                                                          status
=====  ==============================================================  ==============================
23     bank 0: one bit of the opcode compare that keeps scrubs off     not caught; not analysed
       the slow path
93     bank 3: the staged lookup is loaded in every cycle, also on     not caught by the slow-path
       its slow path                                                   checks under traffic; not
                                                                       analysed further
99     the fabric side launches a configuration copy in every cycle    not caught; the interface
                                                                       gives the copy only as a bound
101    the BIST never issues the register files' masked writes         not visible at the ports: a
                                                                       good register file returns the
                                                                       same data, and the locked
                                                                       macro models plant no mask
                                                                       fault. The planted fault
                                                                       line_buffer_mask_bit43 covers
                                                                       the mask test (faults, g5)
107    the arbiter never marks a bank exclusive for a scrub or a       not caught; not analysed
       corrected replay
111    bank 0's R4 write enable held on                                not caught; not analysed
=====  ==============================================================  ==============================

Not run or open
===============

* The current bench (c3ebd60) has not been through a whole run. The release run judged the bench of
  deff631; the later commits change only tb/, doc/ and runs/, and g5 ran the function and project
  groups on them with layout r11.
* The six seed-2 survivors above. Survivor 20 of seed 1 is argued by reading, not proved.
* The victim check allows four shift forms of the LFSR and 16 cycles either way, because the
  specification does not give the shift direction or the cycle at which a launch reads the start
  way. On the slow path the LFSR stops for a number of cycles that the documents do not give, so
  the slow-path victims are checked only for not all being one way.
* The ecc run keeps reads to one bank 24 cycles apart. Without that spacing ECC_CORR read 113
  instead of 128 in one round: a lookup that meets another set's correction comes back as a replay
  and takes the slow path without a correction of its own set, so its own error is counted only
  at a later lookup. The documents do not say when such an error is written back.
* The outcome-table rows that arise only from races (CleanUnique of a line not present, WriteBack
  from a core that no longer owns the line, Evict from an unlisted core) are not driven on the slow
  path, because the model treats them as illegal requests there.
* The read's life in the specification (CompData in cycle 136) and the bound on a configuration
  copy (10 fab plus 15 mesh cycles) were read from the RTL, not measured.
* The MBIST start rule stays conservative, as record 010 says.
* The bench's runs take 57 s together, over the 40 s at which the sign-off command notes that
  gatesim and mutants slow down. The sign-off runs use seed 1; the new checks also passed single
  runs with seeds 2 and 3 (the ecc run up to 5).
