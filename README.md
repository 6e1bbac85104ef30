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
with a mend of the register port's reset (REV 0x30).

![dsp_core_ihp_lp of release 1.6 after routing and power recovery, registers coloured by unit (run r16-ihp-5); the ASAP7 level is doc/images/asap7_lp.png (run r16-asap7-1)](doc/images/ihp_lp.png)

**State: releases 1.0 to 1.4 signed off in their release runs. Release 1.6 (the register port's reset mend, REV 0x30) on `dsp_core_ihp_lp` and `dsp_core_asap7_lp`: `SIGNOFF PASS` at the release bars, 29 | 28 passed, in the working build (layouts of commit 10fe5e9's files, runs r16-ihp-5 and r16-asap7-1) and again from a fresh clone of its targets (rehearsal r16-clone-1, commit 3dc8ab2, the same layouts byte for byte); no release run with releases 1.0 to 1.4 rebuilt beside it yet. Release 1.5's layout (REV 0x20) was never released. Figures below from commit 10fe5e9's files unless a row names another run.**

## Targets and results

The Requirements' targets against release 1.6's two levels, the newest layout of
each kit: ASAP7 `dsp_core_asap7_lp` (run r16-asap7-1) | IHP `dsp_core_ihp_lp` (run
r16-ihp-5), both from commit 10fe5e9's files in the working build
([run record "Release 1.6"](runs/r16.rst), excerpts `runs/excerpts/r16_*`).

| target (Requirements, section) | ASAP7 `dsp_core_asap7_lp` | IHP `dsp_core_ihp_lp` |
|---|---|---|
| signed off at the corners (exit criteria) | `SIGNOFF PASS dsp_core_asap7_lp: 28 passed` with `--release` | `SIGNOFF PASS dsp_core_ihp_lp: 29 passed` with `--release` |
| clock 983.04 \| 196.608 MHz, setup at the slow corner, 5% OCV (7) | +67.4 ps | +282.9 ps |
| hold, also at the fast corner (7) | +12.2 ps at FF | +57.0 ps at the fast corner |
| uncertainty and port delays (7) | as locked, sign-off's `sdc` check passes | as locked, `sdc` passes |
| modes functional and scan shift (7) | both timed at SS, TT and FF | both timed at slow, typical and fast |
| loops L1 and L2 in one cycle, no exception (6) | `loop_corners: pass` at SS, TT and FF, worst L2 +111.2 ps at SS | `loop_corners: pass` at slow, typical and fast, worst L1 +405.8 ps at slow |
| MAC result in the register file in at most 7 cycles (6) | 6, at most 7 (bench) | 6, at most 7 (bench) |
| 4 MACs per cycle, one stall cycle per cross-cluster read (1) | 4.0, 1.0 (bench) | 4.0, 1.0 (bench) |
| pass-through exactly two register stages (3) | `pass_through: pass`, 129 bits, 90,244 cycles compared | `pass_through: pass`, 129 bits, 54,638 cycles compared |
| outline 3:2 at 52% starting utilisation (7), pins (8) | 119.475 x 79.650 um, 62.2% at the end; pins and pin order equal to release 1.0's | 1468.53 x 979.02 um, 63.7% at the end; equal to release 1.0's |
| SLVT at most 25% \| single Vt (7) | no SLVT cell (`slvt_share: pass`) | single Vt (the kit's only one) |
| signal layers M1-M7 \| Metal1-Metal5 (7) | signal wire on M2 to M7 only | signal wire on Metal2 to Metal5 only |
| static IR drop at most 3% \| 2% per rail (7) | VSS 0.581%, VDD 0.536% | VDD 0.367%, VSS 0.309% |
| size about 46,000 \| 34,000 cells, estimates (5; about 28,000 \| 41,000 by the specification, section 1.4) | 29,109 logic cells | 42,979 logic cells |
| full scan (7) | 16 chains, 5,550 scan flops, flush passes | 16 chains, 5,614 scan flops, flush passes |
| GDS, LEF, Liberty, netlist, SPEF and SDC (exit criteria) | `handoff lef`, `handoff gds`, `timing views`: PASS | the same three PASS |
| power on the workload (level goals 5.53 \| 39.7 mW) | 5.340 mW, 83.15 nJ | 37.021 mW, 1,551.0 nJ |

Earlier levels' figures are in [Releases](doc/releases.rst), each with its release run.

No exception on the loops: the CI step `loop_exceptions` (`checks/loop_exceptions.py`)
reads `constraints/KIT/flow.sdc`, which both levels read (see the open items).

## Levels

Figures as ASAP7 | IHP, each from the run named; run release-1.4 rebuilt
releases 1.0 to 1.3 with the same figures. The levels of releases 1.4 and 1.5 are
laid out again by release 1.6 under the same names; their rows give the earlier
layouts (REV 0x20), which the commits named rebuild.
[Releases](doc/releases.rst) describes each release, its make targets and its
open items.

| release | level | commit | run | verdict | figures that differ |
|---|---|---|---|---|---|
| 1.0 | `dsp_core_asap7`, `dsp_core_ihp` | 7f4a6e8 | release-1.0 | `SIGNOFF PASS`, 28 \| 29 passed | setup +64.5 \| +276.6 ps, hold +11.2 \| +59.1 ps, power 5.84 \| 43.1 mW |
| 1.1 | `dsp_core_asap7_eco1`, `dsp_core_ihp_eco1` | e566c77 | release-1.1-r2 | `SIGNOFF PASS`, 30 \| 31 passed | writable, saturating CYCLES and MACS by ECO; setup +64.551 \| +276.899 ps, hold +11.234 \| +58.046 ps |
| 1.2 | `dsp_core_asap7_fast` | a1573e7 | release-1.2 | `SIGNOFF PASS`, 28 passed | ASAP7 at 1,105.92 MHz; setup +43.376 ps, hold +15.025 ps, power 6.504 mW |
| 1.3 | `dsp_core_asap7_r13`, `dsp_core_ihp_r13` | 3a271f7 | release-1.3 | `SIGNOFF PASS`, 28 \| 29 passed | spare islands, REV 0x10; setup +80.177 \| +316.783 ps, hold +14.586 \| +60.480 ps, power 6.154 \| 44.157 mW |
| 1.3 | `dsp_core_asap7_r13m`, `dsp_core_ihp_r13m` | 3a271f7 | release-1.3 | `SIGNOFF PASS`, 29 \| 30 passed | metal-only change (XERR, REV 0x11), no cell changed, 29 \| 32 nets rerouted; power 6.154 \| 44.158 mW |
| 1.4 | `dsp_core_ihp_lp` | cfe1b2a | release-1.4 | `SIGNOFF PASS`, 29 passed | REV 0x20; power 37.014 mW, energy 1,550.7 nJ on the workload; setup +369.7 ps, hold +65.6 ps, drop 0.391% |
| 1.5 | `dsp_core_asap7_lp` | c7dca18 (layout files); 6aff603 (rehearsal) | r15-3 (working build), r15-clone-1 (fresh clone, `--release`); not released | `SIGNOFF PASS`, 27 passed; 28 passed at the release bars in r15-clone-1 | low-power ASAP7 base, REV 0x20, island clock gates; power 5.127 mW, energy 79.83 nJ on the workload (goals 5.53, 86.2); setup +74.0 ps, hold +12.4 ps, drop VSS 0.947% (goal 1.0%) |
| 1.6 | `dsp_core_asap7_lp`, `dsp_core_ihp_lp` | 10fe5e9 (layout files); 3dc8ab2 (rehearsal) | r16-asap7-1, r16-ihp-5 (working build), r16-clone-1 (fresh clone); no release run yet | `SIGNOFF PASS` with `--release`, 28 \| 29 passed | register port's reset mend, REV 0x30; power 5.340 \| 37.021 mW; setup +67.4 \| +282.9 ps, hold +12.2 \| +57.0 ps, drop 0.581% \| 0.367% |

## What is closed and what is open

Closed:
- Releases 1.0 to 1.4: every level gives `SIGNOFF PASS` at the release bars
  from a fresh clone with the lock judged; run release-1.4 rebuilt them all.
- The register port's reset defect (a write cut by `cfg_rst_n` one cycle after its
  request was performed with the pins driven during the reset) is mended in
  release 1.6's RTL (interface, sections 10.1 and 14). The bench case
  `reset_cut` fails at that offset on release 1.4's RTL and passes on release
  1.6's on both kits' wrappers at the functional clocks and at equal periods;
  release 1.3's review test of the case passes at all eight clock pairs; both
  routed levels pass it in gate simulation. Both levels give `SIGNOFF PASS` at the
  release bars in the working build. Earlier levels keep their RTL: the
  integration notes (section 11) name them and give the host rule.
- Eight statements of the interface, the specification and the integration notes
  made exact (interface 4.7, 7.6, 8.5, 9.1, 10.3, 10.4; specification 3.3;
  integration notes 7.3: `rst_n` at least 38 `clk` cycles at the speed grade).
- CI (`.ci/run`) on clean clones with an empty HOME, run side by side within 15
  threads: 72 of 72 steps passed on 643917f in 13 min 46 s and on 307fc1b in
  13 min 42 s, release 1.6's three steps (`r16_src`, `r16_function`,
  `r16_review`) among them; the later commits change records only.
- The loop-exception check of CI reads every committed SDC with a timing
  exception, the later levels' crossing constraints included.

Open (each figure with its row in `signoff/pending`):
- Release 1.6: signed off at the release bars in the working build and in a
  fresh-clone rehearsal of its own targets (r16-clone-1); no release run with
  releases 1.0 to 1.4 rebuilt beside it. One mutant of the mend
  (`core_connection_zero`, the `clk`-side term's input tied low) survives: it
  changes no port value, and its equivalence at the ports was left undecided. The `reset_cut` case is not among the levels' design
  runs, which sign-off caps at twelve. ([run record "Release 1.6"](runs/r16.rst))
- Release 1.5's layout (REV 0x20) was signed off in the working build and in a
  fresh-clone rehearsal (r15-clone-1), but never released; release 1.6 replaces it.
- Global routing ends with gcell edges over the adjusted capacity on every
  all-layer level, all within raw capacity, with 0 violations after detailed routing
  (`global_route_overflow`, `grade_`, `r13_`, `r14_` and `r15_global_route_overflow`).
- The static drop is within the limit but over the block's share on the ASAP7
  levels before release 1.5 and on the IHP levels before release 1.4 (`ir_drop_share`,
  `grade_ir_drop_share`, `r13_ir_drop_share`).
- The four-state reset check reads outputs only. (The loop check now reads each
  corner's own extraction, release 1.3's drop check each level's limit, and the
  gate simulations of releases 1.4 and 1.5 run two seeds: run record "Release
  1.5", section 7; each rerun in the working build, not yet in a release run.)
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
| `make layout` | both release 1.0 macros to the ECO stage's database and GDS |
| `make signoff` | release 1.0: both kits to GDS from a clean checkout, `signoff run` on each level, the own checks on the routed netlists, the hand-off views and their checks |
| `make handoff` | the hand-off views of each kit (integration notes) |
| `make eco1-signoff`, `grade-signoff`, `r13-signoff`, `r13m-signoff`, `r14-signoff`, `r15-signoff` | releases 1.1 to 1.5, built and signed off as [Releases](doc/releases.rst) describes; `r14-signoff` and `r15-signoff` now build release 1.6's layouts of their levels |
| `make r16-function`, `make -j4 r16-review` | release 1.6's function checks and review tests of the register port's reset mend |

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
  [release-1.3](runs/release13.rst) and [release-1.4](runs/release14.rst); the working builds of
  [release 1.1](runs/eco1.rst), [release 1.2](runs/grade.rst), [release 1.3](runs/r13.rst),
  [release 1.4](runs/r14.rst), [release 1.5](runs/r15.rst) and [release 1.6](runs/r16.rst).
