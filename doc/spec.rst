========================
Bucheon-HA specification
========================

Bucheon-HA is the home agent of one core tile in our 64-core server
processor. It owns a hashed 1/64 of physical memory and keeps a snoop filter
of every line of that share held by any of the 64 L2 caches. It orders
requests to the same line, sends snoops and memory reads, and merges the
returned data into one line per transaction. The vertical mesh link passes
through it with one register stage each way. The block is flat, in ASAP7,
at 1.1 GHz, with 40 SRAM macros, and the top module is ``bucheon_ha``.

What is seen at the ports and registers, including the outcome of every
request, is in the interface document. This document says how the slice is
built and why its sizes are what they are. Figures that rest on trial
synthesis or on the typical-only SRAM views are marked as estimates. The
measured figures go into the runs table.

How a read goes through
=======================

Take a RdShared to a line that core 5 holds exclusive, on an idle slice. The
request flit is on the ``ms_req_*`` pins in cycle 0 and sits in its port
register in cycle 1. In cycle 1 (R1) the tracker allocates an entry, the
CAM finds no entry on the line and no lookup in flight on its set, and the
lookup arbiter launches the lookup into bank A[13:12]. In R2 the address
crosses to the bank, all eight of its macros sample it, and MemRd is loaded
into the snoop output register. MemRd is on the pins in cycle 3. In R3 the
bank compares 16 tags, finds core 5 as owner, and registers the hit way's
tag and sharer words. In R4 the next state (shared, cores 5 and R) is
formed and encoded, and the result is launched west. In R5 the macros write
the new state and the west side registers the result. In R6 the tracker
builds SnpShared to core 5, which is on the pins in cycle 7.

SnpResp, SnpData and MemData come back in any order. SnpData is written into
the entry's line-buffer row with its byte mask, and the entry remembers which
bytes came from the snoop, so MemData writes only the other bytes. When every
SnpResp is in, all announced data is written and MemData is in (or the masks
of the SnpData together cover the line), the row is read and sent as CompData. Dirty snoop data is
also written to memory by MemWr. The entry frees when CompAck, MemData and
the MemWrAck of its MemWr are all in.

Units
=====

======================  ==================================================
module                  job
======================  ==================================================
``ha_ingress``          request, response and data input registers, 4-deep
                        request queue, credit return
``ha_tracker``          TRACKER_ENTRIES entries, the CAM over tracker and BI
                        entries by line and by set, same-line chains, snoop
                        counting, memory read and write issue, completion
``ha_bi_table``         16 back-invalidation entries (address, way, snoop
                        count, reserved data-out credit, state)
``ha_lookup_arb``       one lookup a cycle among wake-ups, replays, scrubs
                        and new requests, into a bank that can take it
``ha_filter_bank`` x4   4 tag and 4 sharer macros, lookup pipeline, compare,
                        ECC, victim choice, scrub, filter clear
``ha_line_buffer``      8 masked two-port 64x64 macros, one 512-bit row per
                        tracker entry, byte-mask merge
``ha_egress``           snoop expansion, flit formatting, arbitration and
                        credit counters of the three output channels
``ha_passthru``         2 x 576 flops, no reset, no enable
``ha_ahb_regs``         AHB-Lite slave and register file on ``fab_clk``,
                        configuration copy, error logs, BIST control
``ha_mbist``            March C- sequencer on ``mesh_clk``, one comparator
                        per macro, fail flags and cycle count
wrappers                ``ha_sram_256x128``, ``ha_rf_64x64``,
                        ``ha_clock_gate``, ``ha_sync``, ``ha_reset_sync``
======================  ==================================================

Lookup pipeline
===============

Cycle 0 is the cycle in which the request is on the pins. A lookup launched
in R1 in cycle t is in stage Rn in cycle t+n-1.

=====  ===========  =======================================================
stage  place        work
=====  ===========  =======================================================
R1     west         decode, tracker allocation, CAM by line and by set,
                    arbitration, launch register
R2     to bank      address crosses to the bank and all 8 macros sample it,
                    MemRd for a read launched without CAM match or replay
R3     bank         raw compare of 16 tags, syndrome flags of all 32 ways,
                    victim choice from the raw states, hit or victim words
                    selected and registered
R4     bank         next state, merged words encoded into the same
                    register, result (or the ECC cancel) launched west
R5     bank, west   tag and sharer macros write the new words, west side
                    registers the result
R6     west         first snoop built and loaded into the snoop output
                    register
=====  ===========  =======================================================

The first snoop is therefore on the pins in cycle 7. The requirement allows
8, and we keep the spare cycle for a wire stage between the west side and a
far bank if placed timing needs one.

Bank port rule
--------------

A bank reads its macros at the end of t+1 and writes them at the end of t+4
for a lookup launched in t, and its word register is busy in t+2 and t+3. A
bank can therefore take a lookup in cycle c only if it took none in c-1 and
none in c-3. The rule on c-1 alone is not enough. With launches in cycles 10
and 13 into one bank, the second lookup reads at the end of 14, in the same
cycle as the first one writes, and the single-port macro can do only one of
them. A bank at full rate takes lookups in every second cycle (10, 12, 14),
whose reads fall on odd offsets and writes on even ones. Four banks together
give the filter one lookup a cycle.

The arbiter keeps the last four launch cycles of each bank and applies the
rule itself. It also uses the bank's registered ``ready``, which is low
during the filter clear, a set correction and the slow path of a corrected
replay (see ECC below). Corrected replays and scrubs are launched only into
a bank with nothing in R2 to R5, and they hold the bank until their result
returns.

Same set and same line
----------------------

A lookup for a set that has a lookup in R2 to R5 is replayed from R1, with
no bypass, and sends no MemRd. Because the arbiter sees its own launches,
only launches of the last four cycles into the same bank need comparing,
which by the port rule means the launches of c-2 and c-4.

Every tracker and BI entry stores its line address, and every entry whose
lookup is done also stores its bank, set and way. The CAM compares the new
line against all entries and the new bank and set against all entries, and
returns the line match, the tail of the line's chain, and the 16-bit mask of
ways held in the set. An entry allocated in one cycle takes part in the CAM
of the next. A request that matches an entry on its line is allocated, joins
the end of the chain and launches no lookup. When the entry ahead of it
frees, it is woken and goes through the arbiter again. This holds for an
active BI entry as well: a request for a victim line waits until the BI
entry frees, and its MemRd goes with the lookup that follows, after the
victim's MemWr was acknowledged.

Memory reads
------------

A read sends MemRd in R2 only with a lookup that R1 launched with no CAM match
on its line and no set-busy replay. A read that was chained, replayed or held
back by the port rule sends its MemRd with the lookup that is finally
launched. A launched lookup that is later cancelled (an ECC error, all 16
ways held, or no free BI entry) keeps its tracker entry and its outstanding
MemRd, and its replay sends no second MemRd. Its data stays valid because
nothing else can change the line in memory before the replay finishes:

* chained requests on the line wait behind the entry,
* all ways held and no free BI entry happen only on a miss, and a line that
  is not in the filter cannot be chosen as a victim,
* after an ECC cancel the only lookups launched into that bank are
  corrected replays (see ECC below), so no other fill can pick the line as
  victim while the entry does not yet know its way.

This closes the case in which an older lookup evicts a line whose read had
already sent MemRd. That read would be replayed for the busy set and would
otherwise complete with the MemData of a read that left before the dirty
victim data was written.

Filter
======

Each bank holds 256 sets of 16 ways. A 128-bit macro word holds four ways of
32 bits, way j of the word in bits 32j+31:32j. Tag macro t of a bank holds
ways 4t to 4t+3 and sharer macro t the same ways. A bank is addressed by
A[13:12], a set by A[21:14], and the tag is A[43:22].

============  ==============================================================
word          fields
============  ==============================================================
tag way       [21:0] tag, [24:22] state (0 invalid, 1 shared, 2 exclusive,
              3 to 7 read as invalid), [31:25] check bits
sharer way    [24] format (0 pointers, 1 coarse vector), [23:0] four 6-bit
              core pointers at [5:0], [11:6], [17:12], [23:18], or [15:0]
              coarse vector with bit k for cores 4k to 4k+3, [31:25] check
              bits
============  ==============================================================

Unused pointers repeat pointer 0, so a line with one sharer has all four
pointers equal. An exclusive line is in pointer format with all four
pointers equal to the owner. Adding a fifth distinct core turns the pointers
into the coarse vector. Removing a pointer (Evict by a listed sharer) packs
the rest and repeats the new pointer 0. The all-zero word is a valid code
word for an invalid way, so the filter clear writes zeros.

ECC
---

Each way is a Hsiao (32,25) SEC-DED word. The column of check bit i in the
H matrix is the unit vector e_i. The columns of data bits 0 to 24 are the
first 25 weight-3 seven-bit vectors in increasing order (0x07, 0x0B, 0x0D,
0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
0x31, 0x32, 0x34, 0x38, 0x43, 0x45, 0x46, 0x49, 0x4A). Check bit j is the XOR
of the data bits whose column has bit j set.

=====  ========================================================
check  data bits
=====  ========================================================
0      0 1 2 4 5 7 10 11 13 16 20 21 23
1      0 1 3 4 6 8 10 12 14 17 20 22 24
2      0 2 3 5 6 9 11 12 15 18 21 22
3      1 2 3 7 8 9 13 14 15 19 23 24
4      4 5 6 7 8 9 16 17 18 19
5      10 11 12 13 14 15 16 17 18 19
6      20 21 22 23 24
=====  ========================================================

The syndrome is the recomputed check bits XOR the stored ones. Zero is clean,
a syndrome equal to a column is a single error in that bit, and any other
nonzero syndrome is a double error. ``secded_encode`` and
``secded_syndrome`` in ``ha_pkg`` implement this.

The R3 compare uses raw tags and has no ECC decode in its path, and R4
corrects nothing either. R3 flags a nonzero syndrome in any of the 32 ways
of the set, and any such flag cancels a lookup launched with the corrected
flag at 0. A scrub is the exception and returns ``LK_DONE``. This keeps the
syndrome trees of the 32 ways off the R3 compare and select.

A cancel starts a set correction in the bank. The bank reads the set again
and writes its four quads back corrected, one a cycle over 4 cycles, with
``ready`` low for 5 cycles. For a lookup cancelled with its R1 in cycle t,
the next R1 into that bank is no earlier than t+8, except for a lookup
already launched in t+2. The cancelled entry is
then replayed with the corrected flag set. The corrected replay takes a slow
path that scans the four quads of corrected words one a cycle, and its
result comes 4 cycles after a normal lookup's R5, with ``ready`` low
meanwhile. It is never cancelled. A lookup that reaches the bank during its
set correction, such as that one in t+2, comes back as ``LK_REPLAY`` and is
also relaunched as a corrected replay. After an ECC
cancel the arbiter launches nothing else into that bank while corrected
replays for it are pending. A stuck bit therefore costs one extra pass per
lookup of that set, and the tracker never fills with replays.

A double error in a sharer way is rewritten as the full coarse vector (all
64 cores snooped where a snoop is due) with good check bits. A tag word with
a double error is left in the macro as it is and logged in ECC_FATAL with
bank, set and way. From then on that way is treated as not matching and is
never chosen as a victim, and every lookup of the set is cancelled and
replayed on the slow path. The line that it tracked is no longer tracked, which is why the error
is fatal for the system. Corrections are counted in ECC_CORR as the
interface document defines it.

Victim choice
-------------

A read that misses needs a way. A way is eligible unless it is held (its
line has an active tracker or BI entry, from the CAM by set) or its tag word
has a double error. The lowest eligible invalid way is taken if there is
one. Otherwise the bank's 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1,
shifted every cycle outside the slow path, reset to the bank number plus
one) gives a start way in its low 4 bits, and the first eligible valid way
at or above it is taken, wrapping round past way 15. The held mask and the
start way are known at launch, so only the invalid flags come from the
macros in R3. A fill with no eligible way, or one that needs a valid victim
while its launch reserved no BI entry, is replayed.

R1 reserves a free BI entry for every read that it launches (``victim_ok``
in the launch) and releases it in R5 if the result needs no victim. A
reservation made only in R5 could be taken twice, because two lookups of
one bank can be in R3 and R5 at once.

A valid victim is written over in R5 by the new line. Its address is rebuilt
from its tag, the set, the bank and ``SLICE_ID ^ H(A[43:12])``, and its BI
entry snoops every core of its record with SnpInv. For an exclusive victim
the BI entry first reserves a data-out credit and sends its SnpInv only once
it holds one. Dirty victim data then goes from the data-in register to the
data-out register in the next cycle as MemWr, taking priority over the line
buffer for the data-out register. A line-buffer read that loses to it is
simply repeated, since the row is still there. The BI entry frees only
when every SnpResp it expects is in and, if a SnpResp announced data, the
MemWrAck of its MemWr is in. Freeing at MemWrAck alone is wrong, because a
dirty victim's SnpData, MemWr and MemWrAck can all come before its SnpResp,
which would then land on a freed or reused BI entry.

Scrub and filter clear
----------------------

With SCRUB set to N (not 0), the arbiter issues a scrub lookup every N mesh
cycles, counting from the previous scrub's launch. Scrubs walk all 1,024 sets
with one counter whose two low bits are the bank and whose high bits are the
set, so one pass takes 1,024 x N cycles. A scrub has the lowest priority,
obeys the port and set rules, and reads the set. If it finds an error it
runs the set correction above, and it returns ``LK_DONE`` either way.

After a mesh reset and after every MBIST run each bank writes zeros to its
256 sets, one a cycle, with ``ready`` low. STATUS.filter ready rises when all
four banks are done. The slice returns its first credits only then.

Tracker
=======

Each tracker entry holds one request from allocation in R1 until it frees.
It keeps the line address, opcode, requester core and transaction ID, its
bank, set and way once the lookup is done, the chain link, counters of
expected and received SnpResp, announced and received SnpData, a 64-bit
byte mask of the bytes written by snoop data, and flags for MemRd sent,
MemData in, dirty snoop data seen, and MemWr sent and acknowledged.

The lookup writes the filter in R5 to the state that the transaction will
leave, since the chain keeps every later request to the line away until the
entry frees. Transactions never write the filter afterwards.

The entry's life follows the rules of the interface document. In short, an
entry frees only when CompAck, its MemData (if it sent MemRd) and the
MemWrAck of every MemWr it sent are in. That way no late message lands on a
reused home ID, and no later MemRd to the line can overtake a MemWr. CompData
or Comp leaves only when every expected SnpResp is in and every announced
SnpData is written. A MemWr of dirty snoop data leaves under the same
condition as CompData, because it writes the merged whole line.

Requests wait only for a free tracker entry, a free BI entry or the line
ahead of them. The arbiter serves, in order of priority, corrected replays,
wake-ups and replays, the head of the request queue, and scrubs. Wake-ups
and replays are picked round-robin over the entries. Their order between
different lines is free and not visible at the ports, and on one line the
chain order holds. The entry that sends next on the data-out channel, and
the one on the response-out channel, are picked round-robin too, starting
after the entry served last. Allocation takes the lowest free entry, so a
fixed order would starve the higher entries while output credits are
scarce. The request queue is bypassed when it is empty.

Line-buffer writes pass through one register stage, so that the macro
inputs come straight from flops. The tracker forms the byte mask before that
stage. The flop count after trial synthesis leaves room for the stage, so
it is kept.

Protocol decisions
==================

These rules settle what the architecture left open. The interface document
gives their effect at the ports.

#. RdShared always grants shared, never a clean exclusive. RdUnique grants
   exclusive. CleanUnique grants exclusive with Comp only if the filter
   lists the requester by exact pointer. Otherwise it is served as RdUnique
   with CompData, and cores accept either answer.
#. MemRd leaves in R2 only for a read whose lookup R1 launched with no CAM
   match on its line and no set-busy replay. A lookup cancelled later keeps
   its entry and its MemRd. A chained or replayed read sends MemRd with the
   lookup that is finally launched.
#. CompData or Comp leaves only when every expected SnpResp is in, every
   announced SnpData is written, and for CompData either MemData is in or
   the masks of its SnpData together cover the line. The entry frees at CompAck, its MemData and the MemWrAck
   of each of its MemWr.
#. Dirty snoop data returned to a read, from SnpShared or SnpInv, is written
   to memory by MemWr from the line buffer, and the entry waits for
   MemWrAck.
#. WbData is written to memory only if the lookup found the line exclusive
   with the writer as owner. Otherwise the slice sends WbGrant, waits for
   WbData and drops it, and the filter is left unchanged, also when the
   writer is listed as a sharer. Only Evict removes a pointer. Evict by the
   exclusive owner invalidates the way, Evict by an exactly listed sharer
   removes its pointer (the last one leaves the way invalid), and any other
   Evict changes nothing.
#. The filter is written in R5 to the state that the transaction will
   leave. RdShared on an exclusive line leaves shared with the old owner and
   the requester, and a fifth sharer turns the pointers into the coarse
   vector.
#. A bank takes a lookup in cycle c only if it took none in c-1 and none in
   c-3. A lookup to a set in R2 to R5 is replayed, with no bypass.
#. A BI entry snoops every sharer of its victim with SnpInv. For an
   exclusive victim it first reserves a data-out credit. Dirty victim data
   goes from the data-in register to the data-out register in the next
   cycle as MemWr. The BI entry frees when every SnpResp it expects is in
   and, if data was announced, the MemWrAck of its MemWr is in.
#. MBIST start is refused unless ENABLE is 0, the slice is idle and the
   filter has looked up no request since its last clear, since a run would
   lose the lines that cores hold. An allowed start stops new requests and
   scrubs at once, and the run waits until no scrub is left in the filter
   pipeline and no bank is repairing a set. While MBIST and the
   filter clear after it run, requests wait in the queue. The filter clear
   after MBIST is automatic.
#. Both resets last at least 64 ns. What a reset of one domain alone does is
   given under Resets below. The pass-through has no reset.

Beyond these, we had to settle a few details that the RTL and the reference
model must follow: the ECC cancel rule and the arbiter's bank exclusion
above, the BI reservation at launch, the victim rule with its LFSR, the
PROTO_ERR codes, the full byte mask on SnpData to a BI entry, the copy of
the configuration fields written since the last copy, and the wait states of
mesh-side AHB-Lite accesses.

Two Murphi models check these rules (``make model``). One covers the
messages, with memory as an agent on unordered channels and more lines than
ways in one set. The other covers the lookup pipeline cycle by cycle with
its tables, stalls and replays. The BI release rule of decision 8, the BI
reservation at launch, the wait of a request behind a BI entry and the
WriteBack that leaves a sharer listed came out of them, and are stated above
where they apply. Their results, and what they leave out (the ECC path among
it), are in the document Protocol models.

Clocks, modes and resets
========================

=========  =============  ========  ==============  ========================
clock      port           period    setup / hold    domain
                                    uncertainty
=========  =============  ========  ==============  ========================
mesh_clk   ``mesh_clk``   909 ps    25 / 8 ps       everything but the
           (west)                                   AHB-Lite side
fab_clk    ``fab_clk``    4.0 ns    120 / 8 ps      AHB-Lite slave and
           (east)                                   register file
shift      both ports     5.0 ns    150 / 8 ps      scan shift only
=========  =============  ========  ==============  ========================

``mesh_clk`` and ``fab_clk`` are asynchronous. Nothing crosses between them
but three things, each through ``ha_sync`` two-flop synchronizers:

* the configuration copy from fab to mesh (request and acknowledge levels,
  the data and the mask of written fields held stable while the request is
  up),
* the register access from fab to mesh (request and acknowledge levels, the
  address, write data and read data held stable),
* the mesh-domain reset state, seen by the fab side, which ends mesh-side
  accesses with ERROR and sends every configuration field again once the
  mesh domain leaves reset.

Every handshake is four-phase, so a reset of either side leaves it in a state
that the other side completes by itself. The held data is constrained with a
data-path-only maximum delay of one destination period, not cut.

==========  ==============  =========================  ===================
mode        ``scan_en``     BIST select registers      clocks
==========  ==============  =========================  ===================
func        0               0                          mesh_clk, fab_clk
mbist       0               1 (macros driven by BIST)  mesh_clk, fab_clk
shift       1               any                        both ports at 200
                                                       MHz
==========  ==============  =========================  ===================

Clock gates (``ha_clock_gate``) take ``scan_en`` on their test enable. No
flop behind a clock gate has a reset.

Resets
------

``mesh_rst_n`` is asserted asynchronously and released through
``ha_reset_sync``, whose two flops have an asynchronous clear and stay off
the scan chains. Every other mesh-domain flop uses the synchronized
``mesh_rst`` as a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. ``fab_rst_n`` is the AHB-Lite HRESETn, which the system
releases in step with ``fab_clk``. ``ha_ahb_regs`` uses it directly as a
synchronous reset, so the slave can take a transfer in the first cycle after
it.

Both resets must be held at least 64 ns, which is 16 fab cycles and 71 mesh
cycles (64 / 0.909 = 70.4, rounded up). The table gives what each reset has
to clear and how long that takes.

==========  =====================================  =====================
reset       must clear                             takes
==========  =====================================  =====================
mesh        synchronizer assertion and every       up to 2 mesh edges
            mesh flop                              after the fall
mesh        the fab side sees the mesh reset,      up to 3 fab cycles
            ends a waiting access with ERROR and   plus 1, 16 ns
            drops its request
fab         every fab flop, AHB-Lite slave         1 fab cycle
fab         the mesh side sees the request drop    3 mesh plus 3 fab
            and drops its acknowledge, the fab     cycles, about 15 ns
            side sees it low before its next
            access
==========  =====================================  =====================

The longest item is 16 ns, so 64 ns gives four times that. It also lets the
testbench hold both resets with one figure.

A mesh reset is the mesh-wide reset, so the mesh stop and the cores' caches
are reset with the slice. The mesh domain returns to its reset state, MBIST
is stopped, the error logs and BIST results are cleared, the filter clear
runs, and the slice owes its credits again. The fab side sends every
configuration field again once it sees the mesh domain out of reset, and
until that copy arrives the mesh copy holds its reset values (ENABLE 0).
AHB-Lite accesses to mesh-side registers end with ERROR while the fab side
sees the mesh domain in reset, and so does an access that the reset cuts.

A fab reset alone returns the register file to its reset values and aborts
any AHB-Lite transfer. The mesh domain keeps its copy of the configuration
and keeps running, including any MBIST run. Because a copy carries only the
fields written since the last one, a fab reset alone never changes the mesh
copy, even at the first write after it.

The pass-through has no reset and keeps running through both. No port takes a
transfer while the logic behind it is in reset. The ``ms_*`` inputs are
covered by the credits, the AHB-Lite slave ignores transfers while
``fab_rst_n`` is low, and mesh-side registers answer ERROR.

Floorplan
=========

The two macro rows sit against the north and south edges and the logic fills
the band between them.

::

   north edge: vl_sb_in (M5), vl_nb_out (M7), bit-aligned with the south edge
   +----+-----------------------------------+-----------------------------------+
   |port| bank 0: 4 facing pairs            | bank 1: 4 facing pairs            | 84 um
   |regs| (tag t, sharer t)                 |                                   |
   +----+-----------------------------------+-----------------------------------+
   | line buffer | ingress, tracker, CAM,   | bank pipes 0 and 1 | AHB-Lite,    |
   |             | BI table, egress         |                    | MBIST        | about
   |  pass-through strip, 8 rows at mid-height, full width                      | 105 um
   |             |                          | bank pipes 2 and 3 |              |
   +----+-----------------------------------+-----------------------------------+
   |port| bank 2                            | bank 3                            | 84 um
   |regs|                                   |                                   |
   +----+-----------------------------------+-----------------------------------+
   south edge: vl_sb_out (M5), vl_nb_in (M7)
   west: ms_* on M4 in the band and M6 beside the rows
   east: ahb_*, fab_*, scan_* on M4 in the band

Die
---

The floorplan script sizes the core from the netlist of each run: the
macros as drawn plus the cells, with every plain flop counted at the size of
the scan flop that replaces it, at 62% utilization and 1.25:1. The die adds
1.08 um on each side. The runs table has each run's figures. The first
floorplan, of the 64-entry netlist, gave a die of 361.584 x 289.710 um (core
359.424 x 287.550 um).

The outline has been frozen with the RTL since layout r2: a die of
347.436 x 278.370 um (96,716 um2) around a core of 345.276 x 276.210 um, in
1,023 rows of 6,394 sites. The die area may not grow past 96,716 um2, which
is a sign-off goal, so later layouts keep this outline and only the content
of the core changes.

At 21 entries trial synthesis gives 56,876 um2 of cells and macros, which
leads to the estimate below. Scan flops add a little to it.

======================================  ===================
item                                    value
======================================  ===================
32 macros 256x128, 16.72 x 84 um        44,943 um2
8 macros 64x64, 8.36 x 28 um            1,873 um2
standard cells before scan replacement  10,060 um2
total                                   56,876 um2
core area at 62%                        91,735 um2
height, sqrt(91,735 / 1.25)             270.9 um (estimate)
width, 1.25 x height                    338.6 um (estimate)
band, 270.9 - 2 x 84                    102.9 um (estimate)
======================================  ===================

A row of 16 macros in eight facing pairs with 8 um channels is
16 x 16.72 + 8 x 8 = 331.5 um wide. That leaves a column of about 7 um at
the west end of each row for the port registers of the pins beside it. The
row and a column of 8 um would need about 340 um, so at 21 entries the
macro script narrows the channels slightly below 8 um. It allows them down
to 6 um (row 315.5 um) before the utilization would have to start below
62%.

Macros
------

In each row the macros form facing pairs, the left one in MY and the right
one in R0, so that their M4 pin edges face a 6 to 8 um channel. The channel
holds the BIST mux of the wrappers and the R3 compare of the pair. Pair t of
a bank is tag macro t and sharer macro t, so the compare of ways 4t to 4t+3
and the selection of their sharer words stay in one channel. Only a 4-way OR
of the selected words and the hit and invalid flags cross the bank to the
R3 registers in the band. Bank 0 is the west half of the north row, bank 1
the east half, bank 2 the west half of the south row and bank 3 the east
half. The eight line-buffer macros sit at the west end of the band next to
the data ports. Macro positions are set by a script that finds the macros by
query, and are frozen at RTL freeze. Macros block M1 to M4 only, so the
pass-through and the bank address wires cross them on M5 to M7.

Pins
----

=====  ================================  =====  =========  ===================
edge   ports                             pins   edge (um)  layers and pitch
=====  ================================  =====  =========  ===================
west   ``ms_*`` (1,484),                 1,486  270.9      M4 in the band,
       ``mesh_clk``, ``mesh_rst_n``                        M6 beside the rows
north  ``vl_sb_in``, ``vl_nb_out``       1,152  338.6      M5 and M7, 0.576 um
south  ``vl_sb_out``, ``vl_nb_in``       1,152  338.6      M5 and M7, 0.576 um
east   ``ahb_*`` (93), ``fab_clk``,      144    270.9      M4 in the band
       ``fab_rst_n``, ``scan_*`` (49)
=====  ================================  =====  =========  ===================

Edge lengths are the 21-entry estimate above. The west count is the sum of
the six channels: request 98, snoop 82, response in 50, response out 50,
data in 602 and data out 602. Over 270.9 um that is a mean pitch of 182 nm.
At three tracks per pin the band gives 102.9 / 0.144 = 714 pins on M4 and
the two rows give 168 / 0.192 = 875 pins on M6, 1,589 together, which leaves
6% spare. The data-out pins go beside the north row and the upper band, the
data-in pins beside the south row and the lower band, and the request,
snoop and response pins in the middle of the band next to the tracker.

On the north and south edges the span from 4 um inside the core's west edge
to 4 um inside its east edge is cut into 1,152 equal slots of 0.293 um.
Southbound bit i takes slot 2i on M5 and northbound bit i slot 2i + 1 on
M7, and each pin is moved to the nearest track of its layer. The step from
one bit to the next is then 0.576 um (12 M5 or 9 M7 tracks), with a wider
step of 0.624 um on M5 or 0.640 um on M7 every five to seven bits, and the
576 bits of each direction span about 336.7 um. Bit i of ``vl_sb_in`` and
``vl_sb_out`` are at the same x, and so are bit i of ``vl_nb_out`` and
``vl_nb_in``, so tiles abut. The pin order written from the routed design is
the reference for integration.
The east edge has 144 pins on M4 in the band, a pitch of about 0.7 um.

Pass-through strip
------------------

The 1,152 pass-through flops need 1,152 x 1.35 um = 1,555 um of row (SDFHx1).
They sit in a strip of 8 rows (2.16 um) at mid-height, each under its bit's
x. The strip holds 8 x 338.6 = 2,709 um of row, so it is 57% full. Its edge is
270.9 / 2 = 135.5 um from either die edge, since half the strip's height and
the core margin are both 1.08 um, within the 140 um of wire allowed on each
side. Each ``vl_*`` path has 500 ps outside the block, so 909 - 25 - 500 =
384 ps remain for the flop and about 135 um of M5 or M7 wire on each side,
with a buffer where placement needs one.

Power
-----

Standard cells get M1 and M2 rails. M8 and M9 carry the straps, and M5 straps
are used only over the macros, to join their M4 supply pins to M8. Signals
route on M1 to M7. The static IR drop is judged with feed points on the M9
straps at a 50 um pitch, where the chip grid's drop points are assumed to
lie. The block's share of the chip's drop is 3% per rail, which is 18.9 mV
of the 0.63 V at the slow corner. The macros take 32 x 2.0 + 8 x 0.8 =
70.4 mW, all active, and the cells add the power that the sustained workload
gives.

The M9 straps come in VDD and VSS pairs, 3 um wide and 1 um apart, every
10.368 um (a quarter of the SRAM pair pitch), with one pair centred on each
channel between facing SRAMs. Only one strap in five of each net lies under a
feed point, so M8 ties the straps together. Over the rows, each rail carries
a 0.224 um M8 strip on its own net, which touches only the pads of that
rail's via stacks, so the strips add no cut and need only the narrow-wire
spacing. Over the SRAMs, the macro grids carry 1.6 um M8 straps every 5.4 um,
bridged across the seams between back-to-back SRAMs. The register files sit
among the rows, so their macro grids repeat the strips instead, on the rails'
tracks and nets, and each strip runs on across the macro. Where a strip
passes under an M9 strap of its net, a row of V8 cuts spans the strap.
Without these ties the drop was about 60% (layout r2 in the runs table),
because the unfed straps reached a fed one only through the rails. With the
1.6 um straps over the register files as well, it was 3.2% on VDD and 3.7% on
VSS (run f3), since those straps broke the strips of the west band, where the
port registers draw the most current.

Clock tree
----------

The ``mesh_clk`` tree starts at the die centre, fed from the west pin, and
brings the port registers (``ms_*`` and ``vl_*``) within 30 ps of its mean
arrival. The SRAM clock pins are on the same tree as the registers, and each
R3 register shares as much of its branch with its macros as placement
allows, to keep OCV on the uncommon branches small. ``fab_clk`` has a small
tree of its own at the east end. SLVT cells stay at 25% of all cells or less,
and LVT is unrestricted.

Budgets
=======

Stage R3
--------

R3 starts at the macro clock pin and ends at the R3 register in the band.
The SRAM views are typical-only, so their arcs get a 10% derate, and the
figures below that rest on them are estimates.

===========================================  ========
item                                         ps
===========================================  ========
period                                       909
setup uncertainty                            -25
SRAM clock to output, 218 x 1.10             -240
setup at the R3 register (allowance)         -50
left for wire, compare and select            594
same at nominal delay under 5% OCV, / 1.05   566
===========================================  ========

The 566 ps must hold the M4 exit from the macro, the 22-bit compare of four
ways in the channel, the hit and invalid flags across the bank, victim
choice, a 16-to-1 select of two 32-bit words and the wire to the band. The
design review's estimate of this cone left about 30 ps in RVT, so the cone
is built with LVT and, where needed, SLVT cells. Placed timing at SS decides,
and the figure is recorded in the runs table.

R2 has more room. From the west launch register (about 95 ps clock to output
at SS in RVT) to a macro input with its 50 ps setup derated to 55 ps, 734 ps
remain, or 699 ps under OCV, for up to about 330 um of buffered wire to the
far bank.

Stage R1 and the CAM
--------------------

R1 starts at the request port register or the queue and ends at the launch
register and the new entry. 909 - 25 - 95 (clock to output) - 20 (setup)
leaves 769 ps, or 732 ps under OCV. The design review estimated the CAM
stage, 38-bit compares over up to 80 entries and the reduction to match,
chain tail and held ways, at about 570 ps. That left about 160 ps for the
arbiter and the launch mux, and with 37 entries (21 tracker and 16 BI) the
compare is shorter still. The CAM is wire-bound, so the tracker's address
registers are placed around the compare at the west end of the band.

Ports
-----

Every ``ms_*`` path is a single wire between the pin and its register, with
360 ps outside the block, so 909 - 25 - 360 = 524 ps remain for the wire and
the setup or the clock to output. AHB-Lite has 1.8 ns outside out of 4.0 ns.

In shift mode the scan ports have 2.5 ns each way, half of the 5 ns shift
period. The scan network that reaches ``scan_in`` and ``scan_out`` on the
chip runs to the scan controller or through the neighbouring tile, so it
gets the larger share. Like every port budget it counts from the mean
arrival of ``mesh_clk`` at the registers, so the 398 ps of insertion delay
(layout r5, SS) is already on the block's side of the reference: an
outside flop clocked near the root gains it on ``scan_in`` and loses it on
``scan_out``. The block's own part of the shift cycle is then

=======================================  ========
item                                     ps
=======================================  ========
shift period                             5,000
setup uncertainty                        150
port budget outside the block            2,500
left for the block                       2,350
used on ``scan_in``                      542
used on ``scan_out``                     513
=======================================  ========

The two used figures are what the worst scan port paths of layout r5 took
at SS with a 1 ns budget (4,850 - 1,000 - slack), skew to the capturing or
from the launching flop included. They are estimates like every slack
figure here, although no SRAM is on these paths. Each leaves over 1.8 ns, so the
budget needs no repair, and a 60% share would still leave 1.3 ns.

Flops and scan chains
---------------------

There are 24 chains of at most 700 flops, which allows 16,800 scan flops.
Our budget is 16,000 (667 a chain) to keep the chains balanced with room to
spare. The architecture estimated about 16,000 flops at 64 entries, and
trial synthesis counted 18,275 there, most of the excess in the tracker's
per-entry state. At 21 entries it counts 11,458 registers, 72% of the budget
and about 477 a chain, so the line-buffer write stage and the request queue
stay. The reset synchronizer flops stay off the chains, and no chain ends
on a synchronizer's first stage. A lockup latch is placed wherever a chain
passes from one clock tree to the other.

MBIST
-----

March C- has 10 operations per address, in six elements (w0, then up r0 w1,
up r1 w0, down r0 w1, down r1 w0, and r0). On the 256-word macros that is 10
x 256 x 2 backgrounds = 5,120 cycles, and the 64-word register files finish
within the same time. The backgrounds are all zeros and a checkerboard
(0xAAAA... at even addresses and 0x5555... at odd ones). All 40 macros run
at once. The run adds an entry cycle that sets the select registers, a cycle
for the last read's compare and an exit cycle that releases the selects,
which gives the BIST_CYCLES figure of the interface document. The filter
clear of 256 cycles that follows is not counted there, and even with it the
run stays under 5,400 cycles, within the limit of 6,000.

The register files are idle while the address is 64 or above. In the
elements r0 w1 upwards and r1 w0 upwards of the solid background, they use
those 192 x 2 = 384 cycles of each element to test their bit-write mask.
Each row takes six operations (a write of the inverse under the even-bit
mask, a read, a full write back, and the same for the odd bits), and 64
rows take exactly 384. The functional write mask leaves out the bytes that
snoop data wrote, so a mask bit stuck active would corrupt merged lines, and
scan does not reach the macro's own bit-write circuit.

Latency and throughput
----------------------

The first snoop is on the pins in cycle 7 of at most 8, as the pipeline
above shows.

The slice must sustain TRACKER_ENTRIES / 150 requests a cycle against the
testbench's memory model. A read's entry lives as follows in the sustained
workload.

=====  ==============================================================
cycle  event
=====  ==============================================================
0      request on the pins
1      R1, entry allocated
3      MemRd on the pins
131    MemData on the pins (128 cycles later)
133    data written into the line buffer (write stage)
134    row read
136    CompData on the pins
140    CompAck on the pins (4 cycles later)
142    entry free
=====  ==============================================================

With the cycle in which the freed entry is taken again, a read holds its
entry for about 143 cycles, plus about 3 cycles of waiting for a bank. At
21 entries that gives 21 / 146 = 0.144 requests a cycle against the required
21 / 150 = 0.140, a margin of 3%. Snoops and dirty data do not lengthen the
life, since SnpResp comes back in 4 cycles and MemWrAck 32 cycles after a
MemWr that leaves near cycle 14, both long before MemData.

From the workload mix (a quarter of the reads hit, every miss evicts a valid
victim with about one sharer, and about 15% of the reads cause a MemWr) we
estimate per request about 2 snoop-channel flits and 2.1 response-in flits,
which is 0.28 and 0.29 flits a cycle at the required rate. The slice returns
a response-in credit 2 cycles after the flit, so with 4 credits the channel
carries about 4 / (2 + n) flits a cycle, where n is the mesh stop's part of
the loop. The average need alone would allow n up to about 11, and the
integration notes give the bound at 21 entries. The same holds for the snoop
channel. The need grows with TRACKER_ENTRIES (about 0.9 response-in flits a
cycle at 64 entries), so the bound shrinks with it. A clean victim's BI entry lives about 12 cycles and a dirty one
about 46, so the workload keeps about 3 of the 16 busy. These figures are
estimates, and the sustained run measures the throughput and the BI
occupancy.

Size from trial synthesis
=========================

The requirements plan the slice at 82,000 cells, and the sign-off size
check allows 1.5 times the planned count, 123,000 cells at synthesis. The
tracker entry count sets the size of the slice. Trial synthesis at 20
to 32 entries gave about 930 cells and 160 registers an entry on a base of
about 62,600 cells, and 21 entries come nearest the planned 82,000 cells
with 82,200 cells and 11,458 registers (the runs table and its record 001).
TRACKER_ENTRIES is therefore 21. Tracker home IDs are 0 to 20, the line
buffer uses rows 0 to 20 of its 64, and the throughput and flop figures
above are worked out for that count.

===============================  ===========================================
figure                           status
===============================  ===========================================
cell count, area, registers      measured by synthesis at 21 entries
die and band                     from each run's netlist, 21-entry figures
                                 above are estimates
R3 and CAM stage delay           placed timing at SS, on typical-only SRAM
                                 views with the 10% derate (estimate)
throughput and BI occupancy      estimates until the sustained run
===============================  ===========================================
