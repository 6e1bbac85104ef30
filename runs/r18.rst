==========================================================================================
Release 1.8: the levels of releases 1.6 and 1.7 laid out again (issue 39)
==========================================================================================

Release 1.8 lays out ``dsp_core_ihp``, ``dsp_core_asap7_fast`` and ``dsp_core_ihp_lp``
again with three changes to the layout flow, so that each is at least as good as the
figures that the project stated for it before, and writes the hand-off timing models of
every level with one change to the writer's session. ``dsp_core_asap7`` keeps release
1.7's layout (5.3) and ``dsp_core_asap7_lp`` release 1.6's; both take the new models.
Function, RTL, constraints and REV are release 1.7's (REV 0x40) and release 1.6's (REV
0x30); no ECO or metal-only change was made, and no ECO script or patch became unneeded.
Runs of the working build, 26 December (build under ``/var/cache``):

- trials ``t-*``: scratch layouts of clones of commit f115f44 with one change each, in
  folders of their own, not committed (sections 3 and 4);
- ``r18-ihp-1``, ``r18-fast-1``, ``r18-ihplp-1``: the layouts of commit 7c07a2b's files
  (``make layout grade-layout``, ``make r14-layout``), section 5; ``r18-asap7-1``: a
  layout of ``dsp_core_asap7`` with commit 8e30270's files, signed off and not taken
  (5.3);
- the sign-off of each, first with ``--record`` and then at the release bars, and the own
  checks, hand-off views and view comparisons, sections 5 and 6.

1. What was asked, and the check of it
--------------------------------------

1.1. Issue 39: the layouts of releases 1.6 and 1.7 were worse than the figures stated
before for the same levels in global-route overflow (``dsp_core_ihp``,
``dsp_core_ihp_lp``, ``dsp_core_asap7_fast``), in the grade's static drop, and in the
project's check of the timing models of both ASAP7 levels, which failed.

1.2. ``make r18-bounds`` (``r18/r18.mk``) compares each figure with the bound stated
before: ``checks/route_overflow.py`` reads the last GRT-9010 line of the level's
global-route stage log (the router's own count) against dsp_core_asap7 37 by 38 and
dsp_core_ihp 128 by 139 gcell edges by tracks (run closure-3), dsp_core_ihp_lp 185 by 207
(run r14-1) and dsp_core_asap7_fast 22 by 22 (run grade-2); ``checks/drop_per_rail.py``
reads the grade's sign-off report against VSS 1.0767% (grade-2) and VDD 1% (the block's
share, *Floorplan and clocking*, 5.4). The level's own-check targets run these (``make
own-checks-final``, ``grade-own-checks``, ``r14-own-checks``). On the layouts of
releases 1.7 and 1.6 (commit f115f44's working build) the target fails, exit 2:

- ``dsp_core_asap7``: 29 by 29, PASS;
- ``dsp_core_ihp``: 412 by 488, FAIL; ``dsp_core_ihp_lp``: 550 by 690, FAIL;
  ``dsp_core_asap7_fast``: 28 by 28, FAIL;
- the grade's drop: VDD 1.1226%, VSS 1.2336%, FAIL.

The router's count is the figure of every earlier run record; ``signoff/pending`` gave
495 and 380 edges for release 1.6's and 1.7's IHP levels, the congestion summary's box
count (``congestion_summary.txt``, which lists some edges in one box).
``tests/checks/test_route_overflow.py`` (CI's pytest step) holds a log within and over
each bound and a log that cannot be read; with the guard against a missing figure taken
out, its test of that log fails.

2. Timing models: inputs of one gate on one signal
---------------------------------------------------

2.1. The two failures of release 1.7 (its run record, 5.2) read in both timers on the
release 1.7 views (``build/asap7/handoff``, commit f115f44's checkout; OpenSTA ``sta``,
laypnr's own timer, and ``report_dcalc`` in each):

- ``dsp_core_asap7``, slow corner, ``bnd0_valid`` falling: the path through the port's
  buffer and ``_29202_`` (``OA332x1``, with ``bnd0_valid`` on both A2 and A3) to the
  enable of the clock gate ``u_buf0.u_head_gate``. The A2-to-Y falling arc is 73.65 ps in
  both timers' tables; laypnr adds "inputs that switch together: delay 7.542" and gives
  81.20 ps before the derate (85.26 ps after it), OpenSTA 77.33 ps. The port's required
  time is 908.001 ps in laypnr and 916.233 ps in OpenSTA: a setup of 109.25 ps, the
  model's figure, against the block's 101.02 ps. The same script in ``openroad``, the
  program that sign-off's timing runs, gives 73.644 ps for the arc and 916.233 ps.
- ``dsp_core_asap7_fast``, slow corner, ``bnd1_data[104]`` falling hold: ``_41977_``
  (``AO32x1``, the port's net on A2 and A3); laypnr takes its earliest path through that
  gate, OpenSTA another, 5.7 ps apart.

2.2. The models are written by laypnr's ``write_timing_model`` with laypnr's timer,
whose default (``set_joint_inputs 1``) times inputs of one gate that carry one signal as
switching together. Sign-off's timer (``openroad``) and OpenSTA, the check's reference
(integration notes, 1.3.1), time them one by one. The clock gates of both paths were
where the paths ended, not the cause. In the ASAP7 synthesis netlists 6,003 of 28,208
cells have one net on two inputs (5,547 within one AND or OR group, 455 across groups),
mostly ``AO32x1`` and ``OA332x1``; many have no smaller twin in the kit (an ``OA322`` or
``AO321``), so the netlist was not changed. On IHP 16 cells have one (scan flops with D
and SCD on one net).

2.3. Mend (commit e339dbe): ``set_joint_inputs 0`` in the model-writing session
(``flow/stages/timing_model.tcl``). On release 1.7's layouts the check then passes:
``make check-handoff-asap7``, worst setup difference +0.12 ps at the slow corner
(``pt_in_data[44]``) and +0.22 ps at the fast one; ``make grade-handoff``, +0.16 |
-0.10 ps. The layouts' own timing (the flow's repairs, sign-off) is not changed by it.

3. Global-route overflow of the IHP levels
-------------------------------------------

3.1. Where (release 1.7's ``dsp_core_ihp``, commit f115f44's working build): 76% of the
overflow in the register-file bands of both clusters, 318 of 380 reported edges vertical
(``congestion_summary.txt``). Release 1.0's layouts, rebuilt for this from a clone of
commit cfe1b2a (``make KIT=ihp ... grade-layout``): 128 by 139 and the grade's 22 by 22,
the figures stated before.

3.2. When, by global routes of each stage's database (laypnr, the stage's adjustments):

============================================ ====================== ======================
database                                     release 1.7            release 1.0 (cfe1b2a)
============================================ ====================== ======================
padding rounds (gcell edges over, each       1,331, 122, 53;        1,667, 360, 135;
placement routed before its padding)         the last not judged    the last not judged
end of the placement stage                   186 by 203             66 by 67
first route of the global-route stage        1,138 by 1,185         143 by 154
end of the global-route stage                412 by 488             128 by 139
============================================ ====================== ======================

The tree stage's steps one by one on release 1.7's placement: the tree and a
legalisation 327, the setup repair 352, the hold repair (3 hold buffers and 1 resized
cell) 1,132 edges. The global router ended its rounds after 3 extra iterations on the
tree stage's database, still falling (1,933 to 1,197 tracks), and after 26 on release
1.0's; ``-congestion_iterations`` (50 to 200), ``-early_end 0`` and ``-keep_to_tracks``
changed nothing, ``-critical_nets_percentage 0`` little (1,098 edges). The router's
figure turns on small changes near that point, so a flow that judges placement only
before the tree and its repairs leaves the figure to chance. The tree stage's database
needed 2% more routing demand than release 1.0's (558,200 against 547,363; Metal2 58.9%
against 56.9%).

3.3. Trials to the end of the global-route stage, each one change on release 1.7's files
(the flow's figures; ``dsp_core_ihp`` | ``dsp_core_ihp_lp``, gcell edges by tracks;
``t-`` names of the scratch folders):

=================================================== ================ ================
change                                              ``dsp_core_ihp`` ``dsp_core_ihp_lp``
=================================================== ================ ================
none (release 1.7's and 1.6's flow)                 412 by 488       550 by 690
padding kept through the later stages (t-carry)     414 by 472       445 by 543 (1)
placement density 0.60 (t-dens60)                   208 by 226       230 by 254 (1)
a fourth round (t-rounds4)                          364 by 411
three sites (t-sites3)                              83 by 89         211 by 241
least crowded placement kept, two sites (t-best2)   223 by 250       432 by 513
least crowded placement kept, three sites (t-best3) 48 by 48         420 by 511
the same, halo of two gcells (t-h2s3)                                214 by 238
the same, five rounds (t-s3r5)                                       424 by 504
the same, routability-driven rounds (t-rd3)                          194 by 218
least crowded placement kept, four sites (t-s4)     52 by 55         39 by 40
=================================================== ================ ================

(1) With the least crowded placement kept and three sites. ``set_placement_padding`` is
a setting of the session that the database does not keep; carrying it to the later
stages (t-carry) changed nothing. In t-rounds4 the third round's placement, which no
round had judged, had 172 edges over against 53 for the second's; in t-best3 the third
round's had 101 gcells over against 29 for the second's, and on the low-power level the
tree stage still took the kept placement of 51 gcells to 1,104 edges.

3.4. Mend (commit 9e317fd): ``spread_congested_cells`` (``flow/lib/design.tcl``) routes
every placement of the rounds, the last one too, and keeps the least crowded (laypnr's
``save_snapshot`` and ``restore_snapshot``); IHP pads by four sites
(``flow/ihp/setup.tcl``, ``{1 4 3}``). The room that two or three sites made was filled
by the tree and the repairs of the later stages in the register-file bands. ASAP7 has no
rounds.

4. Setup of the IHP levels after routing
-----------------------------------------

4.1. With the ECO stage at release 1.7's margin of 0.1 ns, the layouts of section 5
(the same up to their final stage) ended at +0.143 ns (``dsp_core_ihp_lp``, recovery
+0.156 ns), under the level's goal of +0.2266 ns, and at +0.097 ns (final) and +0.107 ns
(ECO, ``dsp_core_ihp``). The global-route stage had read +0.372 | +0.357 ns. The
worst path at the final stage of ``dsp_core_ihp_lp``: ``u_buf0.head[45]`` through a
register file's read mux to ``u_cl0.ex1_operand_mac[0]``; ``_78014_``
(``sg13g2_nand4_1``) at y = 831.6 um drives 272 um to ``_78033_`` (``sg13g2_nor3_1``),
which drives 170 um on to the register. At global route that path read +0.585 ns, above
the reach of the stage's repair; after detailed routing the two nets read 69 and 42 fF
against 60 and 33 fF, their slews 1.26 and 0.95 ns, and the path +0.143 ns.

4.2. Mend (commit 02ea6c8): the ECO round on the extracted wires repairs setup to 0.3 ns
on IHP (``flow/ihp/eco.tcl``, 0.1 ns before). On the same final databases: +0.3026 ns
with 61 cells resized and 230 hold buffers added (``dsp_core_ihp``), and +0.3012 ns with
47 resized and 25 added (``dsp_core_ihp_lp``); detailed routing 0 violations on both.
The ECO and recovery stages were then made again by make in the working build, with the
same figures (r18-ihp-1, r18-ihplp-1). The recovery stage of ``dsp_core_ihp_lp`` keeps
its floor of 0.28 ns.

5. Layouts and sign-off in the working build
--------------------------------------------

5.1. The layouts (commit 7c07a2b's files; ``make layout grade-layout``, ``make
r14-layout``; the bases at 4 threads, the grade and the low-power level at 8):

- r18-ihp-1 (``dsp_core_ihp``): placements 1,586, 20, 1 and 20 gcells over, the third
  kept; global route 54 by 54 first, 27 by 27 at the end of the stage; setup (flow, slow
  corner) place +0.211, tree +0.323, global route +0.357, final +0.097, ECO +0.303 ns;
  hold +0.060 ns. Rebuilt from the committed files after the ECO margin's commit, its
  ECO-stage DEF is equal byte for byte.
- r18-fast-1 (``dsp_core_asap7_fast``): 15 by 15; ECO stage setup +41.7 ps, hold +15.0
  ps.
- r18-ihplp-1 (``dsp_core_ihp_lp``): placements 1,762, 112, 28 and 16 gcells over, the
  last kept; global route 76 by 79 first, 39 by 40 at the end; ECO +0.301 ns, recovery
  +0.311 ns (floor 0.28 ns; 922 cells downsized, 1,112 buffers removed), hold +0.064 ns.
- ``dsp_core_asap7``: release 1.7's layout r17-asap7-2, its ECO-stage DEF rebuilt equal
  byte for byte (section 5.3).

Detailed routing ends with 0 violations on each. Every pin of each level equals release
1.0's (the levels' pin checks, 5.4).

5.2. Sign-off, ``signoff run signoff/<level>.toml -j 8 --record``, one at a time
(``runs/excerpts/r18_signoff_*_record.txt``):

- r18-ihp-1: ``SIGNOFF PASS dsp_core_ihp: 28 passed``; setup +302.3 ps at the slow
  corner, hold +60.1 ps at the fast corner, 43.162 mW and 1,808.3 nJ on the workload,
  drop VDD 0.532% at a port buffer of the east column and VSS 0.362%, clock latency 1.356
  ns, skew 162 ps, cell area 864,184 um2.
- r18-fast-1: ``SIGNOFF PASS dsp_core_asap7_fast: 27 passed``; setup +53.8 ps, hold
  +15.0 ps, 6.443 mW and 97.73 nJ, drop VSS 0.748% at a clock leaf buffer and VDD 0.685%,
  no SLVT cell, cell area 5,636 um2.
- r18-ihplp-1: ``SIGNOFF PASS dsp_core_ihp_lp: 28 passed``; setup +311.3 ps, hold +63.3
  ps, 37.295 mW and 1,562.5 nJ (goal 39.7 mW), drop VDD 0.370% and VSS 0.373%, cell area
  886,949 um2; the level's goals (setup at least +226.6 ps, hold +30 ps, drop within
  0.667%) pass.

5.3. ``dsp_core_asap7`` first took the grid of the pass-through columns too: r18-asap7-1
(commit 8e30270's files), ``SIGNOFF PASS dsp_core_asap7: 27 passed`` with ``--record``:
drop VDD 0.964% and VSS 0.816%, global route 17 by 17, but setup +62.1 ps (release 1.7
+78.1 ps, release 1.0 +64.5 ps) and 5.866 mW (release 1.7 5.845 mW). Its layout was not
taken, and the level keeps release 1.7's (commit 7c07a2b): rebuilt from that commit's
files, its ECO-stage DEF equals r17-asap7-2's byte for byte, so release 1.7's
sign-off and figures stand for it (``runs/excerpts/r17_signoff_asap7.txt``).

5.4. Before and after. Stated before: the figures that the project gave for the level
before releases 1.6 and 1.7 (release 1.0's release run and closure-3 for the bases,
grade-2 and release-1.2 for the grade, r14-1 for the low-power level); then the layouts
that release 1.8 replaces (r17-ihp-2, r17-fast-2, r16-ihp-5; models of f115f44); then
release 1.8's. Overflow is the router's count (gcell edges by tracks); drop per rail, in
percent of the supply; the models' check is ``checks/timing_views.py``.

======================== ======================= ================== ===================== =====================
level                    figure                  stated before      release 1.7 | 1.6     release 1.8
======================== ======================= ================== ===================== =====================
``dsp_core_ihp``         global-route overflow   128 by 139         412 by 488            27 by 27
\                        drop VDD, VSS           0.668%, 0.575%     0.616%, 0.521%        0.532%, 0.362%
\                        setup, hold (sign-off)  +276.6, +59.1 ps   +108.3, +60.1 ps      +302.3, +60.1 ps
\                        power on the workload   43.101 mW          43.357 mW             43.162 mW
\                        timing models           pass               pass                  pass
``dsp_core_asap7_fast``  global-route overflow   22 by 22           28 by 28              15 by 15
\                        drop VSS, VDD           1.0767%, 0.84143%  1.2336%, 1.1226%      0.7479%, 0.6853%
\                        setup, hold (sign-off)  +43.4, +15.0 ps    +38.6, +14.0 ps       +53.8, +15.0 ps
\                        power on the workload   6.504 mW           6.330 mW              6.443 mW
\                        timing models           pass               fail, hold +5.69 ps   pass
``dsp_core_ihp_lp``      global-route overflow   185 by 207         550 by 690            39 by 40
\                        drop, worse rail        0.391%             0.367%                0.373%
\                        setup, hold (sign-off)  +369.7, +65.6 ps   +282.9, +57.0 ps      +311.3, +63.3 ps
\                        power on the workload   37.014 mW          37.021 mW             37.295 mW
\                        timing models           pass               pass                  pass
``dsp_core_asap7``       global-route overflow   37 by 38           29 by 29              29 by 29, the same
\                        drop VSS, VDD           1.19%, 0.82%       1.1727%, 0.792%       the same layout
\                        setup, hold             +64.5, +11.2 ps    +78.1, +12.3 ps       the same layout
\                        power on the workload   5.837 mW           5.845 mW              the same layout
\                        timing models           pass               fail, setup +8.23 ps  pass, worst +0.12 ps
======================== ======================= ================== ===================== =====================

5.4.1. Worse than stated before: the low-power level's power, 37.295 mW against 37.014
and 37.021 mW (+0.7%, switching power 16.29 against 16.01 mW, with 0.6% more wire from
the wider padding; clock power 7.92 against 8.00 mW), within its goal of 39.7 mW; its
setup +311.3 ps against r14-1's +369.7 ps (release 1.6's layout had +282.9 ps), above
its goal of +226.6 ps; ``dsp_core_ihp``'s power, 43.162 mW against release 1.0's 43.101
mW (+0.14%; release 1.7 43.357 mW). Not worked on further.

6. Own checks, views and tables
-------------------------------

6.1. In the working build, each target exit 0 (``runs/excerpts/r18_own_checks.txt``):

- ``make -k own-checks-final handoff check-handoff``: scan flush through 16 chains and
  loops L1 and L2 at slow, typical and fast on both bases (worst ASAP7 L2 +115.9 ps,
  IHP L1 +0.558 ns at the slow corner), no SLVT cell, ``r18-overflow-asap7`` and
  ``r18-overflow-ihp`` pass; LEF, GDS and timing-model checks pass on both kits;
- ``make -k r17-equivalence-KIT r17-reset-x-KIT r17-gatesim-asap7 r17-gatesim-ihp
  r17-gatesim-fast``: the routed netlists EQUIVALENT to the mended RTL, 0 unknown
  outputs from both resets, 28 of 28 gate simulations on each level;
- ``make -k grade-own-checks grade-handoff grade-compare-views``: the grade's flush,
  reset, loops (worst L2 +65.6 ps at SS), SLVT share (0 cells), drop per rail within 3%,
  equivalence, pin table equal to release 1.0's, ``r18-overflow-asap7-fast`` and
  ``r18-drop-asap7-fast``; its views against release 1.0's (``build/asap7/handoff``):
  ``compare views asap7_fast: PASS``;
- ``make -k r14-own-checks r14-handoff r14-compare-views``: the spare cells (56 whole
  islands), REV ties, chains, flush, reset, pass-through (54,638 cycles), drop within the
  limit and the share, equivalence, gate simulation 28 of 28, pins equal to
  ``dsp_core_ihp``'s, ``r18-overflow-ihp-lp``; ``compare views ihp_lp: PASS``.

6.2. ``dsp_core_ihp`` against release 1.0's layout, rebuilt for this from a clone of
commit cfe1b2a: outline, 795 signal and 2 supply pins and their order equal
(``r14/checks/pins_equal.py``); ``compare views ihp: PASS`` (abstract equal; 1,418 of
1,530 arcs moved at the slow corner).

6.3. The timing-model check on every new view (``runs/excerpts/r18_models.txt``): the
worst setup and hold differences at the slow corner are +0.12 and -0.15 ps on
``dsp_core_asap7`` (release 1.7's views: +8.23 ps, FAIL), +1.09 and -0.84 ps on
``dsp_core_ihp``, -0.13 and +0.14 ps on the grade (release 1.7's: hold +5.69 ps, FAIL)
and +1.29 and +0.84 ps on ``dsp_core_ihp_lp``; every level passes at the slow and fast
corners.

6.4. The integration notes' generated tables, written from the final views (``make
pin-table-KIT clock-table-KIT capacitance-table-KIT``, ``make grade-integration-tables
grade-pin-table``, ``make r14-pin-table``, each with ``HANDOFF_RUN`` naming the run):
``dsp_core_asap7``'s from r17-asap7-2's layout, which had kept release 1.0's tables
until now, ``dsp_core_ihp``'s and the grade's from r18-ihp-1 and r18-fast-1, and the
low-power level's pin table from r18-ihplp-1.

7. Release run release-1.8
--------------------------

7.1. A fresh clone of commit 39cb995 at ``/work/rel18`` beside the checkout (the lock
judged), build under ``/var/cache``, 26 December 11:30 to 13:32, every offered level
rebuilt from synthesis and signed off at the release bars, one sign-off at a time
(``runs/excerpts/r18_release_run.txt``, ``r18_signoff_<level>.txt``):

- ``make r17-function``: exit 0, 2 min;
- ``make signoff SIGNOFF_FLAGS=--release``, 39 min: ``SIGNOFF PASS dsp_core_asap7: 28
  passed``, ``SIGNOFF PASS dsp_core_ihp: 29 passed``; release 1.0's own checks with
  ``r18-overflow-asap7`` and ``r18-overflow-ihp``, the hand-off views and their checks
  (timing models included) pass, exit 0;
- ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release``, 23 min: ``SIGNOFF PASS
  dsp_core_asap7_fast: 28 passed``; its own checks (``r18-overflow-asap7-fast``,
  ``r18-drop-asap7-fast`` among them), hand-off and view comparison pass, exit 0;
- ``make -k r17-own-checks``: exit 0 (equivalence, four-state reset, gate simulation 28
  of 28 on each level);
- ``make r16-function`` and ``make -j4 r16-review``: exit 0;
- ``make r14-signoff R14_SIGNOFF_FLAGS=--release``, 21 min: ``SIGNOFF PASS
  dsp_core_ihp_lp: 29 passed``; own checks (``r18-overflow-ihp-lp`` among them),
  hand-off and views pass, exit 0;
- ``make r15-signoff R15_SIGNOFF_FLAGS=--release``, 24 min: ``SIGNOFF PASS
  dsp_core_asap7_lp: 28 passed``; own checks, hand-off (timing models with release 1.8's
  setting: worst setup +0.22 ps and hold -0.16 ps at the slow corner) and views pass,
  exit 0;
- ``make -k r18-bounds``: exit 0, every overflow and the grade's drop per rail within
  its bound, as in the working build.

Each run's ``record`` check compared its figures with the rows of the ``--record`` runs
(``runs/signoff.csv``; release 1.7's rows for ``dsp_core_asap7``, release 1.6's for
``dsp_core_asap7_lp``): 18 of 18 items passed on each.

7.2. Each level's last-stage DEF equals the working build's byte for byte (md5 in the
excerpt): ``dsp_core_asap7`` (r17-asap7-2, release 1.7's layout), ``dsp_core_ihp``
(r18-ihp-1), ``dsp_core_asap7_fast`` (r18-fast-1), ``dsp_core_ihp_lp`` (r18-ihplp-1) and
``dsp_core_asap7_lp`` (r16-asap7-1, release 1.6's layout). The withdrawn levels were not
rebuilt. CI (``.ci/run`` on a clean clone with an empty HOME) of commit 39cb995 passed
54 of 54 steps in 30 min 33 s at 6 threads, beside this run.

8. Open, and what was not done
------------------------------

- ``dsp_core_asap7`` keeps release 1.7's layout and its drop over the block's share
  (5.3); ``dsp_core_ihp_lp``'s power and setup and ``dsp_core_ihp``'s power against
  the figures stated before (5.4.1).
- Each flow setting was judged on one layout of each level: the router's figure turns
  on small changes near its limit (3.2), and no second draw (another placement seed)
  was made to show the margin of the new settings.
- The scratch trials' folders are not kept; their figures are those of this record.
- The global router's early end of its rounds (3.2) is the tool's behaviour and was not
  worked round; no ``tool:`` row.
- ``dsp_core_asap7_lp`` was not laid out again: it keeps release 1.6's layout, with the
  models of this release (section 7).
