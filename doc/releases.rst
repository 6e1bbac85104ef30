==========
Releases
==========

``dsp_core`` is released as levels. A level is one macro on one kit, with a
sign-off configuration of its own (``signoff/LEVEL.toml``) and its locked
limits (``signoff/LEVEL.limits.toml``). A release is a commit and a release
run. The release run is made in a fresh clone of the commit beside the
project's checkout, so that sign-off judges the lock. It rebuilds the release
and every earlier one from synthesis to GDS and runs ``signoff run --release``
on each new level. A level is signed off only when ``signoff``, the project's
sign-off, prints ``SIGNOFF PASS`` for it at the release bars.

Figures are given as ASAP7 | IHP, and each names the run that made it. The run
records in ``runs/`` keep the report lines, the causes and the fixes.

======= ======================================= ======== ================ ===============================
release levels                                  commit   release run      working-build run record
======= ======================================= ======== ================ ===============================
1.0     ``dsp_core_asap7``, ``dsp_core_ihp``    7f4a6e8  release-1.0      the closure records (1.7)
1.1     ``dsp_core_asap7_eco1``,                e566c77  release-1.1-r2   "Release 1.1 ECO"
        ``dsp_core_ihp_eco1``
1.2     ``dsp_core_asap7_fast``                 a1573e7  release-1.2      "ASAP7 speed grade: closure at
                                                                          1,105.92 MHz"
1.3     ``dsp_core_asap7_r13``,                 3a271f7  release-1.3      "Release 1.3: ECO-ready base and
        ``dsp_core_ihp_r13`` (bases);                                     metal-only change"
        ``dsp_core_asap7_r13m``,
        ``dsp_core_ihp_r13m`` (change)
1.4     ``dsp_core_ihp_lp``                     cfe1b2a  release-1.4      "Release 1.4: low-power IHP
                                                                          base"
1.5     ``dsp_core_asap7_lp``                   c7dca18  none             "Release 1.5: low-power ASAP7
                                                                          base"
1.6     ``dsp_core_ihp_lp``,                    see 7.3  release-1.7      "Release 1.6: the register
        ``dsp_core_asap7_lp``                                             port's reset mend on the
                                                                          low-power bases"
1.7     ``dsp_core_asap7``, ``dsp_core_ihp``,   3fa46c4  release-1.7      "Release 1.7: the register
        ``dsp_core_asap7_fast``                                           port's reset mend on the
                                                                          levels of releases 1.0 and
                                                                          1.2"
1.8     ``dsp_core_ihp``,                       39cb995  release-1.8      "Release 1.8: the levels of
        ``dsp_core_asap7_fast``,                                          releases 1.6 and 1.7 laid out
        ``dsp_core_ihp_lp`` (new layouts); the                            again"
        five offered levels' timing models
======= ======================================= ======== ================ ===============================

Offered levels, each free of the register port's reset defect (integration notes,
section 11.2): ``dsp_core_ihp``, ``dsp_core_asap7_fast`` and ``dsp_core_ihp_lp`` as
release 1.8 lays them out, ``dsp_core_asap7`` as release 1.7 does and
``dsp_core_asap7_lp`` as release 1.6 does, each with release 1.8's timing models. The
levels of releases 1.1 and 1.3 are withdrawn (8.4).

The release run of each release also rebuilt and signed off every earlier
release with the figures of its own release run. Run release-1.4 did so for releases
1.0 to 1.3 (run record "Run release-1.4", sections 2 and 3). The newest, run
release-1.8, rebuilt every offered level, those of releases 1.6, 1.7 and 1.8, with the
same layouts byte for byte as their working builds, and gave ``SIGNOFF PASS`` at the
release bars on each (run record "Release 1.8", section 7); the withdrawn levels were
not rebuilt.

1. Release 1.0
--------------

.. image:: images/asap7_eco.png
   :alt: ASAP7 macro after routing and ECO, registers coloured by unit (release 1.0)

1.1. Release 1.0 is the first sign-off of both macros from one RTL at NREGS =
24: ``dsp_core_asap7`` at 983.04 MHz and ``dsp_core_ihp`` at 196.608 MHz. Their
configurations are ``signoff/dsp_core_asap7.toml`` and
``signoff/dsp_core_ihp.toml``.

1.2. RTL freeze is declared at commit 8029501. Every later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

1.3. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make synth KIT=asap7`` (or ``ihp``)
     - synthesised netlist with scan flops in ``build/KIT/synth/``
   * - ``make place``
     - floorplan and placement of both kits, with timing reports and pictures
   * - ``make layout``
     - both kits to the ECO stage's database and GDS
   * - ``make signoff``
     - both kits to GDS from a clean checkout, ``signoff run`` on each level,
       then the own checks on the routed netlists (scan flush through all
       chains, loop slack at every corner, SLVT share), the hand-off views and
       their checks
   * - ``make handoff``
     - the hand-off views of each kit (integration notes, section 1)
   * - ``signoff run signoff/dsp_core_KIT.toml --release -j 8``
     - sign-off of the level at the release bars

1.4. Release run release-1.0 (commit 7f4a6e8): in a fresh clone, ``make
signoff`` built both kits from synthesis to GDS, signed off each level, ran the
own checks on the routed netlists and wrote and checked the hand-off views.
``signoff run --release`` then gave ``SIGNOFF PASS dsp_core_asap7: 28 passed``
and ``SIGNOFF PASS dsp_core_ihp: 29 passed`` at the release bars. The figures
of that run equal those of the working-build runs signoff-asap7-3 and
signoff-ihp-2 on the same layouts, from which the excerpts in
``runs/excerpts/`` come (run record "Run release-1.0").

1.5. Exit criteria of the Requirements, with their evidence:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - criterion
     - evidence (run, commit, report line)
   * - both macros signed off at their corners
     - release-1.0 at 7f4a6e8: ``SIGNOFF PASS dsp_core_asap7`` and ``SIGNOFF
       PASS dsp_core_ihp`` (run record "Run release-1.0")
   * - loops L1 and L2 in one cycle, no exception on them
     - release-1.0, ``make loop-corners LOOP_STAGE=eco``: ``loop_corners: pass,
       both loops met at slow, typical, fast`` on both kits (slow corner: L1
       +101.3 ps, L2 +96.7 ps | L1 +0.688 ns, L2 +0.918 ns);
       ``checks/loop_exceptions.py`` on both SDC files: pass (CI, clean clone
       of 34f128c; the constraints are unchanged since)
   * - ASAP7 SLVT share at most 25%, on the final netlist
     - release-1.0, ``checks/slvt_share.py build/asap7/eco/dsp_core.v``:
       ``36294 cells (slvt 0, lvt 36294, rvt 0, sram 0), SLVT 0.00%``
   * - pass-through latency exactly two cycles in both routed netlists
     - sign-off's gate simulation of the final netlist, every bench run in four
       start states: ``pass-through: N cycles compared, each output the input
       of two cycles before`` and ``BENCH PASS`` in 48 of 48 runs on each kit
       (``runs/excerpts/passthrough_KIT.txt``)
   * - GDS, LEF, Liberty (slow, fast, typical), netlist, SPEF, SDC of each kit
     - release-1.0, ``make handoff``, then ``make check-handoff``: LEF against
       DEF and GDS, every port's Liberty figures against the block's own
       timing, ``timing views: PASS``
   * - end condition: SIGNOFF PASS at the release bars, nothing open
     - release-1.0, ``signoff run signoff/dsp_core_KIT.toml --release -j 8``:
       ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and ``SIGNOFF PASS
       dsp_core_ihp: 29 passed`` (IHP's extra rules left out there as at every
       release over 10,000 cells; run once in drc-extra-1: 0 markers). Two
       figures of the project's own stay listed in ``signoff/pending``:
       global-route overflow and the drop's share (1.10)

1.6. Targets and results. The ``runs/`` folder has the table of runs and their
records, ``runs/excerpts/`` the report excerpts.

.. list-table::
   :header-rows: 1
   :widths: 28 27 27 18

   * - target (Requirements, section)
     - ASAP7
     - IHP
     - run
   * - main clock, slow corner, 5% OCV (7)
     - 983.04 MHz: setup +64.5 ps
     - 196.608 MHz: setup +276.6 ps
     - release-1.0
   * - hold, every corner, both modes (7)
     - +11.2 ps (fast corner)
     - +59.1 ps (fast corner)
     - release-1.0
   * - uncertainty, port budgets, drivers and loads (7)
     - as locked; sdc check passes
     - as locked; sdc check passes
     - release-1.0
   * - modes ``func`` and ``shift`` (7)
     - both timed at SS, TT, FF
     - both timed at slow, typical, fast
     - release-1.0
   * - loops L1 and L2 in one cycle, no exception (6)
     - L1 +101.3 ps, L2 +96.7 ps at SS on the routed layout
     - L1 +0.688 ns, L2 +0.918 ns at the slow corner on the routed layout
     - release-1.0, ``make loop-corners LOOP_STAGE=eco``
   * - MAC result in the register file, at most 7 cycles (6)
     - 6, or 7 with the bundle's own cross read
     - 6, or 7
     - bench, both kits
   * - throughput: 4 MACs per cycle (1)
     - 4.000000
     - 4.000000
     - bench ``workload``
   * - cross-cluster read costs one stall cycle (1)
     - 1.000000
     - 1.000000
     - bench ``xread``
   * - pass-through: exactly two cycles in the routed netlist (3)
     - compared in every cycle of 48 gate-simulation runs
     - the same
     - release-1.0 gatesim
   * - outline 3:2 at 52% starting utilisation (7)
     - 119.475 x 79.650 um, 60.35% at the end
     - 1468.53 x 979.02 um, 61.85% at the end
     - release-1.0; goal ``die_area_um2`` passes
   * - Vt: SLVT at most 25% of cells on ASAP7, single Vt on IHP (7)
     - 0.00% (LVT only)
     - single Vt
     - ``checks/slvt_share.py`` on the ECO netlist
   * - layers: signal M1-M7, grid M8-M9 (7)
     - signal M2-M7; grid on M8 (a strap over each rail) and M9, pins on M9
     - signal Metal2-Metal5; grid and pins on TopMetal1, nothing on TopMetal2
     - routing check
   * - static IR drop per rail: 3% on ASAP7, 2% on IHP (7)
     - 0.82% VDD, 1.19% VSS at 5.84 mW
     - 0.668% VDD, 0.575% VSS at 43.1 mW
     - power and ir checks
   * - size: about 46,000 and 34,000 cells, corrected to about 28,000 and
       41,000 (*dsp_core specification*, section 1.4) (5)
     - 28,299 logic cells (ceiling 56,000)
     - 41,927 logic cells (ceiling 68,000)
     - size check
   * - full scan, sixteen chains (7)
     - 16 chains, flush passes on the routed netlist
     - 16 chains, flush passes on the routed netlist
     - ``make scan-flush FLUSH_STAGE=eco``
   * - coverage 90% of lines and branches; mutants 26 of 30, 14 of 20
     - 100%, 100%; 30/30, 20/20
     - 100%, 100%; 30/30, 20/20
     - release-1.0

1.7. Closure figures (run release-1.0 and the closure records): global routing
before detailed routing ends with 37 gcell edges over the adjusted capacity by
38 tracks | 128 edges by 139 tracks (was 547 by 613 | 1,900 by 2,425). Detailed
routing has 0 violations. The flow's worst slow-corner setup lies 4.5 ps
under | 0.4 ps over sign-off's (was 22 ps under | 57 ps over). The records are
"Global-route overflow: where, why, and runs", "Correlation of the flow's timing
with sign-off", "Setup and hold margin: runs" and "ASAP7 supply grid on M8".

1.8. Sizing. NREGS was set by the plan's rule from trial synthesis on both kits
(run sizing-1: ``make synth-sizing NREGS_VALUES="12 16 20 24"`` on commit
9345ef1, logic cells with buffers and ties left out; run record "Sizing run:
NREGS"):

===== ======== ======== ===========================================
NREGS ASAP7    IHP      larger error against 46,000 and 34,000
===== ======== ======== ===========================================
12    23,260   32,716   49.4%
16    25,045   35,488   45.6%
20    26,557   38,227   42.3%
24    28,206   40,786   38.7% (chosen)
===== ======== ======== ===========================================

At every allowed value the ASAP7 netlist has far fewer cells than planned, so
the *dsp_core specification*, section 1.4, corrects the planned size to about
28,000 and 41,000 logic cells. Nothing was padded or cut.

1.9. Closed with release 1.0:

- The specification, the interface document, the bit-exact reference model
  (196 pytest cases) and the design review table with a test or run for each
  finding.
- The full RTL at NREGS = 24, the self-checking bench (twelve runs), coverage
  and mutants above their bars on both kits.
- Constraints for both modes and both kits. The flow from synthesis with scan
  flops to routed GDS, with an ECO stage on the extracted routed database that
  extracts as sign-off does. The project's own checks, each with a test that
  sees it fail.
- Both macros: SIGNOFF PASS in release 1.0, with the lock judged.
- The flow's timing agrees with sign-off within 15 ps at the slow corner. IHP
  setup is +276.6 ps, ASAP7 +64.5 ps, hold at least 11.2 ps at every corner and
  mode.
- The ASAP7 grid on M8 and M9. IHP DRC with the extra rules, run once on the
  final layout (run drc-extra-1: 862 rules, 0 markers;
  ``runs/excerpts/drc_extra_ihp.txt``).
- Hand-off views checked port by port against the block's own timing, the LEF
  against the GDS, and the pin tables of the integration notes.

1.10. Open in release 1.0 (each with its row in ``signoff/pending`` where it is
a figure):

- Global routing still ends with gcell edges over the adjusted capacity (37 by
  38 tracks | 128 by 139), all within raw capacity, after three attempts. The
  cause is the via stacks under the straps where the register files' read
  muxes cross them (``global_route_overflow``).
- The static drop lies within the limit but over the block's share of it on
  ASAP7's VSS (1.19% against 1%) and IHP's VDD (0.668% against 0.667%), since
  each rail joins only every second strap of its net (``ir_drop_share``).
- ASAP7's flow reads setup 4.5 ps under sign-off. Its timer switches a gate's
  inputs that carry one signal together (``set_joint_inputs``), and this is
  left as it is. IHP's fast-corner setup reads 49 ps worse in the flow, not
  looked into (1.8 ns in hand).
- Checks that ran in part: ASAP7 DRC on 36 of the die's 96 windows (the
  sign-off command's sampling). IHP density rules are not checked. The deck's
  reading of rule M8.S.8 marks the gaps between the M8 straps, which sign-off
  counts as a stock rule (*Floorplan and clocking*, section 5.11).
- The equivalence of the synthesised and placed netlists with the RTL is
  proved with registers free and an unknown of the RTL taken as either value
  (*Tools*). Sign-off's own equiv and rtl checks pass.
- The Liberty models leave out the two ``scan_en`` false paths, which the
  model writer cannot carry (integration notes, section 1.5).
- The bench's known limits are listed in the *Design review*, section 3.

2. Release 1.1: writable, saturating CYCLES and MACS
----------------------------------------------------

.. image:: images/asap7_eco1.png
   :alt: ASAP7 macro after the release 1.1 ECO

2.1. What changed (*dsp_core interface*, section 12): CYCLES and MACS are
read-write. A write loads all 32 bits whatever FROZEN and CNT_EN are, and wins
over the count of its cycle. Each counter stops at 0xFFFF_FFFF. The register
port holds all 32 write data bits (29 new registers on ``cfg_clk``, in scan
chain 15).

2.2. The released RTL, bench, constraints and flow are unchanged.
``eco/rtl.patch`` and ``eco/tb.patch`` apply to a copy in ``build/eco1/src``,
which is synthesised for sign-off's equivalence.

2.3. The ECO is a hand edit on each kit's release 1.0 database (``eco/``, run
record "Release 1.1 ECO: writable, saturating counters"). The release's counter
logic stays, and each counter register takes the write and the stop through its
scan enable and scan input (``scan_en | wr | fr``, ``scan_en ? chain : (wr ? w
: 1)``), so that no new cell stands on the release's data paths. The release's
fill goes back wherever no new cell stands. The change was reviewed before the
patch was written (*Design review*, section 4).

2.4. Levels: ``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1``. Each
configuration reads release 1.0's limits and a ``[frozen]`` table of what the
ECO keeps of the release 1.0 layout (``signoff/dsp_core_KIT_eco1.frozen.toml``,
written by ``eco/frozen_table.py``).

2.5. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make eco1-src``
     - the patched copy of the RTL and bench in ``build/eco1/src``
   * - ``make eco1-layout``
     - release 1.0's layouts, then the ECO of both kits (``build/eco1/KIT/eco/``)
   * - ``make eco1-signoff``
     - the ECO, ``signoff run`` on both ECO levels, the 1.1 hand-off views
       compared with 1.0's, then the own checks on the ECO netlists
   * - ``signoff run signoff/dsp_core_KIT_eco1.toml --release -j 8``
     - sign-off of the ECO level at the release bars

2.6. Release run release-1.1-r2 (commit e566c77, run record "Run
release-1.1-r2"): ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed`` and ``SIGNOFF
PASS dsp_core_ihp_eco1: 31 passed`` with ``--release``. The release run of the
first ECO, run release-1.1 of commit 5760029, is in run record "Run
release-1.1".

2.7. Targets and results (run release-1.1-r2):

.. list-table::
   :header-rows: 1
   :widths: 28 27 27 18

   * - ECO target
     - ASAP7
     - IHP
     - check
   * - sign-off at the release bars
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``--release``
   * - cells moved: 0
     - 0
     - 0
     - frozen
   * - cells added, removed: at most twice the forecast
     - 436 (at most 540), 0 (at most 0)
     - 391 (at most 528), 3 (at most 6)
     - frozen, goals
   * - ports, pins, pin order, outline, clock tree, placement kept
     - pass (31 added clock-tree cells listed)
     - pass (33 added, 3 removed)
     - frozen
   * - setup, slow corner: at most 5 | 20 ps under 1.0
     - +64.551 ps (1.0: +64.531)
     - +276.9 ps (1.0: +276.643)
     - slack
   * - hold, every corner and mode: at most 5 | 20 ps under 1.0
     - +11.234 ps (1.0: +11.200)
     - +58.046 ps (1.0: +59.082)
     - slack
   * - router violations 0, DRC clean
     - 0, 0
     - 0, 0
     - routing, drc
   * - static drop no worse than 1.0 on either rail, at 1.0's recorded digits
     - VDD 0.82% (0.82%), VSS 1.19% (1.19%)
     - VDD 0.668% (0.668%), VSS 0.575% (0.575%)
     - ir; ``checks/drop_per_rail.py``
   * - the same at sign-off's resolution (1 uV)
     - VDD 5.740 mV (5.740), VSS 8.306 mV (8.305)
     - VDD 8.014 mV (8.013), VSS 6.903 mV (6.903)
     - ir
   * - counter tests in RTL and gate simulation
     - bench 16/16, gatesim 24/24
     - bench 16/16, gatesim 24/24
     - bench, gatesim
   * - equivalence with the patched RTL
     - equiv, rtl pass; eqcheck INCONCLUSIVE in that run, EQUIVALENT since
       commit e75afa6
     - equiv, rtl pass; eqcheck EQUIVALENT
     - sign-off; ``make eco1-own-checks``
   * - scan flush (16 chains), loops at every corner, SLVT share
     - pass, pass, 0.00%
     - pass, pass
     - ``make eco1-own-checks``
   * - LEF and pin order unchanged
     - equal to 1.0's
     - equal to 1.0's
     - ``make eco1-compare-views``

2.8. Closed: both ECO levels are signed off. The project's eqcheck proves both
ECO netlists equivalent since commit e75afa6 (run release-1.2).

2.9. Open in release 1.1:

- The static drop rises by 1 uV (sign-off's resolution) on ASAP7's VSS and
  IHP's VDD. The ECO adds +5 uW | +36 uW, most of it in the 29 new registers,
  their hold and port buffers, and in release clock buffers whose nets gained
  capacitance from the new wires. The goal takes release 1.0's drop as its
  targets table records it (1.6: 0.82% and 1.19% | 0.668% and 0.575%). A
  reader who holds the drop to sign-off's last digit should count both kits as
  missing this target by 1 uV. Below those digits the figure also follows the
  layout: with release 1.0's currents and metal, a fill made anew moved ASAP7's
  VDD drop by 0.21 mV (run record "Release 1.1 ECO: writable, saturating
  counters", section 3.4).
- Mended in release 1.2 (commit e75afa6, run eco1-eq-1): the project's own
  equivalence step gave no answer on the ASAP7 ECO netlist in run
  release-1.1-r2, since the counters keep release 1.0's register names, which
  the synthesis hints did not pair. The hints' register ladder is now written
  with the ECO netlist's names (``eco/eqcheck_map.py``), with the ECO database
  unchanged, and eqcheck proves the ASAP7 ECO netlist EQUIVALENT (run record
  "Release 1.1 ECO: writable, saturating counters", section 2.5). Run
  release-1.2 repeats it.
- The new registers move the mean clock arrival of ``cfg_clk``, from which that
  clock's port budgets count. On IHP the register port's hold requirement at
  its pins rises by about 0.2 ns at the slow corner (integration notes, section
  6).
- Bench cases that the review proposed and that were not run are listed in the
  *Design review*, section 4.

3. Release 1.2: ASAP7 speed grade at 1,105.92 MHz
-------------------------------------------------

.. image:: images/asap7_fast_eco.png
   :alt: ASAP7 speed grade after routing and ECO, registers coloured by unit

3.1. The level ``dsp_core_asap7_fast`` is the ASAP7 macro at 1,105.92 MHz
(``clk`` period 904.22 ps) with release 1.1's function, built in full from
synthesis to GDS in release 1.0's outline and pins, so that it drops into the
place of the 983.04 MHz macro. Its setup, floorplan, clock, ECO and Vt files are
in ``flow/asap7_fast``, its constraints in ``constraints/asap7_fast/flow.sdc``,
its make rules in ``grade/`` (*Floorplan and clocking*, section 10; run record
"ASAP7 speed grade: closure at 1,105.92 MHz"; integration notes, section 7).
Releases 1.0 and 1.1 are unchanged and still rebuild.

3.2. Vt plan (*Floorplan and clocking*, sections 10.4 to 10.7): LVT by default
(synthesis and every repair). SLVT enters only through the flow's Vt passes,
after placement and on the routed layout, on the paths that miss a setup
target, the longest stage delays first. Cells short of hold slack are passed
over, and the passes stop at 20%, under the cap of 25%.

3.3. No path of the grade missed a target, so its netlist holds no SLVT cell. It
meets the clock in LVT because it is synthesised for it: release 1.0's netlist
reads -53.0 ps at the grade's clock, its loops -12.2 and -23.6 ps. A trial at
raised targets (vt-trial-1) shows the passes at work. With 64 SLVT cells
(0.16%) its routed layout read +67.2 ps against the grade's +43.2 ps (the
layouts differ by more than the swaps). The SLVT cells are shown in red in
`the trial's picture <images/asap7_fast_vt_trial.png>`_, and the grade's own,
with none, in `the grade's picture <images/asap7_fast_eco_vt.png>`_.

3.4. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make grade-layout``
     - the ASAP7 speed grade from synthesis to GDS (``build/asap7_fast/``),
       about 4 minutes
   * - ``make grade-signoff``
     - the grade's layout, ``signoff run`` on ``dsp_core_asap7_fast``, the own
       checks on its routed netlist, its hand-off views checked and compared
       with release 1.0's
   * - ``make grade-start``
     - release 1.0's routed layout timed at the grade's clock
   * - ``signoff run signoff/dsp_core_asap7_fast.toml --release -j 8``
     - sign-off of the grade at the release bars

3.5. Release run release-1.2 (commit a1573e7, run record "Run release-1.2"):
``SIGNOFF PASS dsp_core_asap7_fast: 28 passed`` with ``--release``.

3.6. Targets and results (Requirements, section 7, and the level's own goals;
run release-1.2):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - target
     - result
     - check
   * - sign-off at the release bars
     - ``SIGNOFF PASS dsp_core_asap7_fast``
     - ``--release``
   * - setup at SS 0.63 V 100 C, 5% OCV, 30 ps; own goal at least +10 ps
     - +43.376 ps (functional mode; shift +657.7 ps)
     - slack, goals
   * - hold at every corner in both modes; own goal at least +10 ps
     - +15.025 ps (FF, both modes; TT +22.6, SS +38.0)
     - slack, goals
   * - loops L1 and L2 in one cycle at every corner, no exception
     - L1 +72.3 ps, L2 +76.0 ps at SS (worse cluster); typical and fast +314.8
       ps or more; no exception on either
     - ``make grade-loops``; ``checks/loop_exceptions.py``
   * - port budgets 40, 50, 55, 50% of the timing clock
     - 361.7, 452.1, 497.3 ps of ``clk``; 5,000 ps of ``cfg_clk`` (integration
       notes, 7.3)
     - sdc, constrained
   * - SLVT at most 25% of cells
     - 0.00% (39,061 cells, all LVT): no path missed the Vt passes' targets
     - ``make grade-slvt``
   * - static drop at most 3% per rail
     - VDD 0.84%, VSS 1.08%
     - ir; ``make grade-drop``
   * - signal on M1-M7, grid on M8-M9
     - signal on M2-M7, grid on M8 and M9
     - routing
   * - outline 119.475 x 79.650 um (goal)
     - 9,516.2 um2, release 1.0's die
     - goals
   * - bench: 4 MACs per cycle, 1 stall per cross read, MAC result in at most 7
       cycles
     - 4, 1, 6
     - bench, goals
   * - router violations 0 (own goal)
     - 0
     - routing, goals
   * - footprint, pins and pin order of release 1.0
     - ``compare views asap7_fast: PASS``; pin table equal (129 rows)
     - ``make grade-compare-views``, ``grade-pins-equal``
   * - gate simulation with the locked bench; pass-through in exactly two
       cycles
     - 24 of 24; every cycle of 48 runs compared
     - gatesim
   * - scan flush, four-state reset
     - 16 chains pass; pass at 904.22 ps
     - ``make grade-flush``, ``grade-reset``
   * - equivalence with the patched RTL
     - equiv, rtl pass; eqcheck EQUIVALENT
     - sign-off; ``make grade-equivalence``
   * - hand-off views
     - ``timing views: PASS``, LEF against DEF and GDS pass
     - ``make grade-handoff``

3.7. Measured beside release 1.0 (release-1.0 | release-1.2; these do not hold
the grade up): global-route overflow 37 | 22 gcell edges over the adjusted
capacity (by 38 | 22 tracks). The drop against the block's share of 1% is VSS
1.19% | 1.08% (missed on both), VDD 0.82% | 0.84%. Power on the workload is
5.837 | 6.504 mW, of which leakage 0.049 | 0.052 mW (5.94 | 5.88 pJ per
cycle). Cell area is 5,451.7 | 5,681.3 um2.

3.8. Closed: the grade is signed off at the release bars in run release-1.2,
with every own check and the hand-off views passing. CI runs its flow through
placement.

3.9. Open in release 1.2:

- Global routing ends with 22 gcell edges over the adjusted capacity by 22
  tracks (release 1.0: 37 by 38), all under grid straps. Detailed routing has
  0 violations (``grade_global_route_overflow``).
- The drop is over the block's share of 1% on VSS, 1.08% (release 1.0:
  1.19%), within the limit of 3% (``grade_ir_drop_share``); release 1.8's layout is
  within the share (9.4).
- Weaknesses of the Vt plan, seen in the trial and not mended, since the grade
  swaps no cell. The tree stage's repairs kept 31 of the placement pass's 145
  swaps (a repair that resizes an SLVT cell takes an LVT size, SLVT being
  barred there), so most of what the placement pass buys is spent before the
  end. An SLVT cell in the layout would add implant obstructions to the
  abstract, which the view comparison with release 1.0 counts as a change. The
  SLVT table by unit names a unit for only about 5,600 of the 39,061 cells (the
  rest by name class).
- The Vt stage reads the placement 11 ps worse than the placement stage itself
  (+49.4 against +60.4 ps). The cause in the tool was not found.

4. Release 1.3: ECO-ready base and a metal-only change
------------------------------------------------------

.. image:: images/ihp_r13m_change.png
   :alt: IHP base with its spare islands marked, and the metal-only change's routed nets in white

4.1. Release 1.3 is a new all-layer base of both macros, ``dsp_core_asap7_r13``
and ``dsp_core_ihp_r13``: release 1.1's function, the revision field REV in ID
bits 15:8 (0x10, each bit from a tie pair of its own, so that metal alone sets
it) and islands of spare cells on a regular grid, in release 1.0's outline and
pins.

4.2. On the base, a metal-only change, ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m``, adds STATUS bit 3, XERR (a pair leaving the input
buffers with a reserved cross-read port), and REV 0x11. It is made by
reconnecting the spare cells of one island and routing the touched nets under
the held masks (*Architecture plan*, section 9; run record "Release 1.3:
ECO-ready base and metal-only change"; *Floorplan and clocking*, section 11;
integration notes, section 8; *dsp_core interface*, sections 8.9, 8.10 and 13).
Releases 1.0, 1.1 and 1.2 are unchanged and still rebuild.

4.3. The release commit is 3a271f7. It keeps the layouts of 90266f4, with the
hand-off's timing models written as sign-off times them.

4.4. Build and sign-off (``KIT`` is ``asap7`` or ``ihp``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make r13-function``
     - the base's and the change's benches on both kits' RTL, REV on each
       release's RTL, the change's mutants, the model tests
   * - ``make r13-layout``
     - both bases from synthesis to GDS with the spare islands and revision
       ties (``build/KIT_r13/``), and their pictures
   * - ``make r13-signoff``
     - the bases' layouts, ``signoff run`` on each base level, the own checks
       (spares, REV, chains, flush, reset, loops, drop, eqcheck, pins), hand-off
       views checked and compared with release 1.0's
   * - ``make r13-change``
     - the metal-only change of both kits: its synthesis, the edit on the base's
       database (``r13/change/KIT_map.tsv``), the route under the held masks and
       the splice (``build/r13m/KIT/route/``)
   * - ``make r13m-signoff``
     - the change, ``signoff run`` on each change level, the own checks (spares
       with the used pins, REV 0x11, flush, reset, loops, drop, eqcheck, masks
       altered) and the hand-off views
   * - ``make r13-signoff R13_SIGNOFF_FLAGS=--release``, ``make r13m-signoff
       R13_SIGNOFF_FLAGS=--release``
     - the same, with sign-off at the release bars (as in the release runs)
   * - ``make review13``
     - the design review's release 1.1 open tests on the 1.3 bench, and the
       proof of the mutant ``write_beats_reset``. It exits 1, since two of its
       targets are listed misses (ECO-R3's first-cycle case and the release
       bench at other clock pairs: *Design review*, 4.5 and 4.12)

4.5. Release run release-1.3 (commit 3a271f7, run record "Run release-1.3"): in
a fresh clone, ``make signoff``, ``make eco1-signoff`` and ``make
grade-signoff`` rebuilt and signed off releases 1.0, 1.1 and 1.2 as before.
``make r13-function`` passed, and ``make r13-signoff`` and ``make
r13m-signoff`` with ``--release`` gave ``SIGNOFF PASS`` on all four new levels,
with every own check, hand-off check and view comparison passing (exit 0 each).
The figures below are that run's. They equal those of the working build's runs
r13-1, r13m-1 and r13m-ihp-5, and run release-1.4 rebuilt release 1.3 with the
same figures.

4.6. Targets and results (Requirements, section 7, and the levels' goals; run
release-1.3):

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - target
     - ASAP7
     - IHP
     - check
   * - base: sign-off at the release bars
     - ``SIGNOFF PASS dsp_core_asap7_r13: 28 passed``
     - ``SIGNOFF PASS dsp_core_ihp_r13: 29 passed``
     - ``--release``
   * - base setup: at least +10 ps, at most 10 | 50 ps under 1.0 (+64.5 |
       +276.6)
     - +80.2 ps
     - +316.8 ps
     - slack, goals
   * - base hold: at least +10 ps
     - +14.6 ps
     - +60.5 ps
     - slack, goals
   * - spares: about 2% of logic cells, every register within 20 | 150 um of a
       whole island
     - 648 cells, 65.8 um2, 1.71%; worst 15.4 um
     - 1,288 cells, 16,866.7 um2, 2.12%; worst 132.7 um
     - ``make r13-spare-check-KIT``
   * - REV: 16 ties, 8 nets, 0x10
     - pass
     - pass
     - ``make r13-rev-check-KIT``
   * - spares in chains, flush, eqcheck, reset, loops, drop
     - pass; 48 spare flops named
     - pass; 112 named
     - ``make r13-own-checks-KIT``
   * - footprint, pins and pin order of 1.0
     - ``compare views asap7_r13: PASS``; 129 pin rows equal
     - ``compare views ihp_r13: PASS``; equal
     - ``make r13-compare-views-KIT``
   * - hand-off views of base and change (GDS, LEF, Liberty slow, typical and
       fast, netlist, SPEF, SDC)
     - ``handoff lef``, ``handoff gds``, ``timing views``: PASS on both levels
     - PASS on both levels
     - ``make r13-handoff-KIT``, ``r13m-handoff-KIT``
   * - change: sign-off at the release bars, frozen (placement, base layers,
       clock tree, held layers) and equiv
     - ``SIGNOFF PASS dsp_core_asap7_r13m: 29 passed``
     - ``SIGNOFF PASS dsp_core_ihp_r13m: 30 passed``
     - ``--release``
   * - change: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - frozen
   * - change: nets rerouted, at most the edit's forecast
     - 29 (forecast 30)
     - 32 (forecast 33)
     - frozen, goals
   * - change: setup and hold no more than 5 | 20 ps under the base's
     - +80.177, +14.586 ps (equal)
     - +316.78, +60.48 ps (equal)
     - slack, goals
   * - change: held masks unchanged, masks altered
     - M2, V1, V2, M3, V3, M4 only
     - Metal2, Via1, Via2, Metal3, Via3, Metal4 only
     - ``make r13m-masks-KIT``, frozen
   * - change: antenna (DR-15)
     - no antenna rules in the kit
     - pass, no diode needed
     - sign-off, route step
   * - change: bench (REV on each release, XERR cases) and mutants
     - 13/13 RTL, gatesim pass; 29/29 mutants killed
     - 13/13 RTL, gatesim pass
     - ``make r13-function``
   * - change: own checks (spares, REV 0x11, flush, reset, loops, eqcheck)
     - pass
     - pass
     - ``make r13m-own-checks-KIT``

4.7. Measured beside release 1.0 (release-1.0 | release 1.3 base; these do not
hold the base up):

- global-route overflow 37 by 38 | 24 by 24 on ASAP7 and 128 by 139 | 234 by
  258 on IHP, in gcell edges by tracks (``r13_global_route_overflow``);
- drop on the worse rail 1.19% | 1.106% on ASAP7 and 0.668% | 0.7185% on IHP,
  over the block's share on both (``r13_ir_drop_share``);
- power on the workload 5.837 | 6.154 mW on ASAP7 and 43.10 | 44.16 mW on IHP,
  of which the spares and revision ties take 0.060 | 0.959 mW (almost all in
  the spare flops' clock pins) and leakage 0.051 | 0.0116 mW;
- cell area 5,451.7 | 5,653.8 um2 on ASAP7 and 866,225 | 886,957 um2 on IHP
  (the base also holds release 1.1's change).

4.8. Closed: the ECO-ready bases and their metal-only change are signed off at
the release bars in run release-1.3. The ASAP7 timing-view miss of the working
build is closed (run record "Run release-1.3", 4.4).

4.9. Open in release 1.3:

- The change touched 30 | 31 nets of the base and new ones (plus 2 IHP nets
  routed again for pin access), against the plan's forecast of about fifteen,
  since XERR reads 14 separate signals of the base.
- Deviations from the plan's wording, with reasons in the run record. The
  router's top layer stays the kit's signal top, new wire being held to M4 |
  Metal4 by layer ranges and a cut bar (at top layer M4 it re-routes every net
  above it). The REV check measures each tie against the nearest of the eight
  read-data registers (its first reading, each bit's own register, failed on
  IHP).
- The IHP change needed five layouts. A gate on a read path near the clock, 108
  um from the only island in reach, cost that path's slack. The plan's island
  pitch on IHP leaves the register port 115 um from any island.
- CI runs no dry run of the IHP change, since the placed base has no copy of a
  tapped register within the fanout limit. ECO-R3's first-cycle case (*Design
  review*, 4.5) fails on the 1.3 bench and stays listed.
- CI took 24 min 11 s on a clean clone of 3a271f7 with an empty HOME (45 of 45
  steps passed), over the 20-minute aim. The 1.3 steps (the bases' placement,
  about 3 minutes, and the early sign-off of each new level) add 8 to 10
  minutes. No step was left out for time; the IHP dry run is left out for the
  reason above.
- The hand-off's timing models of release 1.3 are written with the timer's
  joint switching of a gate's inputs off (``r13/flow/run_joint_off.sh``), as
  sign-off times them. The layout stages keep the layout tool's default, which
  reads ASAP7 setup 7 to 11 ps worse than sign-off (run record "Correlation of
  the flow's timing with sign-off", item 18). Releases 1.0 to 1.2's models are
  written as before.

5. Release 1.4: a low-power IHP base
------------------------------------

.. image:: images/ihp_lp_spares.png
   :alt: dsp_core_ihp_lp after routing and power recovery, spare islands marked (release 1.6's layout, run r16-ihp-5; the same plan as release 1.4's)

5.1. Release 1.4 is a new all-layer IHP base, ``dsp_core_ihp_lp``: release
1.3's metal-only change written into the RTL (XERR), REV 0x20, and power
measures chosen from the 1.3 base's power table, in release 1.0's outline, pins
and pin order, with release 1.3's spare plan, at 196.608 MHz (*Architecture
plan*, section 10; run record "Release 1.4: low-power IHP base"; *Floorplan and
clocking*, section 12; integration notes, section 9; *Design review*, section
6). ASAP7 is not part of it. Releases 1.0 to 1.3 are unchanged.

5.2. The measures:

- the data pins of registers that load through gates of their own are held
  still while the registers are not written (register files, load-return
  words, base and length registers, addends, input-buffer tails, cross-read
  registers);
- the MAC's extract fields, the shifter's accumulator-write fields and the R5
  operand of a load are behind gates of their own;
- a clock gate per spare island;
- a power recovery stage: downsizing and repair-buffer removal on slack above
  the kept margins.

5.3. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make r14-function``
     - the bench on the level's RTL, REV on each release's RTL, the mutants of
       each changed RTL line, the model tests
   * - ``make r14-layout``
     - ``dsp_core_ihp_lp`` from synthesis to GDS, with its power recovery stage
       (``build/ihp_lp/``), and pictures
   * - ``make r14-signoff``
     - the layout, ``signoff run`` on ``dsp_core_ihp_lp``, the own checks, the
       hand-off views checked and compared with release 1.0's
   * - ``make r14-signoff R14_SIGNOFF_FLAGS=--release``
     - the same, with sign-off at the release bars (as in the release run)
   * - ``make r14-power-r13``, ``make r14-power-lp``
     - power by window (kernel, readout, frozen, stalled, empty) of the 1.3 base
       and of the level, with tables by unit and class (``build/r14/power/``)
   * - ``make r14-unit-equiv``
     - each changed unit's equivalence with release 1.3's change RTL

5.4. Release run release-1.4 (commit cfe1b2a, run record "Run release-1.4"): in
a fresh clone, ``make signoff``, ``make eco1-signoff``, ``make grade-signoff``,
``make r13-function``, ``make r13-signoff`` and ``make r13m-signoff`` (the last
two with ``--release``) rebuilt and signed off releases 1.0 to 1.3 with the
figures of their release runs. ``make r14-function`` then passed, and ``make
r14-signoff`` with ``--release`` gave ``SIGNOFF PASS dsp_core_ihp_lp: 29
passed`` at 37.014 mW and 1,550.7 nJ on the workload (goals 39.7 mW and 1,663
nJ), with every own check, hand-off check and view comparison passing (exit 0
each).

5.5. The level's layout in run release-1.4 equals the working build's run r14-1
byte for byte. Run r14-1 is the layout of commit 59e8696's files (``make
r14-layout``) and its sign-off with ``--record`` on the working build (28
passed, without ``--release``). Every figure below is the release run's and
equals r14-1's.

5.6. Targets and results (the level's locked limits and goals; run
release-1.4):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - target
     - IHP
     - check
   * - sign-off at the release bars from a fresh clone, the lock judged
     - ``SIGNOFF PASS dsp_core_ihp_lp: 29 passed`` (commit cfe1b2a)
     - ``signoff run --release``
   * - power on the workload, at most 39.7 mW
     - 37.014 mW (release 1.3 base: 44.157)
     - goals
   * - energy on the workload, at most 1,663 nJ
     - 1,550.7 nJ (base: 1,850.0)
     - goals
   * - run length within one ``clk`` cycle of 41,895.9 ns
     - 41,895.925 ns
     - goals
   * - setup at least +226.6 ps, hold at least +30 ps
     - +369.7 ps, +65.6 ps
     - slack, goals
   * - drop per rail within the block's share of 0.667%
     - 0.391% (base: 0.7185%)
     - ir, goals
   * - router violations 0
     - 0
     - routing, goals
   * - function: bench, REV on each release, mutants of each changed line
     - 13/13 runs; REV 0x00, 0x10, 0x11, 0x20; 62 of 88 mutants killed, 26
       listed
     - ``make r14-function``
   * - own checks: spares with island gates, REV 0x20, chains, flush, reset,
       loops, pass-through, drop, eqcheck, gate simulation, pins
     - pass; 56 island gates, worst reach 130.2 um; each check seen to fail on
       a bad copy (15 cases, ``make r14-check-faults`` on the working build)
     - ``make r14-own-checks``
   * - hand-off views, compared with release 1.0's LEF and pin order
     - ``handoff lef``, ``handoff gds``, ``timing views``: PASS; ``compare
       views ihp_lp: PASS``; pins equal
     - ``make r14-handoff r14-compare-views``

5.7. Measured beside the release 1.3 base (base to level, no targets):

- power by window, kernel / readout / stalled / empty, 89.7 / 16.1 / 13.4 /
  29.9 mW to 74.3 / 14.1 / 12.0 / 24.8 mW; kernel energy 1,424.8 to 1,179.2
  nJ;
- clock network 8.250 to 7.909 mW, sequential 20.755 to 16.115 mW, logic
  15.151 to 12.989 mW;
- global-route overflow 234 by 258 to 185 by 207 gcell edges by tracks;
- cell area 886,957 to 902,087 um2 (64.4%);
- clock tree 1,033 to 1,024 buffers and 122 to 190 gates; the level's latency
  is 1.493 ns and its skew 159 ps in sign-off.

5.8. Closed: ``dsp_core_ihp_lp`` uses 37.014 mW and 1,550.7 nJ on the workload
against 39.7 mW and 1,663 nJ and is signed off at the release bars in run
release-1.4, with releases 1.0 to 1.3 rebuilt beside it. CI runs its flow
through placement, its checks and its mutants.

5.9. Open in release 1.4:

- The island gates' GATE is on the core's reset ``rst``, not on a tie-low of
  the island as the plan first put it. Sign-off's timer leaves flops behind a
  tie-closed gate untimed (check ``constrained``, 72 endpoints in each mode). A
  metal-only change moves GATE to the island's tie-high.
- The operand registers of an unused slot (the plan's read selects that hold
  for an unused port, other than R5's) are not gated. On the layouts they cost
  130 ps of setup and saved nothing on the workload, whose kernel uses every
  slot. Clock gates placed near the trunk by their open share saved 0.43 mW on a
  trial and cost 50 ps of setup, and were not taken (*Design review*, DR-22).
- 26 of the 88 mutants of the changed lines survive the bench, each listed with
  its reason. A gate enable or isolation select stuck at its release 1.3 value
  changes no output. A gate's test enable tied low changes only the shift mode,
  which the netlist scan flush checks but the mutant runs do not.
- Power is sign-off's, without glitches (activity from a run without cell
  delays).
- Global-route overflow 185 by 207 gcell edges by tracks, all within raw
  capacity (``r14_global_route_overflow``).
- Weaknesses of the own checks, listed in run record "Release 1.4: low-power
  IHP base", section 8.5: the loop check reads the typical extraction at every
  corner, release 1.3's own drop check bounds IHP rails at 3% where the limit is
  2%, the project's gate simulation of the level uses one seed, and the
  four-state reset check reads outputs only.
- CI on a clean clone with an empty HOME: 55 of 55 steps passed on 9ab8a39 in
  31 min 17 s and on 6a87442 in 31 min 5 s, over the release's 30-minute aim,
  and on 4d3746d in 27 min 55 s and on ee5d01e in 21 min 38 s, within it
  (release 1.3's 45 steps took 24 to 26 minutes; run times vary from run to
  run). The release 1.4 steps (``r14/ci_steps.sh``: the level's source copy,
  lock and design checks, flow through placement, early checks, spare, REV,
  chain and equivalence checks and their faults, ``make r14-function``) add
  about 8 minutes. None was left out for time.

6. Release 1.5: a low-power ASAP7 base
--------------------------------------

.. image:: images/asap7_lp_spares.png
   :alt: dsp_core_asap7_lp after routing and power recovery, spare islands marked (release 1.6's layout, run r16-asap7-1; the same plan as release 1.5's)

6.1. Release 1.5 is a new all-layer ASAP7 base, ``dsp_core_asap7_lp``: release
1.4's RTL as it is (XERR, REV 0x20, release 1.4's power measures) with the ASAP7
wrappers, in release 1.0's outline, pins and pin order, with release 1.3's ASAP7
spare plan and a clock gate per island, at 983.04 MHz (*Architecture plan*,
section 11; run record "Release 1.5: low-power ASAP7 base"; *Floorplan and
clocking*, section 13; integration notes, section 10; *Design review*, section 7).
IHP is not part of it. Releases 1.0 to 1.4 are unchanged.

6.2. The measures, chosen from the ASAP7 base's power table:

- release 1.4's RTL measures as they stand (data isolation of gated registers, the
  MAC's extract fields, the shifter's accumulator-write fields, the R5 operand of a
  load);
- a clock gate per spare island (GATE on the core's retimed reset ``rst``);
- a slew aim of 55 ps at the registers' clock pins, so that the clock tree has
  fewer and larger leaves (253 tree buffers against the base's 330);
- a power recovery stage on the slack above the kept margins, whose downsized
  cells take their size back where a setup or hold path falls under its floor;
- every rail of the pass-through columns joined to each M9 strap of its net there,
  for the drop.

6.3. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make r15-function``
     - the bench on the level's RTL with the ASAP7 wrappers, REV on each release's
       RTL, release 1.4's mutants on the ASAP7 wrappers, the model tests, the
       differential simulation; ``make r15-mutant-proofs`` the cluster's proofs
   * - ``make r15-layout``
     - ``dsp_core_asap7_lp`` from synthesis to GDS, with its power recovery stage
       (``build/asap7_lp/``), and pictures
   * - ``make r15-signoff``
     - the layout, ``signoff run`` on ``dsp_core_asap7_lp``, the own checks, the
       hand-off views checked and compared with release 1.0's
   * - ``make r15-signoff R15_SIGNOFF_FLAGS=--release``
     - the same, with sign-off at the release bars (as the release run will)
   * - ``make r15-power-r13``, ``make r15-power-lp``
     - power by window (kernel, readout, frozen, stalled, empty) of the ASAP7 1.3
       base and of the level, with tables by unit and class (``build/r15/power/``)
   * - ``make r15-power-forecast``
     - the forecasts of the measures on the ASAP7 fit of flop toggles

6.4. Targets and results in the working build (run r15-3: the layout of commit
c7dca18's files and its sign-off with ``--record``, not at the release bars):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - target
     - ASAP7
     - check
   * - sign-off at the release bars from a fresh clone, the lock judged
     - release run ``release-1.5`` not made yet; a fresh-clone rehearsal of the
       level's targets (r15-clone-1, commit 6aff603): ``SIGNOFF PASS
       dsp_core_asap7_lp: 28 passed`` with ``--release``, the layout r15-3's byte
       for byte
     - ``signoff run --release``
   * - power on the workload, at most 5.53 mW
     - 5.127 mW (release 1.3 base: 6.154)
     - goals
   * - energy on the workload, at most 86.2 nJ
     - 79.83 nJ (base: 95.82)
     - goals
   * - run length within one ``clk`` cycle of 15,570.8 ns
     - 15,570.819 ns
     - goals
   * - setup at least +54.5 ps, hold at least +10 ps
     - +74.0 ps, +12.4 ps
     - slack, goals
   * - drop per rail within the block's share of 1.0%
     - VSS 0.947%, VDD 0.765% (base: VSS 1.106%)
     - ir, goals
   * - router violations 0
     - 0
     - routing, goals
   * - SLVT share at most 25%
     - 0 (LVT only)
     - own check
   * - function: bench, REV on each release, mutants of each changed line
     - 13/13 runs; REV 0x00, 0x10, 0x11, 0x20; 62 of 88 mutants killed, 26
       listed
     - ``make r15-function``
   * - own checks: spares with island gates, REV 0x20, chains, flush, reset,
       loops, pass-through, drop, eqcheck, gate simulation (two seeds), pins,
       SLVT
     - pass; 720 spare cells in 24 whole islands; each check seen to fail on a
       bad copy (20 cases)
     - ``make r15-own-checks``
   * - hand-off views, compared with release 1.0's LEF and pin order
     - ``handoff lef``, ``handoff gds``, ``timing views``: PASS; ``compare
       views asap7_lp: PASS``; pins equal
     - ``make r15-handoff r15-compare-views``

6.5. Open in release 1.5:

- The release run ``release-1.5`` (a fresh clone of the release commit, every
  release target of releases 1.0 to 1.4, then the level's with ``--release``) is
  not made. Release 1.6 lays the level out again with the register port's reset
  mend (section 7); the figures of 6.4 belong to release 1.5's layout (REV 0x20).
- The drop goal passes by 0.05% (VSS 0.947%); the worst points now lie at clock
  leaf buffers in the core, not in the pass-through columns.
- Hold margin +12.4 ps against the goal of +10 ps.
- Power moves by up to 0.4 mW with the clock tree that the tree builder builds
  (trial r15-t4); the hold buffers (7,316 cells, 0.454 mW in run r15-3; on the base,
  most of their power lay at the ports and the pass-through's inputs) were not
  worked on.
- Global-route overflow 6 by 7 gcell edges by tracks, all within raw capacity
  (``r15_global_route_overflow``).
- 26 of the 88 mutants survive the bench on the ASAP7 wrappers, as on IHP, each
  listed with its reason.
- The four-state reset check reads outputs only.

7. Release 1.6: the register port's reset mend on the low-power bases
----------------------------------------------------------------------

.. image:: images/asap7_lp.png
   :alt: dsp_core_asap7_lp of release 1.6 after routing and power recovery, registers coloured by unit (run r16-asap7-1)

7.1. Release 1.6 lays out ``dsp_core_ihp_lp`` and ``dsp_core_asap7_lp`` again from
release 1.4's RTL with one change to the register port, REV 0x30 (*dsp_core
interface*, sections 10.1 and 14; run record "Release 1.6: the register port's reset
mend on the low-power bases"; integration notes, section 11; *Design review*,
ECO-R3). No ECO or metal-only change was made for the mend. Release 1.7 makes the
same change to the levels of releases 1.0 and 1.2 and withdraws those of releases 1.1
and 1.3 (section 8).

7.2. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make r16-function``
     - the copy ``build/r16/src`` (release 1.4's chain, ``r16/rtl.patch``,
       ``r16/tb.patch``, ``r16/reset_cut_tb.patch``); the bench with the
       ``reset_cut`` case on both kits' wrappers at the functional clocks and at
       equal periods; ``reset_cut`` on release 1.4's RTL, which must fail in the
       issue's cases; REV 0x30; the mutants of the changed lines
   * - ``make -j4 r16-review``
     - release 1.3's review tests of the register port's resets on the mended RTL
       at eight clock pairs
   * - ``make r14-signoff R14_SIGNOFF_FLAGS=--release``, ``make r15-signoff
       R15_SIGNOFF_FLAGS=--release``
     - each level from synthesis to GDS, ``signoff run --release``, the own
       checks, the hand-off views compared with release 1.0's (the levels' own
       targets of releases 1.4 and 1.5, which read ``build/r16/src``)

7.3. Targets and results in the working build (layouts r16-ihp-5 and r16-asap7-1 of
commit 10fe5e9's files; each signed off first with ``--record``, then with
``--release``; figures ASAP7 | IHP):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - target
     - ASAP7 | IHP
     - check
   * - sign-off at the release bars
     - ``SIGNOFF PASS dsp_core_asap7_lp: 28 passed`` | ``SIGNOFF PASS
       dsp_core_ihp_lp: 29 passed`` (working build, the fresh-clone rehearsal
       r16-clone-1 and run release-1.7)
     - ``signoff run --release``
   * - power and energy on the workload, at most 5.53 mW and 86.2 nJ | 39.7 mW
       and 1,663 nJ
     - 5.340 mW, 83.15 nJ | 37.021 mW, 1,551.0 nJ
     - goals
   * - setup and hold goals, +54.5 and +10 ps | +226.6 and +30 ps
     - +67.4, +12.2 ps | +282.9, +57.0 ps
     - slack, goals
   * - drop per rail within the block's share of 1% | 0.667%
     - VSS 0.581%, VDD 0.536% | VDD 0.367%, VSS 0.309%
     - ir, goals, own check
   * - function: the reset cut at every offset, REV 0x30, mutants
     - ``reset_cut`` passes on both wrappers; fails at k = 1 on release 1.4's RTL;
       19 of 20 mutants killed, one listed
     - ``make r16-function``
   * - own checks, hand-off views
     - pass, gate simulations with ``reset_cut`` 28 of 28 on each level; views
       equal to release 1.0's
     - ``make r14-own-checks``, ``r15-own-checks``, hand-off targets

Run release-1.7 (section 8) released both levels: it rebuilt them with the same
layouts byte for byte and gave ``SIGNOFF PASS`` at the release bars, 28 | 29 passed.

7.4. Open in release 1.6:

- The mutant ``core_connection_zero`` survives; its equivalence at the ports is
  undecided (run record *Release 1.6*, 2.4).
- ``reset_cut`` is not among the levels' design runs, which sign-off caps at twelve;
  it runs in ``make r16-function`` and in the own gate simulations.
- Global-route overflow: IHP 495 by 690 gcell edges by tracks (release 1.4: 185 by
  207), ASAP7 5 by 5, all within raw capacity (``r14_global_route_overflow``,
  ``r15_global_route_overflow``).
- ASAP7 power 5.340 mW against release 1.5's layout's 5.127 mW, with no flow change;
  the cause was not studied.

8. Release 1.7: the register port's reset mend on the levels of releases 1.0 and 1.2
------------------------------------------------------------------------------------

.. image:: images/ihp_r17.png
   :alt: dsp_core_ihp of release 1.7 after routing and ECO, registers coloured by unit (run r17-ihp-2); the ASAP7 levels are images/asap7_r17.png and images/asap7_fast_r17.png

8.1. Release 1.7 lays out ``dsp_core_asap7`` and ``dsp_core_ihp`` (release 1.0's
function) and ``dsp_core_asap7_fast`` (release 1.1's function at 1,105.92 MHz) again,
each from its release's RTL with release 1.6's change to the register port and REV 0x40
(*dsp_core interface*, section 15; run record "Release 1.7: the register port's reset
mend on the levels of releases 1.0 and 1.2"). Each keeps release 1.0's outline, pins,
pin order and pass-through fences (``flow/<kit>/release10_plan.def``) and drops into the
place of the layout it replaces (integration notes, section 12). No ECO or metal-only
change was made for the mend.

8.2. Build and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make r17-function``
     - the copies ``build/r17/base/src`` and ``build/r17/fast/src``; each level's
       bench with the REV and reset-cut cases; the reset cut on the RTL before the
       mend, which must fail in the issue's cases; REV 0x40; the mutants of the
       changed lines
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - both base levels from synthesis to GDS, ``signoff run --release`` on each,
       release 1.0's own checks, the hand-off views and their checks
   * - ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release``
     - the grade from synthesis to GDS, ``signoff run --release``, its own checks,
       its hand-off views compared with release 1.0's
   * - ``make -k r17-own-checks``
     - equivalence, four-state reset and gate simulation (the design's runs, REV and
       the reset cut, two seeds) of each routed level, with release 1.0's and 1.2's
       own checks

8.3. Results in the working build (layouts r17-asap7-2, r17-ihp-2 and r17-fast-2 of
commit d7d4e28's files, each signed off first with ``--record``, then with
``--release``; figures ASAP7 | IHP | grade):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - target
     - ASAP7 | IHP | grade
     - check
   * - sign-off at the release bars
     - ``SIGNOFF PASS dsp_core_asap7: 28 passed`` | ``SIGNOFF PASS dsp_core_ihp: 29
       passed`` | ``SIGNOFF PASS dsp_core_asap7_fast: 28 passed``, in the working build
       and again in run release-1.7 (a fresh clone of commit 3fa46c4, the same layouts
       byte for byte)
     - ``signoff run --release``
   * - setup, hold
     - +78.1, +12.3 ps | +108.3, +60.1 ps | +38.6, +14.0 ps
     - slack
   * - power and energy on the workload
     - 5.845 mW, 91.01 nJ | 43.357 mW, 1,816.5 nJ | 6.330 mW, 96.03 nJ
     - power
   * - drop, worse rail
     - VSS 1.173% | VDD 0.616% | VSS 1.234%
     - ir
   * - function: the reset cut at every offset, REV 0x40, mutants
     - ``reset_cut`` passes on each level's wrappers and fails at k = 1 on the RTL
       before the mend; 22 of 23 mutants killed, one listed
     - ``make r17-function``
   * - own checks
     - pass; gate simulations 28 of 28 on each level; timing models: see 8.5
     - ``make r17-own-checks``, hand-off targets

8.4. Withdrawn: ``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1`` (release 1.1),
``dsp_core_asap7_r13``, ``dsp_core_ihp_r13``, ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m`` (release 1.3), because they keep the register port's reset
defect. ``dsp_core_asap7_lp`` replaces the ASAP7 levels among them and
``dsp_core_ihp_lp`` the IHP levels (release 1.6, section 7). Their make targets stop
with a message; they run at commit cfe1b2a. Sections 2 and 4 describe them as they
were released.

8.5. Open in release 1.7:

- The project's check of the timing models against the block fails on two figures of
  each ASAP7 level: ``bnd0_valid``'s falling setup on ``dsp_core_asap7`` (model 109.25
  ps, block 101.02 ps, limit 5 ps) and ``bnd1_data[104]``'s falling hold on
  ``dsp_core_asap7_fast`` (75.46 against 69.77 ps); each model asks for more than the
  block needs (run record, 5.2). Release 1.8 mends the cause (9.2).
- The mutant ``core_connection_zero`` survives, as in release 1.6.
- ``reset_cut`` is not among the levels' design runs, which sign-off caps at twelve.
- ``dsp_core_ihp``'s setup fell from +276.6 ps to +108.3 ps and its global-route
  overflow rose from 128 to 380 gcell edges against release 1.0's layout; the cause
  was not studied in release 1.7. Release 1.8 finds and mends both (9.2).


9. Release 1.8: the levels of releases 1.6 and 1.7 laid out again
------------------------------------------------------------------

.. image:: images/ihp_r18.png
   :alt: dsp_core_ihp of release 1.8 after routing and ECO, registers coloured by unit (run r18-ihp-1); the grade is images/asap7_fast_r18.png (run r18-fast-1) and dsp_core_ihp_lp images/ihp_lp.png (run r18-ihplp-1)

9.1. Release 1.8 lays out ``dsp_core_ihp``, ``dsp_core_asap7_fast`` and
``dsp_core_ihp_lp`` again and writes the hand-off timing models of every level anew,
so that each level is at least as good as the figures that the project stated for it
before (issue 39; run record "Release 1.8"). Function, RTL and REV are unchanged:
``dsp_core_asap7``, ``dsp_core_ihp`` and ``dsp_core_asap7_fast`` are release 1.7's
function with REV 0x40, ``dsp_core_ihp_lp`` and ``dsp_core_asap7_lp`` release 1.6's with
REV 0x30. ``dsp_core_asap7`` and ``dsp_core_asap7_lp`` keep their layouts, which the
release run rebuilds byte for byte. Each level keeps release 1.0's outline, pins, pin
order and fences. No ECO or metal-only change was made.

9.2. What changed, each for a cause read in the runs:

- The models' session times the inputs of one gate that carry one signal one by one,
  as sign-off's timer does (integration notes, 1.3.3): release 1.7's ASAP7 models had
  failed the project's check by the delay that laypnr adds for such inputs.
- IHP placement pads the cells of crowded gcells by four sites and keeps the least
  crowded placement of the rounds (*Floorplan and clocking*, 14.1): the later stages had
  filled the room that two sites made, and the global router's figure then turned on
  small changes.
- The IHP ECO round on extracted wires repairs setup to 0.3 ns (``flow/ihp/eco.tcl``):
  long nets from the register files' read muxes lost up to 0.44 ns from global to
  detailed routing.
- ``dsp_core_ihp`` and the grade take the low-power levels' grid in the pass-through
  columns (*Floorplan and clocking*, 14.2): the worst drop points lay there.

9.3. Build and sign-off: the targets of the levels' releases (``make signoff``, ``make
grade-signoff``, ``make r14-signoff``, ``make r15-signoff``, each with its flags for
``--release``) build and sign off release 1.8's levels; each level's own checks include
``make r18-overflow-<level>`` and, for the grade, ``make r18-drop-asap7-fast``
(``r18/r18.mk``), which compare its global-route overflow and drop with the figures
stated before.

9.4. Results in the working build (runs r18-ihp-1, r18-fast-1 and r18-ihplp-1;
``dsp_core_asap7`` is release 1.7's layout r17-asap7-2), each signed off with
``--record`` in the working build and at the release bars in run release-1.8; beside
them, the layouts of releases 1.7 and 1.6 that they replace:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - ``dsp_core_ihp`` | grade | ``dsp_core_ihp_lp``, release 1.8
     - release 1.7 | 1.7 | 1.6
   * - sign-off at the release bars
     - 29 | 28 | 29 passed (run release-1.8)
     - 29 | 28 | 29 passed (run release-1.7)
   * - global-route overflow, gcell edges by tracks (stated before: 128 by 139 | 22 by
       22 | 185 by 207)
     - 27 by 27 | 15 by 15 | 39 by 40
     - 412 by 488 | 28 by 28 | 550 by 690
   * - drop VDD, VSS
     - 0.532%, 0.362% | 0.685%, 0.748% | 0.370%, 0.373%
     - 0.616%, 0.521% | 1.123%, 1.234% | 0.367%, 0.309%
   * - setup, hold
     - +302.3, +60.1 ps | +53.8, +15.0 ps | +311.3, +63.3 ps
     - +108.3, +60.1 ps | +38.6, +14.0 ps | +282.9, +57.0 ps
   * - power on the workload
     - 43.162 mW | 6.443 mW | 37.295 mW
     - 43.357 mW | 6.330 mW | 37.021 mW
   * - timing models against the block
     - pass | pass | pass (``dsp_core_asap7``: pass, and release 1.7's failed)
     - pass | fail | pass

``dsp_core_asap7`` is release 1.7's layout (8.3) with release 1.8's models; ``dsp_core_asap7_lp``
release 1.6's (7.3). Own checks, hand-off checks and view comparisons pass on every
level (run record, section 6).

9.5. Open in release 1.8:

- ``dsp_core_asap7`` keeps release 1.7's layout, whose worse rail (VSS 1.173%) lies
  over the block's share: with the grid of the pass-through columns its setup and power
  fell under the figures stated before (run record, 5.3).
- ``dsp_core_ihp_lp`` draws 37.295 mW against release 1.6's 37.021 mW (+0.7%) and its
  setup stays under release 1.4's +369.7 ps; ``dsp_core_ihp`` draws 43.162 mW against
  release 1.0's 43.101 mW (run record, 5.4.1).
- Each flow setting was judged on one layout per level; the global router's figure turns
  on small changes near its limit (run record, 3.2).
