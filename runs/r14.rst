=====================================
Release 1.4: low-power IHP base
=====================================

Release 1.4 is a new all-layer IHP base, ``dsp_core_ihp_lp`` (*Architecture plan*,
section 10): release 1.3's metal-only change written into the RTL (XERR), REV 0x20,
and power measures, in release 1.0's outline, pins and pin order, with release 1.3's
spare plan, at 196.608 MHz, against the IHP limits and the level's power goals
(power_mw at most 39.7, workload_energy_nj at most 1,663, workload_ns within one
``clk`` cycle of 41,895.9 ns). The release is IHP only; figures are IHP's, setup at
the slow corner and hold at the fast corner. Runs of the working build:

- ``release-1.3``: the 1.3 base's sign-off in the release run of release 1.3 (its
  power table ``power/instances.tsv`` and activity are the source of section 1);
- ``r14-power-r13``: the window power runs of the 1.3 base (``make r14-power-r13``,
  sign-off ``--only power`` on the configurations ``signoff/power/dsp_core_ihp_r13_*``);
- ``r14-t0`` to ``r14-t5``: power-only sign-off runs (``--only power``, and
  ``--only timing,power`` for ``r14-t2``) of trial layouts of the level, each with its
  own ``--out`` (section 3);
- ``r14-1``: the level's layout from commit 59e8696's files (``make r14-layout``) and its
  whole sign-off with ``--record`` (section 4), and ``r14-power-lp``, its window power
  runs (``make r14-power-lp``).

A fresh-clone rehearsal of the level's own steps, ``r14-clone-1``, is in section 7.
The release run ``release-1.4`` (commit cfe1b2a; run record "Run release-1.4",
``runs/release14.rst``) rebuilt releases 1.0 to 1.4 from a fresh clone and gave the
level's figures of r14-1 again, at the release bars (section 8.1).

1. Where the power goes: the release 1.3 base
---------------------------------------------

1.1. Windows (``r14/power/windows.py``: the locked bench in Verilator as sign-off builds
it, with a probe module of the project's own bound into ``dsp_core`` that reads the
pipeline's state each cycle; each window checked against sign-off's own gate-level
activity by ``r14/power/check_windows.py``). The workload run is 8,237 ``clk`` cycles:
the filter program (17 reset cycles, a 34-cycle access freeze, 3,047 busy cycles with
3,041 pairs, then register-port readout with the core frozen), a second short burst,
and a latency program, each followed by readout. In all: 3,225 busy cycles, 4,810
frozen, 168 empty (no bundle anywhere, not frozen), 34 in reset.

======= ============= ====================== ====== ===========================================
window  run           ns                     cycles what holds
======= ============= ====================== ====== ===========================================
kernel  workload      0 to 15,878.5          3,122  3,047 busy, 34 frozen, 24 empty, 17 reset
readout workload      15,878.5 to 41,895.9   5,115  4,776 frozen, 178 busy, 144 empty, 17 reset
frozen  workload      24,138.2 to 32,235.1   1,592  frozen and empty, 50 register reads
stalled register_port 120,243.2 to 128,035.0 1,532  stalled with bundles in flight
empty   register_port 243,232.9 to 277,787.1 6,794  empty, not frozen
======= ============= ====================== ====== ===========================================

1.2. Power of the 1.3 base by window (runs release-1.3 and r14-power-r13):

============ ======= ========= =======================================================
window       mW      nJ        share of the run's energy
============ ======= ========= =======================================================
whole run    44.157  1,850.00  100%
kernel       89.729  1,424.76  77.0%: the busy kernel holds most of the energy
readout      16.119  419.37    22.7% (over 62% of the run's time)
frozen       13.797  111.72    70 pJ a frozen cycle, against 456 pJ a kernel cycle
stalled      13.350  104.02
empty        29.879  1,032.43  an empty core that is not frozen: every stage gate open
============ ======= ========= =======================================================

Kernel and readout add up to 1,844.13 nJ, 5.87 nJ (0.32%) under the whole run: all of
it in the flops' internal power, whose clock-pin tables sign-off weights by each
window's mean duty (switching, clock and leakage add up exactly; the check
``check_windows.py`` fails if they do not).

1.3. By unit, mW (whole | kernel | frozen), from ``r14/power/tables.py`` (each logic
cell goes to the unit that owns most of the register inputs that its output reaches;
0% of the power is left unattributed):

- register files 3.50 + 3.64 | 8.96 + 9.35 | 0.08 + 0.07; read muxes and bypass
  1.01 + 1.16 | 2.64 + 3.04 | 0; ALU 0.29 + 0.28; shifter 0.21 + 0.23;
- MAC 3.63 + 3.64 | 9.18 + 9.20 | 0.03 + 0.04; LSU 2.17 + 2.09 | 4.23 + 4.17 |
  0.89 + 0.79 (the bench's random memory read data at the load-return words);
- stage registers 2.12 + 2.12 | 5.10 + 5.14 | 0.02 + 0.02;
- input buffers 0.85 + 0.92; pass-through 5.94 | 5.95 | 5.92 (the fixed share);
  register port 0.68; control 0.27; scan-chain buffers 0.78 (toggling with the
  pass-through's data); spares and ties 0.96 | 0.98 | 0.94;
- clock tree 7.69 | 13.75 | 3.61.

1.4. By class, whole run (mW): clock network 8.250 (the ``clk`` tree before the gates
3.398, buffers behind the 124 gates 4.255, the gates 0.562, the ``cfg_clk`` tree
0.036); flip-flops' clock pins 9.199 (gated 6.259, free clock 2.940); flip-flops'
data pins 11.556 (gated 9.548, free 2.008); combinational 15.151. The split of a
flop's power into clock pin and data is the project's own timer session on sign-off's
files (``r14/power/flop_split.tcl``: once as run, once with every flop pin but CLK at
zero toggles); its totals equal sign-off's per flop. In the kernel the classes are
14.612, 18.417, 23.535 and 33.165 mW.

1.5. Flops whose clock runs (GCLK rises over clock rises): 2,613 of 5,613 a kernel
cycle, 470 a frozen cycle (the 426 on the free clock, the 32-bit CYCLES counter and
the register port's access registers). The stage gates open in 0.989 of kernel cycles:
in the filter kernel every slot of both clusters works, so gating a stage field by
its slot saves almost nothing there (design review, DR-19). The tail of each input
buffer and the cross-read registers never open in the run.

1.6. The finding that set the plan: a D-pin toggle of the kit's scan flop costs about
twice a clock edge even while the flop's clock is gated off (a least-squares fit over
all 5,613 flops of run release-1.3: 0.0206 uW per M clock toggles/s, 0.0417 uW per M
D toggles/s, 0.0224 uW per M Q toggles/s). Registers that load through gates of their
own still see their D pins follow shared write data in every cycle: the register
files' 1,536 entry flops (D at 36 M toggles/s while their gates open at 18.6), the
load-return words (D at 98, the bench's memory read data in every cycle), the base and
length registers (36, gates at 1.6), the addends, the input buffers' tails (31, gates
never open) and the cross-read registers (38, never open). Flops' data pins take
11.6 mW of the 44.2.

2. The plan: measures and forecasts
-----------------------------------

2.1. Each measure was forecast before the run that measured it. Forecasts of the RTL
measures: ``r14/function/forecast.py`` (written 22:14, before the first layout of the
level's RTL): RTL simulation of the workload on release 1.3's change and on release
1.4, each group's toggles priced by the fit of 1.6; its outputs are
``runs/excerpts/r14_forecast.txt`` and ``r14_forecast_isolation.txt``.

================================================ ============================== ==========================
measure (reason: the base's power, 1.6)          forecast                       measured (section 3, 4)
================================================ ============================== ==========================
f1-f6 data isolation of gated registers (1.6)    4.09 mW (170 nJ); f1 register  with a to d: 5.25 mW
                                                 files 1.85, f2 load return     (r14-t1 against release-1.3)
                                                 0.86, f3 base/length 0.78, f4
                                                 addends 0.23, f5 tails 0.28,
                                                 f6 cross-read 0.10
a MAC extract fields, b shifter's accumulator-   a 0.19, b 0.42, c 0.26,        (within the 5.25 above)
write fields, c R5 operand of a load, d operand  d 0.14 mW (net of new gates;
registers of an unused slot                      0.93 in all)
spare flops behind a gate per island             about 0.7 mW (0.96 less the    0.78 mW (r14-t0, the spares'
                                                 56 gates' clock pins)          row 0.959 to 0.182 mW)
power recovery stage (downsizing, buffer         0.2 mW (a flow estimate on     0.61 mW (r14-t3 eco to
removal on slack above the kept margins)         release 1.3's routed base)     recover)
clock gates by open share, mostly closed ones    none written before the run    0.43 mW, clock network
near the trunk (DR-22)                                                          0.39 mW (r14-t5)
================================================ ============================== ==========================

2.2. Tried on the release 1.3 base and not taken, with the project's own estimate
(OpenROAD's power with release-1.3's activity on estimated wires; its total read 44.6
mW against sign-off's 44.16):

- smaller clock buffers (root buf_8, list buf_2, buf_4, buf_8): clock network 8.79 to
  8.42 mW, total 44.6 to 44.4 mW; setup +316.5 to +269.6 ps in the flow;
- the tree stage's setup margin 0.45 ns in place of 0.6 (fewer repair cells): no
  change of power, setup +316.5 to +191.0 ps;
- laypnr's ``repair_timing -recover_power 100`` on the routed base: 44.6 to 44.4 mW,
  setup +316.5 to +268.0 ps.

3. Trial layouts
----------------

3.1. Each trial is a whole layout of the flow (``make r14-layout R14_LAYOUT=...``) and
a power-only sign-off run with its own ``--out``; setup is the flow's at its last stage
(the ECO and recovery stages extract as sign-off does and read within 1 ps of it),
except r14-t2's, which is sign-off's.

====== =========================================================== ======== ======== ============
run    layout                                                      power mW setup ps verdict
====== =========================================================== ======== ======== ============
r14-t0 release 1.3's change RTL, spares gated (GATE on a tie-low)  43.507   +274     gate untimed
r14-t1 RTL with a to d and f1 to f6, spares not gated, ECO stage   38.912   +134.5   setup short
r14-t2 as t1, spares gated (GATE on rst), recovery stage           37.609   +137.0   setup short
r14-t3 as t2 without d, ECO stage                                  38.077   +264.1   taken
       the same, recovery stage                                    37.469   +259.3
r14-t4 as t3 without c and d, ECO stage                            none     +205.5   no power run
       the same, recovery stage                                    none     +275.0
r14-t5 as t3, 80 gates open in at most 10% of cycles placed at the 37.650   +213.9   not taken
       nearest level-2 clk buffer, ECO stage
       the same, recovery stage                                    37.407   +237.8
====== =========================================================== ======== ======== ============

3.2. The island gate with GATE on a tie-low of its own (the plan's first form): the
timer took the gate's output as constant in func and in shift and left the 112 spare
flops untimed; check ``constrained`` failed with 72 unconstrained endpoints in each mode
(``--only timing`` on r14-t0's layout). With GATE on the core's retimed reset ``rst``
(high only in reset), r14-t2 passed ``constrained`` (19 of 19), ``clocks`` (16 of 16) and
``slack``: the flops are timed in both modes, and the chains shift through them (SCE on
``scan_en``). The island keeps its tie pair; a metal-only change moves GATE from ``rst``
to the pair's tie-high (``flow/ihp_lp/spares.plan``).

3.3. Measure d cost setup and saved nothing: with it the worst paths ended at the new
operand registers (``u_cl1.ex1_operand_alu``, ``_mac``), captured 0.14 ns earlier than
the register file's entries launch; without it setup read +264.1 ps (r14-t3) against
+134.5 to +137.0; the workload's kernel uses every slot, and r14-t3 with recovery read
37.469 mW against 37.609 with d (r14-t2). The level drops d; c stays (the kernel's
bundles are loads, whose R5 operand is unused in every busy cycle).

3.4. r14-t2's recovery stage removed the buffer behind pass-through stage-1 flops and
took three of them over their 300 fF capacitance limit (check ``electrical`` failed:
319 fF at ``u_pass.stage1_data[34]``). The stage now leaves the pass-through's cells
and nets as they are (``r14/flow/recover.tcl``).

3.5. DR-22 (r14-t5): the mostly-closed gates (register-file entries, load-return words,
address, base and length registers, tails, cross-read and register-port gates: 80
gates open in at most 10% of the run's cycles) placed at the nearest level-2 buffer of
the ``clk`` tree before the tree is built (``LP_CLOCK_GATE_PLACES``) cut the clock
network from 8.646 to 8.253 mW at the ECO stage (0.43 mW in all) and cost 50 ps of
setup there (+264.1 to +213.9, under the goal of +226.6 ps); the recovery stage brought
it to +237.8. Not taken: the level meets its power goal by 2.7 mW without it, and the
setup margin is the goal that a later metal-only change needs (DR-20). The level's
gates stand where the placer puts them, with their sinks; each gate's open share is in
``runs/excerpts/r14_clock_gates.rst``.

3.6. Setup moves by tens of ps between layouts of nearly the same netlist: r14-t3 (measure
d's registers moved back to the stage clock, its three gates left without loads) read
+264.1 ps at the ECO stage, r14-1 (measure d removed from the RTL) +350.9 ps; r14-t4
(c and d off) read +205.5 at the ECO stage and +275.0 after recovery. Single trials
therefore judge setup to within several tens of ps.

4. The level: run r14-1
-----------------------

4.1. ``make r14-layout`` (``r14/layout.mk``) from commit 59e8696's files: synthesis of
``build/r14/src/rtl`` (the patch chain of release 1.3's change, then ``r14/rtl.patch``
and ``r14/tb.patch``), floorplan from release 1.0's floorplan DEF, placement with the
gated spare islands and the revision ties, tree, global and detailed route, fill,
final, ECO and power recovery stages, each saving its database, at 8 threads. About 8
minutes. Stage setup (flow): place +289.6, tree +133.1, global route +468.7, ECO +350.9,
recovery +369.9 ps; hold +65.8 ps.

4.2. ``signoff run signoff/dsp_core_ihp_lp.toml -j 8 --record``: SIGNOFF PASS, 28
passed (frozen, macros, rebuilt, levels, faults, record not applicable), 13 minutes.
Excerpt: ``runs/excerpts/r14_signoff_r14-1.txt``.

============================== ==================== ======================== ===========
figure                         release 1.3 base      dsp_core_ihp_lp (r14-1)  target
                               (release-1.3)
============================== ==================== ======================== ===========
power_mw (workload, typical)   44.157               37.014 (-16.2%)          <= 39.7
workload_energy_nj             1,850.0              1,550.7                  <= 1,663
workload_ns                    41,895.9             41,895.925               41,890.8 to 41,901.0
setup_slack_ns                 +0.3168              +0.3697                  >= +0.2266
hold_slack_ns                  +0.0605              +0.0656                  >= +0.030
ir_drop_pct (worst rail)       0.7185 (VDD)         0.3907                   <= 0.667 (share)
router_violations              0                    0                        0
cell area um2 / utilisation    886,957 / --         902,087 / 64.4%          --
clock power mW                 8.250                7.909                    --
clock latency / skew ns        1.437 / 0.147 (flow) 1.493 / 0.159            --
============================== ==================== ======================== ===========

4.3. Power by class, whole run, before and after (mW): clock network 8.250 to 7.909;
sequential 20.755 to 16.115; combinational 15.151 to 12.989; leakage 0.012 to 0.012.
By window and unit: section 4.7.

4.4. Clock tree (route_global stage's report): ``clk`` 1,024 buffers (1,033 in the 1.3
base), 190 gates (122; the level adds 6 RTL gates in each cluster for measures a to c
and 56 island gates), 6 to 8 levels (7), insertion 1.339 to 1.511 ns at the slow
corner (1.360 to 1.507), skew 172 ps there (147); sink slew at most 138 ps (126).
Sign-off: clock latency 1.493 ns, skew 159 ps, clock-pin slew 97.5 ps at typical.

4.5. Global-route overflow after the global-route stage's repairs: 185 gcell edges by
207 tracks over the adjusted capacity (release 1.3 base: 234 by 258; release 1.0: 128
by 139), 77% in the register-file bands, 18% under a grid strap, all within raw
capacity; detailed routing 0 violations.

4.6. Drop (DR-21): every rail of the pass-through columns joins each strap of its net
there (``r14/flow/pass_grid.tcl``; release 1.0's grid joins every second strap
elsewhere). On one netlist (the level's RTL as it stood at 22:07, two layouts, sign-off ``--only
ir``): VDD 0.704% (8.45 mV, at ``u_pass.stage1_data[109]``) with release 1.0's grid,
0.422% with the columns joined; VSS 0.563% and 0.409%. On one placement the change
costs 20 edges and 41 tracks of global-route overflow (1,200 by 1,291 against 1,220
by 1,332 at the first global route after the tree). r14-1: VDD 0.391% (4.69 mV, at a
hold pad at (8.6, 268.2) um, above the west fence), VSS 0.347%, within the block's
share of 0.667% (*Floorplan and clocking*, 5.4).

4.7. Power by window, the level beside the release 1.3 base (runs r14-power-r13 and
r14-power-lp, the same windows of the same locked runs; tables by unit and class in
``runs/excerpts/r14_r13_*.rst`` and ``r14_lp_*.rst``):

============ ============== ================ ============== ================ ================
window       base mW        base nJ          level mW       level nJ         saved
============ ============== ================ ============== ================ ================
whole run    44.157         1,850.00         37.014         1,550.74         299.3 nJ, 16.2%
kernel       89.729         1,424.76         74.262         1,179.17         245.6 nJ, 17.2%
readout      16.119         419.37           14.079         366.30           53.1 nJ, 12.7%
frozen       13.797         111.72           12.428         100.63           9.9%
stalled      13.350         104.02           12.018         93.64            10.0%
empty        29.879         1,032.43         24.835         858.15           16.9%
============ ============== ================ ============== ================ ================

4.8. By class, whole run, base to level (mW): clock network 8.250 to 7.909 (the ``clk``
tree before the gates 3.398 to 3.619, buffers behind the gates 4.255 to 3.472, the gates
0.562 to 0.763 with 192 gates against 124); flops' clock pins 9.199 to 7.735 (gated 6.259
to 5.729, free clock 2.940 to 2.006: the spare flops now behind their island gates);
flops' data pins 11.556 to 8.381 (gated 9.548 to 5.565: measures f1 to f6); logic
15.151 to 12.989.

4.9. By unit, whole run, base to level (mW): register files 7.14 to 3.82 (f1); LSUs
4.26 to 2.70 (f2, f3, c); stage registers 4.24 to 3.52 (a, b, c); spares and ties 0.96
to 0.19 (island gates); scan-chain buffers 0.78 to 0.28; clock tree 7.69 to 7.15; input
buffers 1.77 to 1.43 (f5); MACs 7.26 to 7.51; pass-through 5.94 to 6.49 (the fixed
share: its stage-1 flops now drive their long wires to the east edge with fewer
buffers between, so the flops' own switching grew; no measure touched it).

4.10. Measured against forecast (section 2.1): the RTL measures f and a to c, 4.95 mW
forecast against 5.25 measured with d (r14-t1, which also held d's 0.14); the island
gates, 0.7 forecast against 0.78 measured at the spares' row (r14-t0) and 0.77 on the
level's unit table; the recovery stage, 0.2 forecast against 0.61 measured (r14-t3).
Each measured saving also holds the layout's own variation from run to run (3.6).

5. Function
-----------

5.1. ``make r14-function``: the locked model tests, release 1.3's XERR model tests and
release 1.4's REV tests on the patched model, and release 1.4's REV tests failing on
release 1.3's change's model; the bench's 12 runs and the REV case on the level's RTL
(13 of 13 pass) and release 1.4's bench failing on release 1.3's change's RTL; REV
0x00, 0x10, 0x11 and 0x20 on each release's RTL, and a wrong REV stated, which fails;
88 mutants of every changed RTL line: 62 killed, 26 survive, each listed in
``r14/function/mutants.txt`` with its reason (a gate enable or isolation select whose
new term is stuck at 1 is release 1.3's logic for that register: no output changes;
a gate's test enable tied low changes only the shift mode, which no RTL bench run
enters). Sign-off's own mutant check passed (100% of its draw, control 100%). ``make
r14-mutant-proofs`` (not in CI, 11 minutes) proved each of the 8 surviving mutants of
dsp_cluster to change no output (the cluster's induction on the mutant against release
1.3's change); the other survivors of the no-output kind are covered by the unit
equivalence of 5.2.

5.2. Equivalence: sign-off's ``equiv`` and ``rtl`` checks (the routed netlist against the
level's RTL) passed, and the project's eqcheck of the routed netlist (``make
r14-own-checks``) gave EQUIVALENT with the 112 spare flops named. Against release
1.3's change RTL, REV aside (``make r14-unit-equiv``,
``runs/excerpts/r14_unit_equiv.txt``): dsp_regfile, dsp_load_return, dsp_lsu,
dsp_inbuf, dsp_control, dsp_cfg_core and dsp_mac proved equal in every cycle from a
zero start (ABC); dsp_cluster proved by induction with stated invariants, the ALU,
shifter and multiplier cores taken as the same uninterpreted functions in both
copies (275 s). Both bad inputs were refused: a register file that loads 0 for W3
(FAIL) and a cluster whose R5 operand loads at frozen edges (not proved). The
cluster's proof rests on the uninterpreted cores, its invariants and a start from
zeros; ``make r14-diffsim`` (four seeds of 200,000 random cycles of the whole core,
release 1.3's change against release 1.4, every output at every edge) found no
difference, and the same mutant (``c_enable_one``) differs at cycle 135; the bench's runs
and sign-off's gate simulation (24 of 24) stand beside them.

6. Own checks and hand-off
--------------------------

6.1. ``make -k r14-own-checks`` on r14-1's recovery stage (``runs/excerpts/r14_own_checks.txt``),
each pass: spares (1,456 cells in 56 whole islands, 2.33% of the other connected cells,
worst reach 130.2 um, 56 island gates with GATE traced to ``rst`` and their tie pairs
open); REV 0x20 from 16 ties on 8 nets, each within 18.9 um of a read-data register of
REV; 16 scan chains, 5,614 scan flops, the 112 spare flops named, each clocked through
its island's gate; scan flush through all 16 chains; four-state reset; both loops met at
the slow, typical and fast corners; the pass-through, 129 bits each through two
registers and buffers only; drop per rail 0.391% | 0.347% against 2% and against the
share of 0.667%; eqcheck EQUIVALENT; gate simulation of the bench's runs; pins and pin
order equal to release 1.0's. ``make -k r14-check-faults``: each of these checks failed
on a bad copy of the level's files, as it should (15 cases).

6.2. ``make r14-handoff r14-compare-views``: LEF, GDS and the timing views at slow and
fast (each corner's model in a session of its own, joint switching off) pass; the
abstract, pins and pin order equal release 1.0's (``compare views ihp_lp: PASS``);
the pin table ``doc/integration_pins_ihp_lp.rst`` is written from the ECO stage's routed DEF
(the release's pin-table rule reads that stage; the recovery stage moves no pin, and
the pins check compares the recovery stage's DEF with release 1.0's).

6.3. The spare gate's dry run (``make r14-gate-probe`` on r14-1): island c3r3's gate
moved from ``rst`` (a leaf net of its buffer tree) to the island's tie-high and
``spare_c3r3_flop0``'s D from its tie to ``u_cl0.ex1_operand_alu[52]``: 4 nets rewired,
no cell changed; in the flow's timing the flop's clock arrives at 1.433 ns and its D has
+3.91 ns of setup and +0.172 ns of hold. Sign-off's timing checks on it (``signoff run
... --only timing -D stage=gate_probe``, run r14-gate-probe) passed every item of slack,
clocks, constrained, electrical, exceptions and sdc, setup +369.7 ps and hold +65.6 ps
as on the level: the used flop is clocked and timed in both modes. This route is an
ECO round, not release 1.3's route under held masks.

7. Fresh-clone rehearsal r14-clone-1
------------------------------------

7.1. Not the release run: a fresh clone of commit c17d7ff beside the project's checkout
(so that sign-off judged the lock), release 1.0's layouts and hand-off views that the
level reads (``make layout``, ``make handoff``), then ``make r14-function`` and ``make
r14-signoff R14_SIGNOFF_FLAGS=--release``, one after another (script of the working
machine, logs outside the repository), 00:28 to 01:03 UTC on 25 December.

7.2. ``make r14-signoff`` with ``--release``: exit 0. The level's layout rebuilt from
the clone is byte for byte r14-1's (the recovery stage's DEF compared), and its sign-off
gives ``SIGNOFF PASS dsp_core_ihp_lp: 29 passed`` at the release bars (frozen, macros,
rebuilt, levels, faults not applicable), every figure equal to r14-1's but the bench's
run time; the check ``record`` compared 18 figures with ``runs/signoff.csv`` and passed.
The own checks, the hand-off views and the comparison with release 1.0's views passed.
Excerpt: ``runs/excerpts/r14_signoff_r14-clone-1.txt``.

7.3. ``make r14-function`` stopped in the clone (exit 2) at REV by release: release
1.1's source copy ``build/eco1/src``, which CI's and the release run's earlier steps
make, was not a prerequisite of ``r14-rev-releases`` (fixed in commit c43b194). Its
other parts passed (model tests, the bench's 13 runs, the mutants). In the same clone,
``make eco1-src`` then ``make r14-function``: exit 0 (model tests, the bench's 13 runs
and REV case, REV on each release's RTL, 62 of 88 mutants killed and 26 listed, as in the
working build).

8. Open
-------

8.1. Closed: the release run ``release-1.4`` (a fresh clone of commit cfe1b2a, the
lock judged, releases 1.0 to 1.3 rebuilt and signed off, then the level's function
and sign-off targets with ``--release``) ran on 25 December, 02:39 to 06:01 UTC, each
step exit 0: ``SIGNOFF PASS dsp_core_ihp_lp: 29 passed``, the recovery stage's DEF
equal to r14-1's byte for byte, every figure of section 4 again (run record "Run
release-1.4").

8.2. Deviations from the plan, each measured: the island gates' GATE on ``rst`` (3.2);
the operand registers of an unused slot not gated (3.3); the mostly-closed clock gates
left with their sinks (3.5).

8.3. CI on a clean clone with an empty HOME: 55 of 55 steps passed on 9ab8a39 in 31 min
17 s and on 6a87442 in 31 min 5 s, over the 30-minute aim, and on 4d3746d in 27 min 55
s and on ee5d01e in 21 min 38 s; no step was left out for time. The release 1.4 steps take about 8 minutes of it.

8.4. Mutants: 26 of 88 survive the bench, each listed (7 gate test enables tied low,
which only the netlist scan flush shifts through; 19 that change no output, proved by
the unit equivalence or the cluster's mutant proofs).

8.5. Weaknesses seen on the way and left: ``checks/loop_corners.py`` reads the typical
extraction at every corner (inherited from release 1.0); release 1.3's own drop check
bounds IHP rails at 3% where the limit is 2% (this release's check uses 2% and the
share); the project's gate simulation of the level uses one seed (sign-off's uses three
random starts and all ones); the four-state reset check reads outputs only.

8.6. Global-route overflow 185 by 207 gcell edges by tracks, all within raw capacity
(pending row ``r14_global_route_overflow``); the power figures are sign-off's, without
glitches.
