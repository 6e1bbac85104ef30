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
release 1.0's outline and pins.

![dsp_core_ihp_lp after routing and power recovery, registers coloured by unit (run r14-1, whose layout run release-1.4 rebuilt byte for byte)](doc/images/ihp_lp.png)

**State: releases 1.0 to 1.4 signed off; release 1.5 (`dsp_core_asap7_lp`) gives `SIGNOFF PASS` at the release bars from a fresh clone of its own targets (rehearsal r15-clone-1, commit 6aff603), its release run `release-1.5`, with releases 1.0 to 1.4 rebuilt beside it, not made yet.**

## Targets and results

The Requirements' targets against the newest release run, release-1.4
([run record "Run release-1.4"](runs/release14.rst)), which rebuilt every level.
ASAP7 is release 1.3's base `dsp_core_asap7_r13`, the newest all-layer ASAP7
level; IHP is release 1.4's `dsp_core_ihp_lp`. Each figure names its run.
Release-1.4 gave release 1.3's figures again; figures that its record does not
repeat name run release-1.3 ([run record "Run release-1.3"](runs/release13.rst)
and its excerpts in `runs/excerpts/`).

| target (Requirements, section) | ASAP7 `dsp_core_asap7_r13` | IHP `dsp_core_ihp_lp` |
|---|---|---|
| signed off at the corners (exit criteria) | `SIGNOFF PASS dsp_core_asap7_r13: 28 passed` with `--release` (release-1.4) | `SIGNOFF PASS dsp_core_ihp_lp: 29 passed` with `--release` (release-1.4) |
| clock 983.04 \| 196.608 MHz, setup at the slow corner, 5% OCV (7) | +80.177 ps (release-1.4) | +369.7 ps (release-1.4) |
| hold, also at the fast corner (7) | +14.586 ps at FF (release-1.4) | +65.6 ps at the fast corner (release-1.4) |
| uncertainty and port delays (7) | as locked, sign-off's `sdc` check passes (release-1.3) | as locked, `sdc` passes (release-1.4) |
| modes functional and scan shift (7) | both timed at SS, TT and FF (release-1.3) | both timed at slow, typical and fast (release-1.4) |
| loops L1 and L2 in one cycle, no exception (6) | `loop_corners: pass` at slow, typical and fast, worst L2 +107.7 ps at the slow corner (release-1.3) | `loop_corners: pass` at slow, typical and fast (release-1.4) |
| MAC result in the register file in at most 7 cycles (6) | 6, at most 7 (bench, release-1.3) | 6, at most 7 (bench, release-1.4) |
| 4 MACs per cycle, one stall cycle per cross-cluster read (1) | 4.0, 1.0 (bench, release-1.3) | 4.0, 1.0 (bench, release-1.4) |
| pass-through exactly two register stages (3) | sign-off's gate simulation of the routed netlist with the bench, which compares the bus, passes (release-1.3) | `pass_through: pass`, 129 bits through two registers, 54,642 cycles compared (release-1.4) |
| outline 3:2 at 52% starting utilisation (7), pins (8) | 119.475 x 79.650 um, 62.58% at the end; abstract, pins and pin order equal to release 1.0's (release-1.3) | 1468.53 x 979.02 um, 64.41% at the end; equal to release 1.0's (release-1.4) |
| SLVT at most 25% \| single Vt (7) | SLVT 0.00% of 38,545 cells (release-1.3) | single Vt (the kit's only one) |
| signal layers M1-M7 \| Metal1-Metal5 (7) | signal wire on M2 to M7 only (release-1.3) | signal wire on Metal2 to Metal5 only (release-1.4) |
| static IR drop at most 3% \| 2% per rail (7) | VSS 1.1059% (release-1.4), VDD 0.89171% (release-1.3) | VDD 0.391%, VSS 0.347% (release-1.4) |
| size about 46,000 \| 34,000 cells, estimates (5; about 28,000 \| 41,000 by the specification, section 1.4) | 28,544 logic cells (release-1.3) | 43,308 logic cells (release-1.4) |
| full scan (7) | 16 chains, 5,549 scan flops, flush passes (release-1.4) | 16 chains, 5,614 scan flops, flush passes (release-1.4) |
| GDS, LEF, Liberty, netlist, SPEF and SDC (exit criteria) | `handoff lef`, `handoff gds`, `timing views`: PASS (release-1.3) | the same three PASS (release-1.4) |

No exception on the loops: the CI step `loop_exceptions` (`checks/loop_exceptions.py`)
reads `constraints/KIT/flow.sdc`, which both levels read (see the open items).

## Levels

Figures as ASAP7 | IHP, each from the release run named; run release-1.4
rebuilt releases 1.0 to 1.3 with the same figures.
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
| 1.5 | `dsp_core_asap7_lp` | c7dca18 (layout files); 6aff603 (rehearsal) | r15-3 (working build), r15-clone-1 (fresh clone, `--release`); no release run yet | `SIGNOFF PASS`, 27 passed; 28 passed at the release bars in r15-clone-1 | low-power ASAP7 base, REV 0x20, island clock gates; power 5.127 mW, energy 79.83 nJ on the workload (goals 5.53, 86.2); setup +74.0 ps, hold +12.4 ps, drop VSS 0.947% (goal 1.0%) |

## What is closed and what is open

Closed:
- Releases 1.0 to 1.4: every level gives `SIGNOFF PASS` at the release bars
  from a fresh clone with the lock judged; run release-1.4 rebuilt them all.
- CI (`.ci/run`) on clean clones with an empty HOME, release 1.5's steps among
  them, run side by side within 15 threads: 69 of 69 steps passed on f077ba5 in
  14 min 1 s and on c7dfac0 in 16 min 29 s, within the aim of 20 minutes; the
  later commits change records only.
- The loop-exception check of CI reads every committed SDC with a timing
  exception, the later levels' crossing constraints included.

Open (each figure with its row in `signoff/pending`):
- Release 1.5, the low-power ASAP7 base `dsp_core_asap7_lp`: signed off in the
  working build (run r15-3, [run record "Release 1.5"](runs/r15.rst)) and at the
  release bars in a fresh-clone rehearsal of its own targets (r15-clone-1); the
  release run `release-1.5` from a fresh clone, with releases 1.0 to 1.4 rebuilt
  beside it, is not made yet. Its drop goal passes by 0.05% (VSS 0.947% against 1.0%).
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
| `make eco1-signoff`, `grade-signoff`, `r13-signoff`, `r13m-signoff`, `r14-signoff`, `r15-signoff` | releases 1.1 to 1.5, built and signed off as [Releases](doc/releases.rst) describes |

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
  [release 1.4](runs/r14.rst) and [release 1.5](runs/r15.rst).
