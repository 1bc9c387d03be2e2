====
Runs
====

One row for each run that reached a stage and decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the 10% derate on the SRAMs' typical-only views, so every slack that
involves an SRAM pin is an estimate. Area is the core's cell and macro area as the stage reports it.
Records of the runs that decided something are beside this table.

=====  ==========  =======  =========  ==========  ===========  ==========  ========  =========  =======================
run    stage       entries  WNS (ps)   TNS (ps)    hold (ps)    overflow    DRC       area um2   record
=====  ==========  =======  =========  ==========  ===========  ==========  ========  =========  =======================
s1     synthesis   64       -725.6     -2,191,520  n/a          n/a         n/a       63,545     `001 <001_trial_synthesis.rst>`_
s2     synthesis   20..32   see rec.   see rec.    n/a          n/a         n/a       see rec.   `001 <001_trial_synthesis.rst>`_
p1     placement   64       -26.3      -3,352.7    -6.7         137 edges   n/a       61,879     `002 <002_first_placement.rst>`_
r1     routed      21       +6.1       0           +21.0/+8.7   0           0         see rec.   `003 <003_first_route.rst>`_
b1     bench       21       n/a        n/a         n/a          n/a         n/a       n/a        `004 <004_full_pass.rst>`_
w1     sign-off    21       +24.2      0           +20.3/+6.6   0           6,276     61,160     `004 <004_full_pass.rst>`_
r2     routed      21       +15.4      0           +20.2/+10.8  0           0         61,076     `004 <004_full_pass.rst>`_
w2     sign-off    21       +22.2      0           +14.5/+1.1   0           pass      61,076     `005 <005_power_grid_and_whole_run.rst>`_
r3     routed      21       +6.5       0           +26.7/+9.4   0           0         61,043     `005 <005_power_grid_and_whole_run.rst>`_
f3     sign-off    21       +17.8      0           +30.5/+9.3   0           n/a       61,043     `005 <005_power_grid_and_whole_run.rst>`_
t1     routed      21       +20.0      0           n/a/+6.5     0           3         see rec.   `006 <006_register_file_grid_and_whole_run.rst>`_
t2     routed      21       +15.5      0           n/a/+4.1     0           0         see rec.   `006 <006_register_file_grid_and_whole_run.rst>`_
r4     routed      21       +14.8      0           +20.9/+6.9   0           0         61,073     `006 <006_register_file_grid_and_whole_run.rst>`_
t4     routed      21       +14.3      0           n/a/+9.4     0           0         see rec.   `006 <006_register_file_grid_and_whole_run.rst>`_
t5     routed      21       +5.0       0           n/a/+6.7     0           0         see rec.   `006 <006_register_file_grid_and_whole_run.rst>`_
w4     sign-off    21       +17.8      0           +30.5/+9.3   0           pass      61,043     `006 <006_register_file_grid_and_whole_run.rst>`_
w5     sign-off    21       +21.8      0           +20.5/+6.6   0           pass      61,073     `006 <006_register_file_grid_and_whole_run.rst>`_
f4     sign-off    21       n/a        n/a         n/a          0           n/a       61,073     `006 <006_register_file_grid_and_whole_run.rst>`_
r5     routed      21       +18.8      0           +20.0/+4.9   0           0         61,420     `007 <007_scan_port_budgets_and_vt_recovery.rst>`_
w6     sign-off    21       +24.2      0           +14.4/+3.5   0           pass      61,420     `007 <007_scan_port_budgets_and_vt_recovery.rst>`_
r6     routed      21       +16.4      0           +35.1/+12.3  0           0         61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
f6     sign-off    21       +8.0       0           +35.6/+11.3  n/a         n/a       61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
r7     routed      21       +24.0      0           +22.0/+4.1   0           0         61,389     `008 <008_way_selects_input_hold_and_r9.rst>`_
r8     routed      21       +19.2      0           +35.1/+12.2  0           0         61,608     `008 <008_way_selects_input_hold_and_r9.rst>`_
f8     sign-off    21       +5.2       0           +35.4/+12.3  n/a         n/a       61,608     `008 <008_way_selects_input_hold_and_r9.rst>`_
r9     routed      21       +19.5      0           +35.3/+12.3  0           0         61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
f9     sign-off    21       +16.7      0           +35.6/+12.4  n/a         n/a       61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
r10    routed      21       +19.5      0           +35.3/+12.3  0           0         61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
w7     sign-off    21       +16.7      0           +35.6/+12.4  0           pass      61,609     `008 <008_way_selects_input_hold_and_r9.rst>`_
g1     gatesim     21       n/a        n/a         n/a          n/a         n/a       n/a        `009 <009_release_run_and_mbist_bench.rst>`_
w8     release     21       +16.7      0           +35.6/+12.4  0           pass      61,609     `009 <009_release_run_and_mbist_bench.rst>`_
r11    routed      21       +17.9      0           +34.3/+11.9  0           0         see rec.   `010 <010_mbist_start_output_picks_and_r11.rst>`_
f11    sign-off    21       +17.4      0           +32.7/+11.2  0           n/a       61,294     `010 <010_mbist_start_output_picks_and_r11.rst>`_
g2     sign-off    21       n/a        n/a         n/a          n/a         n/a       61,294     `010 <010_mbist_start_output_picks_and_r11.rst>`_
s11    sign-off    21       +17.4      0           +32.7/+11.2  0           pass      61,294     `010 <010_mbist_start_output_picks_and_r11.rst>`_
w9     release     21       +17.4      0           +32.7/+11.2  0           pass      61,294     `011 <011_release_run_r11_and_bench_checks.rst>`_
m2     mutants     21       n/a        n/a         n/a          n/a         n/a       n/a        `011 <011_release_run_r11_and_bench_checks.rst>`_
g3     sign-off    21       n/a        n/a         n/a          n/a         n/a       61,294     `011 <011_release_run_r11_and_bench_checks.rst>`_
g3c    sign-off    21       n/a        n/a         n/a          n/a         n/a       61,294     `011 <011_release_run_r11_and_bench_checks.rst>`_
m3     mutants     21       n/a        n/a         n/a          n/a         n/a       n/a        `011 <011_release_run_r11_and_bench_checks.rst>`_
g4     sign-off    21       n/a        n/a         n/a          n/a         n/a       61,294     `011 <011_release_run_r11_and_bench_checks.rst>`_
m4     mutants     21       n/a        n/a         n/a          n/a         n/a       n/a        `011 <011_release_run_r11_and_bench_checks.rst>`_
g5     sign-off    21       n/a        n/a         n/a          n/a         n/a       61,294     `011 <011_release_run_r11_and_bench_checks.rst>`_
m5     mutants     21       n/a        n/a         n/a          n/a         n/a       n/a        `011 <011_release_run_r11_and_bench_checks.rst>`_
r12    routed      21       +14.4      0           +31.8/+10.6  0           0         61,095     `012 <012_mbist_start_under_scrubbing_and_r12.rst>`_
w10    sign-off    21       +20.3      0           +30.2/+10.5  0           pass      61,095     `012 <012_mbist_start_under_scrubbing_and_r12.rst>`_
g6a    sign-off    21       n/a        n/a         n/a          n/a         n/a       n/a        `012 <012_mbist_start_under_scrubbing_and_r12.rst>`_
g6     sign-off    21       n/a        n/a         n/a          n/a         n/a       61,095     `012 <012_mbist_start_under_scrubbing_and_r12.rst>`_
m6     mutants     21       n/a        n/a         n/a          n/a         n/a       n/a        `012 <012_mbist_start_under_scrubbing_and_r12.rst>`_
=====  ==========  =======  =========  ==========  ===========  ==========  ========  =========  =======================

Synthesis slack is by ideal clocks and fan-out wire estimates, before any repair. Placement overflow
is the number of global-route cell edges short of tracks in the congestion estimate after placement.

For r1 and r2 the hold column gives SS and FF. Router DRC is the router's own count after detailed
routing, except for w1, where it is the sign-off DRC deck's count on a sample of the die. b1 is the
sign-off command's bench check (twelve runs, all BENCH PASS). w1 is the first whole sign-off run, on
the layout before the power-grid change, and r2 the layout at RTL freeze. w2 is the whole run on r2,
which the machine's memory stopped in its timing audit. r3 is the layout with the rebuilt power grid
(same netlist and floorplan), and f3 the sign-off command's layout, timing and IR checks on it.
t1 and t2 are power-grid trials and t4 and t5 trials about the SLVT share (the hold column gives
only the router's own figure at routing), r4
the layout with the register files' M8 lines, w4 the whole run on r3 that was stopped for w5, w5
the whole run on r4, and f4 the sign-off command's IR, routing and faults checks on r4. r5 is the
layout with the scan port budgets counted from the mean clock arrival and the Vt recovery after
routing, and w6 the whole run on r5. r6 is the layout with the filter bank's constant way-slot
selects and the input hold margin, f6, f8 and f9 the sign-off command's slack and electrical checks
alone on r6, r8 and r9, r7 a trial with a smaller input hold margin, r8 the layout with the scan
enable tree repaired, r9 the layout whose hold repairs keep 20 ps of setup, and r10 a trial with the
cut resistances set before extraction, which gave r9's figures again. w7 is the whole run on r9,
made from a clean checkout. g1 is the sign-off command's gatesim check alone on r9 with the bench
after release 1.0, and w8 the release run (``--release``) on r9 rebuilt from a clean checkout of
the tag v1.0. r11 is the layout of the RTL mends of record 010, built on the frozen floorplan. On
r11, f11 is the sign-off command's size, placement, routing, power and slack checks with
``--record``, g2 its lock, design, function and project groups with placement and ``--record``, and
s11 its logic, layout, decks and timing groups. The three together hold every check, and every one
passed, but none of them is a whole run. w9 is the release run (``--release``) on r11 rebuilt from
a clean checkout of deff631 (tag v1.1). m2 to m5 are the mutants check alone with ``--seed 2``, a
second draw, on the bench of deff631, 0213035, c8eb35b and c3ebd60. g3 is the lock, design,
function and project groups with power and IR on the bench of 0213035 with ``--record``, g3c its
bench, placement and goals checks, and g4 and g5 the design, function and project groups with
placement on the benches of c8eb35b and c3ebd60 with ``--record``, all on layout r11. r12 is the
layout of the MBIST start mend of record 012, on the frozen floorplan, and w10 the whole run on it
with ``--record``, from a clean checkout of 80b5011. g6a is the design, function and project
groups with placement on the bench of 510484a, stopped after its lock check failed, g6 the same
groups and lock on the bench of 8fca57c, and m6 the mutants check with ``--seed 2`` on 8fca57c, all on r12.

signoff.csv holds the main figures that the sign-off command's record check compares against. It is
written by ``signoff run ... --record``, and every figure in it now comes from the whole run w10 on
r12. The bench and throughput figures equal those of g6.
