=======================================================
008: way-slot selects, input hold margin and layout r9
=======================================================

This pass made the mutants check able to judge the design, repaired the input ports to a larger
hold margin, gave the scan ports half of the shift period, repaired the scan enable tree's slew, and
built the layout again from synthesis on the frozen floorplan, macro positions and power grid. Layout
r9 is the one for the next whole run. r6 was the first build, r8 added the scan enable repair, and
r7 and r10 were trials. Slack,
power and IR drop rest on the SRAMs' typical-only views, so they are estimates.

.. image:: img/r9_layout_21.png
   :width: 480

Way-slot selects
================

The mutant flow builds its own simulation model of the RTL, and that model computed the indexed
part-selects of the filter bank's R4 merge wrongly whenever their base came from ``r4_way``
(``tag_merged[32*r4_way[1:0] +: 32]``, the same for ``sharer_merged``, ``old_tag`` and
``old_sharers``). Every fill into way slots 1 to 3 kept the old word, so the workload run failed
with no mutant on, and the check never judged a mutant (w5, w6). The four selects now compare
``r4_way[1:0]`` with each constant slot in a loop. No other part-select in rtl/ takes its base from
a signal. The two planted faults in the merge were rewritten for the loop with the same slot bit
stuck, and the faults check still catches all nine.

Nothing in the function changed, and two proofs show it on the routed netlists of r6, r8 and r9,
all with ``scan_en`` at 0 and the 40 macros compared at their pins:

===============================================  ====================================
proof                                            result, on each of r6, r8 and r9
===============================================  ====================================
routed netlist against the revised RTL           EQUIVALENT (exit 0)
routed netlist against the RTL of 097880d        EQUIVALENT (exit 0)
===============================================  ====================================

The second is ``make equivalence_frozen``, which takes its reference from the RTL of that commit.
Synthesis gave the same 85,760 cells and 11,777 registers as before.

Mutants
=======

With the rewrite the mutants check ran to the end for the first time (signoff 1.6d, -j 6, 652 s)::

   PASS  mutants      2 of 2 items passed, 652 s
   figures: mutants_percent=86.667 control_mutants_percent=85

That is 26 of 30 over all modules and 17 of 20 in control logic, against bars of 26 and 14. The
'tool:' pending row is gone, and signoff/pending is empty. Seven mutants survived:

=====  =======  ==================================================================================
no.    draw     change
=====  =======  ==================================================================================
0      all      ha_tracker.sv:272, ``stage_entry == 6'(i)`` inverted in the eligible logic
17     all      ha_reset_sync.sv:12, ``u_mesh_reset_sync.stage1_n`` stuck at 1
18     all      ha_tracker.sv:200, the constant in ``corrected_pending[...] = 1'b1`` inverted
20     all      a constant in ``memwr_v2`` inverted, in the logic of ``u_tracker.way_valid``
93     control  ha_bi_table.sv:255, the reset value of ``write_acked`` stuck at 0
104    control  ha_bi_table.sv:236, ``state[k] != BI_FREE`` stuck at 0 in ``empty``
115    control  ha_mbist.sv:140, the match of ``if (start && allowed)`` stuck at 1
=====  =======  ==================================================================================

Each survivor then got a test in the bench, written from the interface document and the
specification, that fails with that mutant on and passes without it:

=====  ==============  ==========================================================================
no.    run             test
=====  ==============  ==========================================================================
0      test=victims    a read of a victim's line waits in tracker entries 13, 4, 9 and 17 in turn
                       behind a freeing BI entry, and must be answered after the MemWrAck
18     test=ecc        a cancelled read of a dirty line in entry 7 while corrected replays hold
                       the bank, then three fills into the set, which must not evict the live line
93     test=victims    two rounds of dirty victims through every BI entry, with SnpResp and
                       SnpData arriving together; PROTO_ERR must stay clear
104    test=mbist      with only BI entry 15 active, STATUS must not show the slice idle and a
                       BIST start must be refused
115    test=mbist      a second start reaching the mesh domain in the run's last busy cycle must
                       be ignored, and the filter must serve a snoop after the run
=====  ==============  ==========================================================================

With the same draw the check then caught 28 of 30 and 20 of 20 in control logic (PASS, 615 s,
-j 4). Two survivors stay, with no test:

* 17, the first flop of the mesh reset synchronizer stuck at 1. The mesh domain leaves reset one
  edge earlier, and the documents leave that latency free. The second flop guards against
  metastability, which a zero-delay simulation cannot show.
* 20, the reset value of ``way_valid`` of tracker entry 11 inverted. The field is read only while
  the entry is allocated, and allocation writes it on the same edge that takes the entry out of
  reset's free state, so no output can change. The check's own proof did not finish in its time
  limit, so this rests on reading the RTL, not on a proof.

Each new test reaches only the one entry that its mutant changes, so the other entries of the same
logic are covered by chance. The bench's twelve runs now take 42 to 47 s, against 40 s before.

Input hold margin
=================

The thinnest hold in w6 was +3.5 ps at FF on ``vl_nb_in[57]``, and hold inside a block reads 4 to 6
ps worse in a chip's flat timing. The flow's SDC now moves every input port's earliest arrival
earlier by ``INPUT_HOLD_MARGIN`` - ``HOLD_MARGIN``, so the hold repairs at the tree and at global
routing, and the routed repair, take the input paths to 12 ps instead of 5 (3 routed). The sign-off
command's slack check of r9 alone (f9) reads every input group well over +6 ps at FF:

=====================  =====================  ==============================
inputs                 w6 on r5, FF hold      f9 on r9, FF hold
=====================  =====================  ==============================
``vl_*_in``            +3.5 ps                +16.7 ps (``vl_sb_in[257]``)
``ms_*``               not read               +16.5 ps (``ms_dat_in_flit[285]``)
``scan_in``            not read               +13.3 ps (``scan_in[18]``)
``ahb_*``              not read               +38.8 ps (``ahb_hwdata[11]``)
=====================  =====================  ==============================

The repair added about 1,900 hold buffers (109,780 cells against 107,923), and at first it cost
setup at the west end of the link. There the pass-through flops are clocked about 55 ps ahead of
the reference register, and ``vl_nb_in[7]`` takes 500 ps outside, two weak inverters over 135 um of
wire and two hold buffers placed at the tree stage. It was the block's worst setup path at sign-off,
+8.0 ps at SS on r6 and +5.2 ps on r8, although it holds +66 ps at FF once routed. The flow read it
14 ps better than sign-off on r8 (+19.2 ps): 3 ps from the reference register, 3 ps on the port's
wire and 7 ps in the four cells. From r9 on the hold repairs keep 20 ps of setup slack in the
flow's reading (``HOLD_SETUP_FLOOR``), and that path reads +28.5 ps in the flow and +16.7 ps at
sign-off, still the worst. Its two hold buffers stayed, though: the 11 ps it gained in the flow's
reading are on the wire behind the second inverter, whose route changed with the few hold buffers
that the floor left out elsewhere. So r9's setup rests partly on that route, and the floor alone is
not shown to protect the path. An ECO that takes out hold buffers where FF hold is far over the
margin and SS setup is thin would act on it directly; it was not written.

Why sign-off reads that path 11.8 ps worse than the flow on r9 (+16.7 against +28.5 ps) was found by
timing it in OpenSTA at SS with r9's hand-off SDC for the functional mode, once with the hand-off SPEF
(the flow's extraction) and once with the SPEF that sign-off extracted for f9:

=================================================  =========  =====================================
timing of ``vl_nb_in[7]``, SS setup                slack      difference
=================================================  =========  =====================================
flow's own report                                  +28.5 ps   --
OpenSTA, hand-off SDC and SPEF                     +28.55 ps  the engines agree
OpenSTA, hand-off SDC, sign-off's SPEF             +20.10 ps  8.4 ps from the parasitics
sign-off (f9)                                      +16.7 ps   3.4 ps from the reference register
=================================================  =========  =====================================

Sign-off extracts with the kit's extraction rules and its own via resistances, and the flow's
extraction counts no via resistance (r10). On this net sign-off's extraction reads the second
inverter's load 13.4 fF against 12.5 fF and its delay 3.5 ps longer, and the port's own wire 1.9 ps
longer. The rest is the port budgets' reference register: each side picks the register clock pin
nearest the mean arrival on its own extraction, ``u_mbist.rf_bist_waddr[3]`` in the flow and
``u_tracker.g_entry[0].field_addr[8]`` at sign-off, which arrives 3.4 ps later. So the flow is
optimistic on long wires, and the 20 ps that ``HOLD_SETUP_FLOOR`` keeps in the flow's reading is
worth about 8 ps at sign-off on such a path. These runs were made by hand on r9's files and are not
part of any make target.

=====  ===========================================  =============================================
run    change                                       sign-off result (slack check alone)
=====  ===========================================  =============================================
r6     input hold margin 12 ps                      setup +8.0, FF hold +11.3 ps; electrical
                                                    failed on the scan enable tree
r7     ``INPUT_HOLD_MARGIN`` 9 ps (trial)           ``vl_sb_in[51]`` +3.6 ps at FF, under the 6
                                                    ps asked for; stopped
r8     scan enable tree repaired                    setup +5.2, FF hold +12.3 ps, all pass
r9     hold repairs keep 20 ps of setup             setup +16.7, FF hold +12.4 ps, all pass
r10    r9 with the cut resistances set in the       the same figures as r9: the flow's extraction
       database before extraction (trial)           does not read them; dropped
=====  ===========================================  =============================================

Scan enable slew
================

r6 failed sign-off's electrical check: 16 scan enable pins in the BIST controller and the line
buffer had 0.337 ns of slew at SS against 0.32 ns, behind an INVx1. ``scan_en`` is a constant in
every mode, so the timer gives its tree no slew and no repair looked at it. The route stage now lifts
the constant for one ``repair_design`` after the hold repair, which found and mended that net. f8
and f9 pass electrical, 19 of 19.

Shift budget
============

The scan ports now have 2.5 ns each way in shift, half of the 5 ns period, and the specification
derives the figure under Ports. On r5 the block's own part of the worst scan port paths took 542 ps
(``scan_in``) and 513 ps (``scan_out``) at SS, so the budget needs no repair. The sign-off
configuration states the shift window of the scan ports as a port limit of its own.

Hand-off timing
===============

The flow's routed reports read the constraints before the wires, so the port budgets' reference
register was chosen without wires. The layout tool's database does not mark the SRAMs as blocks (see
the tools notes), and the reference was an SRAM clock pin 1 to 2.5 ps off the register that sign-off
and the hand-off SDC take.
The routed reports now extract first. ``make handoff_timing`` then reads each hand-off SDC in a
fresh session with the hand-off netlist and SPEF alone, in the same engine as the flow's reports
(r9 below, ``handoff_timing: PASS (tolerance 1.0 ps)``):

======  ======  =====  ===========  ========  ==========
mode    corner  check  flow report  hand-off  difference
======  ======  =====  ===========  ========  ==========
func    SS      setup  19.5         19.5      -0.0
func    SS      hold   35.3         35.3      -0.0
func    FF      setup  186.2        186.2     +0.0
func    FF      hold   12.3         12.3      -0.0
mbist   SS      setup  19.5         19.5      -0.0
mbist   SS      hold   35.3         35.3      -0.0
mbist   FF      setup  186.2        186.2     +0.0
mbist   FF      hold   12.3         12.3      -0.0
shift   SS      setup  143.2        143.2     +0.0
shift   SS      hold   35.3         35.3      -0.0
shift   FF      setup  507.1        507.1     +0.0
shift   FF      hold   12.3         12.3      -0.0
======  ======  =====  ===========  ========  ==========

r6 and r8 agreed as closely (within 0.5 ps). Read in OpenSTA instead, the same views differed on r5
by up to 17 ps, all from known differences between the two engines (listed in the tools notes), and
not from the views.

Layout r9 against r5
====================

===========================  ===================  ===================
figure                       r5                   r9
===========================  ===================  ===================
flow setup WNS, SS           +18.8 ps             +19.5 ps
flow hold WNS, SS / FF       +20.0 / +4.9 ps      +35.3 / +12.3 ps
sign-off setup WNS, SS       +24.2 ps (w6)        +16.7 ps (f9)
sign-off hold WNS, FF        +3.5 ps (w6)         +12.4 ps (f9)
sign-off slack, electrical   63/63, 19/19 (w6)    63/63, 19/19 (f9)
port registers off mean      21.5 ps              20.5 ps
mesh_clk insertion, SS       398.0 ps             428.6 ps
cells routed                 107,923              109,780
standard cell area           16,005 um2           16,194 um2
SLVT share                   22.0%                22.0%
router DRC                   0                    0
make own                     pass                 pass
===========================  ===================  ===================

Cells and area are counted from the routed DEF without fillers and taps. The flow figures are from
the final reports with the wires extracted before the constraints, except r5's, which predate that.
The mean insertion delay rose by 31 ps with the rebuild, with the same tree settings. The tree
stage's log shows why: for the same 11,698 sinks the tree builder made 1,012 buffers with paths 9 to
11 deep on r9, against 909 buffers 8 to 11 deep on r5 (leaf buffers 771 against 737), and the
balancing takes every branch to the deepest one, so the tree's own latency moved from 372.5 to 390.2
ps to 397.8 to 416.0 ps at the same skew (18 ps). The extra level comes from the new placement of
the rebuilt netlist, not from a setting. The port registers stay within 20.5 ps of the mean.

Bench and gate-level runs
=========================

Every MBIST run of the bench now follows the interface document's procedure step by step (write
CTRL 0, poll STATUS until the slice is idle, start, poll BIST_STATUS until done or refused, read the
results, write CTRL 1), with BIST_CYCLES checked at exactly 5,123 and a request sent between the
idle read and the start so that the refusal branch runs. On the final bench, each check run alone:

=========  =====================================================  ========
check      result                                                 time
=========  =====================================================  ========
bench      16 of 16, twelve runs BENCH PASS, runs 46 s            --
coverage   99.7% of lines, 99.2% of branches                      --
mutants    28 of 30, 20 of 20 in control logic                    615 s
faults     9 of 9 planted filter-bank faults caught               811 s
gatesim    24 of 24 on r9's synthesized and routed netlists       283 s
=========  =====================================================  ========

In the bench of release 1.0 no run resets the block during MBIST, and no start lands in the filter
clear after a run. After the release the mbist run gained both (see After release 1.0).

Views and own checks from a clean checkout
==========================================

A clean checkout of 7c94ba3 (build linked to an empty folder) ran ``make views handoff_timing`` and
then ``make own``. The flow rebuilt layout r9 exactly (its DEF is byte for byte the one of the whole
run w7 below), ``make views`` wrote and checked all twelve views (``views: PASS``, 3,936 pins in the
abstract and in the DEF), the hand-off timing agreed 12 of 12 within 0.0 ps as in the table above
(``handoff_timing: PASS (tolerance 1.0 ps)``), and ``make own`` passed. The first try stopped,
because ``make handoff_timing`` read the flow's final reports without making them, and a clean
checkout has none. They are now its prerequisites.

Whole run w7
============

``make signoff`` ran from a clean checkout of a160914 with build/ linked to an empty folder, on
layout r9 rebuilt from synthesis (its DEF and netlist are byte for byte those of r9), with the
sign-off command 1.6d at -j 12 and ``--record``. It started at 22:06 UTC and ended at 04:06 UTC
(6 h 0 min, of which 9 min for the flow and GDS and 3 min for ``make own``), with:

.. code-block:: text

   SIGNOFF PASS bucheon_ha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================================  ======  =============================================
checks                                            result  items and figures
================================================  ======  =============================================
lock, design, size, structure, crossings          pass    2, 14, 2, 7, 9
bench, coverage                                   pass    16; 99.7% lines, 99.2% branches
mutants                                           pass    28 of 30 (93.3%), 20 of 20 in control logic
gatesim, equiv, rtl                               pass    24, 6, 7
faults                                            pass    9 of 9 planted filter-bank faults caught
placement, macros, grid, routing                  pass    4, 11, 7, 6 (0 opens, 0 shorts)
drc, lvs                                          pass    3, 7 (196 windows of 980, as the check draws)
power, ir                                         pass    253.5 mW; 2.04% VDD, 2.56% VSS of 0.70 V
parasitics, corners, electrical                   pass    3, 14, 19
slack                                             pass    63 of 63: SS setup +16.7, FF hold +12.4 ps
clocks                                            pass    24; mesh_clk 399.3 ps SS, port skew 17.7 ps
sdc, constrained, exceptions                      pass    33, 26, 3 (the shift budget of 2.5 ns included)
goals                                             pass    4 of 4
frozen, antenna, rebuilt, levels, record          n/a     nothing to judge; record wrote the figures
================================================  ======  =============================================

Worst slack per mode (the timing reports are byte for byte those of f9):

======  ======================  ===============================================================
mode    worst                   path
======  ======================  ===============================================================
func    setup SS +16.7 ps       ``vl_nb_in[7]`` to ``u_passthru.nb_out[7]``
func    hold FF +12.4 ps        ``u_tracker.state[9][1]`` to the scan input of
                                ``u_tracker.ahead[2][0]``
mbist   setup SS +16.7 ps       as func
mbist   hold FF +12.4 ps        as func
shift   setup SS +157.8 ps      ``u_ahb_regs.access_addr[2]`` to ``u_ahb_regs.ecc_corr_count[2]``
                                (a crossing timed by its 909 ps maximum delay)
shift   hold FF +12.4 ps        as func
all     output setup SS         +82.1 ps (``vl_nb_out[199]``); +1,870 ps on ``scan_out[0]`` in
                                shift
all     output hold FF          +50.8 ps (``ms_dat_out_flit[575]``)
======  ======================  ===============================================================

IR drop and power rest on the SRAMs' typical-only views, as do the slack figures, so they are
estimates. ``--record`` renewed runs/signoff.csv with this run's figures. Before and after, against
the whole run w6 on r5:

===============================  ===================  ===================
figure                           w6 (r5)              w7 (r9)
===============================  ===================  ===================
verdict                          FAIL: 27 passed,     PASS: 29 passed
                                 sdc failed, mutants
                                 open
setup slack, SS                  +24.2 ps             +16.7 ps
hold slack, FF                   +3.5 ps              +12.4 ps
mutants                          not judged           28/30, 20/20
mesh_clk insertion, SS / FF      372.6 / 227.8 ps     399.3 / 245.2 ps
port registers off mean, SS      20.5 ps              17.7 ps
placed cells                     107,915              109,780
cell area                        14,132.7 um2         14,321.4 um2
wire length                      1.918 m              1.926 m
power (workload, TT)             252.5 mW             253.5 mW
IR drop VDD / VSS                2.04% / 2.48%        2.04% / 2.56%
bench runs                       39 s                 52 s
whole run                        4 h 30 min           6 h 0 min
===============================  ===================  ===================

The timing audit of the three modes took 5 h 35 min of the 6 h (the modes' port audits run two at a
time, func and mbist from 22:57, shift from 01:39). For the first 2 h 40 min a ``--release`` run on
the same layout ran beside it with 3 cores, see below, which slowed it.

Release run
===========

``signoff run signoff/bucheon_ha.toml --release -j 3 --out build/signoff-release`` was started on
the same layout at 22:19, beside w7. It passed every check it reached, 25 of them (the release bars
let no open item pass, and none was open), and was stopped at 00:58, 2 h 39 min in, while its
timing audit of the functional mode was about halfway, because it could not end before the session
had to land. Its lines up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  crossings    9 of 9 items passed, 428 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  placement    4 of 4 items passed, 493 s
   PASS  bench        16 of 16 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  coverage     3 of 3 items passed, 1570 s
   PASS  grid         7 of 7 items passed, 1757 s
   PASS  power        4 of 4 items passed, 2014 s
   PASS  lvs          7 of 7 items passed, 2122 s
   PASS  gatesim      24 of 24 items passed, 2861 s
   PASS  ir           2 of 2 items passed, 3056 s
   PASS  macros       11 of 11 items passed, 3432 s
   PASS  parasitics   3 of 3 items passed, 3455 s
   PASS  electrical   19 of 19 items passed, 3456 s
   PASS  slack        63 of 63 items passed, 3460 s
   PASS  corners      14 of 14 items passed, 3460 s
   PASS  drc          3 of 3 items passed, 5566 s
   PASS  mutants      2 of 2 items passed, 5905 s

The release verdict therefore has not been given. sdc, constrained, clocks, exceptions, routing,
faults and goals were not reached under the release bars; w7 passed all of them.

Not run
=======

The release run was stopped before its verdict (above). f6's sdc audit was stopped before it ended;
w7 gives the sdc result with the 2.5 ns shift budget.

After release 1.0
=================

The mbist run now also checks three rows of the interface document's Memory BIST section that no run
reached: a start written during the filter clear after a run (accepted, the clear repeated after it,
STATUS 0x2 then 0x3), a fabric reset during a run (the poll aborted, the fabric-side registers back
at reset, the run ending with its planted fail and 5,123 cycles), and a mesh reset during a run
(polls end with ERROR until the fabric side sees the mesh domain out of reset, every BIST register
then reads 0, the clear runs, and a new run completes clean). Each check was seen to fail on a copy
of the RTL or bench with the matching fault. Run alone on the new bench (not in a whole run): bench
16 of 16 (runs 49 s), coverage 99.73% lines and 99.21% branches, mutants 28 of 30 and 20 of 20.
gatesim was not run on it. Still not exercised: ENABLE written during the clear, both resets
together during a run, and a reset at a run's first or last cycle.
