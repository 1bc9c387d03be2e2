=====================================================
009: release run on layout r9 and the MBIST run after
=====================================================

This pass gave release 1.0 its release verdict and extended the bench's mbist run. The layout is r9
throughout, and nothing in rtl/, constraints/ or flow/ changed. Slack, power and IR drop rest on the
SRAMs' typical-only views, so they are estimates.

.. image:: img/r9_layout_21.png
   :width: 480

The picture is layout r9, the same as in record 008.

Release run
===========

A clean checkout of the tag v1.0 (commit 6d5dd56), with build/ linked to an empty folder, ran
``make final gds`` and then ``signoff run signoff/bucheon_ha.toml --release -j 12 --out
build/signoff-release``, while only the runs of the bench below used the
machine beside it (up to twelve cores at times, during its single-threaded timing audit).
The flow rebuilt layout r9 in 9 min: its DEF and netlist are byte for byte those of the whole run w7,
and its GDS differs from w7's only in the dates of the library and cell headers.

The sign-off command (1.6d) started at 04:40 UTC and ended at 09:43 (5 h 3 min; 5 h 13 min with the
flow), with exit 0 and:

.. code-block:: text

   SIGNOFF PASS bucheon_ha: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff/pending is empty, so the release bars found nothing open. Besides w7's 29 checks, record now
passed too (21 of 21 figures within 2% of runs/signoff.csv, which w7 wrote): 115 of the run's 116
figures equal w7's exactly, and the one that differs is the bench's simulation time (45.2 s
against 51.7 s).

================================================  ======  =============================================
checks                                            result  items
================================================  ======  =============================================
lock, design, size, structure, crossings          pass    2, 14, 2, 7, 9
bench, coverage, mutants, gatesim                 pass    16, 3, 2 (28 of 30, 20 of 20), 24
equiv, rtl, faults                                pass    6, 7, 9
placement, macros, grid, routing                  pass    4, 11, 7, 6
drc, lvs, power, ir                               pass    3, 7, 4, 2
parasitics, corners, electrical, slack            pass    3, 14, 19, 63 (SS setup +16.7, FF hold +12.4 ps)
clocks, sdc, constrained, exceptions              pass    24, 33, 26, 3
goals, record                                     pass    4, 21
frozen, antenna, rebuilt, levels                  n/a     nothing to judge
================================================  ======  =============================================

As in w7, most of the time went to the timing audit of the three modes (about 4 h 50 min), in
which the func and mbist port audits ran side by side from 05:17 to 07:34 and the shift audit
after them until 09:33.

Timing views one corner a session
=================================

The Liberty views are written in one timer session per corner and from the functional constraints
without ``set_driving_cell``, so the fast model cannot carry the slow corner's delays. In the views of
r9 from the clean checkout of 7c94ba3 (record 008), the clock-to-output arc of ``ahb_hreadyout`` at
the smallest slew and load reads 352.1 ps (rise) in the SS model and 185.5 ps in the FF model.

The mbist run after release 1.0
===============================

Record 008 (After release 1.0) gave the first three additions: a start during the filter clear, and
a fabric or mesh reset during a run. The mbist run now also checks the rest of the interface
document's Memory BIST section on traffic and resets:

* ENABLE written in the filter clear after a run takes effect at once, so a start written next is
  refused (BIST_STATUS 0xC, fail bits and BIST_CYCLES kept), while the request credit held back
  since ENABLE was cleared comes only after the clear (STATUS bit 0), within 200 cycles.
* Both resets together during a run act as a mesh reset: the poll in progress is aborted, polls
  between the two releases end with ERROR, every BIST register and the fabric-side registers read
  their reset values, and the filter clear follows. ENABLE and SCRUB are written first, so that a
  register that kept its value would show.
* A mesh reset in each mesh cycle from 5 to 20 after the fabric edge of a start write. The start
  takes effect from the fifth mesh edge, and its first cycle falls within this window. At every
  point the write ends OKAY or ERROR, every BIST register reads 0 from the reset on and after the
  clear, and a planted stuck bit would show in any run that survived. 8 of the 16 writes ended
  with ERROR.
* A fabric reset held across the cycle in which busy falls. The poll is aborted and the
  fabric-side registers reset, and the run still ends with done, its fail bits and 5,123 cycles.

Each check was seen to fail on a fault in a scratch copy of the RTL or bench, built beside the
unchanged design (each fault behind its own plusarg):

===============================================  ==============================================================
fault                                            first failure
===============================================  ==============================================================
credits returned in the clear with ENABLE 1      ``request credit in cycle 25268, before a STATUS read from
                                                 cycle 25382 that shows the filter clear``
kept credits dropped when a clear starts         ``0 of 1 kept request credits returned 200 cycles after the
                                                 filter clear with ENABLE 1``
ENABLE ignored by the start check in the clear   ``MBIST start after ENABLE was set in the filter clear:
                                                 register 044 reads 00000002, expected 0000000c``
credits not held while ENABLE is 0               ``no request credit kept for the request served while ENABLE
                                                 was 0``
credit gate open while a run is busy             ``1 request credits returned during MBIST while ENABLE was 0``
BIST sequencer not reset by both resets          ``STATUS after both resets during MBIST: ... reads 00000006,
                                                 expected 00000002``
fabric-side registers kept under both resets     ``CTRL after both resets during MBIST: register 004 reads
                                                 00000001``, the same for SCRUB, SLICE_ID and MEM_NODE
bench: fabric reset a cycle before the mesh's    ``BIST_STATUS poll from 25905.300 to 25917.300 ns, fabric reset
                                                 from 25918.134 to 25985.600 ns, was aborted``
bench: fabric reset never driven                 ``no BIST_STATUS poll was aborted by the fabric reset``
reset in a run's entry cycle leaves it running   ``BIST_STATUS after a mesh reset in start cycle 13: register
                                                 044 reads 00000002, expected 00000000``
done lost when it rises in a fabric reset        ``BIST_STATUS after a fabric reset across the end of MBIST:
                                                 register 044 reads 00000000, expected 00000001``
===============================================  ==============================================================

The credit count of a run that begins at step 3 is taken once ENABLE = 0 has reached the mesh
domain, in the run before. Counted from the start of its own run, the check could not see a credit
that leaked during the run before, which the first version did.

Runs of the final bench (commit 2e398dc) on layout r9, each check alone with the sign-off command:

=========  ==================================================================  ======
check      result                                                              run
=========  ==================================================================  ======
bench      16 of 16 runs pass, the runs under 40 s together                    --
coverage   99.73% lines, 99.37% branches (99.21% before)                       --
mutants    28 of 30, 20 of 20 in control logic, the same two survivors         --
gatesim    24 of 24, synthesized and routed netlists                           g1
=========  ==================================================================  ======

The bench of commit b3b7b65 (record 008) and of 26489a0 also passed gatesim alone on r9, 24 of 24
each. The new bench has not been through a whole run.

Not checked, because the interface document does not state it or gives no point to aim at:

* A mesh reset on a run's last cycle. The document gives that cycle only as a little over 5,100
  cycles after the write ends, and a sweep would cost a run for each cycle. The fabric reset is
  held across it instead.
* A fabric reset that cuts the start write itself, and a mesh-side write in progress when the mesh
  reset falls (the bench accepts OKAY or ERROR there).
* A start in the clear that follows a mesh reset, and the order in which both resets are released
  (the bench releases the fabric reset first).

Weaknesses: the fault for the credit gate, the sequencer, the fabric-side registers and the two run
edges are added logic, not single-bit mutants. The sweep's window rests on reading "a little over"
as at most 5,115 cycles, and only the fault at point 13 shows that the sweep reaches the first
cycle. Each sweep point reads BIST_FAIL_LO only. Every run used seed 1.
