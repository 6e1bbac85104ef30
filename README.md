# dsp_core: dual-cluster VLIW DSP execution core

`dsp_core` is a flat, logic-only dual-cluster VLIW DSP execution core. Each
cluster has a 24-entry register file with six read and four write ports, an
ALU, a dual 16x16 MAC with four 40-bit accumulators, a 40-bit shifter and a
load/store unit with modulo addressing. The clusters take one decoded bundle
each per cycle from a sequencer and drive one data-memory port each. A
128-bit sample bus crosses the block in two register stages, and a register
port on its own clock holds the mode and status registers. The same RTL is
hardened as two macros: ASAP7 at 983.04 MHz and IHP SG13G2 at 196.608 MHz.
Later releases add an ASAP7 speed grade at 1,105.92 MHz, ECO-ready bases with
spare cells and a revision field, and low-power IHP and ASAP7 bases, each in
release 1.0's outline and pins. Release 1.6 lays the low-power bases out again
with a mend of the register port's reset (REV 0x30), and release 1.7 does the same
for release 1.0's two macros and the speed grade (REV 0x40) and withdraws the
levels of releases 1.1 and 1.3. Release 1.8 lays out `dsp_core_ihp`, the speed grade
and `dsp_core_ihp_lp` again, function and REV unchanged, so that each level is at least
as good as the figures stated for it before in global-route overflow and drop, and
writes every level's timing models anew.

![dsp_core_ihp_lp of release 1.8 after routing and power recovery, registers coloured by unit (run r18-ihplp-1); dsp_core_ihp is doc/images/ihp_r18.png (run r18-ihp-1), the speed grade doc/images/asap7_fast_r18.png (run r18-fast-1) and the ASAP7 low-power level doc/images/asap7_lp.png (run r16-asap7-1)](doc/images/ihp_lp.png)

**State: five levels are offered, each free of the register port's reset defect.
Release run release-1.8 (a fresh clone of commit 39cb995) rebuilt all five and gave
`SIGNOFF PASS` at the release bars on each: `dsp_core_asap7` 28, `dsp_core_ihp` 29,
`dsp_core_asap7_fast` 28, `dsp_core_ihp_lp` 29 and `dsp_core_asap7_lp` 28 passed, each
layout equal byte for byte to its working build's, with every own check passing, the
timing-model check and `make r18-bounds` among them: global-route overflow 27 by 27 |
15 by 15 | 39 by 40 gcell edges by tracks on `dsp_core_ihp` | the grade |
`dsp_core_ihp_lp`, against the 128 by 139 | 22 by 22 | 185 by 207 stated before, and the
grade's drop VSS 0.748% and VDD 0.685%. `dsp_core_asap7` and `dsp_core_asap7_lp` keep
their layouts of releases 1.7 and 1.6 with new timing models. Figures from commit
7c07a2b's layout files (release 1.8), d7d4e28's (`dsp_core_asap7`) and 10fe5e9's
(`dsp_core_asap7_lp`).**

## Targets and results

The Requirements' targets against the two low-power levels: ASAP7 `dsp_core_asap7_lp`
(release 1.6, run r16-asap7-1, commit 10fe5e9's files; [run record "Release
1.6"](runs/r16.rst)) | IHP `dsp_core_ihp_lp` (release 1.8, run r18-ihplp-1, commit
7c07a2b's files; [run record "Release 1.8"](runs/r18.rst)), both in the working build
(excerpts `runs/excerpts/r16_*`, `r18_*`). The other levels follow in the next table.

| target (Requirements, section) | ASAP7 `dsp_core_asap7_lp` | IHP `dsp_core_ihp_lp` |
|---|---|---|
| signed off at the corners (exit criteria) | `SIGNOFF PASS dsp_core_asap7_lp: 28 passed` with `--release` | `SIGNOFF PASS dsp_core_ihp_lp: 29 passed` with `--release` (run release-1.8) |
| clock 983.04 \| 196.608 MHz, setup at the slow corner, 5% OCV (7) | +67.4 ps | +311.3 ps |
| hold, also at the fast corner (7) | +12.2 ps at FF | +63.3 ps at the fast corner |
| uncertainty and port delays (7) | as locked, sign-off's `sdc` check passes | as locked, `sdc` passes |
| modes functional and scan shift (7) | both timed at SS, TT and FF | both timed at slow, typical and fast |
| loops L1 and L2 in one cycle, no exception (6) | `loop_corners: pass` at SS, TT and FF, worst L2 +111.2 ps at SS | `loop_corners: pass` at slow, typical and fast, worst L1 +0.568 ns at slow |
| MAC result in the register file in at most 7 cycles (6) | 6, at most 7 (bench) | 6, at most 7 (bench) |
| 4 MACs per cycle, one stall cycle per cross-cluster read (1) | 4.0, 1.0 (bench) | 4.0, 1.0 (bench) |
| pass-through exactly two register stages (3) | `pass_through: pass`, 129 bits, 90,244 cycles compared | `pass_through: pass`, 129 bits, 54,638 cycles compared |
| outline 3:2 at 52% starting utilisation (7), pins (8) | 119.475 x 79.650 um, 62.2% at the end; pins and pin order equal to release 1.0's | 1468.53 x 979.02 um, 63.3% at the end; equal to release 1.0's |
| SLVT at most 25% \| single Vt (7) | no SLVT cell (`slvt_share: pass`) | single Vt (the kit's only one) |
| signal layers M1-M7 \| Metal1-Metal5 (7) | signal wire on M2 to M7 only | signal wire on Metal2 to Metal5 only |
| static IR drop at most 3% \| 2% per rail (7) | VSS 0.581%, VDD 0.536% | VSS 0.373%, VDD 0.370% |
| size about 46,000 \| 34,000 cells, estimates (5; about 28,000 \| 41,000 by the specification, section 1.4) | 29,109 logic cells | 42,979 logic cells |
| full scan (7) | 16 chains, 5,550 scan flops, flush passes | 16 chains, 5,614 scan flops, flush passes |
| GDS, LEF, Liberty, netlist, SPEF and SDC (exit criteria) | `handoff lef`, `handoff gds`, `timing views`: PASS | the same three PASS |
| power on the workload (level goals 5.53 \| 39.7 mW) | 5.340 mW, 83.15 nJ | 37.295 mW, 1,562.5 nJ |

The other offered levels in the working build: `dsp_core_asap7`, release 1.7's layout
(commit d7d4e28's files, [run record "Release 1.7"](runs/r17.rst)), and release 1.8's
`dsp_core_ihp` and `dsp_core_asap7_fast` (commit 7c07a2b's files, [run record "Release
1.8"](runs/r18.rst); excerpts `runs/excerpts/r17_*`, `r18_*`; pictures
`doc/images/asap7_r17.png`, `ihp_r18.png` and `asap7_fast_r18.png`):

| target | `dsp_core_asap7` (r17-asap7-2) | `dsp_core_ihp` (r18-ihp-1) | `dsp_core_asap7_fast` (r18-fast-1) |
|---|---|---|---|
| signed off | `SIGNOFF PASS dsp_core_asap7: 28 passed` with `--release` (release-1.8) | `SIGNOFF PASS dsp_core_ihp: 29 passed` with `--release` (release-1.8) | `SIGNOFF PASS dsp_core_asap7_fast: 28 passed` with `--release` (release-1.8) |
| clock | 983.04 MHz | 196.608 MHz | 1,105.92 MHz |
| setup, hold | +78.1 ps, +12.3 ps | +302.3 ps, +60.1 ps | +53.8 ps, +15.0 ps |
| loops L1, L2 at every corner | met, worst L2 +115.9 ps at SS | met, worst L1 +0.558 ns at slow | met, worst L2 +65.6 ps at SS |
| power on the workload | 5.845 mW, 91.01 nJ | 43.162 mW, 1,808.3 nJ | 6.443 mW, 97.73 nJ |
| drop, worse rail (limit 3% \| 2%) | VSS 1.173% | VDD 0.532% | VSS 0.748% |
| global-route overflow, gcell edges by tracks (stated before) | 29 by 29 (37 by 38) | 27 by 27 (128 by 139) | 15 by 15 (22 by 22) |
| outline, pins, pin order | release 1.0's (all 797 pins equal) | release 1.0's | release 1.0's |
| register port reset cut | `reset_cut` passes in RTL and gate simulation; fails on the RTL and the routed netlist before the mend | the same | the same |
| hand-off views | LEF, GDS and timing models pass | the same | the same |

Earlier layouts' figures are in [Releases](doc/releases.rst), each with its release run.

No exception on the loops: the CI step `loop_exceptions` (`checks/loop_exceptions.py`)
reads `constraints/KIT/flow.sdc`, which both levels read (see the open items).

## Levels

Figures as ASAP7 | IHP, each from the run named. [Releases](doc/releases.rst) describes
each release, its make targets and its open items.

Offered levels, each free of the register port's reset defect:

| level | release | commit | run | verdict | figures |
|---|---|---|---|---|---|
| `dsp_core_asap7` | 1.7 (layout), 1.8 (models) | 39cb995 (release); d7d4e28 (layout files) | release-1.8; r17-asap7-2 (working build) | `SIGNOFF PASS` with `--release`, 28 passed | REV 0x40, release 1.0's function; setup +78.1 ps, hold +12.3 ps, power 5.845 mW, drop 1.173% |
| `dsp_core_ihp` | 1.8 | 39cb995 (release); 7c07a2b (layout files) | release-1.8; r18-ihp-1 (working build) | `SIGNOFF PASS` with `--release`, 29 passed | REV 0x40, release 1.0's function; setup +302.3 ps, hold +60.1 ps, power 43.162 mW, drop 0.532% |
| `dsp_core_asap7_fast` | 1.8 | 39cb995 (release); 7c07a2b (layout files) | release-1.8; r18-fast-1 (working build) | `SIGNOFF PASS` with `--release`, 28 passed | ASAP7 at 1,105.92 MHz, REV 0x40, release 1.1's function; setup +53.8 ps, hold +15.0 ps, power 6.443 mW, drop 0.748% |
| `dsp_core_ihp_lp` | 1.8 | 39cb995 (release); 7c07a2b (layout files) | release-1.8; r18-ihplp-1 (working build) | `SIGNOFF PASS` with `--release`, 29 passed | low-power IHP base, REV 0x30; power 37.295 mW, setup +311.3 ps, hold +63.3 ps, drop 0.373% |
| `dsp_core_asap7_lp` | 1.6 (layout), 1.8 (models) | 39cb995 (release); 10fe5e9 (layout files) | release-1.8; r16-asap7-1 (working build) | `SIGNOFF PASS` with `--release`, 28 passed | low-power ASAP7 base, REV 0x30; power 5.340 mW, setup +67.4 ps, hold +12.2 ps, drop 0.581% |

Withdrawn levels: `dsp_core_asap7_eco1` and `dsp_core_ihp_eco1` (release 1.1) and
`dsp_core_asap7_r13`, `dsp_core_ihp_r13`, `dsp_core_asap7_r13m` and `dsp_core_ihp_r13m`
(release 1.3) are withdrawn because they keep the register port's reset defect
(integration notes, 11.2). `dsp_core_asap7_lp` replaces the ASAP7 levels among them and
`dsp_core_ihp_lp` the IHP levels, each a drop-in (integration notes, 11.1). Their make
targets stop with a message and run at commit cfe1b2a; chips already built with them
keep the host rule of integration notes 11.2.

Earlier layouts of the offered names, each signed off in its release run:
release 1.0's `dsp_core_asap7` and `dsp_core_ihp` (commit 7f4a6e8, run release-1.0,
28 | 29 passed), release 1.2's `dsp_core_asap7_fast` (a1573e7, release-1.2, 28 passed),
release 1.4's `dsp_core_ihp_lp` (cfe1b2a, release-1.4, 29 passed), release 1.7's
`dsp_core_ihp` and `dsp_core_asap7_fast` and release 1.6's `dsp_core_ihp_lp` (3fa46c4,
release-1.7, 29 | 28 | 29 passed), and release 1.5's
`dsp_core_asap7_lp` (c7dca18, working build and fresh-clone rehearsal r15-clone-1, not
released); run release-1.4 rebuilt releases 1.0 to 1.3 with the same figures.

## What is closed and what is open

Closed:
- Every offered level is free of the register port's reset defect (a write
  cut by `cfg_rst_n` one cycle after its request was performed with the pins driven
  during the reset). Releases 1.6 and 1.7 carry the mend (interface, sections 10.1,
  14 and 15). The bench case `reset_cut` fails at that offset on the RTL before the
  mend and passes on the mended RTL of every offered level, at the functional clocks
  and at equal periods; each routed level passes it in gate simulation, and release
  1.0's routed ASAP7 netlist fails it. The levels that keep the defect are withdrawn
  (Levels, above).
- Release 1.8 (issue 39): every offered level is at least as good as the figures
  stated before in global-route overflow and static drop, and its timing models pass
  the project's check at the slow and fast corners ([run record "Release
  1.8"](runs/r18.rst), section 5.4, with a table of each figure before and after).
  Causes and mends: the model writer's timer added a delay for two inputs of one gate on
  one net, which sign-off's timer does not (models written with `set_joint_inputs 0`);
  IHP placement left the crowding of its last round unjudged, and the later stages
  filled the room that two sites of padding made (four sites, the least crowded
  placement kept); long read-mux nets on IHP lost up to 0.44 ns from global to detailed
  routing (ECO round to 0.3 ns); the worst drop points lay on thinned rails in the
  pass-through columns (the low-power levels' grid there, on `dsp_core_ihp` and the
  grade). `make r18-bounds` compares the figures with the bounds stated before: it fails
  on the layouts of releases 1.6 and 1.7 and passes on release 1.8's
  (`runs/excerpts/r18_bounds.txt`). No ECO or metal-only change was made.
- Releases 1.6, 1.7 and 1.8: run release-1.8, a fresh clone of commit 39cb995 with
  the lock judged, rebuilt all five offered levels from synthesis, each layout equal
  byte for byte to its working build's, and gave `SIGNOFF PASS` at the release bars on
  each; the function checks, review tests, own checks, hand-off checks and view
  comparisons passed ([run record "Release 1.8"](runs/r18.rst), section 7). Every
  offered level keeps release 1.0's outline, pins, pin order and fences.
- Interface 8.5 gives the saturation flags' edges as E4, E5 and E6 (specification
  3.1), and the run record of release 1.6 (1.3) says what the bundle ports do at the
  reset's first edge.
- Releases 1.0 to 1.4: every level gave `SIGNOFF PASS` at the release bars from a
  fresh clone with the lock judged; run release-1.4 rebuilt them all; run release-1.7
  did so for releases 1.6 and 1.7.
- The loop-exception check of CI reads every committed SDC with a timing
  exception, the later levels' crossing constraints included.
- CI (`.ci/run`) on a clean clone with an empty HOME: 54 of 54 steps passed on
  b244c28 in 12 min 12 s at 15 threads, and on the release commit 39cb995 in 30 min 33 s
  at 6 threads, beside the release run. The later commit changes the README only.

Open (each overflow and drop figure also has its row in `signoff/pending`):
- `dsp_core_asap7` keeps release 1.7's layout, whose worse rail, VSS 1.173%, lies over
  the block's share of 1% (within the limit of 3%; `ir_drop_share`): with the grid of
  the pass-through columns its drop fell within the share, but setup and power moved
  under the figures stated before, so that layout was not taken (run record "Release
  1.8", 5.3).
- `dsp_core_ihp_lp` of release 1.8 draws 37.295 mW on the workload against release
  1.6's 37.021 mW (+0.7%, the switching power of 0.6% more wire from the wider padding),
  within its goal of 39.7 mW; its setup, +311.3 ps, stays under release 1.4's +369.7 ps
  (release 1.6: +282.9 ps). `dsp_core_ihp` draws 43.162 mW against release 1.0's 43.101
  mW (release 1.7: 43.357 mW). Not worked on further (run record "Release 1.8", 5.4.1).
- Global routing still ends with gcell edges over the adjusted capacity on every level,
  all within raw capacity, with 0 violations after detailed routing
  (`global_route_overflow`, `grade_`, `r14_` and `r15_global_route_overflow`). The
  router's figure turns on small changes of the layout near its limit (run record
  "Release 1.8", 3.2); each setting was judged on one layout per level.
- The mutant `core_connection_zero` of the mend (the `clk`-side term's input tied
  low) survives in releases 1.6 and 1.7: it changes no port value; its equivalence at
  the ports was left undecided in release 1.6 and not run in release 1.7. `reset_cut`
  is not among the levels' design runs, which sign-off caps at twelve.
- Weaknesses of release 1.7's bench patches, listed in its run record (2.2): a cut
  counter write leaves no trace on release 1.0's function, the two copies' case files
  share one release record, and the mutants ran on the IHP base copy only.
- The four-state reset check reads outputs only.
- 26 of release 1.4's 88 mutants survive the bench, each listed with its reason,
  on the IHP and on the ASAP7 wrappers alike.
- Each release's other open items: [Releases](doc/releases.rst), the last item
  of each section.

## Building and testing

The project needs these installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[Tools](tools/README.rst) (with their versions and the step each one runs),
Verilator, Yosys, OpenROAD, KLayout and ImageMagick, and the ASAP7 and IHP
SG13G2 kits with OpenROAD-flow-scripts' platform files (`$PDK_ROOT`,
`$FLOW_HOME`).

`signoff` is the project's sign-off. A level is signed off only when `signoff`
prints `SIGNOFF PASS` for it, at the release bars (`--release`) for a release.

| command | result |
|---|---|
| `make ci` | **the test command**, run by CI's `.ci/run`: model and check tests, lint, sign-off's function checks, the flow through placement on both kits with its checks, early sign-off, scan flush, reset and loop checks, equivalence of the placed netlists, and further steps for each later release's levels |
| `make layout` | `dsp_core_asap7` and `dsp_core_ihp` to the ECO stage's database and GDS |
| `make signoff` | `dsp_core_asap7` (release 1.7's layout) and `dsp_core_ihp` (release 1.8's): both kits to GDS from a clean checkout, `signoff run` on each level, the own checks on the routed netlists (with `make r18-overflow-asap7 r18-overflow-ihp`), the hand-off views and their checks |
| `make handoff` | the hand-off views of each kit (integration notes) |
| `make grade-signoff`, `r14-signoff`, `r15-signoff` | `dsp_core_asap7_fast` and `dsp_core_ihp_lp` (release 1.8's layouts) and `dsp_core_asap7_lp` (release 1.6's), built and signed off as [Releases](doc/releases.rst) describes |
| `make -k r18-bounds` | each level's global-route overflow and the grade's drop per rail against the figures stated before (run record "Release 1.8", 1.2); the levels' own checks run each part |
| `make signoff SIGNOFF_FLAGS=--release`, `make grade-signoff GRADE_SIGNOFF_FLAGS=--release`, `make r14-signoff R14_SIGNOFF_FLAGS=--release`, `make r15-signoff R15_SIGNOFF_FLAGS=--release` | the same at the release bars |
| `make r17-function`, `make -k r17-own-checks` | release 1.7's function checks of the mend, and the own checks of its routed levels |
| `make r16-function`, `make -j4 r16-review` | release 1.6's function checks and review tests of the register port's reset mend |
| `make eco1-signoff`, `r13-signoff`, `r13m-signoff` | withdrawn levels: they stop with a message; they run at commit cfe1b2a |

`build/` may be a link to a folder outside the checkout; a clean checkout
builds into a plain folder.

## Documents

- [dsp_core specification](doc/specification.rst): bundle format, pipeline, latencies, operations, sizing.
- [dsp_core interface](doc/interface.rst): ports, protocols, register map, resets.
- [Floorplan and clocking](doc/floorplan.rst): floorplan, grid and clocking, with the derived sizes.
- [Integration of the macros](doc/integration.rst): hand-off views, pin tables and what the chip teams must do.
- [Design review](doc/design_review.rst): the review findings and the test or run of each.
- [Releases](doc/releases.rst): each release's levels, make targets, figures with their runs, and open items.
- [Tools](tools/README.rst): the installed tools, their versions and the steps they run.
- Run records in `runs/`, with the table of runs in `runs/runs.csv`: the release runs
  [release-1.0](runs/release.rst), [release-1.1](runs/release11.rst) (the first ECO),
  [release-1.1-r2](runs/release11_r2.rst), [release-1.2](runs/release12.rst),
  [release-1.3](runs/release13.rst), [release-1.4](runs/release14.rst), release-1.7
  ([run record "Release 1.7"](runs/r17.rst), section 7) and release-1.8 ([run record
  "Release 1.8"](runs/r18.rst), section 7); the working builds of
  [release 1.1](runs/eco1.rst), [release 1.2](runs/grade.rst), [release 1.3](runs/r13.rst),
  [release 1.4](runs/r14.rst), [release 1.5](runs/r15.rst), [release 1.6](runs/r16.rst),
  [release 1.7](runs/r17.rst) and [release 1.8](runs/r18.rst).
