==========================================================================================
Release 1.7: the register port's reset mend on the levels of releases 1.0 and 1.2
==========================================================================================

Release 1.7 lays out ``dsp_core_asap7`` and ``dsp_core_ihp`` (release 1.0's function)
and ``dsp_core_asap7_fast`` (release 1.1's function at 1,105.92 MHz) again, each with
release 1.6's change to the register port (*dsp_core interface*, sections 10.1 and 15)
and REV 0x40. It withdraws the levels of releases 1.1 and 1.3 (section 6). Runs of the
working build, 26 December (build under ``/var/cache``, commits 76160e5 to 43a4ad6):

- ``r17-function``: ``make r17-function`` (r17/function.mk), section 2;
- ``r17-asap7-1``, ``r17-ihp-1``, ``r17-fast-1``: the first layouts, whose pins moved;
  not signed off (section 3);
- ``r17-asap7-2``, ``r17-ihp-2``, ``r17-fast-2``: the layouts of commit d7d4e28's files
  (``make layout grade-layout``), section 4;
- the sign-off of each, first with ``--record`` and then with ``--release``, and the own
  checks, hand-off views and view comparisons, sections 4 and 5.

No ECO or metal-only change was made for the mend: each level was laid out again from
synthesis.

1. The mend
-----------

1.1. The defect is issue 31's, in every layout before release 1.6: ``cfg_rst_n`` reaches
the register port through one retiming flop, so at the first ``cfg_clk`` edge that
samples it low the port's start condition still fires, and the held access registers load
the pins that the host drives during its reset (run record *Release 1.6*, 1.1).

1.2. ``r17/rtl.patch`` is release 1.6's change (``r16/rtl.patch``) on release 1.0's RTL:
``dsp_core`` passes the pins before retiming (``cfg_rst_next``, ``rst_next``) to both
sides of the port; ``dsp_cfg_port``'s ``start`` and ``finish`` need ``cfg_rst_next`` low;
``dsp_cfg_core``'s ``accept`` needs ``rst_next`` low; assertions ``no_start_in_reset``
and ``no_accept_in_reset``. ID bits 15:8 read REV 0x40 (base revision 4, interface 8.9),
a constant of the read multiplexer: these floorplans have no REV tie pairs. The same
patch applies to release 1.1's RTL (after ``eco/rtl.patch``) for the speed grade.

1.3. The copies (``r17/r17.mk``): ``build/r17/base/src`` (release 1.0's RTL, bench and
model with ``r17/rtl.patch``, ``r17/tb_base.patch`` and ``r17/reset_cut_base.patch``)
and ``build/r17/fast/src`` (release 1.1's chain with ``r17/rtl.patch``,
``r17/tb_fast.patch`` and ``r17/reset_cut_fast.patch``). The design files of the three
levels name them. The bench patches give the model and case generator REV 0x40, the
bench the copy's case folder and the release record "1.7", the REV case of release 1.3's
bench, and release 1.6's reset-cut case.

2. Function
-----------

2.1. ``make r17-function`` (64 s at 4 threads, 3.0 cores on average, 242 MB; poppy,
four-state, the kits' cell models):

- ``r17-bench``: each level's twelve design runs, ``rev`` and ``reset_cut`` at the
  functional clocks, 14 of 14 on each of ``dsp_core_asap7``, ``dsp_core_ihp`` and
  ``dsp_core_asap7_fast``; ``reset_cut`` at equal clock periods, 1 of 1 on each.
  ``reset_cut`` made 48 | 50 | 48 cases at the functional clocks and 80 at equal periods.
- ``r17-reset-cut-before``: the reset cut with release 1.7's benches on the RTL before
  the mend (release 1.0's ``rtl/`` for the two base levels, release 1.1's copy for the
  grade), both clock settings: 6 of 6 runs fail. The case reader
  (``r16/function/reset_cut_cases.py``) finds in each log that every k = 0 case passes,
  all eight k = 1 cases fail with a register value, and no other offset does; it refuses
  the mended logs of both copies (exit 1).
- ``r17-rev-releases``: ``+rev=40`` passes and ``+rev=00`` fails on the mended RTL of each
  level; on the RTL before the mend ``+rev=00`` passes and ``+rev=40`` fails.
- ``r17-case-release``: each copy's bench takes its own case files and refuses release
  1.0's (no release record) and files relabelled "1.6".
- ``r17-mutants``: 23 one-line mutants of the changed lines on ``dsp_core_ihp``'s
  wrappers with the reset cut first: 22 killed. ``core_connection_zero`` (the
  ``clk``-side term's input tied low) survives, as in release 1.6: the retimed reset at
  the next edge wins over any access that the accept would start. No equivalence run was
  made for it.

2.2. Listed weaknesses of the benches (from the helper's report, read against the
patches): on the base copy release 1.0's counters take no writes, so both variants of
the cut write MODE (0x2 and 0x3) and a cut counter write leaves no trace; both copies
write the release record "1.7", so each bench would take the other copy's case files
(only the case folder keeps them apart, not tested); mutants ran on the IHP base copy
only.

2.3. Checks of earlier releases that read the design files of ``dsp_core_asap7``,
``dsp_core_ihp`` and ``dsp_core_asap7_fast`` as release 1.0's and 1.2's RTL now read
that RTL itself (``--rtl-from``): release 1.3's, 1.4's and 1.5's REV checks and release
1.3's review copy. CI of commit dde0d42 failed in ``r14_function`` before this. Release
1.5's REV check also read its level's design file, which has named release 1.6's copy
(REV 0x30) since release 1.6, and failed; it now reads release 1.4's copy. Each target
passed in the working build afterwards, and ``make -j4 r16-review`` passed 56 of 56.

3. The first layouts and the floorplan
--------------------------------------

3.1. r17-asap7-1, r17-ihp-1 and r17-fast-1 (``make -j3 layout grade-layout``, about 4
minutes) met timing in the flow and passed sign-off's placement, size, structure,
electrical, slack, routing, drc and ir checks (``--only``). But release 1.0's floorplan
places the pins and the pass-through fences, and sizes the outline, from the netlist's
cell areas, and the mend changed them: against release 1.0's routed DEF
(``r14/checks/pins_equal.py``) 86 | 798 pins differ, and the IHP die grew from 1468.53 x
979.02 to 1474.20 x 982.80 um. The grade, and the low-power levels, take their pins and
fences from release 1.0's floorplan DEF in ``build/<kit>/floorplan``, so they would have
moved too.

3.2. Mend (commit d7d4e28): the two base levels' floorplan reads release 1.0's outline,
rows, signal pins and pass-through fences from a frozen plan of each kit,
``flow/<kit>/release10_plan.def``, through release 1.3's floorplan procedures
(``r13/flow/release_floorplan.tcl``, named by the stage's new ``FLOORPLAN_SCRIPT``
setting). ``r17/flow/release_plan.py`` wrote each plan from release 1.0's floorplan DEF
of the fresh-clone build r16-clone-1 (commit 3dc8ab2); the plans equal those of the
working build's release 1.0 floorplan. The new floorplans' DEFs match release 1.0's in
outline, rows, fences and all 797 pins (``pins_equal: pass``).

3.3. The low-power levels' floorplan stages ran again on the changed inputs and wrote
databases and DEFs equal byte for byte to release 1.6's (r16-ihp-5, r16-asap7-1), so
their later stages did not run again.

4. Layouts and sign-off
-----------------------

4.1. r17-asap7-2, r17-ihp-2, r17-fast-2 (``make -j3 layout grade-layout``; synthesis 4 |
4 | 8 threads, layout 4 | 4 | 8). Stage setup, ASAP7 | IHP | grade (flow, slow corner):
place +91.7 ps | +322 ps | +66.9 ps, tree +64.8 | +47 | +32.2, global route +68.5 | +320
| +37.9, final +77.8 | +72 | +37.8, ECO +77.8 | +108.6 | +37.8 ps; hold at the fast
corner +12.3 ps | +60.1 ps | +14.0 ps. Global routing ends with 26 gcell edges over the
adjusted capacity by 29 tracks | 380 by 488 | 26 by 28 (``congestion_summary.txt``; 93%
| 23% | 96% under a grid strap, the IHP rest 76% in the register-file bands; release
1.0's release run: 37 by 38 | 128 by 139, the grade 22 by 22); detailed routing 0
violations on each. All 797 pins of each level equal release 1.0's.

4.2. Sign-off, ``signoff run signoff/<level>.toml -j 8 --record``, one at a time:

- ``dsp_core_asap7`` (04:04 to 04:16): ``SIGNOFF PASS dsp_core_asap7: 27 passed``;
  setup +78.1 ps at SS, hold +12.3 ps at FF, power 5.845 mW and 91.01 nJ on the
  workload (release 1.0: 5.84 mW), drop VSS 1.173% and VDD 0.792%, clock latency 180 ps,
  skew 18 ps, 28,187 logic cells, cell area 5,437 um2 at 60.2%.
- ``dsp_core_ihp`` (04:16 to 04:27): ``SIGNOFF PASS dsp_core_ihp: 28 passed``; setup
  +108.3 ps at the slow corner, hold +60.1 ps at the fast corner, power 43.357 mW and
  1,816.5 nJ (release 1.0: 43.1 mW), drop VDD 0.616% and VSS 0.521%, clock latency 1.338
  ns, skew 144 ps, 42,181 logic cells, cell area 864,631 um2 at 61.7%.
- ``dsp_core_asap7_fast`` (04:27 to 04:40): ``SIGNOFF PASS dsp_core_asap7_fast: 27
  passed``; setup +38.6 ps, hold +14.0 ps, power 6.330 mW and 96.03 nJ (release 1.2:
  6.504 mW), drop VSS 1.234% and VDD 1.123%, clock latency 180 ps, skew 17 ps, 28,970
  logic cells, no SLVT cell, cell area 5,558 um2 at 61.5%.

Not applicable on each: frozen, macros, rebuilt, levels, faults, record, and antenna on
ASAP7. Router violations 0 and DRC 0 on each. The 16 figures of each level are in
``runs/signoff.csv``.

4.4. The release bars, ``signoff run signoff/<level>.toml -j 8 --release`` on the same
layouts in the working build (the lock judged against the locked files beside the
checkout), one at a time: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` (04:40 to 04:53),
``SIGNOFF PASS dsp_core_ihp: 29 passed`` (04:53 to 05:02), ``SIGNOFF PASS
dsp_core_asap7_fast: 28 passed`` (05:02 to 05:17); not applicable: frozen, macros,
rebuilt, levels, faults, and antenna on ASAP7. Each run's ``record`` check compared its
figures with the rows of the ``--record`` run, 18 of 18 items passed on each
(``runs/excerpts/r17_signoff_*.txt``).

4.3. The IHP level's setup fell from release 1.0's +276.6 ps to +108.3 ps, and its
global-route overflow rose from 128 to 380 edges. What was read: the stages' setup
(flow, slow corner) was +322 | +47 | +320 | +72 ps at placement, tree, global route and
final stage, against release 1.0's +212 | +129 | +408 | +277 ps (its working build of
commit 0d33c36); the ECO stage repairs setup up to its margin of 0.1 ns
(``flow/ihp/eco.tcl``) and took the final +72 ps to +108.6 ps, where release 1.0's had
nothing to repair. The worst path runs from the input buffer's head
(``u_buf0.head[19]``) to a cluster-0 operand register, through a ``sg13g2_nand4_1``
with a 1 ns output slew. Whether the larger overflow's detours cause the larger loss
from global to detailed routing was not studied; the level meets its limits at every
corner.

5. Own checks, views and the release bars
-----------------------------------------

5.1. Own checks (``runs/excerpts/r17_own_checks.txt``), each exit 0 but the hand-off
check of 5.2:

- ``make own-checks-final``: scan flush through 16 chains on both base levels; loops L1
  and L2 met at slow, typical and fast on both (worst ASAP7 L2 +115.9 ps, IHP L1 +0.443
  ns at the slow corner); no SLVT cell on ASAP7;
- ``make r17-equivalence-<kit>``: the routed netlists EQUIVALENT to the mended RTL;
- ``make r17-reset-x-<kit>``: both resets from an unknown state, 0 unknown outputs;
- ``make r17-gatesim-<level>``: the bench on each routed netlist, the design's twelve
  runs, ``rev`` and ``reset_cut``, seeds 1 and 2: 28 of 28 on each level. On release
  1.0's routed ASAP7 netlist (the working build before this release) the same ``reset_cut``
  and ``rev`` runs fail (16 of 48 cut cases; REV 0x00), as they must;
- ``make grade-own-checks``: the grade's flush, reset, loops, SLVT share (0 cells), drop
  per rail, equivalence and pin table (129 rows equal to release 1.0's): pass.

5.2. Hand-off views (``make handoff check-handoff``, ``make grade-handoff
grade-compare-views``): LEF and GDS checks pass on all three; the timing-model check
passes on ``dsp_core_ihp`` and fails on two figures of each ASAP7 level. On
``dsp_core_asap7``, ``bnd0_valid``'s falling setup to ``clk`` reads 109.25 ps in the
slow model against 101.02 ps in the block's own timing (limit 5 ps); the block's worst
endpoint for it is the enable of a clock gate (``u_buf0.u_head_gate``), a clock-gating
check. On ``dsp_core_asap7_fast``, ``bnd1_data[104]``'s falling hold reads 75.46 ps
against 69.77 ps; the block's endpoint for it is ``u_buf1.tail[104]``, a flop clocked
through the clock gate ``u_buf1.u_tail_gate`` (read with OpenSTA on the hand-off
netlist). Both figures involve a clock gate, and both models ask for more than the block
needs. How the model writer times paths through clock gates was not studied; the
failure is listed open.

5.3. The views against release 1.0's (``checks/compare_views.py``, release 1.0's views
of the working build before this release, which a checkout of commit cfe1b2a rebuilds):
``compare views asap7: PASS`` and ``compare views ihp: PASS``, the abstract's size,
origin, pins, pin order and obstructions the same; of 1530 arcs, 1467 | 1424 moved by
more than 1 ps or 1% at the slow corner. ``compare views asap7_fast: PASS`` against the
release 1.7 ASAP7 views.

6. Withdrawn levels
-------------------

6.1. ``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1`` (release 1.1) and
``dsp_core_asap7_r13``, ``dsp_core_ihp_r13``, ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m`` (release 1.3) keep the defect and are withdrawn; the low-power
level of each kit replaces them (integration notes 11.1 and 12). Their layout, sign-off,
own-check and hand-off targets stop with a message naming commit cfe1b2a, whose release
run release-1.4 rebuilt them; release 1.1's ECO would now read release 1.7's databases.
CI no longer runs their steps (release 1.1's two bench steps, release 1.3's 18 placement,
sign-off and check steps); the copies of their RTL, which later checks read, are still
made.

7. Release run release-1.7
--------------------------

7.1. A fresh clone of commit 3fa46c4 at ``/work/rel17`` beside the checkout (the lock
judged), build under ``/var/cache``, 26 December 05:17 to 07:06, every offered level
rebuilt from synthesis and signed off at the release bars, one sign-off at a time
(``runs/excerpts/r17_release_run.txt``):

- ``make r17-function``: exit 0, 2 min;
- ``make signoff SIGNOFF_FLAGS=--release``, 34 min: ``SIGNOFF PASS dsp_core_asap7: 28
  passed``, ``SIGNOFF PASS dsp_core_ihp: 29 passed``, release 1.0's own checks pass,
  then ``make check-handoff`` fails on the ASAP7 timing models (5.2; exit 2);
  ``make check-handoff-ihp`` passes;
- ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release``, 21 min: ``SIGNOFF PASS
  dsp_core_asap7_fast: 28 passed``, its own checks and view comparison pass, its
  timing-model check fails (5.2; exit 2);
- ``make -k r17-own-checks``: exit 0 (equivalence, four-state reset, gate simulation 28
  of 28 on each level, release 1.0's and the grade's own checks);
- ``make r16-function`` and ``make -j4 r16-review``: exit 0 (56 of 56 review runs);
- ``make r14-signoff R14_SIGNOFF_FLAGS=--release``, 20 min: ``SIGNOFF PASS
  dsp_core_ihp_lp: 29 passed``, own checks, hand-off and views pass;
- ``make r15-signoff R15_SIGNOFF_FLAGS=--release``, 22 min: ``SIGNOFF PASS
  dsp_core_asap7_lp: 28 passed``, own checks, hand-off and views pass.

7.2. Each level's last-stage DEF equals the working build's byte for byte: release 1.7's
three (r17-asap7-2, r17-ihp-2, r17-fast-2) and release 1.6's two (r16-ihp-5,
r16-asap7-1). The withdrawn levels were not rebuilt; run release-1.4 last did so.

