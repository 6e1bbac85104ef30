# dsp_core: dual-cluster VLIW DSP execution core

`dsp_core` is a flat, logic-only dual-cluster VLIW DSP execution core. Each
cluster has a 24-entry register file with six read and four write ports, an
ALU, a dual 16x16 MAC with four 40-bit accumulators, a 40-bit shifter and a
load/store unit with modulo addressing. The clusters take one decoded bundle
each per cycle from a sequencer and drive one data-memory port each. A
128-bit sample bus crosses the block in two register stages, and a register
port on its own clock holds the mode and status registers. The same RTL is
hardened as two macros: ASAP7 at 983.04 MHz and IHP SG13G2 at 196.608 MHz;
release 1.2 adds a faster ASAP7 grade at 1,105.92 MHz in the same footprint.

![ASAP7 macro after routing and ECO, registers coloured by unit (release 1.0)](doc/images/asap7_eco.png)

**State: releases 1.0, 1.1, 1.2, 1.3 and 1.4 signed off.**
Release 1.4, the low-power IHP base `dsp_core_ihp_lp`, is commit cfe1b2a and run
`release-1.4` (`runs/release14.rst`): from a fresh clone of cfe1b2a beside the
project's checkout (so that the lock is judged), `make signoff`, `make eco1-signoff`,
`make grade-signoff`, `make r13-function`, `make r13-signoff` and `make r13m-signoff`
(the last two with `--release`) rebuilt and signed off releases 1.0 to 1.3 with the
figures of their release runs, then `make r14-function` passed and `make r14-signoff`
with `--release` gave `SIGNOFF PASS dsp_core_ihp_lp: 29 passed` at 37.014 mW and
1,550.7 nJ on the workload (goals 39.7 mW and 1,663 nJ), with every own check,
hand-off check and view comparison passing (exit 0 each). Its layout equals the
working build's run r14-1 (`runs/r14.rst`) byte for byte. Release 1.3, the
ECO-ready bases `dsp_core_asap7_r13` and `dsp_core_ihp_r13` and the metal-only
change `dsp_core_asap7_r13m` and `dsp_core_ihp_r13m` on them, is commit 3a271f7
and run `release-1.3` (`runs/release13.rst`): from a fresh clone beside the
project's checkout (so that the lock is judged), `make signoff`, `make
eco1-signoff` and `make grade-signoff` rebuilt and signed off releases 1.0, 1.1
and 1.2 as before, `make r13-function` passed, and `make r13-signoff` and `make
r13m-signoff` with `--release` gave `SIGNOFF PASS` on all four new levels, with
every own check, hand-off check and view comparison passing (exit 0 each). The
release 1.3 figures below are that run's; run release-1.4 rebuilt releases 1.0
to 1.3 with the same figures. Release 1.2 is commit a1573e7 and run
`release-1.2` (`runs/release12.rst`); release 1.1 is commit e566c77 and run
`release-1.1-r2` (`runs/release11_r2.rst`); release 1.0 is commit 7f4a6e8 and
run `release-1.0`. CI (`.ci/run`) on a clean clone of 3a271f7 with an empty
HOME: 45 of 45 steps passed in 24 min 11 s; CI of ee5d01e (release-1.4's records on
cfe1b2a's files), with release 1.4's steps: 55 of 55 passed in 21 min 38 s.

## Release 1.4: a low-power IHP base

![dsp_core_ihp_lp after routing and power recovery, spare islands marked (run r14-1)](doc/images/ihp_lp_spares.png)

Release 1.4 is a new all-layer IHP base, `dsp_core_ihp_lp`: release 1.3's metal-only
change written into the RTL (XERR), REV 0x20, and power measures chosen from the 1.3
base's power table, in release 1.0's outline, pins and pin order, with release 1.3's
spare plan, at 196.608 MHz (*Architecture plan*, section 10; run record *Release
1.4*, `runs/r14.rst`; *Floorplan and clocking*, section 12; integration notes,
section 9; design review, section 6). ASAP7 is not part of it; releases 1.0 to 1.3
are unchanged. The measures: the data pins of registers that load through gates of
their own held still while they are not written (register files, load-return
words, base and length registers, addends, input-buffer tails, cross-read
registers); the MAC's extract fields, the shifter's accumulator-write fields and the
R5 operand of a load behind gates of their own; a clock gate per spare island; and a
power recovery stage (downsizing and repair-buffer removal on slack above the kept
margins). The figures are run r14-1's: the layout of commit 59e8696's files (`make
r14-layout`) and its sign-off with `--record` on the working build; the release run
`release-1.4` (`runs/release14.rst`), from a fresh clone of commit cfe1b2a with
`--release`, rebuilt the same layout byte for byte and gave every figure of this
table again.

| target (issue 21; locked limits and the level's goals) | IHP (run release-1.4; r14-1's figures are equal) | check |
|---|---|---|
| sign-off at the release bars from a fresh clone, the lock judged | `SIGNOFF PASS dsp_core_ihp_lp: 29 passed` (release-1.4, commit cfe1b2a; r14-1 on the working build: 28 passed, without `--release`) | `signoff run --release` |
| power on the workload, at most 39.7 mW | 37.014 mW (release 1.3 base: 44.157) | goals |
| energy on the workload, at most 1,663 nJ | 1,550.7 nJ (base: 1,850.0) | goals |
| run length within one `clk` cycle of 41,895.9 ns | 41,895.925 ns | goals |
| setup at least +226.6 ps, hold at least +30 ps | +369.7 ps, +65.6 ps | slack, goals |
| drop per rail within the block's share of 0.667% | 0.391% (base: 0.7185%) | ir, goals |
| router violations 0 | 0 | routing, goals |
| function: bench, REV on each release, mutants of each changed line | 13/13 runs; REV 0x00, 0x10, 0x11, 0x20; 62 of 88 mutants killed, 26 listed | `make r14-function` |
| own checks: spares with island gates, REV 0x20, chains, flush, reset, loops, pass-through, drop, eqcheck, gate simulation, pins | pass; 56 island gates, worst reach 130.2 um; each check seen to fail on a bad copy (15 cases, `make r14-check-faults` on the working build) | `make r14-own-checks` |
| hand-off views, compared with release 1.0's LEF and pin order | `handoff lef`, `handoff gds`, `timing views`: PASS; `compare views ihp_lp: PASS`; pins equal | `make r14-handoff r14-compare-views` |

Measured beside the release 1.3 base (no targets): by window, kernel / readout /
stalled / empty, mW: 89.7 / 16.1 / 13.4 / 29.9 to 74.3 / 14.1 / 12.0 / 24.8 (kernel energy 1,424.8 to 1,179.2 nJ); clock network 8.250 to 7.909 mW, sequential 20.755 to
16.115, logic 15.151 to 12.989; global-route overflow 234 by 258 to 185 by 207
gcell edges by tracks; cell area 886,957 to 902,087 um2 (64.4%); clock tree 1,033 to
1,024 buffers, 122 to 190 gates, latency 1.493 ns and skew 159 ps in sign-off.

Open in release 1.4:
- The island gates' GATE is on the core's reset `rst`, not on a tie-low of the
  island as the plan first put it: sign-off's timer leaves flops behind a
  tie-closed gate untimed (check `constrained`, 72 endpoints in each mode); a
  metal-only change moves GATE to the island's tie-high.
- The operand registers of an unused slot (the plan's read selects that hold for an
  unused port, other than R5's) are not gated: on the layouts they cost 130 ps of
  setup and saved nothing on the workload, whose kernel uses every slot. Clock gates
  placed near the trunk by their open share saved 0.43 mW on a trial and cost 50 ps
  of setup; not taken (design review, DR-22).
- 26 of the 88 mutants of the changed lines survive the bench, each listed with its
  reason (a gate enable or isolation select stuck at its release 1.3 value changes no
  output; a gate's test enable tied low changes only the shift mode, which the
  netlist scan flush checks but the mutant runs do not).
- Power is sign-off's, without glitches (activity from a run without cell delays).
- CI on a clean clone with an empty HOME: 55 of 55 steps passed on 9ab8a39 in 31 min
  17 s and on 6a87442 in 31 min 5 s, over the 30-minute aim, and on 4d3746d in 27 min
  55 s and on ee5d01e in 21 min 38 s, within it (release 1.3's 45 steps took 24 to 26 minutes; run times vary from run
  to run). The
  release 1.4 steps (`r14/ci_steps.sh`: the level's source copy, lock and design checks,
  flow through placement, early checks, spare, REV, chain and equivalence checks and
  their faults, `make r14-function`) add about 8 minutes; none was left out for time.

## Release 1.3: ECO-ready base and a metal-only change

![IHP base with its spare islands marked, and the metal-only change's routed nets in white](doc/images/ihp_r13m_change.png)

Release 1.3 is a new all-layer base of both macros, `dsp_core_asap7_r13` and
`dsp_core_ihp_r13`: release 1.1's function, the revision field REV in ID bits
15:8 (0x10; each bit from a tie pair of its own, so that metal alone sets it) and
islands of spare cells on a regular grid, in release 1.0's outline and pins. On
it, a metal-only change, `dsp_core_asap7_r13m` and `dsp_core_ihp_r13m`: STATUS
bit 3, XERR (a pair leaving the input buffers with a reserved cross-read port),
and REV 0x11, made by reconnecting the spare cells of one island and routing the
touched nets under the held masks (*Architecture plan*, section 9; run record
*Release 1.3*, `runs/r13.rst`; *Floorplan and clocking*, section 11; integration
notes, section 8; interface, sections 8.9, 8.10 and 13). Releases 1.0, 1.1 and 1.2
are unchanged and still rebuild. The release commit is 3a271f7 (90266f4, whose
layouts it keeps, with the hand-off's timing models written as sign-off times
them). The figures of this table are the release run `release-1.3`'s
(`runs/release13.rst`), from a fresh clone of 3a271f7 with `--release`; they
equal those of the working build's runs r13-1, r13m-1 and r13m-ihp-5.

| target (issue 18; Requirements, section 7) | ASAP7 | IHP | check |
|---|---|---|---|
| base: sign-off at the release bars | `SIGNOFF PASS dsp_core_asap7_r13: 28 passed` | `SIGNOFF PASS dsp_core_ihp_r13: 29 passed` | `--release` |
| base setup: at least +10 ps, at most 10 / 50 ps under 1.0 (+64.5 / +276.6) | +80.2 ps | +316.8 ps | slack, goals |
| base hold: at least +10 ps | +14.6 ps | +60.5 ps | slack, goals |
| spares: about 2% of logic cells, every register within 20 / 150 um of a whole island | 648 cells, 65.8 um2, 1.71%; worst 15.4 um | 1,288 cells, 16,866.7 um2, 2.12%; worst 132.7 um | `make r13-spare-check-KIT` |
| REV: 16 ties, 8 nets, 0x10 | pass | pass | `make r13-rev-check-KIT` |
| spares in chains, flush, eqcheck, reset, loops, drop | pass; 48 spare flops named | pass; 112 named | `make r13-own-checks-KIT` |
| footprint, pins and pin order of 1.0 | `compare views asap7_r13: PASS`; 129 pin rows equal | `compare views ihp_r13: PASS`; equal | `make r13-compare-views-KIT` |
| hand-off views of base and change (GDS, LEF, Liberty slow/typical/fast, netlist, SPEF, SDC) | `handoff lef`, `handoff gds`, `timing views`: PASS on both levels | PASS on both levels | `make r13-handoff-KIT`, `r13m-handoff-KIT` |
| change: sign-off at the release bars, frozen (placement, base layers, clock tree, held layers) and equiv | `SIGNOFF PASS dsp_core_asap7_r13m: 29 passed` | `SIGNOFF PASS dsp_core_ihp_r13m: 30 passed` | `--release` |
| change: cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | frozen |
| change: nets rerouted, at most the edit's forecast | 29 (forecast 30) | 32 (forecast 33) | frozen, goals |
| change: setup and hold no more than 5 / 20 ps under the base's | +80.177, +14.586 ps (equal) | +316.78, +60.48 ps (equal) | slack, goals |
| change: held masks unchanged; masks altered | M2, V1, V2, M3, V3, M4 only | Metal2, Via1, Via2, Metal3, Via3, Metal4 only | `make r13m-masks-KIT`, frozen |
| change: antenna (DR-15) | no antenna rules in the kit | pass, no diode needed | sign-off, route step |
| change: bench (REV on each release, XERR cases) and mutants | 13/13 RTL, gatesim pass; 29/29 mutants killed | 13/13 RTL, gatesim pass | `make r13-function` |
| change: own checks (spares, REV 0x11, flush, reset, loops, eqcheck) | pass | pass | `make r13m-own-checks-KIT` |

Measured beside release 1.0 (release-1.0 | release 1.3 base; these do not hold
the base up): global-route overflow 37 by 38 | 24 by 24 on ASAP7 and 128 by 139 |
234 by 258 on IHP (gcell edges by tracks; `r13_global_route_overflow`); drop on the
worse rail 1.19% | 1.106% and 0.668% | 0.7185%, over the block's share on both
(`r13_ir_drop_share`); power on the workload 5.837 | 6.154 mW and 43.10 | 44.16
mW, of which the spares and revision ties 0.060 | 0.959 mW (almost all the spare
flops' clock pins) and leakage 0.051 | 0.0116 mW; cell area 5,451.7 | 5,653.8 um2
and 866,225 | 886,957 um2 (the base also holds release 1.1's change).

Open in release 1.3:
- The change touched 30 | 31 nets of the base and new (plus 2 IHP nets routed
  again for pin access), against the plan's forecast of about fifteen: XERR reads
  14 separate signals of the base.
- Deviations from the plan's wording, with reasons in the run record: the router's
  top layer stays the kit's signal top, new wire being held to M4 | Metal4 by
  layer ranges and a cut bar (at top layer M4 it re-routes every net above it);
  the REV check measures each tie against the nearest of the eight read-data
  registers (its first reading, each bit's own register, failed on IHP).
- The IHP change needed five layouts: a gate on a read path near the clock, 108
  um from the only island in reach, cost that path's slack; the plan's island
  pitch on IHP leaves the register port 115 um from any island.
- CI runs no dry run of the IHP change (the placed base has no copy of a tapped
  register within the fanout limit); ECO-R3's first-cycle case (design review,
  4.5) fails on the 1.3 bench and stays listed.
- CI takes 24 min 11 s on 3a271f7, over the 20-minute aim: the 1.3 steps (the
  bases' placement, about 3 minutes, and the early sign-off of each new level)
  add 8 to 10 minutes; no step was left out for time (the IHP dry run is left
  out for the reason above).
- The hand-off's timing models of release 1.3 are written with the timer's joint
  switching of a gate's inputs off (`r13/flow/run_joint_off.sh`), as sign-off
  times them; the layout stages keep laypnr's default, which reads ASAP7 setup
  7 to 11 ps worse than sign-off (run record "Correlation of the flow's timing
  with sign-off", item 18). Releases 1.0 to 1.2's models are written as before.

## Release 1.2: ASAP7 speed grade at 1,105.92 MHz

![ASAP7 speed grade after routing and ECO, registers coloured by unit](doc/images/asap7_fast_eco.png)

The level `dsp_core_asap7_fast` is the ASAP7 macro at 1,105.92 MHz (`clk` period
904.22 ps) with release 1.1's function, built in full from synthesis to GDS by
`make grade-layout` and signed off by `make grade-signoff` (`grade/`), in release
1.0's outline and pins, so that it drops into the place of the 983.04 MHz
macro. Its setup, floorplan, clock, ECO and Vt files are `flow/asap7_fast`, its
constraints `constraints/asap7_fast/flow.sdc` (*Floorplan and clocking*, section
10; run record "ASAP7 speed grade", `runs/grade.rst`; integration notes, section 7).
Releases 1.0 and 1.1 are unchanged and still rebuild.

Vt plan (*Floorplan and clocking*, sections 10.4 to 10.7): LVT by default (synthesis
and every repair); SLVT only through the flow's Vt passes, after placement and on
the routed layout, on the paths that miss a setup target, the longest stage delays
first, cells short of hold slack passed over, a stop at 20% under the cap of 25%.
No path of the grade missed a target, so its netlist holds no SLVT cell: it meets
the clock in LVT because it is synthesised for it (release 1.0's netlist reads
-53.0 ps at the grade's clock, loops -12.2 and -23.6 ps). A trial at raised
targets (vt-trial-1) shows the passes at work: with 64 SLVT cells (0.16%) its
routed layout read +67.2 ps against the grade's +43.2 ps (the layouts differ by
more than the swaps); SLVT cells in red in the
[picture](doc/images/asap7_fast_vt_trial.png), and the grade's own, with none,
[here](doc/images/asap7_fast_eco_vt.png).

| target (Requirements, section 7; the issue's own goals) | result | run release-1.2 |
|---|---|---|
| sign-off at the release bars | `SIGNOFF PASS dsp_core_asap7_fast` | `--release` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps; own goal at least +10 ps | +43.376 ps (functional mode; shift +657.7 ps) | slack, goals |
| hold at every corner in both modes; own goal at least +10 ps | +15.025 ps (FF, both modes; TT +22.6, SS +38.0) | slack, goals |
| loops L1 and L2 in one cycle at every corner, no exception | L1 +72.3 ps, L2 +76.0 ps at SS (worse cluster); typical and fast +314.8 ps or more; no exception on either | `make grade-loops`; `checks/loop_exceptions.py` |
| port budgets 40, 50, 55, 50% of the timing clock | 361.7, 452.1, 497.3 ps of `clk`; 5,000 ps of `cfg_clk` (integration notes, 7.3) | sdc, constrained |
| SLVT at most 25% of cells | 0.00% (39,061 cells, all LVT): no path missed the Vt passes' targets | `make grade-slvt` |
| static drop at most 3% per rail | VDD 0.84%, VSS 1.08% | ir; `make grade-drop` |
| signal on M1-M7, grid on M8-M9 | signal on M2-M7, grid on M8 and M9 | routing |
| outline 119.475 x 79.650 um (goal) | 9,516.2 um2, release 1.0's die | goals |
| bench: 4 MACs per cycle, 1 stall per cross read, MAC result in at most 7 cycles | 4, 1, 6 | bench, goals |
| router violations 0 (own goal) | 0 | routing, goals |
| footprint, pins and pin order of release 1.0 | `compare views asap7_fast: PASS`; pin table equal (129 rows) | `make grade-compare-views`, `grade-pins-equal` |
| gate simulation with the locked bench; pass-through in exactly two cycles | 24 of 24; every cycle of 48 runs compared | gatesim |
| scan flush, four-state reset | 16 chains pass; pass at 904.22 ps | `make grade-flush`, `grade-reset` |
| equivalence with the patched RTL | equiv, rtl pass; eqcheck EQUIVALENT | sign-off; `make grade-equivalence` |
| hand-off views | `timing views: PASS`, LEF against DEF and GDS pass | `make grade-handoff` |

Measured beside release 1.0 (release-1.0 | release-1.2; these do not hold the
grade up): global-route overflow 37 | 22 gcell edges over the adjusted capacity
(by 38 | 22 tracks); drop against the block's share of 1%: VSS 1.19% | 1.08%
(missed on both), VDD 0.82% | 0.84%; power on the workload 5.837 | 6.504 mW, of
which leakage 0.049 | 0.052 mW (5.94 | 5.88 pJ per cycle); cell area 5,451.7 |
5,681.3 um2.

Open in release 1.2:
- Global routing ends with 22 gcell edges over the adjusted capacity by 22
  tracks (release 1.0: 37 by 38), all under grid straps; detailed routing 0
  violations (`grade_global_route_overflow`).
- The drop is over the block's share of 1% on VSS, 1.08% (release 1.0: 1.19%),
  within the limit of 3% (`grade_ir_drop_share`).
- Weaknesses of the Vt plan, seen in the trial and not mended, since the grade
  swaps no cell: the tree stage's repairs kept 31 of the placement pass's 145
  swaps (a repair that resizes an SLVT cell takes an LVT size, SLVT being barred
  there), so most of what the placement pass buys is spent before the end; an
  SLVT cell in the layout would add implant obstructions to the abstract, which
  the view comparison with release 1.0 counts as a change; the SLVT table by
  unit names a unit for only about 5,600 of the 39,061 cells (the rest by name
  class).
- The Vt stage reads the placement 11 ps worse than the placement stage itself
  (+49.4 against +60.4 ps); the cause in the tool was not found.

## Release 1.1: writable, saturating CYCLES and MACS

![ASAP7 macro after the release 1.1 ECO](doc/images/asap7_eco1.png)

What changed (*dsp_core interface*, section 12): CYCLES and MACS are read-write,
a write loading all 32 bits whatever FROZEN and CNT_EN are and winning over the
count of its cycle; each counter stops at 0xFFFF_FFFF; the register port holds all
32 write data bits (29 new registers on `cfg_clk`, in scan chain 15). The
released RTL, bench, constraints and flow are unchanged: `eco/rtl.patch` and
`eco/tb.patch` apply to a copy in `build/eco1/src`, which is synthesised for
sign-off's equivalence. The ECO is a hand edit on each kit's release 1.0 database
(`eco/`, run record "Release 1.1 ECO", `runs/eco1.rst`): the release's counter
logic stays, and each counter register takes the write and the stop through its
scan enable and scan input (`scan_en | wr | fr`, `scan_en ? chain : (wr ? w : 1)`),
so that no new cell stands on the release's data paths; the release's fill goes
back wherever no new cell stands. The change was reviewed before the patch was
written (*Design review*, section 4).

| ECO target | ASAP7 | IHP | run release-1.1-r2 |
|---|---|---|---|
| sign-off at the release bars | `SIGNOFF PASS` | `SIGNOFF PASS` | `--release` |
| cells moved: 0 | 0 | 0 | frozen |
| cells added, removed: at most twice the forecast | 436 (at most 540), 0 (at most 0) | 391 (at most 528), 3 (at most 6) | frozen, goals |
| ports, pins, pin order, outline, clock tree, placement kept | pass (31 added clock-tree cells listed) | pass (33 added, 3 removed) | frozen |
| setup, slow corner: at most 5 / 20 ps under 1.0 | +64.551 ps (1.0: +64.531) | +276.9 ps (1.0: +276.643) | slack |
| hold, every corner and mode: at most 5 / 20 ps under 1.0 | +11.234 ps (1.0: +11.200) | +58.046 ps (1.0: +59.082) | slack |
| router violations 0, DRC clean | 0, 0 | 0, 0 | routing, drc |
| static drop no worse than 1.0 on either rail, at 1.0's recorded digits | VDD 0.82% (0.82%), VSS 1.19% (1.19%) | VDD 0.668% (0.668%), VSS 0.575% (0.575%) | ir; `checks/drop_per_rail.py` |
| the same at sign-off's resolution (1 uV) | VDD 5.740 mV (5.740), VSS 8.306 mV (8.305) | VDD 8.014 mV (8.013), VSS 6.903 mV (6.903) | ir |
| counter tests in RTL and gate simulation | bench 16/16, gatesim 24/24 | bench 16/16, gatesim 24/24 | bench, gatesim |
| equivalence with the patched RTL | equiv, rtl pass; eqcheck INCONCLUSIVE in that run, EQUIVALENT since commit e75afa6 | equiv, rtl pass; eqcheck EQUIVALENT | sign-off; `make eco1-own-checks` |
| scan flush (16 chains), loops at every corner, SLVT share | pass, pass, 0.00% | pass, pass | `make eco1-own-checks` |
| LEF and pin order unchanged | equal to 1.0's | equal to 1.0's | `make eco1-compare-views` |

Open in release 1.1:
- The static drop rises by 1 uV (sign-off's resolution) on ASAP7's VSS and IHP's
  VDD: the ECO adds +5 uW | +36 uW, most of it in the 29 new registers, their hold
  and port buffers, and in release clock buffers whose nets gained capacitance from
  the new wires. The goal takes release 1.0's drop as the README records it (0.82%
  and 1.19% | 0.668% and 0.575%); a reader who holds the drop to sign-off's last
  digit should count both kits as missing this target by 1 uV. Below those digits
  the figure also follows the layout: with release 1.0's currents and metal, a fill
  made anew moved ASAP7's VDD drop by 0.21 mV (`runs/eco1.rst`, section 3.4).
- Mended in release 1.2 (commit e75afa6, run eco1-eq-1): the project's own
  equivalence step gave no answer on the ASAP7 ECO netlist in run release-1.1-r2,
  since the counters keep release 1.0's register names, which the synthesis
  hints did not pair. The hints' register ladder is now written with the ECO
  netlist's names (`eco/eqcheck_map.py`), with the ECO database unchanged, and
  eqcheck proves the ASAP7 ECO netlist EQUIVALENT (run record "Release 1.1 ECO",
  section 2.5). Run release-1.2 repeats it.
- The new registers move the mean clock arrival of `cfg_clk`, from which that
  clock's port budgets count; on IHP the register port's hold requirement at its
  pins rises by about 0.2 ns at the slow corner (integration notes, section 6).
- Bench cases that the review proposed and that were not run are listed in the
  *Design review*, section 4.

## Release 1.0

Release 1.0 is commit 7f4a6e8. From
a fresh clone of it beside the project's checkout, so that the locked limits
are judged, run `release-1.0` made `make signoff` (both kits from synthesis to
GDS, sign-off of each level, the project's own checks on the routed netlists,
the hand-off views and their checks) and then `signoff run --release` on each
level: `SIGNOFF PASS dsp_core_asap7: 28 passed` and `SIGNOFF PASS dsp_core_ihp: 29
passed` at the release bars. The figures below come from that run and equal those of
the working-build runs `signoff-asap7-3` and `signoff-ihp-2` on the same
layouts, which the excerpts in `runs/excerpts/` come from (`runs/release.rst`).
RTL freeze is declared at commit 8029501: every later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Exit criteria

| criterion | evidence (run, commit, report line) |
|---|---|
| both macros signed off at their corners | release-1.0 at 7f4a6e8: `SIGNOFF PASS dsp_core_asap7` and `SIGNOFF PASS dsp_core_ihp` (`runs/release.rst`) |
| loops L1 and L2 in one cycle, no exception on them | release-1.0, `make loop-corners LOOP_STAGE=eco`: `loop_corners: pass, both loops met at slow, typical, fast` on both kits (slow corner: L1 +101.3 ps, L2 +96.7 ps | L1 +0.688 ns, L2 +0.918 ns); `checks/loop_exceptions.py` on both SDC files: pass (CI, clean clone of 34f128c; the constraints are unchanged since) |
| ASAP7 SLVT share at most 25%, on the final netlist | release-1.0, `checks/slvt_share.py build/asap7/eco/dsp_core.v`: `36294 cells (slvt 0, lvt 36294, rvt 0, sram 0), SLVT 0.00%` |
| pass-through latency exactly two cycles in both routed netlists | sign-off's gate simulation of the final netlist, every bench run in four start states: `pass-through: N cycles compared, each output the input of two cycles before` and `BENCH PASS` in 48 of 48 runs on each kit (`runs/excerpts/passthrough_KIT.txt`) |
| GDS, LEF, Liberty (slow, fast, typical), netlist, SPEF, SDC of each kit | release-1.0, `make handoff`, then `make check-handoff`: LEF against DEF and GDS, every port's Liberty figures against the block's own timing, `timing views: PASS` |
| end condition: SIGNOFF PASS at the release bars, nothing open | release-1.0, `signoff run signoff/dsp_core_KIT.toml --release -j 8`: `SIGNOFF PASS dsp_core_asap7: 28 passed` and `SIGNOFF PASS dsp_core_ihp: 29 passed` (IHP's extra rules left out there as at every release over 10,000 cells; run once in drc-extra-1: 0 markers). Two figures of the project's own stay listed in `signoff/pending`: global-route overflow and the drop's share (below) |

## Targets and results

Figures are given as ASAP7 | IHP; `runs/` has the table of runs and their
records, `runs/excerpts/` the report excerpts.

| target (Requirements, section) | ASAP7 | IHP | run |
|---|---|---|---|
| main clock, slow corner, 5% OCV (7) | 983.04 MHz: setup +64.5 ps | 196.608 MHz: setup +276.6 ps | release-1.0 |
| hold, every corner, both modes (7) | +11.2 ps (fast corner) | +59.1 ps (fast corner) | release-1.0 |
| uncertainty, port budgets, drivers and loads (7) | as locked; sdc check passes | as locked; sdc check passes | release-1.0 |
| modes `func` and `shift` (7) | both timed at SS, TT, FF | both timed at slow, typical, fast | release-1.0 |
| loops L1 and L2 in one cycle, no exception (6) | L1 +101.3 ps, L2 +96.7 ps at SS on the routed layout | L1 +0.688 ns, L2 +0.918 ns at the slow corner on the routed layout | release-1.0, `make loop-corners LOOP_STAGE=eco` |
| MAC result in the register file, at most 7 cycles (6) | 6, or 7 with the bundle's own cross read | 6, or 7 | bench, both kits |
| throughput: 4 MACs per cycle (1) | 4.000000 | 4.000000 | bench `workload` |
| cross-cluster read costs one stall cycle (1) | 1.000000 | 1.000000 | bench `xread` |
| pass-through: exactly two cycles in the routed netlist (3) | compared in every cycle of 48 gate-simulation runs | the same | release-1.0 gatesim |
| outline 3:2 at 52% starting utilisation (7) | 119.475 x 79.650 um, 60.35% at the end | 1468.53 x 979.02 um, 61.85% at the end | release-1.0; goal `die_area_um2` passes |
| Vt: SLVT at most 25% of cells on ASAP7, single Vt on IHP (7) | 0.00% (LVT only) | single Vt | `checks/slvt_share.py` on the ECO netlist |
| layers: signal M1-M7, grid M8-M9 (7) | signal M2-M7; grid on M8 (a strap over each rail) and M9, pins on M9 | signal Metal2-Metal5; grid and pins on TopMetal1, nothing on TopMetal2 | routing check |
| static IR drop per rail: 3% on ASAP7, 2% on IHP (7) | 0.82% VDD, 1.19% VSS at 5.84 mW | 0.668% VDD, 0.575% VSS at 43.1 mW | power and ir checks |
| size: about 46,000 and 34,000 cells (corrected to about 28,000 and 41,000, specification 1.4) (5) | 28,299 logic cells (ceiling 56,000) | 41,927 logic cells (ceiling 68,000) | size check |
| full scan, sixteen chains (7) | 16 chains, flush passes on the routed netlist | 16 chains, flush passes on the routed netlist | `make scan-flush FLUSH_STAGE=eco` |
| coverage 90% of lines and branches; mutants 26 of 30, 14 of 20 | 100%, 100%; 30/30, 20/20 | 100%, 100%; 30/30, 20/20 | release-1.0 |

Closure figures (release-1.0, and the run records in `runs/`): global routing
before detailed routing ends with 37 gcell edges over the adjusted capacity by
38 tracks | 128 edges by 139 tracks (was 547 by 613 | 1,900 by 2,425), detailed
routing 0 violations; the flow's worst slow-corner setup lies 4.5 ps under |
0.4 ps over sign-off's (was 22 ps under | 57 ps over). Records: "Global-route
overflow" (`runs/congestion.rst`), "Correlation of the flow's timing with
sign-off" (`runs/correlation.rst`), "Setup and hold margin" (`runs/margins.rst`),
"ASAP7 supply grid on M8" (`runs/asap7_grid_m8.rst`).

Sizing: NREGS was set by the plan's rule from trial synthesis on both kits
(run `sizing-1`: `make synth-sizing NREGS_VALUES="12 16 20 24"` on commit
9345ef1; logic cells, buffers and ties aside; `runs/sizing.rst`):

| NREGS | ASAP7 | IHP | larger error against 46,000 and 34,000 |
|---|---|---|---|
| 12 | 23,260 | 32,716 | 49.4% |
| 16 | 25,045 | 35,488 | 45.6% |
| 20 | 26,557 | 38,227 | 42.3% |
| 24 | 28,206 | 40,786 | 38.7% (chosen) |

At every allowed value the ASAP7 netlist has far fewer cells than planned,
so the specification (section 1.4) corrects the planned size to about
28,000 and 41,000 logic cells. Nothing was padded or cut.

## What is closed and what is open

Closed:
- Specification, interface document, bit-exact reference model (196 pytest
  cases) and the design review table with a test or run for each finding.
- The full RTL at NREGS = 24, the self-checking bench (twelve runs), coverage
  and mutants above their bars on both kits.
- Constraints for both modes and both kits; the flow from synthesis with scan
  flops to routed GDS, with an ECO stage on the extracted routed database that
  extracts as sign-off does; the project's own checks, each with a test that
  sees it fail.
- Both macros: SIGNOFF PASS in release 1.0, with the lock judged.
- The flow's timing agrees with sign-off within 15 ps at the slow corner; IHP
  setup +276.6 ps, ASAP7 +64.5 ps, hold at least 11.2 ps at every corner and mode.
- ASAP7 grid on M8 and M9; IHP DRC with the extra rules run once on the final
  layout (run drc-extra-1: 862 rules, 0 markers; `runs/excerpts/drc_extra_ihp.txt`).
- Hand-off views checked port by port against the block's own timing, the LEF
  against the GDS, and the pin tables of the integration notes.
- Release 1.1: both ECO levels signed off; the project's eqcheck proves both ECO
  netlists since commit e75afa6 (run release-1.2).
- Release 1.2: the ASAP7 speed grade at 1,105.92 MHz, built in full in release
  1.0's footprint, signed off at the release bars in run release-1.2, with every
  own check and the hand-off views passing; CI runs its flow through placement.
- Release 1.3: the ECO-ready bases and their metal-only change, signed off at the
  release bars in run release-1.3.
- Release 1.4's level `dsp_core_ihp_lp`: 37.014 mW and 1,550.7 nJ on the workload
  against 39.7 mW and 1,663 nJ, signed off at the release bars in run release-1.4
  with releases 1.0 to 1.3 rebuilt beside it; CI runs its flow through placement,
  its checks and its mutants.

Open (each with its row in `signoff/pending` where it is a figure; the grade's
own open items are listed in its section above):
- Release 1.4's open items are in its section.
- Global routing still ends with gcell edges over the adjusted capacity (37 by
  38 tracks | 128 by 139), all within raw capacity, after three attempts; cause:
  the via stacks under the straps where the register files' read muxes cross
  them (`global_route_overflow`).
- The static drop lies within the limit but over the block's share of it on
  ASAP7's VSS (1.19% against 1%) and IHP's VDD (0.668% against 0.667%), since
  each rail now joins only every second strap of its net (`ir_drop_share`).
- ASAP7's flow reads setup 4.5 ps under sign-off: its timer switches a gate's
  inputs that carry one signal together (`set_joint_inputs`), left as it is.
  IHP's fast-corner setup reads 49 ps worse in the flow, not looked into (1.8 ns
  in hand).
- Checks that ran in part: ASAP7 DRC on 36 of the die's 96 windows (the
  sign-off command's sampling); IHP density rules not checked; the deck's reading
  of rule M8.S.8 marks the gaps between the M8 straps, which sign-off counts as a
  stock rule (`doc/floorplan.rst`, section 5.11).
- The equivalence of the synthesised and placed netlists with the RTL is
  proved with registers free and an unknown of the RTL taken as either value
  (`tools/README.rst`); sign-off's own equiv and rtl checks pass.
- The Liberty models leave out the two `scan_en` false paths, which the
  model writer cannot carry (integration notes, section 1.5).
- The bench's known limits are listed in `doc/design_review.rst`, section 3.

## Building and testing

The project needs these installed tools: the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs),
Verilator, Yosys, OpenROAD, KLayout and ImageMagick, and the ASAP7 and IHP
SG13G2 kits with OpenROAD-flow-scripts' platform files (`$PDK_ROOT`,
`$FLOW_HOME`).

| command | result |
|---|---|
| `make ci` | **the test command**: model and check tests, lint, sign-off's function checks, the flow through placement on both kits with its checks, early sign-off, scan flush, reset and loop checks, and equivalence of the placed netlists |
| `make synth KIT=asap7` (or `ihp`) | synthesised netlist with scan flops in `build/KIT/synth/` |
| `make place` | floorplan and placement of both kits, with timing reports and pictures |
| `make layout` | both kits to the ECO stage's database and GDS |
| `make signoff` | both kits to GDS from a clean checkout, `signoff run` on each level, then the own checks on the routed netlists |
| `make handoff` | the hand-off views of each kit (see the integration notes) |
| `make eco1-layout` | release 1.1: release 1.0's layouts, then the ECO of both kits (`build/eco1/KIT/eco/`) |
| `make eco1-signoff` | release 1.1: the ECO, `signoff run` on both ECO levels, the 1.1 hand-off views compared with 1.0's, then the own checks on the ECO netlists |
| `make grade-layout` | release 1.2: the ASAP7 speed grade from synthesis to GDS (`build/asap7_fast/`), about 4 minutes |
| `make grade-signoff` | release 1.2: the grade's layout, `signoff run` on `dsp_core_asap7_fast`, the own checks on its routed netlist, its hand-off views checked and compared with release 1.0's |
| `make grade-start` | release 1.2: release 1.0's routed layout timed at the grade's clock |
| `make r13-function` | release 1.3: the base's and the change's benches on both kits' RTL, REV on each release's RTL, the change's mutants, the model tests |
| `make r13-layout` | release 1.3: both bases from synthesis to GDS with the spare islands and revision ties (`build/KIT_r13/`), and their pictures |
| `make r13-signoff` | release 1.3: the bases' layouts, `signoff run` on each base level, the own checks (spares, REV, chains, flush, reset, loops, drop, eqcheck, pins), hand-off views checked and compared with release 1.0's |
| `make r13-change` | release 1.3: the metal-only change of both kits: its synthesis, the edit on the base's database (`r13/change/KIT_map.tsv`), the route under the held masks and the splice (`build/r13m/KIT/route/`) |
| `make r13m-signoff` | release 1.3: the change, `signoff run` on each change level, the own checks (spares with the used pins, REV 0x11, flush, reset, loops, drop, eqcheck, masks altered) and the hand-off views |
| `make r14-function` | release 1.4: the bench on the level's RTL, REV on each release's RTL, the mutants of each changed RTL line, the model tests |
| `make r14-layout` | release 1.4: `dsp_core_ihp_lp` from synthesis to GDS, with its power recovery stage (`build/ihp_lp/`), and pictures |
| `make r14-signoff` | release 1.4: the layout, `signoff run` on `dsp_core_ihp_lp`, the own checks, the hand-off views checked and compared with release 1.0's |
| `make r14-power-r13`, `make r14-power-lp` | release 1.4: power by window (kernel, readout, frozen, stalled, empty) of the 1.3 base and of the level, with tables by unit and class (`build/r14/power/`) |
| `make r14-unit-equiv` | release 1.4: each changed unit's equivalence with release 1.3's change RTL |
| `make review13` | release 1.3: the design review's release 1.1 open tests on the 1.3 bench, and the proof of the mutant `write_beats_reset`; it exits 1, since two of its targets are listed misses (ECO-R3's first-cycle case; the release bench at other clock pairs: design review, 4.5 and 4.12) |

`build/` may be a link to a folder outside the checkout; a clean checkout
builds into a plain folder.

## Documents

- `doc/specification.rst`: bundle format, pipeline, latencies, operations, sizing.
- `doc/interface.rst`: ports, protocols, register map, resets.
- `doc/floorplan.rst`: floorplan, grid and clocking, with the derived sizes.
- `doc/integration.rst`: hand-off views and what the chip teams must do.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `runs/`: the table of runs and a record of each run that decided something;
  release 1.1 in `runs/eco1.rst` (the ECO), `runs/release11_r2.rst` (its release run) and `runs/release11.rst` (the release run of the first ECO);
  release 1.2 in `runs/grade.rst` (the grade's closure) and `runs/release12.rst` (its release run);
  release 1.3 in `runs/r13.rst` (the base, the change's mapping and routing) and `runs/release13.rst` (its release run);
  release 1.4 in `runs/r14.rst` (the power analysis, the level's measures, runs and checks) and `runs/release14.rst` (its release run).
