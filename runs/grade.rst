==================================================
ASAP7 speed grade: closure at 1,105.92 MHz
==================================================

The level ``dsp_core_asap7_fast`` is the ASAP7 macro at 1,105.92 MHz (``clk``
period 904.22 ps) with release 1.1's function, in the outline and pins of
release 1.0 (Floorplan and clocking, section 10). Figures are ASAP7 alone, in
ps at the slow corner (SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty) unless
a line says otherwise. Runs: ``grade-start`` (release 1.0's layout at the grade's
clock), ``grade-1`` and ``grade-2`` (the grade's layouts and sign-off in the
working build), ``vt-trial-1`` (the Vt passes at raised targets), and
``release-1.2`` (the release run, in its own record *Run release-1.2*, which
rebuilt grade-2's layout byte for byte).

1. How the grade is built
-------------------------

1.1. ``make grade-layout`` (``grade/grade.mk``): ``make eco1-src`` for the patched
copy; synthesis of it by the release's script (``tools/synth.tcl``) with the
release's LVT libraries and the grade's constraints; then the release's stage
scripts, in ``build/asap7_fast/<stage>``, for floorplan, place, a Vt stage
(``flow/stages/vt.tcl``), cts, route_global, route_detail, fill, final and eco,
with the grade's setup, floorplan, clock, ECO and Vt files (``flow/asap7_fast``)
and constraints (``constraints/asap7_fast/flow.sdc``: the release's at 904.22 ps,
the crossing bound at 904.22 ps, and release 1.1's bound on the counters' write
word). Synthesis and every layout stage of the grade run on 8 threads, pinned
in ``grade/grade.mk``. A whole layout takes about 3.5 minutes.

1.2. ``make grade-signoff``: the layout, then ``signoff run
signoff/dsp_core_asap7_fast.toml -j 8``, the own checks on the routed netlist
(scan flush, four-state reset at 904.22 ps, loops at every corner, SLVT share
and share by unit, drop per rail, eqcheck against the patched RTL, the pin table
against release 1.0's), the hand-off views with their checks, and their
comparison with release 1.0's views (``grade/signoff.mk``).

1.3. The grade's sign-off configuration includes the locked limits of the
grade and adds its own goals: setup and hold at least +10 ps, router
violations 0.

2. The start
------------

2.1. Run grade-start (``make grade-start`` in the working build, with the script
and constraints that commit cb469a6 holds): release 1.0's routed
ASAP7 layout (its ECO stage, extracted wires of each corner) timed with the
grade's constraints. Worst setup -53.0 ps in the functional mode and -48.8 ps
with the scan enable free (the flow's own reading), total negative slack -13.2
ns; loop L1 -12.2 ps, L2 -23.6 ps; hold +11.2 ps at the fast corner. The
grade's loop check on the same layout (``checks/loop_corners.py``, its own
timing setup) read L1 -11.7 ps and L2 -16.3 ps and failed, as it must. These
agree with the issue's forecast from release 1.0's figures (about -48, -12 and
-16 ps).

2.2. The failing paths of the start: the MAC's accumulate, from
``u_cl0.u_mac.ex3_subtract`` into ``g_accumulator[3].value[*]`` (-53.0 to -47.7
ps over the ten worst), and the load/store unit's address update, from
``ex1_lsu_areg`` into ``g_address_register[*].address_value[*]`` (-48.8 ps).
Release 1.0's netlist was mapped for 1,017.25 ps with the synthesis margins of
the release (25 ps on every register input for the scan flops, 60 ps on the
loops).

3. Synthesis at the grade's clock
---------------------------------

3.1. The grade's netlist is synthesised for 904.22 ps with the same script and
margins: ``[FLOW-040] 28963 cells, 5501 of them registers, area 4404.6; the
clock of 904 ps is met with 2 ps to spare, by an estimate of the layout``. With
the scan flops: 4,805.7 um2 of cells by synthesis's counts (4,805.6 um2 by the
floorplan's; release 1.0: 4,733.8 um2 and 28,320 cells; the 29 new registers of
release 1.1 and the faster mapping add the rest). Loop
estimates of synthesis: L1 +53.8 | +79.7 ps, L2 +30.4 | +22.1 ps (cluster 0 |
1).

3.2. That netlist read +60.4 ps after placement, in LVT cells alone. Mapping
for the grade's clock closed the start's paths: the accumulate left the ten
worst; the address update stays the worst path and now meets the clock (cluster
1, ``ex1_lsu_areg[0]`` into ``g_address_register[3].address_value[20]``, +43.2
ps; all ten worst at the end are address updates).

4. The Vt plan and its effect
-----------------------------

4.1. The plan is Floorplan and clocking, sections 10.4 to 10.7: LVT by default,
SLVT only through the Vt passes, after placement (target +40 ps) and on the
routed layout (target +20 ps), on the paths that miss the target, the longest
stage delays first, cells with little hold slack passed over, a stop at 20% of
the cells under the cap of 25%.

4.2. In grade-1 and grade-2 no path missed either target: the Vt stage read
+49.4 ps and the ECO pass +43.3 ps, and both ended ``(target met)`` with no
swap. The grade's final netlist is all LVT: ``slvt_share: 39061 cells (slvt 0,
lvt 39061, rvt 0, sram 0), SLVT 0.00%``; ``checks/slvt_units.py`` gives 0 SLVT
cells in every unit. That table names a unit only for cells whose instance names
carry one (registers and instantiated cells, about 5,600 of the 39,061); the
synthesis's other cells (22,795) and the cells that the flow added (repair, hold
and port buffers, the tree: about 10,600) are counted by name class, not by
unit. With no SLVT cell this does not matter; with some, the swap report's end
points (4.3) say where they work.

4.3. Trial vt-trial-1 ran the grade's flow as run grade-1 had it, with SLVT fill
and the Vt report's end points added (the ECO round's hold margin at 12 ps), in
a scratch folder on 4 threads, with targets of +90 ps after placement
and +70 ps on the routed layout (``VT_PLACE_TARGET``, ``VT_ECO_TARGET``), so that
the passes had work:

=============================== ============== ==============
Figure                          grade-2        vt-trial-1
=============================== ============== ==============
SLVT cells after the Vt stage   0              145 (0.47%)
setup after the Vt stage        +49.4          +90.1
L1 after the Vt stage           +57.7          +92.9
SLVT cells after the tree       0              31
setup after the tree            +34.8          +43.0
SLVT cells swapped by ECO pass  0              33
SLVT cells, final               0              64 (0.16%)
setup, ECO stage                +43.2          +67.2
L1 | L2, ECO stage              +71.6 | +75.9  +79.9 | +94.1
hold, ECO stage, fast           +15.0          +13.8
=============================== ============== ==============

The Vt stage's six rounds swapped 67, 35, 20, 14, 5 and 4 cells (455 paths
under the target at first, none at the end); no cell was passed over for
hold. The swaps lay on paths into: the MAC (38 cells), the load/store unit's
address registers (32), cluster 0's operand registers (13), the ALU results
(18), the shifter results (17), and the core side of the register port
(the status flags ``u_cfg_core.sat0`` and ``sat1``, 16, and ``read_data``, 9);
of the MAC's 38, 32 end at the product sums ``ex2_sum0`` and ``ex2_sum1`` and 6
at the accumulators. By cell, full adders (16), OR2x4 (12), XNOR2x2 (10) and
BUFx2 (10) led. Hold at the end was +13.8 ps. Not signed off; the trial shows
that the passes act: its ECO stage read +67.2 ps with 64 SLVT cells (0.16% of
the cells), against grade-2's +43.2 ps with none. The two layouts differ by
more than the swaps (the trial ran grade-1's flow, with its ECO hold margin of
12 ps), so the difference is not the swaps' gain alone.

Pictures, drawn by ``flow/stages/image_vt.py`` from the ECO stage's DEF, SLVT
cells in red, LVT cells in grey, registers framed: ``doc/images/asap7_fast_eco_vt.png``
(run grade-2: no SLVT cell) and ``doc/images/asap7_fast_vt_trial.png`` (vt-trial-1:
64 SLVT cells, in the load/store bands at the south and in the execution bands).
The swaps of the trial are in ``runs/excerpts/vt_trial1_swaps.txt``.

4.4. Found by the trial: (a) the tree stage's repairs kept only 31 of the 145
placement swaps: 105 came out as LVT masters, since a repair that resizes a
cell chooses among the cells not barred, and 9 were removed; those 31 and all
33 swaps of the ECO pass reach the end. Most of what the placement pass buys
is therefore spent by the tree stage's repairs. (b) The fill stage stopped on
its first attempt (``[ERROR DPL-0050] No fillers found for SLVTN``; that log was
overwritten by the second attempt): SLVT cells need fill of their own implant beside them, and the
grade's setup now lists SLVT fill and decap too. Neither touches the grade's
own layouts, which have no SLVT cell.

5. Timing by stage
------------------

5.1. Run grade-2, in the flow (``timing.txt`` of each stage; estimated wires
to global route, extracted after; ideal clocks before the tree):

=============================== ====== ====== ====== ============ ====== ======
Figure                          place  vt     cts    route_global final  eco
=============================== ====== ====== ====== ============ ====== ======
worst setup, slow               +60.4  +49.4  +34.8  +33.4        +43.3  +43.2
loop L1, slow                   +77.1  +57.7  +44.7  +53.8        +71.5  +71.6
loop L2, slow                   +83.5  +72.4  +72.0  +75.9        +83.6  +75.9
worst hold, fast                -6.9   -6.8   +15.0  +15.0        +11.9  +15.0
total negative slack            0      0      0      0            0      0
=============================== ====== ====== ====== ============ ====== ======

5.2. Before and after, on routed layouts (grade-start: release 1.0's layout at
the grade's clock; grade-2: the grade's ECO stage; flow timing):

=============================== ============ ============
Figure                          grade-start  grade-2
=============================== ============ ============
worst setup, functional mode    -53.0        +43.2
worst setup, scan enable free   -48.8        +43.2
total negative slack            -13,241      0
loop L1                         -12.2        +71.6
loop L2                         -23.6        +75.9
worst hold, fast                +11.2        +15.0
=============================== ============ ============

5.3. The loops at every corner on the grade's routed layout (``make
grade-loops``, run grade-2): L1 +72.3 | +93.6 ps (cluster 0 | 1), L2 +83.9 |
+76.0 ps at the slow corner; +314.8 ps or more at typical and +443.9 ps or more
at fast; ``loop_corners: pass, both loops met at slow, typical, fast``. No timing
exception touches either loop (``checks/loop_exceptions.py`` on the grade's
constraints: pass).

6. Sign-off
-----------

6.1. Run grade-1 (working build, the grade's files as first written and not yet
committed, the ECO round's hold margin at 12 ps): every check passed but ``record`` (the grade had
no recorded figures yet): setup +43.422 ps, hold +12.386 ps. The hold goal of
+10 ps then had 2.4 ps in hand; the ECO round's hold margin was raised to 15 ps.

6.2. Run grade-2 (working build of commit f4a5758, whose layouts the release
commit a1573e7 keeps; ``signoff run signoff/dsp_core_asap7_fast.toml -j 8
--record``): ``SIGNOFF PASS dsp_core_asap7_fast: 27 passed``. Figures:
setup +43.376 ps (SS, func; shift +657.7 ps), hold +15.025 ps (FF, the same in
func and shift; TT +22.6 ps, SS +38.0 ps), router violations 0, DRC 0, power 6.504 mW on the
workload at 904.22 ps (leakage 0.052 mW), static drop VDD 0.84143% (5.89 mV), VSS
1.0767% (7.54 mV), cell area 5,681.3 um2, 62.88% of the core, 28,942 logic cells
by the size check (buffers and ties aside; limit 56,000), wire 280,609 um with
none on M8 or M9 and the grid on M8 and M9 (routing check), bench goals 4 MACs
per cycle, 1 stall cycle per cross read, MAC result in 6 cycles (goals check).

6.3. Own checks of grade-2 (``make grade-own-checks``): scan flush ``pass, 16
chains``; four-state reset ``pass`` at 0.90422 ns; loops pass (5.3); SLVT 0.00%;
drop per rail ``pass`` against 3%; eqcheck ``Verdict: EQUIVALENT (exit 0)`` against
the patched RTL (mode replace, registers free, ``scan_en`` held at 0); pin table
equal to release 1.0's (129 rows). Hand-off: ``timing views: PASS`` and
``compare views asap7_fast: PASS`` (integration notes, section 7).

6.4. Beside release 1.0 (runs release-1.0 | grade-2):

=================================== ==================== ====================
Figure                              release 1.0          grade
=================================== ==================== ====================
clock period                        1,017.25 ps          904.22 ps
setup, sign-off                     +64.5 ps             +43.4 ps
hold, sign-off                      +11.2 ps             +15.0 ps
overflow, edges and tracks (a)      37, 38               22, 22
drop VDD, VSS (share 1%)            0.82%, 1.19%         0.84%, 1.08%
power on the workload               5.837 mW             6.504 mW
leakage                             0.049 mW             0.052 mW
cell area                           5,451.7 um2          5,681.3 um2
utilisation at the end              60.35%               62.88%
SLVT share                          0.00%                0.00%
=================================== ==================== ====================

(a) Gcell edges over the adjusted capacity, and the tracks by which they are
over, in the global route before detailed routing, by the router's count
(GRT-9010), as the run record *Global-route overflow* counts them. By the
congestion map's boxes (``congestion_summary.txt``) all the grade's lie under a
grid strap, against 87% of release 1.0's (the rest in the sample bus's edge
columns); detailed routing ends with 0 violations. The drop misses the block's share of 1% on VSS (Floorplan and
clocking, 5.4), as release 1.0's does; both stay listed in ``signoff/pending``.
Power is higher by the faster clock: per cycle, 5.88 pJ against 5.94 pJ.

7. What failed on the way
-------------------------

7.1. The first floorplan stopped twice (logs not kept): a pin's placement status
given as FIXED, which the database names FIRM; and a region's box, which the
database does not let go once made, so the fences are now made again with
release 1.0's boxes.

7.2. The hand-off's timing-view check read the grade's setup file outside the
layout tool, where the flow library's ``flow_setting`` does not exist; the Vt
file now reads its trial settings from the environment itself.

7.3. The Vt stage reads the same placement 11 ps worse than the placement
stage's own report of it (+49.4 against +60.4 ps), on the database reloaded with
the same constraints and wire settings. In a scratch session the reloaded
database read +49.4 ps on the placement's wire estimate and +60.0 ps on global
routes, which agrees with the placement stage's own reading (output not kept);
the cause in the tool was not found. The Vt pass judges by the stricter reading.

7.4. The abstract would count SLVT implant obstructions as a change against
release 1.0's abstract (a scratch database with five swapped cells failed
``compare_views.py``); the grade has no SLVT cell, so this did not arise.

7.5. No attempt at timing failed: the grade met the clock on its first layout,
so the issue's three attempts were not needed.
