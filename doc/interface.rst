=====================
Bucheon-HA interface
=====================

The slice talks to its tile's mesh stop over six credited channels on the
west edge, all on ``mesh_clk``. Requests come in on a 96-bit channel,
snoops and memory reads leave on an 80-bit channel, responses move on 48-bit
channels each way and whole lines move on 600-bit channels each way. The
vertical mesh link passes through from the north edge to the south edge and
back with one register stage. Configuration, error logs and memory BIST are
reached over a 32-bit AHB-Lite slave on ``fab_clk`` at the east edge.

This document gives what can be seen at those ports, which is what the
testbench checks. How the slice is built is in the specification.

Ports
=====

Every ``ms_*`` input is sampled by its own register at the pin, and every
``ms_*`` output is driven straight from a register. Valid and credit signals
are one-cycle pulses, and a pulse in each of several consecutive cycles
stands for that many flits or credits.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 8 48

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``mesh_clk``
     - in
     - 1
     -
     - west
     - mesh clock, 909 ps
   * - ``mesh_rst_n``
     - in
     - 1
     -
     - west
     - mesh reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``fab_clk``
     - in
     - 1
     -
     - east
     - fabric clock, 4.0 ns, asynchronous to ``mesh_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fab
     - east
     - AHB-Lite HRESETn, active low, synchronous to ``fab_clk``
   * - ``ms_req_valid``
     - in
     - 1
     - mesh
     - west
     - request flit present
   * - ``ms_req_flit``
     - in
     - 96
     - mesh
     - west
     - request flit
   * - ``ms_req_credit``
     - out
     - 1
     - mesh
     - west
     - one request credit returned
   * - ``ms_snp_valid``
     - out
     - 1
     - mesh
     - west
     - snoop or MemRd flit present
   * - ``ms_snp_flit``
     - out
     - 80
     - mesh
     - west
     - snoop or MemRd flit
   * - ``ms_snp_credit``
     - in
     - 1
     - mesh
     - west
     - one snoop-channel credit returned by the mesh stop
   * - ``ms_rsp_in_valid``
     - in
     - 1
     - mesh
     - west
     - response flit present
   * - ``ms_rsp_in_flit``
     - in
     - 48
     - mesh
     - west
     - SnpResp, CompAck or MemWrAck
   * - ``ms_rsp_in_credit``
     - out
     - 1
     - mesh
     - west
     - one response-in credit returned
   * - ``ms_rsp_out_valid``
     - out
     - 1
     - mesh
     - west
     - response flit present
   * - ``ms_rsp_out_flit``
     - out
     - 48
     - mesh
     - west
     - Comp, WbGrant or EvictAck
   * - ``ms_rsp_out_credit``
     - in
     - 1
     - mesh
     - west
     - one response-out credit returned by the mesh stop
   * - ``ms_dat_in_valid``
     - in
     - 1
     - mesh
     - west
     - data flit present
   * - ``ms_dat_in_flit``
     - in
     - 600
     - mesh
     - west
     - MemData, SnpData or WbData
   * - ``ms_dat_in_credit``
     - out
     - 1
     - mesh
     - west
     - one data-in credit returned
   * - ``ms_dat_out_valid``
     - out
     - 1
     - mesh
     - west
     - data flit present
   * - ``ms_dat_out_flit``
     - out
     - 600
     - mesh
     - west
     - CompData or MemWr
   * - ``ms_dat_out_credit``
     - in
     - 1
     - mesh
     - west
     - one data-out credit returned by the mesh stop
   * - ``vl_sb_in``
     - in
     - 576
     - mesh
     - north
     - southbound link from the tile above
   * - ``vl_sb_out``
     - out
     - 576
     - mesh
     - south
     - ``vl_sb_in`` one mesh cycle later
   * - ``vl_nb_in``
     - in
     - 576
     - mesh
     - south
     - northbound link from the tile below
   * - ``vl_nb_out``
     - out
     - 576
     - mesh
     - north
     - ``vl_nb_in`` one mesh cycle later
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 59
     - fab
     - east
     - AHB-Lite slave inputs (``hburst`` and ``hprot`` are ignored)
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - fab
     - east
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable, held at 0 in the functional and MBIST modes
   * - ``scan_in``
     - in
     - 24
     -
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - east
     - scan chain outputs (tied low in the RTL, stitched after placement)

Credits
=======

Each channel is credited by its receiver. The slice owes the mesh stop 4
request, 4 response-in and 4 data-in credits after a mesh reset. It returns
them one per cycle on each channel once its filter is clear. Counting the
first ``mesh_clk`` edge after ``mesh_rst_n`` rises as edge 1, the mesh domain
leaves reset at edge 2, and the first response-in and data-in credits are
driven from edge 260, so the mesh stop samples them at edge 261. Request
credits are returned only while ``CTRL.ENABLE`` is 1 in the mesh domain, so
with the reset configuration none are returned until software sets ENABLE.
Request credits that fall due while ENABLE is 0 are kept and returned once
it is 1 again.

After that the slice returns

* a request credit in the cycle after a request leaves its 4-deep queue (a
  request on the pins in cycle 0 of an idle slice leaves the queue in cycle 1
  and its credit is on the pins in cycle 2),
* a response-in or data-in credit two cycles after the flit was on the pins.
  Response and data flits never wait inside the slice.

The slice's own counters for the snoop, response-out and data-out channels
start at 0 after a mesh reset, count up to 15 and saturate there. The slice
sends a flit only while its counter for that channel is above 0. The mesh
stop may hand out up to 15 credits per channel, but it must return its first
credit on any channel only after it has seen a credit pulse from the slice
on any of ``ms_req_credit``, ``ms_rsp_in_credit`` or ``ms_dat_in_credit``.
That pulse shows that the slice has left reset, so no credit can be lost
when the two leave reset in different cycles. In practice the first pulses
from the slice are the response-in and data-in credits after the filter
clear.

A data-out credit can be reserved by a back-invalidation (BI) entry (see
Victims below). Line-buffer traffic (CompData and MemWr of a transaction)
uses only unreserved credits.

Addresses
=========

A physical address is 44 bits and a line is 64 bytes, so a line address is
A[43:6]. The mesh sends a line to slice A[11:6] XOR H(A[43:12]), with ::

   H(x) = x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]}

Inside the slice the bank is A[13:12], the set A[21:14] and the tag A[43:22].
The slice rebuilds A[11:6] of a victim as ``SLICE_ID ^ H(A[43:12])``, so
SLICE_ID must match the mesh's hash for this tile. The slice does not check
that a request belongs to it.

Node IDs are 7 bits. Cores are 0 to 63 and other agents, such as memory
controllers, are 64 to 127. The memory node is ``MEM_NODE``.

Flit formats
============

Reserved bits are sent as 0 and ignored on receipt.

Request in, ``ms_req_flit[95:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
2:0        opcode: 0 RdShared, 1 RdUnique, 2 CleanUnique, 3 WriteBack,
           4 Evict, 5 to 7 reserved
8:3        requester core ID
16:9       requester transaction ID, echoed in Comp, WbGrant, EvictAck and
           CompData
54:17      line address A[43:6]
95:55      reserved
=========  ===============================================================

A request with a reserved opcode is logged in PROTO_ERR (code 0x01),
dropped, and its credit returned.

Snoop and memory read out, ``ms_snp_flit[79:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
1:0        opcode: 0 SnpShared, 1 SnpInv, 2 MemRd
8:2        target node (a core for snoops, ``MEM_NODE`` for MemRd)
15:9       home ID
53:16      line address A[43:6]
59:54      slice ID (``SLICE_ID``)
79:60      reserved
=========  ===============================================================

Response in, ``ms_rsp_in_flit[47:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
1:0        opcode: 0 SnpResp, 1 CompAck, 2 MemWrAck, 3 reserved
8:2        source node
15:9       home ID
16         SnpResp only: data follows (the core held the line dirty and
           sends SnpData)
47:17      reserved
=========  ===============================================================

Response out, ``ms_rsp_out_flit[47:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
1:0        opcode: 0 Comp, 1 WbGrant, 2 EvictAck
7:2        target core
15:8       requester transaction ID
22:16      home ID (the core answers Comp with CompAck and WbGrant with
           WbData, both carrying it)
47:23      reserved
=========  ===============================================================

Data in, ``ms_dat_in_flit[599:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
511:0      data, byte k in bits 8k+7:8k
575:512    byte mask, bit k for byte k (all ones for MemData and WbData)
577:576    opcode: 0 MemData, 1 SnpData, 2 WbData, 3 reserved
584:578    source node
591:585    home ID
599:592    reserved
=========  ===============================================================

SnpData may carry a partial mask when it answers a transaction's snoop, and
the slice merges it by mask. SnpData that answers a back-invalidation snoop
(home ID with bit 6 set) must carry a full mask, because the slice forwards
it to memory without merging. A partial mask there is logged (code 0x06) and
the line is still written.

Data out, ``ms_dat_out_flit[599:0]``

=========  ===============================================================
bits       field
=========  ===============================================================
511:0      data, byte k in bits 8k+7:8k
575:512    CompData: byte mask, all ones. MemWr: [549:512] line address
           A[43:6], [555:550] slice ID, [575:556] 0
577:576    opcode: 0 CompData, 1 MemWr
584:578    target node (requester core for CompData, ``MEM_NODE`` for
           MemWr)
591:585    home ID (the core answers CompData with CompAck)
599:592    CompData: requester transaction ID. MemWr: 0
=========  ===============================================================

A MemWr always writes the whole line, so its mask field carries the address.

Messages and home IDs
=====================

Every message that the slice sends out carries a 7-bit home ID, and every
message back to the slice echoes it. Tracker entry e has home ID
``{1'b0, e[5:0]}`` and back-invalidation (BI) entry b has
``{1'b1, 2'b00, b[3:0]}`` (64 to 79). TRACKER_ENTRIES is 21, so tracker
home IDs are 0 to 20. The testbench reads the count from the top parameter.

==============  ===========  ======================  ==========================
message         channel      home ID                 answered by
==============  ===========  ======================  ==========================
SnpShared       snoop        tracker entry           SnpResp (+ SnpData)
SnpInv          snoop        tracker or BI           SnpResp (+ SnpData)
MemRd           snoop        tracker entry           MemData
Comp            rsp out      tracker entry           CompAck
WbGrant         rsp out      tracker entry           WbData
EvictAck        rsp out      tracker entry           nothing
CompData        data out     tracker entry           CompAck
MemWr           data out     tracker or BI           MemWrAck
SnpResp         rsp in       of the snoop
CompAck         rsp in       of Comp or CompData
MemWrAck        rsp in       of the MemWr
MemData         data in      of the MemRd
SnpData         data in      of the snoop
WbData          data in      of the WbGrant
==============  ===========  ======================  ==========================

The slice never sends a snoop to the requester of its own transaction. A
home ID is reused only after every answer to every message sent under it has
arrived, so a late message never reaches a new transaction.

A message that the slice does not expect is logged in PROTO_ERR, consumed
and dropped, and its credit is returned.

=====  ==================================================================
code   protocol error
=====  ==================================================================
0x01   request with a reserved opcode
0x02   response-in flit with the reserved opcode
0x03   data-in flit with the reserved opcode
0x04   response or data with a home ID that has no active entry, or that
       its entry does not expect (for example a second CompAck, or MemData
       without a MemRd). A SnpResp is counted by its home ID, whatever its
       source node.
0x05   request flit while the request queue is full (no credit held, and
       none is returned)
0x06   SnpData to a back-invalidation entry without a full byte mask, or
       announced by a sharer of a shared victim
=====  ==================================================================

Only the first error is kept until PROTO_ERR is written.

Transactions
============

Filter states
-------------

The filter keeps, for each line of this slice that a core holds, one of two
states and a sharer record. A line is shared (clean in memory) or held
exclusive by one owner, which may have it dirty. The sharer record is either
up to four exact 6-bit core pointers or a 16-bit coarse vector in which bit
k stands for cores 4k to 4k+3. A fifth distinct sharer turns the pointers
into the vector. "R is listed exactly" below means that the record is in
pointer form and one of its pointers is R.

Outcome of each request
-----------------------

R is the requester and O the owner of an exclusive line. "Merged" data is
memory data with every byte that snoop data supplied replaced by it. Every
read (RdShared, RdUnique, CleanUnique) sends exactly one MemRd to
``MEM_NODE``, also when it will answer with Comp, and waits for its MemData.
A read that misses may take a victim way (see Victims).

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 18 14

   * - request
     - filter state found
     - snoops sent
     - answer to R
     - filter state left
     - memory traffic
   * - RdShared
     - not present
     - none
     - CompData from memory
     - shared, R
     - MemRd
   * - RdShared
     - shared (any record)
     - none
     - CompData from memory
     - shared, R added if not listed
     - MemRd
   * - RdShared
     - exclusive, O ≠ R
     - SnpShared to O
     - CompData, merged
     - shared, O and R
     - MemRd, and MemWr if O sent data
   * - RdShared
     - exclusive, O = R
     - none
     - CompData from memory
     - shared, R
     - MemRd
   * - RdUnique
     - not present
     - none
     - CompData from memory
     - exclusive, R
     - MemRd
   * - RdUnique
     - shared
     - SnpInv to every listed core but R (every core of each set coarse bit
       but R)
     - CompData, merged
     - exclusive, R
     - MemRd, and MemWr if any snoop sent data
   * - RdUnique
     - exclusive, O ≠ R
     - SnpInv to O
     - CompData, merged
     - exclusive, R
     - MemRd, and MemWr if O sent data
   * - RdUnique
     - exclusive, O = R
     - none
     - CompData from memory
     - exclusive, R
     - MemRd
   * - CleanUnique
     - shared, R listed exactly
     - SnpInv to every other listed core
     - Comp
     - exclusive, R
     - MemRd (data dropped), and MemWr if any snoop sent data
   * - CleanUnique
     - exclusive, O = R
     - none
     - Comp
     - exclusive, R
     - MemRd (data dropped)
   * - CleanUnique
     - any other (not present, R not listed, coarse vector, exclusive
       O ≠ R)
     - as RdUnique
     - CompData, merged
     - exclusive, R
     - as RdUnique
   * - WriteBack
     - exclusive, O = R
     - none
     - WbGrant, then WbData is written
     - not present
     - MemWr
   * - WriteBack
     - any other
     - none
     - WbGrant, then WbData is dropped
     - unchanged
     - none
   * - Evict
     - exclusive, O = R
     - none
     - EvictAck
     - not present
     - none
   * - Evict
     - shared, R listed exactly
     - none
     - EvictAck
     - R removed (not present if R was the last)
     - none
   * - Evict
     - any other
     - none
     - EvictAck
     - unchanged
     - none

The rows with O = R for RdShared and RdUnique do not occur with cores that
follow the rules below, but their outcome is fixed all the same.

Cores accept either Comp or CompData as the answer to CleanUnique. A core
that was invalidated while its CleanUnique waited gets CompData with the
current line, and the dirty data of the core that invalidated it reaches
memory as well.

When answers leave and entries free
-----------------------------------

* CompData leaves only when every expected SnpResp is in, every SnpData that
  a SnpResp announced is written into the line, and either MemData is in or
  the masks of its SnpData together cover the line. Comp leaves under the
  same condition without the data.
* A read's MemRd and its snoops leave in either order, and its MemRd may
  follow its own MemWr.
* Any dirty snoop data returned to a read, from SnpShared or SnpInv, is
  written to memory by one MemWr of the merged line, under the same
  condition as CompData. CompData and this MemWr may leave in either order.
* WbGrant and EvictAck leave once the lookup is done. An accepted WbData is
  written by MemWr.
* A tracker entry frees only when CompAck, its MemData (if it sent a MemRd)
  and the MemWrAck of every MemWr it sent are all in. A WriteBack entry frees
  at MemWrAck, or when its WbData is dropped. An Evict entry frees when
  EvictAck leaves.

Timing of an idle slice
-----------------------

Cycle 0 is the cycle in which a request is on the ``ms_req_*`` pins. For a
read that launches its lookup at once, MemRd is on the ``ms_snp_*`` pins in
cycle 3 and the first snoop in cycle 7, provided the snoop channel has
credit. The first snoop is never later than cycle 8 without contention. With
the testbench's memory model (MemData 128 cycles after MemRd leaves) and
mesh-stop model (answers 4 cycles after a message leaves) a read lives about
143 cycles from request to free entry.

Where requests meet
===================

Same line
---------

Requests to one line are served one at a time, in the order in which they
leave the request queue, which is their arrival order at the pins. A request
that finds an active tracker or back-invalidation entry on its line joins
the end of that line's chain and launches no lookup. When the entry ahead of
it frees, it is looked up again and sees the filter as that entry left it.
A read that was chained sends its MemRd only with that later lookup.

Two requests to different lines are independent, and their relative order of
service, and of the messages they cause on one output channel, is free.

Same set
--------

A lookup for a set that an earlier lookup still has in flight (launched in
any of the four cycles before) is replayed without a MemRd and tried again
later. A fill never takes as victim a way whose line has an active tracker or
back-invalidation entry. A read that misses while all 16 ways of its set are
held, or while it needs a valid victim and no back-invalidation entry is
free, keeps its tracker entry and is replayed until it gets one. The
testbench can see these only as delays.

Victims
-------

A read that misses takes an invalid way of its set if one is free, otherwise
a pseudo-random valid way, by the victim rule of the specification. Nothing
outside the slice may depend on which way is taken. A valid victim gets a
back-invalidation entry, which sends SnpInv under its own home ID to every
core of the victim's record (every core of each set bit for a coarse
vector). For an exclusive victim it first reserves a data-out credit and
sends the SnpInv only once it holds one. Dirty victim data is forwarded as
MemWr two cycles after its SnpData was on the pins. The entry frees only
when every SnpResp it expects is in and, if a SnpResp announced data, the
MemWrAck of that MemWr is in. The SnpData, and so the MemWr and its
MemWrAck, may all come before the SnpResp that announces the data.

The filter already holds the new line when the back-invalidation starts.
A request for the victim line that arrives while the entry is active waits
until the entry frees, and is then looked up and misses. Its MemRd leaves
with that lookup, so a read of the victim line reads memory only after the
dirty victim data was acknowledged there.

WriteBack or Evict against a snoop
----------------------------------

A core may have a WriteBack or Evict in flight when a snoop for the same line
reaches it. The core answers the snoop from its write-back buffer, with data
if the line was dirty. When the WriteBack or Evict is then looked up the
filter no longer lists the core as exclusive owner. A WriteBack then gets
WbGrant, its WbData is dropped and the filter is left unchanged, also when
a SnpShared left the core listed as a sharer. The dirty data reached memory
through the snoop. An Evict gets EvictAck, and if the core is listed exactly
as a sharer, its pointer is removed, so only an Evict removes a pointer.
WbData is written to memory only when the filter holds the writer as
exclusive owner by pointer, and never because a coarse vector bit covers
the writer.

Data arrival order
------------------

MemData and SnpData of one transaction may arrive in either order, and
SnpData may arrive long after MemData. Bytes supplied by SnpData always win
over memory bytes. SnpData may arrive before or after the SnpResp that
announces it. SnpResp may arrive in any order relative to MemData, CompAck
relative to MemData, and MemWrAck relative to anything.

Rules for cores and memory
--------------------------

* Cores and memory accept every snoop, MemRd, MemWr and CompData.
* A core sends no new request for a line while its own WriteBack or Evict
  of that line is unanswered.
* A core sends CleanUnique only for a line that it holds.
* A core answers every snoop with one SnpResp, followed by one SnpData when
  data follows is set.
* Memory answers every MemRd with one MemData and every MemWr with one
  MemWrAck, in any order.

Configuration and traffic
-------------------------

The slice takes the configuration that the mesh domain holds. A write to
CTRL, SLICE_ID, MEM_NODE or SCRUB reaches the mesh domain a few mesh cycles
after the write completes. A write that meets the copy of an earlier write
still in its four-phase handshake waits for that handshake, so the bound is
10 fab cycles plus 15 mesh cycles after the write completes, about 60 mesh
cycles at the nominal periods. Each copy carries the fields written since the
last copy and leaves the others as they are in the mesh domain. When the
mesh domain leaves reset, the first copy carries all four fields from the
fab-side registers. SLICE_ID and MEM_NODE must be set before ENABLE, and
changing them while the slice is enabled is not defined. Clearing ENABLE
stops the return of request credits. Requests that the mesh stop already
holds credits for are still served.

How a memory BIST run meets traffic and resets is given under Memory BIST
below.

Resets and traffic
------------------

A mesh reset is the mesh-wide reset, so the mesh stop and the cores are
reset with the slice. All transactions, filter contents and mesh-side
registers are lost. Every ``ms_*`` valid and credit output is 0 from the
second ``mesh_clk`` edge after ``mesh_rst_n`` falls until the slice has left
reset. The slice accepts no flit before it has returned a credit for it.
The pass-through keeps running. AHB-Lite accesses to mesh-side registers end
with ERROR while the mesh domain is in reset, as seen by the fabric side,
which lags the pin by up to three fabric cycles at each edge. An access in
that window may end either way, and an access that the mesh reset cuts ends
with ERROR. Fabric-side registers work throughout, and every field of them
is copied into the mesh domain when it leaves reset.

A fabric reset alone returns the fabric-side registers to their reset values
and aborts any AHB-Lite transfer. The mesh domain keeps its copy of the
configuration and keeps running, MBIST included. A fabric reset never
changes the mesh copy, even at the first configuration write after it,
which copies only the field written. The fabric-side registers then differ
from the mesh copy until each field is written again, and a later mesh
reset would take their reset values. A mesh-side write that was in flight
when the fabric reset came may or may not take effect. An AHB-Lite transfer
in the first cycle after ``fab_rst_n`` rises is served normally.

Both resets must be held for at least 64 ns, alone or together and in any
order.

AHB-Lite registers
==================

Registers are 32 bits at word-aligned offsets of ``ahb_haddr[11:0]``. Only
word accesses (``hsize`` = 2) are defined. Fabric-side registers answer
with no wait state. A mesh-side access goes through a request and
acknowledge handshake into the mesh domain and completes after 4 wait
states, or 5 for the second of two back-to-back mesh-side accesses, with
both clocks at their nominal periods. Unmapped offsets read 0 and ignore
writes with an OKAY response, also while the mesh domain is in reset, and
writes to read-only registers are ignored with OKAY too. In every register,
bits not listed read 0 and ignore writes. "Write clears" means that any
write clears the register. An event in the same mesh cycle as the clear is
kept.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 14 12 45

   * - offset
     - name
     - side
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - fab
     - RO
     - 0x4841_0001
     - constant
   * - 0x004
     - CTRL
     - fab
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - SLICE_ID
     - fab
     - RW
     - 0
     - [5:0] slice ID
   * - 0x00C
     - MEM_NODE
     - fab
     - RW
     - 64
     - [6:0] memory node
   * - 0x010
     - SCRUB
     - fab
     - RW
     - 0
     - [15:0] mesh cycles between scrub lookups, 0 = off
   * - 0x020
     - STATUS
     - mesh
     - RO
     - 0x2
     - [0] filter ready, [1] slice idle, [2] MBIST busy
   * - 0x024
     - ECC_CORR
     - mesh
     - RO, write clears
     - 0
     - [15:0] corrected quads of macro words, saturating at 0xFFFF
   * - 0x028
     - ECC_FATAL
     - mesh
     - RO, write clears
     - 0
     - [31] valid, [17:16] bank, [15:8] set, [3:0] way of the first
       uncorrectable tag error
   * - 0x02C
     - PROTO_ERR
     - mesh
     - RO, write clears
     - 0
     - [31] valid, [7:0] code of the first protocol error
   * - 0x040
     - BIST_CTRL
     - mesh
     - WO
     - 0
     - [0] start (reads 0), see Memory BIST
   * - 0x044
     - BIST_STATUS
     - mesh
     - RO
     - 0
     - [0] done, [1] busy, [2] refused, [3] any fail
   * - 0x048
     - BIST_FAIL_LO
     - mesh
     - RO
     - 0
     - [31:0] fail bits of macros 0 to 31
   * - 0x04C
     - BIST_FAIL_HI
     - mesh
     - RO
     - 0
     - [7:0] fail bits of macros 32 to 39
   * - 0x050
     - BIST_CYCLES
     - mesh
     - RO
     - 0
     - [15:0] mesh cycles of the last run

Mesh-side reset values apply after a mesh reset and are not changed by a
fabric reset. STATUS reads 0x2 while the filter is being cleared and 0x3
once it is ready. An access to a mesh-side register while the mesh domain is
in reset gets the two-cycle ERROR response, and a write then has no effect.

ECC_CORR counts corrected macro words, by quad. A set correction, after a
cancelled lookup or in a scrub, rewrites the set one quad (a tag word and
the sharer word of the same four ways) at a time. It adds one count for
each quad in which it corrects a single error in the tag word or any error
in the sharer word, whatever the number of ways in error in that quad. An
uncorrectable sharer way is counted, since it is repaired as a full coarse
vector. An uncorrectable tag way is not counted there but logged in
ECC_FATAL at every set correction that meets it, and the register keeps
the first. A stuck bit is therefore counted again at every lookup of its
set that it cancels.

Memory BIST
===========

The BIST sequencer tests all 40 macros at once, at the mesh clock, with one
operation a cycle. It runs March C- over the 256 words of every filter macro
(w0 upwards, r0 w1 upwards, r1 w0 upwards, r0 w1 downwards, r1 w0 downwards,
r0 downwards), first with a solid background and then with a checkerboard,
in which the 0 pattern is 0xAAAA... at even addresses and 0x5555... at odd
ones. The line-buffer register files take the same operations while the
address is below 64. While it is 64 or above in the elements r0 w1 upwards
and r1 w0 upwards of the solid background, they test their bit-write mask
instead. Each of the 64 rows then holds the element's written value P and
takes six operations: a write of the inverse of P under the mask of the
even bits, a read that expects the even bits inverted, a write of P under the
full mask, and the same three under the mask of the odd bits. A bit that is
written whatever its mask therefore fails. Each read is compared on all bits of the macro's raw
read data in the next cycle, and a mismatch sets that macro's fail bit,
which stays set until the next accepted start. The report is pass or fail
per macro, not the failing address or bit.

A run keeps BIST_STATUS.busy set for 5,123 mesh cycles: the 5,120
operations, an entry cycle that switches the wrappers' BIST muxes, the
compare of the last read, and an exit cycle that switches them back (the
specification derives these parts). Every bank then clears its 256 sets,
since the run overwrote them, and STATUS.filter ready rises about 258 mesh
cycles after done. From the start to the end of the clear is about 5,380
mesh cycles, 4.9 us at 909 ps.

BIST registers
--------------

The five BIST registers are mesh-side registers (see AHB-Lite registers).
A mesh reset returns them to their reset values, and a fabric reset does
not change them.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 10 6 42

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - effect
   * - 0x040
     - BIST_CTRL
     - [0]
     - start
     - WO, reads 0
     - 0
     - Writing 1 starts a run if a start is allowed (see Starting a run).
       Writing 0 has no effect.
   * - 0x044
     - BIST_STATUS
     - [0]
     - done
     - RO
     - 0
     - Set as a run ends, in the cycle in which busy falls. Cleared by the
       next start, accepted or refused.
   * -
     -
     - [1]
     - busy
     - RO
     - 0
     - 1 for the 5,123 mesh cycles of a run.
   * -
     -
     - [2]
     - refused
     - RO
     - 0
     - Set by a start that is not allowed. Cleared by the next start.
   * -
     -
     - [3]
     - any fail
     - RO
     - 0
     - OR of the 40 fail bits. It follows them during a run.
   * - 0x048
     - BIST_FAIL_LO
     - [31:0]
     - fail of macros 0 to 31
     - RO
     - 0
     - Bit i is 1 when macro i has read a wrong word in the last run, or
       so far in the current one.
   * - 0x04C
     - BIST_FAIL_HI
     - [7:0]
     - fail of macros 32 to 39
     - RO
     - 0
     - Bit k is the fail bit of macro 32 + k.
   * - 0x050
     - BIST_CYCLES
     - [15:0]
     - cycles
     - RO
     - 0
     - Mesh cycles for which busy has been set in the last run, counting
       during the run. It reads 5,123 after a complete run.

Starting a run
--------------

A start is allowed when ENABLE is 0 in the mesh domain, the slice is idle
(no tracker or back-invalidation entry active and the request queue empty),
no run is in progress, and the filter has looked up no request since it was
last cleared, after a mesh reset or after a run. A start in the filter
clear after a run is therefore allowed. The last rule is there because a run
overwrites every filter word, which would lose the lines that cores still
hold. Scrubbing never refuses a start, at any SCRUB value. A mesh reset also resets
the cores, so MBIST runs after a mesh reset and before the first request,
and may be repeated straight after a run. To test the macros later, the
cores must give up their lines and the mesh domain must be reset first. A
request that reaches the pins in the cycle in which an allowed start takes
effect waits in the request queue until the filter clear after the run. An
allowed start clears done, refused, the fail bits and BIST_CYCLES, and
stops new requests and scrubs at once. The run begins in the next mesh
cycle after the write takes effect in the mesh domain, unless a scrub
lookup is still in the filter pipeline then, or a bank is still repairing a
set in which a scrub found an error. The run then begins once they have
ended, at most 8 mesh cycles later. While it waits, BIST_STATUS reads 0x0
and STATUS reads 0x2. A start that is not allowed while no run is in
progress clears done, sets refused and keeps the fail bits and BIST_CYCLES
of the previous run. A start during a run, or while an allowed start waits
for its run, is ignored and changes nothing.

Software runs MBIST with these AHB-Lite transfers:

#. Write CTRL (0x004) with 0, so that ENABLE is 0.
#. Read STATUS (0x020) until bit 1 (slice idle) is 1. The read also makes
   sure that ENABLE = 0 has reached the mesh domain before the start does,
   because the start leaves the fabric side only after the read has ended.
   A start written straight after the CTRL write leaves together with the
   copy of ENABLE, can reach the mesh domain a cycle ahead of it and is then
   refused.
#. Write BIST_CTRL (0x040) with 0x1.
#. Read BIST_STATUS (0x044) until bit 0 (done) or bit 2 (refused) is 1.
   After steps 1 and 2, a refused start means that the filter has looked up
   a request since it was last cleared, and the run needs a mesh reset.
#. Read BIST_FAIL_LO (0x048) and BIST_FAIL_HI (0x04C). Bit 3 of the last
   BIST_STATUS read of step 4 already tells whether any macro failed.
   BIST_CYCLES (0x050) may be read as a check of the run.
#. Either start another run at step 3 or write CTRL with 1.

Step 6 need not wait for the filter clear. A start during the clear is
accepted, and the clear is repeated after that run. ENABLE written during
the clear takes effect at once, but request credits are returned only when
the clear is over (STATUS bit 0).

Done rises 5,124 mesh cycles after the write of start takes effect in the
mesh domain, or up to 8 cycles later when the run waits for a scrub. That is
a little over 5,100 mesh cycles after the write ends on the bus. While a run
lasts, STATUS reads 0x6 (bit 2 MBIST busy, bit 1 slice idle, bit 0 clear),
or 0x4 while a request waits in the queue. It reads 0x2 during the filter
clear and 0x3 once the filter is ready.

Macro index
-----------

Macro i has bit i of the 40-bit fail vector {BIST_FAIL_HI[7:0],
BIST_FAIL_LO[31:0]}, so bit LO[i] below is bit i of BIST_FAIL_LO and HI[k]
is bit k of BIST_FAIL_HI. Tag macro q of bank b is macro 8b + q, sharer
macro q of bank b is 8b + 4 + q, and line-buffer slice k is 32 + k. The
routed netlist is flat, so each macro is a single instance whose escaped
name is the RTL path given here (``\u_bank2.g_quad[1].u_tag.u_macro``).

=====  ======  ============================  =========================================
index  bit     macro                         instance in the netlist
=====  ======  ============================  =========================================
0      LO[0]   bank 0 tag, ways 0 to 3       ``u_bank0.g_quad[0].u_tag.u_macro``
1      LO[1]   bank 0 tag, ways 4 to 7       ``u_bank0.g_quad[1].u_tag.u_macro``
2      LO[2]   bank 0 tag, ways 8 to 11      ``u_bank0.g_quad[2].u_tag.u_macro``
3      LO[3]   bank 0 tag, ways 12 to 15     ``u_bank0.g_quad[3].u_tag.u_macro``
4      LO[4]   bank 0 sharer, ways 0 to 3    ``u_bank0.g_quad[0].u_sharer.u_macro``
5      LO[5]   bank 0 sharer, ways 4 to 7    ``u_bank0.g_quad[1].u_sharer.u_macro``
6      LO[6]   bank 0 sharer, ways 8 to 11   ``u_bank0.g_quad[2].u_sharer.u_macro``
7      LO[7]   bank 0 sharer, ways 12 to 15  ``u_bank0.g_quad[3].u_sharer.u_macro``
8      LO[8]   bank 1 tag, ways 0 to 3       ``u_bank1.g_quad[0].u_tag.u_macro``
9      LO[9]   bank 1 tag, ways 4 to 7       ``u_bank1.g_quad[1].u_tag.u_macro``
10     LO[10]  bank 1 tag, ways 8 to 11      ``u_bank1.g_quad[2].u_tag.u_macro``
11     LO[11]  bank 1 tag, ways 12 to 15     ``u_bank1.g_quad[3].u_tag.u_macro``
12     LO[12]  bank 1 sharer, ways 0 to 3    ``u_bank1.g_quad[0].u_sharer.u_macro``
13     LO[13]  bank 1 sharer, ways 4 to 7    ``u_bank1.g_quad[1].u_sharer.u_macro``
14     LO[14]  bank 1 sharer, ways 8 to 11   ``u_bank1.g_quad[2].u_sharer.u_macro``
15     LO[15]  bank 1 sharer, ways 12 to 15  ``u_bank1.g_quad[3].u_sharer.u_macro``
16     LO[16]  bank 2 tag, ways 0 to 3       ``u_bank2.g_quad[0].u_tag.u_macro``
17     LO[17]  bank 2 tag, ways 4 to 7       ``u_bank2.g_quad[1].u_tag.u_macro``
18     LO[18]  bank 2 tag, ways 8 to 11      ``u_bank2.g_quad[2].u_tag.u_macro``
19     LO[19]  bank 2 tag, ways 12 to 15     ``u_bank2.g_quad[3].u_tag.u_macro``
20     LO[20]  bank 2 sharer, ways 0 to 3    ``u_bank2.g_quad[0].u_sharer.u_macro``
21     LO[21]  bank 2 sharer, ways 4 to 7    ``u_bank2.g_quad[1].u_sharer.u_macro``
22     LO[22]  bank 2 sharer, ways 8 to 11   ``u_bank2.g_quad[2].u_sharer.u_macro``
23     LO[23]  bank 2 sharer, ways 12 to 15  ``u_bank2.g_quad[3].u_sharer.u_macro``
24     LO[24]  bank 3 tag, ways 0 to 3       ``u_bank3.g_quad[0].u_tag.u_macro``
25     LO[25]  bank 3 tag, ways 4 to 7       ``u_bank3.g_quad[1].u_tag.u_macro``
26     LO[26]  bank 3 tag, ways 8 to 11      ``u_bank3.g_quad[2].u_tag.u_macro``
27     LO[27]  bank 3 tag, ways 12 to 15     ``u_bank3.g_quad[3].u_tag.u_macro``
28     LO[28]  bank 3 sharer, ways 0 to 3    ``u_bank3.g_quad[0].u_sharer.u_macro``
29     LO[29]  bank 3 sharer, ways 4 to 7    ``u_bank3.g_quad[1].u_sharer.u_macro``
30     LO[30]  bank 3 sharer, ways 8 to 11   ``u_bank3.g_quad[2].u_sharer.u_macro``
31     LO[31]  bank 3 sharer, ways 12 to 15  ``u_bank3.g_quad[3].u_sharer.u_macro``
32     HI[0]   line buffer, bytes 0 to 7     ``u_line_buffer.g_slice[0].u_rf.u_macro``
33     HI[1]   line buffer, bytes 8 to 15    ``u_line_buffer.g_slice[1].u_rf.u_macro``
34     HI[2]   line buffer, bytes 16 to 23   ``u_line_buffer.g_slice[2].u_rf.u_macro``
35     HI[3]   line buffer, bytes 24 to 31   ``u_line_buffer.g_slice[3].u_rf.u_macro``
36     HI[4]   line buffer, bytes 32 to 39   ``u_line_buffer.g_slice[4].u_rf.u_macro``
37     HI[5]   line buffer, bytes 40 to 47   ``u_line_buffer.g_slice[5].u_rf.u_macro``
38     HI[6]   line buffer, bytes 48 to 55   ``u_line_buffer.g_slice[6].u_rf.u_macro``
39     HI[7]   line buffer, bytes 56 to 63   ``u_line_buffer.g_slice[7].u_rf.u_macro``
=====  ======  ============================  =========================================

Traffic and resets during a run
-------------------------------

A run and the filter clear after it hold off all traffic except the
pass-through, which keeps running. The slice is idle when the run starts,
so no response or data flit is due, and it sends nothing on the snoop,
response-out and data-out channels. No request credit is returned and no
scrub lookup is made. A response or data flit that arrives all the same is
logged and dropped as unexpected, and its credit is returned two cycles
after it, as at any other time. Requests that the mesh stop sends on credits it
already holds wait in the 4-deep request queue and are served in arrival
order once the clear ends, also while ENABLE is 0, although their credits
are returned only when ENABLE is 1. Configuration writes are copied into
the mesh domain as usual.

=========================  =================================================
reset during a run         outcome
=========================  =================================================
mesh reset                 The run stops at once and the macros return to
                           their functional inputs. Polls end with ERROR
                           until the fabric side sees the mesh domain out
                           of reset, and every BIST register then reads 0,
                           so the run must be started again. The filter
                           clear after the reset runs as after any mesh
                           reset.
fabric reset               The run goes on to its end and keeps its
                           results. An AHB-Lite transfer in progress, such
                           as a poll of BIST_STATUS, is aborted, and the
                           fabric-side registers return to their reset
                           values.
both                       As a mesh reset.
=========================  =================================================

Example
-------

The table below is one run with a stuck bit in word 77 of macro 17, the
tag macro of ways 4 to 7 in bank 2 (``\u_bank2.g_quad[1].u_tag.u_macro``,
the second tag macro from the west in the south row). The values are those
that the testbench's mbist run reads, which plants this fault for its
second run. Every transfer ends with OKAY, and the polls are about 280 mesh
cycles apart.

====  ========  ===================  ===========  =====  ============================================
step  transfer  address              data         waits  meaning
====  ========  ===================  ===========  =====  ============================================
1     write     0x004 CTRL           0x0000_0000  0      ENABLE = 0
2     read      0x020 STATUS         0x0000_0003  4      slice idle, filter ready
3     write     0x040 BIST_CTRL      0x0000_0001  4      start
4     read      0x044 BIST_STATUS    0x0000_0002  4      busy, no fail yet
5     read      0x044 BIST_STATUS    0x0000_000A  4      busy, a fail bit is set (repeated until done)
6     read      0x044 BIST_STATUS    0x0000_0009  4      done, any fail
7     read      0x048 BIST_FAIL_LO   0x0002_0000  4      bit 17: macro 17 failed
8     read      0x04C BIST_FAIL_HI   0x0000_0000  4      macros 32 to 39 passed
9     read      0x050 BIST_CYCLES    0x0000_1403  4      5,123 cycles, a complete run
10    write     0x004 CTRL           0x0000_0001  0      ENABLE = 1
====  ========  ===================  ===========  =====  ============================================

"Waits" is the number of wait states, with both clocks at their nominal
periods. The other 39 macros passed.

Pass-through
============

``vl_sb_out[i]`` is ``vl_sb_in[i]`` one ``mesh_clk`` cycle later, and
``vl_nb_out[i]`` is ``vl_nb_in[i]`` one cycle later, for i = 0 to 575. The
stage has no reset and no enable, so it runs through both resets and holds
unknown values until its first clock edge. Bit i of ``vl_sb_in`` and
``vl_sb_out`` sit at the same x on the north and south edges, and so do bit
i of ``vl_nb_out`` and ``vl_nb_in``.
