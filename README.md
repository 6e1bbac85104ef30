# dsp_core: dual-cluster VLIW DSP execution core

`dsp_core` is a flat, logic-only dual-cluster VLIW DSP execution core. Each
cluster has a 24-entry register file with six read and four write ports, an
ALU, a dual 16x16 MAC with four 40-bit accumulators, a 40-bit shifter and a
load/store unit with modulo addressing. The clusters take one decoded bundle
each per cycle from a sequencer and drive one data-memory port each. A
128-bit sample bus crosses the block in two register stages, and a register
port on its own clock holds the mode and status registers. The same RTL is
hardened as two macros: ASAP7 at 983.04 MHz and IHP SG13G2 at 196.608 MHz.

![ASAP7 macro after routing and ECO, registers coloured by unit](doc/images/asap7_eco.png)

**State: signed off.** One `make signoff` from a clean clone of commit
0f14bda (run `release-1`) rebuilt both kits from synthesis to GDS and gave
SIGNOFF PASS for `dsp_core_asap7` (27 checks) and `dsp_core_ihp` (28
checks); the project's own checks on the routed netlists (scan flush, loop
slack at every corner, SLVT share) and the hand-off views' checks passed.
Its figures equal those of the runs `signoff-asap7-2` and `signoff-ihp-1`
on the working build, which the excerpts in `runs/excerpts/` come from. The
placement figures come from run `ci-1` (`make ci` in a clean clone of commit
424196b). RTL freeze is declared at commit 8029501: every later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Figures are given as ASAP7 | IHP; `runs/` has the table of runs and their
records, `runs/excerpts/` the report excerpts.

| target (Requirements, section) | ASAP7 | IHP | run |
|---|---|---|---|
| main clock, slow corner, 5% OCV (7) | 983.04 MHz: setup +51.3 ps | 196.608 MHz: setup +43.0 ps | signoff-asap7-2, signoff-ihp-1 |
| hold, every corner, both modes (7) | +10.6 ps (fast corner) | +64.3 ps (fast corner) | signoff-asap7-2, signoff-ihp-1 |
| uncertainty, port budgets, drivers and loads (7) | as locked; sdc check passes | as locked; sdc check passes | same |
| modes `func` and `shift` (7) | both timed at SS, TT, FF | both timed at slow, typical, fast | same |
| loops L1 and L2 in one cycle, no exception (6) | L1 +98.0 ps, L2 +85.1 ps at SS on the routed layout | L1 +0.552 ns, L2 +0.805 ns at the slow corner on the routed layout | `make loop-corners LOOP_STAGE=eco`; `checks/loop_exceptions.py` in CI |
| MAC result in the register file, at most 7 cycles (6) | 6, or 7 with the bundle's own cross read | 6, or 7 | bench, both kits |
| throughput: 4 MACs per cycle (1) | 4.000000 | 4.000000 | bench `workload` |
| cross-cluster read costs one stall cycle (1) | 1.000000 | 1.000000 | bench `xread` |
| pass-through: exactly two cycles in the routed netlist (3) | checked every cycle in every bench run of the gate simulation of the routed netlist | the same, in the gate simulation of the routed netlist | signoff-asap7-2 gatesim, signoff-ihp-1 |
| outline 3:2 at 52% starting utilisation (7) | 119.475 x 79.650 um, 52.45% at the start, 60.8% at the end | 1468.53 x 979.02 um, 51.95% at the start, 61.5% at the end | ci-1, signoff placement |
| Vt: SLVT at most 25% of cells on ASAP7, single Vt on IHP (7) | 0.00% (LVT only) | single Vt | `checks/slvt_share.py` on the ECO netlist |
| layers: signal M1-M7, grid M8-M9 (7) | signal M2-M7, grid on M9 with pins on M9, M8 unused | signal Metal1-Metal5, grid and pins on TopMetal1, nothing on TopMetal2 | routing check |
| static IR drop per rail: 3% on ASAP7, 2% on IHP (7) | 0.64% VDD, 0.48% VSS at 6.03 mW | 0.26% VDD, 0.21% VSS at 42.8 mW | power and ir checks |
| size: about 46,000 and 34,000 cells (corrected: see below) (5) | 28,299 logic cells | 41,927 logic cells | size check |
| full scan, sixteen chains (7) | 16 chains, flush passes on the routed netlist | 16 chains, flush passes on the routed netlist | `make scan-flush FLUSH_STAGE=eco` |
| coverage 90% of lines and branches; mutants 26 of 30, 14 of 20 | 100%, 100%; 30/30, 20/20 | 100%, 100%; 30/30, 20/20 | ci-1 function steps |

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
- Constraints for both modes and both kits; the flow from synthesis with
  scan flops to routed GDS, with an ECO stage on the extracted routed
  database; the project's own checks (floorplan targets, scan flush,
  four-state reset run, loop slack at every corner, no exception on the
  loops, SLVT share, routing layers), each with a test that sees it fail.
- Both macros: SIGNOFF PASS from one clean `make signoff` (run `release-1`).

Open:
- IHP setup holds by only +43.0 ps at the slow corner, although the flow's
  own extraction reads +100 ps: sign-off's extraction gives some nets up to
  6% more capacitance (`runs/ihp_eco.rst`).
- Global routing ends with gcell edges over the adjusted capacity (ASAP7 547
  edges by 613 tracks, IHP 1,900 by 2,425), all within the raw track count;
  detailed routing then ends with 0 violations on both kits. Routing went on
  without reaching zero overflow first.
- ASAP7 has no M8 straps: a horizontal M8 strap would cover rails of the
  other net, so the grid is on M9 alone (`doc/floorplan.rst`, section 5).
- The pass-through bus is held to its layers from global routing on, not
  during placement.
- Checks that ran only in part: ASAP7 DRC on 36 of the die's 96 windows (the
  sign-off command's sampling); IHP DRC without the extra and density rules
  (`[decks] extra_rules = false`, as at a release of over 10,000 cells).
- The equivalence of the synthesised and placed netlists with the RTL is
  proved with registers free and an unknown of the RTL taken as either value
  (`tools/README.rst`); sign-off's own equiv and rtl checks pass.
- The Liberty models leave out the two `scan_en` false paths, which the
  model writer cannot carry (`doc/integration.rst`).
- The corrected planned size (specification, section 1.4) and the outline of
  each kit (`doc/floorplan.rst`, section 1) are not yet goals in the locked
  limits.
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

`build/` may be a link to a folder outside the checkout; a clean checkout
builds into a plain folder.

## Documents

- `doc/specification.rst`: bundle format, pipeline, latencies, operations, sizing.
- `doc/interface.rst`: ports, protocols, register map, resets.
- `doc/floorplan.rst`: floorplan, grid and clocking, with the derived sizes.
- `doc/integration.rst`: hand-off views and what the chip teams must do.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `runs/`: the table of runs and a record of each run that decided something.
