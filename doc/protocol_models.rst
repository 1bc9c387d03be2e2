Protocol models
===============

The tracker, the BI table and the filter pipeline carry the coherence protocol of the slice, so
we check their rules with two Murphi models before their RTL is written. Both models are in
``model/`` and are checked with Rumur. ``make -C model`` (or ``make model`` at the top) builds
and runs them into ``build/model/`` outside CI, and ``make -C model variants`` runs the known-bad
rules of the next sections, each of which must fail.

Message model
-------------

``model/messages.m`` holds the cores, the home agent and memory as agents exchanging the
messages of the specification over one unordered network. The network is kept as a sorted
array, so that it stands for a multiset, and any message in it may be delivered next. Snoop
responses, SnpData, MemData, MemWrAck and late WriteBacks therefore arrive in every order. The
tracker and the BI table are reduced to their rules. A lookup is one atomic step that sends
MemRd for a read, reads the filter, picks a victim, writes the state that the transaction will
leave and sends the snoops. A read that finds no victim (all ways held, or the BI entry busy) is
replayed and keeps its MemRd. A message that the receiving state does not expect is an error.

Each core holds a line in I, S, E or M and may be waiting for a read, an upgrade, a WriteBack
(its write-back buffer answers snoops) or an Evict. A core answers every snoop at once, sends
WbData on WbGrant and CompAck on Comp or CompData. Data is tracked as fresh or stale. A store
makes every other copy of the line stale, wherever it lies (memory, messages, line buffer, other
caches).

.. table:: Size of the message model

   ===============================  ============================================
   item                             size
   ===============================  ============================================
   cores                            2, one request outstanding each
   lines                            2, in one set of 1 way
   tracker entries                  2
   BI entries                       1
   sharer pointers                  1, then a coarse vector of one bit for both cores
   network                          10 messages
   ===============================  ============================================

The model checks the following:

* single writer: a core in E or M excludes every other copy of the line,
* data: every copy in S, E or M is fresh, and CompData carries fresh data,
* order: at most one transaction per line is past its lookup, and none beside a BI entry,
* the filter lists every core that holds a line, except while a BI entry invalidates it,
* home ID reuse: when a tracker or BI entry frees, no message in flight carries its home ID,
* progress: at any point the cores may stop issuing requests, and every open transaction must
  then finish. A state that can only repeat itself is reported as a deadlock.

The model implements the specification's protocol decisions 1 to 8 as stated, with one
addition that we had to decide (see below). It leaves out the pipeline's timing, ECC
cancellation and scrub, byte masks (snoop data is always a full line), credits and the ordering
inside one core beyond one outstanding request. The coarse vector is modelled with one pointer
and one vector bit for both cores, so an imprecise listing and an Evict that leaves the listing
alone are covered, but an outdated WriteBack that meets a vector set by a third core is not.

Pipeline model
--------------

``model/pipeline.m`` steps one bank through R1 to R6 one clock at a time. Every cycle the
model may offer one new request, and any active transaction or the BI entry may finish. R1
allocates the entry, looks the line and the set up in the tracker CAM as it stood at the start of
the cycle, and launches one lookup. The bank samples the read at the end of R2, chooses the
victim in R3 from the raw words and the ways that R1 reported held, merges in R4 and writes at
the end of R5, when the tracker also registers the result. The rules are those of the
specification: one lookup a cycle, no new lookup into a bank that took one in c-1 or c-3, a
set-busy replay for a set in R2 to R5 with no bypass, victim choice without held ways, a replay
from R3 when all ways are held or the BI entry is taken (reserved in R3), MemRd only with a
lookup that R1 launched, and a result seen by the CAM in the next cycle. A request whose line
has an entry or a BI entry chains behind it and is looked up once woken.

.. table:: Size of the pipeline model

   ===============================  ============================================
   item                             size
   ===============================  ============================================
   banks                            1
   sets                             2 (2 lines share set 0, 1 line in set 1)
   ways                             1
   tracker entries                  3
   BI entries                       1
   requests                         RdShared, RdUnique, Evict
   ===============================  ============================================

After every R5 write the bank must equal a reference filter that applies each lookup at once,
and the victim line must have no live transaction. A bank macro must never see a read and a
write in one cycle, and the word register never holds two lookups. A read that fills from
memory must not use MemData requested before the victim write-back of its line. For progress,
the requests may stop at any point, transactions then finish at once, and every request must
complete within 48 cycles.

The model leaves out ECC cancellation, scrub, filter clear, the other three banks and any
pair of banks, sharer words, snoops and memory timing. With 2 ways, 4 lines and 3 entries it
passed 36 million states without finishing in five minutes, so we kept one way.

Results
-------

.. table:: Runs on 4 threads

   ============  =================  ==================  ========
   model         states             rules fired         time
   ============  =================  ==================  ========
   messages      11,059,186         50,099,186          141 s
   pipeline      2,460,231          4,563,960           4 s
   ============  =================  ==================  ========

Both models pass with the rules of the specification. The message model with three cores
(needed for the coarse-vector WriteBack case) had explored 17 million states after seven
minutes without an error when we stopped it, so it does not finish within the limit and is not
part of ``make model``.

Known-bad rules
---------------

Each check must be seen to fail once. ``VARIANT`` in each model selects a known-bad rule, and
every one of these fails. The state count is where the first error was found, and it changes a
little from run to run on 4 threads.

.. table:: Known-bad rules and the check that catches them

   ===================================================  ================================================  =========
   rule                                                 failing check                                     states
   ===================================================  ================================================  =========
   entry frees at CompAck (messages 1)                  home ID reused while a message is in flight       5,306
   CompData at MemData, before SnpResp (messages 2)     single writer                                     3,617
   CompData before announced SnpData (messages 3)       CompData carries stale data                       28,135
   no MemWr for SnpInv data (messages 4)                CompData carries stale data                       1,029,518
   CleanUnique always gets Comp (messages 6)            unexpected Comp at a core without a copy          508,446
   victim choice ignores held ways (messages 7)         one transaction per line                          244
   BI frees at MemWrAck alone (messages 8)              BI home ID reused while a message is in flight    3,603
   port rule c-1 only (pipeline 1)                      read and write on the macros in one cycle         1,033
   MemRd with a lookup replayed in R1 (pipeline 2)      fill uses MemData older than the write-back       2,005,129
   CAM sees a result two cycles late (pipeline 3)       victim line has a live transaction                64,946
   no set-busy replay (pipeline 4)                      victim line has a live transaction                3,838
   ===================================================  ================================================  =========

Variant 5 of the message model (WbData written whenever the filter lists the writer) does not
fail with two cores, because the outdated WriteBack needs a third core to set the coarse vector.
The rule of decision 5 is therefore covered by the testbench case below and not by the model.

Cases for the testbench
-----------------------

Each counterexample becomes a directed testbench case. V and X are two lines of one set, and
the set is full unless stated.

#. Entry release after Comp. Core 1 reads V with RdShared and then sends CleanUnique for it.
   The slice answers Comp at once because no other core holds V, and core 1 returns CompAck,
   while memory holds back the MemData of the CleanUnique's MemRd. The entry must stay
   allocated until MemData arrives, and a new request must not receive its home ID earlier.
#. CompData waits for every snoop response. Core 1 holds V shared and core 0 sends RdUnique.
   Memory returns MemData before core 1's SnpResp. CompData must leave only after that SnpResp,
   so that core 0 never holds V exclusive while core 1 still holds it.
#. Announced data. Core 0 holds V dirty and core 1 sends RdUnique. Core 0's SnpResp (data
   follows) arrives first, then MemData, and SnpData last. CompData must carry core 0's data.
#. Dirty data passed on by RdUnique. Core 0 holds V dirty, core 1 takes it with RdUnique and
   then evicts it clean, and core 0 reads V again. The read must return core 0's data, so the
   slice must have written the SnpInv data with MemWr.
#. CleanUnique after losing the copy. Core 1 holds V shared. Core 0's RdUnique invalidates it
   while core 1's CleanUnique is already on its way. Core 1 must receive CompData, not Comp.
#. Held ways. Core 0 sends RdUnique for V and core 1 sends RdUnique for X in the next cycle,
   while V's transaction is still open. X's lookup must be replayed until V's transaction ends,
   and no SnpInv for V may reach core 0 before its CompAck.
#. BI release. Core 0 holds X dirty and reads V, which evicts X. Core 0 answers SnpInv with
   SnpResp and SnpData, and the mesh delivers SnpData, so MemWr and MemWrAck, before the
   SnpResp. The BI entry must stay allocated until the SnpResp arrives.
#. Bank port. Lookups into sets 0 and 1 of one bank three cycles apart (an Evict of V, then a
   RdShared of a line in the other set). The second must wait one cycle, so that its read does
   not meet the first lookup's write.
#. MemRd on a replay (the second review's case 1). Core 4 holds V dirty. A read of X enters R1
   and picks V's way in R3, while core 9's RdShared V is set-busy replayed in R1. No MemRd may
   leave for V then. V's read waits for the BI entry, misses, and must return core 4's data.
#. CAM timing. A read of X fills the set's only free way (result registered at the end of its
   R5), and a read of V to the same set is launched in the next cycle. V's lookup must see X's
   way as held and be replayed, so X is not evicted while its transaction is open.
#. Set-busy replay. Two reads to the same set two cycles apart. The second must be replayed
   in R1, and the filter must hold both lines' states as a lookup at a time would leave them.

Decisions
---------

The specification must state these rules, which the models needed:

* A BI entry frees when every SnpResp it expects is in and, if data was announced, its MemWrAck
  is in. Freeing at MemWrAck alone lets the SnpResp, which may arrive after the MemWrAck, land
  on a freed or reused BI entry.
* The BI entry must be reserved before R5. Two lookups of one bank can be in R3 and R5 at once,
  so a table checked only in R5 can be taken twice. The model reserves it in R3 when a valid
  victim is chosen. The RTL reserves one earlier still, when R1 launches a read, and releases it
  in R5 if no victim was needed, which is stricter and passes the same check.
* A request whose line matches an active BI entry waits until the BI entry frees, and is then
  looked up. Its MemRd leaves with that lookup, after the victim's MemWr was acknowledged.
* A read that was replayed in R3 (all ways held, or no BI entry) keeps its MemRd and MemData.
  This is safe only because its line is a miss, so it cannot be chosen as a victim meanwhile. A
  lookup cancelled on a hit (the ECC path) must therefore finish its corrected replay with the
  set still busy, or discard its MemData and read again, because its way is not held until its
  result is registered. The models do not check the ECC path.
* The WriteBack of a core that the filter lists only as a sharer leaves the listing as it is
  (the filter is a superset). Only Evict removes a pointer.
* Under a drain, every request of the pipeline model completes within 48 cycles. This bound
  holds for one bank with three entries and is not a figure of the full slice.
