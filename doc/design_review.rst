=============
Design review
=============

The plan was checked before design work by working concrete cases through
it. Each row gives a fault that was shown with a failing case, its severity,
the fix now in the specification, and the model, bench run or layout run that
covers it. DR-1 to DR-9 come from the review of the architecture. DR-10 was
found while fixing the pipeline timing and DR-11 while writing the
specification. R2-1 to R2-6 come from a second review of the plan, and PM-1
from the protocol models. T-1 to T-5 were found after release 1.0 by tests
at the ports against the interface document (runs table, record 010). The model column names the Murphi model that checks
the fixed rule and, in parentheses, its known-bad variants of the rule, which
fail there as expected (see the document Protocol models, section Known-bad
rules). Bench runs are named by their ``+test`` argument. Every run named
here ends in BENCH PASS in the sign-off command's bench check (runs table,
row b1), and the layout figures come from the routed runs listed there.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 27 12 20

   * - id
     - failing case
     - severity
     - fix
     - model
     - covered by
   * - DR-1
     - An entry freed at CompAck while its MemRd or MemWr was outstanding.
       The late MemData or MemWrAck lands on the reused home ID, and a later
       MemRd to the line can overtake the MemWr and read stale memory.
     - serious
     - An entry frees only when CompAck, its MemData and the MemWrAck of
       every MemWr it sent are all in.
     - messages (variant 1)
     - ``+test=races`` with a dirty owner answering early,
       memory answering late and the entry reused.
   * - DR-2
     - A fill takes as victim a way whose line has a live transaction. The
       back-invalidation reaches a requester that has no copy yet, and the
       line ends up held but not tracked.
     - serious
     - The CAM matches bank and set as well and returns the ways held by
       tracker and BI entries. Victim choice leaves them out, and a lookup
       with all 16 held is replayed.
     - messages (variant 7), pipeline (variants 3 and 4)
     - ``+test=victims`` filling one set with live transactions and then
       missing in it.
   * - DR-3
     - Four data-in credits but one data register. Dirty victim data that
       waits for a data-out credit is overrun by the next flits.
     - serious
     - Responses and data in never wait. A BI entry for an exclusive victim
       reserves a data-out credit before its SnpInv, so the victim data
       leaves at once.
     - none
     - ``+test=credits`` with data-out credits withheld while dirty victims
       and memory data arrive back to back.
   * - DR-4
     - An uncorrectable or stuck ECC error cancels and replays a lookup
       forever, and the tracker fills up.
     - serious
     - The replay on corrected words is never cancelled. A sharer double
       error is rewritten as a full coarse vector. A tag double error stays
       in the macro, is logged as fatal with bank, set and way, and its way
       is never matched or chosen.
     - none, the models leave out ECC
     - ``+test=ecc`` with single, double and stuck errors in tag and sharer
       ways, checking progress and the error log.
   * - DR-5
     - An AHB-Lite transfer in the first cycle after fabric reset is lost,
       because the slave sat behind a reset synchronizer.
     - medium
     - The slave and register file use ``fab_rst_n`` directly as a
       synchronous reset.
     - none
     - ``+test=reset_fab`` with a write and a read in the first cycle after
       the reset.
   * - DR-6
     - CompData leaves when MemData and all responses are in but before the
       dirty data that a response announced, so the requester gets stale
       bytes.
     - medium
     - A response that announces data keeps the entry waiting until that
       data is written.
     - messages (variant 3)
     - ``+test=races`` with SnpData after MemData although its SnpResp came
       first.
   * - DR-7
     - Eight BI entries cannot keep up once victims are dirty and MemWrAck
       takes tens of cycles.
     - medium
     - 16 BI entries. The bench memory acknowledges writes after 32 cycles
       and the workload makes half the exclusive victims dirty.
     - none
     - ``+test=workload``, throughput figure and BI occupancy.
   * - DR-8
     - A bank that holds its port from R2 to R6 takes a lookup every 5
       cycles, so four banks give 0.8 lookups a cycle against one.
     - serious
     - Victim chosen in R3 from raw states, merge and encode in R4, write in
       R5. A bank takes a lookup every second cycle and the filter one a
       cycle.
     - pipeline
     - ``+test=banks`` with back-to-back lookups to alternating banks. Placed R3 timing at SS.
   * - DR-9
     - Pass-through flops were placed both next to their pins and in one row
       at mid-height. 1,152 SDFHx1 need about 1,555 um of row, so neither
       fits.
     - medium
     - Registers at the pin apply to ``ms_*`` only. Pass-through flops sit
       in an 8-row strip at mid-height under their bit's x, with up to 140 um
       of wire each side.
     - none
     - Floorplan check in CI. Placed timing of the ``vl_*`` paths against
       their 500 ps budgets.
   * - DR-10
     - The bank port rule of the architecture looks only at cycle c-1. With
       launches in cycles 10 and 13 into one bank, the second read falls at
       the end of 14, together with the first one's write.
     - serious
     - The arbiter launches into a bank in cycle c only if that bank took no
       lookup in c-1 and none in c-3.
     - pipeline (variant 1)
     - ``+test=banks`` with back-to-back lookups to one bank.
   * - DR-11
     - A read whose lookup is cancelled by an ECC error has sent MemRd but
       does not know its way. Another fill into that set (the corrected
       replay of a second entry) can evict the line, and the read then
       completes with MemData older than the victim's dirty data.
     - serious
     - After an ECC cancel the arbiter launches nothing into that bank but
       the pending corrected replays, which launch only into a bank with
       nothing in R2 to R5 and hold it until their result returns. A lookup
       that reaches the bank during its set correction comes back as
       ``LK_REPLAY`` and is relaunched as a corrected replay too.
     - none, the models leave out ECC
     - ``+test=ecc`` with an error in a set that has a live read and a miss
       waiting for a victim. The run reaches the refused read once, and the
       RTL's assertion on it holds.
   * - R2-1
     - A read of V is in R1 while an older lookup in R3 picks V as victim.
       The read's MemRd leaves although its lookup is replayed for the busy
       set, and it later completes with memory data from before the dirty
       victim was written back.
     - serious
     - MemRd leaves only with a launched lookup that R1 neither replays nor
       holds back. A read chained or replayed in R1 sends it with the lookup
       finally launched.
     - pipeline (variant 2)
     - ``+test=victims`` with a read of the victim line in the cycles around
       the evicting lookup.
   * - R2-2
     - The owner's SnpResp comes after MemData. CompData leaves with stale
       data, CompAck frees the entry, and the late SnpResp and SnpData land
       on a reused home ID.
     - serious
     - CompData or Comp leaves, and the entry frees, only when every
       expected SnpResp and every announced SnpData is in.
     - messages (variant 2)
     - ``+test=races`` with snoop responses delayed past MemData.
   * - R2-3
     - RdUnique takes a dirty line from its owner with SnpInv. The new owner
       does not write it and evicts it as clean, and memory keeps the old
       data.
     - serious
     - Dirty SnpInv data returned to a read is written to memory by MemWr,
       as for SnpShared, and the entry waits for MemWrAck.
     - messages (variant 4)
     - ``+test=writeback`` with RdUnique from a dirty owner, Evict by the new
       owner and a read afterwards.
   * - R2-4
     - Two sharers send CleanUnique. The second is woken after it was
       invalidated, gets Comp without data and has no copy, and the first
       core's dirty data is lost (or the core waits for data forever).
     - serious
     - CleanUnique is served as RdUnique with CompData unless exact pointers
       list the requester. Cores accept Comp or CompData.
     - messages (variant 6)
     - ``+test=races`` with two CleanUnique to one shared line.
   * - R2-5
     - An old WriteBack is looked up after the line went through a new owner
       to five sharers. The coarse vector bit covers the writer, so its stale
       WbData is written over newer memory data.
     - serious
     - WbData is written only when the filter holds the writer as exclusive
       owner by pointer. Otherwise it is acknowledged and dropped.
     - none, variant 5 needs a third core
     - ``+test=writeback`` with a delayed WriteBack and five sharers.
   * - R2-6
     - The mesh stop leaves reset cycles before the slice and returns its
       credits while the slice's counters are still held in reset, so
       credits are lost and the channel slows down or hangs.
     - serious
     - The mesh stop returns its first credits only after it has seen the
       slice's first credit.
     - none, the models leave out credits
     - ``+test=credits`` and ``+test=reset_mesh`` with both release orders.
   * - PM-1
     - A BI entry frees at MemWrAck. A dirty victim's SnpData, and so its
       MemWr and MemWrAck, arrive before its SnpResp, which then lands on a
       freed or reused BI entry.
     - serious
     - A BI entry frees only when every SnpResp it expects is in and, if
       data was announced, the MemWrAck of its MemWr is in.
     - messages (variant 8)
     - ``+test=victims`` with a dirty victim whose SnpData, MemWr and
       MemWrAck come before its SnpResp.
   * - T-1
     - A read reaches the pins in the cycle in which an MBIST start takes
       effect. The start is allowed, and the read is launched a cycle later,
       because the arbiter's filter ready is registered from the BIST's busy.
       Its CompData carries BIST data.
     - serious
     - New requests and scrubs are held off from an allowed start, and the run
       waits for scrubs and set repairs still in flight.
     - none, the models leave out MBIST
     - ``+test=mbist``, a read in each of 23 cycles around the start, and
       starts while the filter scrubs every 1 to 2,013 cycles, once with
       banks repairing sets.
   * - T-2
     - A core holds a line modified, and software runs MBIST by the procedure.
       The run and the clear after it drop the line from the filter, so the
       next reader is served from memory and two cores can hold it writable.
     - serious
     - A start is refused once the filter has looked up a request since its
       last clear, so MBIST runs after a mesh reset and before the first
       request.
     - none, the models leave out MBIST
     - ``+test=mbist``, a line held across a refused start.
   * - T-3
     - A response or data flit to an idle entry during a run gets its credit
       only after the filter clear. Four of them stop the channel for the run.
     - medium
     - Response-in and data-in credits are returned two cycles after the flit
       at all times.
     - none, the models leave out credits
     - ``+test=mbist``, CompAck and MemData during a run.
   * - T-4
     - With one data-out or response-out credit and a request every cycle,
       only tracker entries 0 to 2 send, and a read on a higher entry waits as
       long as the load lasts.
     - serious
     - The data-out and response-out senders are picked round-robin.
     - none, the models leave out credits
     - ``+test=credits``, loads with one and two credits, bound 2,000 cycles.
   * - T-5
     - A register file's write-mask bit stuck active passes MBIST, since the
       BIST wrote whole rows, and then corrupts merged lines.
     - medium
     - The BIST drives the mask and makes masked writes in the register
       files' idle cycles.
     - none
     - Planted fault line_buffer_mask_bit43, caught by ``+test=mbist``.
