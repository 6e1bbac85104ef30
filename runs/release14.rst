=================
Run release-1.4
=================

The release run of release 1.4: the low-power IHP base ``dsp_core_ihp_lp`` (run
record "Release 1.4", ``runs/r14.rst``), with releases 1.0, 1.1, 1.2 and 1.3
rebuilt and signed off beside it. Figures are ASAP7 | IHP where two are given;
release 1.4 is IHP only.

1. What ran
-----------

1.1. A fresh clone of commit cfe1b2a at ``/work/release14``, beside the
project's checkout so that the locked limits are judged, with ``build`` a link
to an empty folder under ``/var/cache``. In it, on 2026-12-25, from 02:39 UTC,
one after the other (the script that ran them is not part of the project; each
step is a command that the README names; issue 21, section 7), each with its
exit status and end:

- ``make signoff``: release 1.0 from synthesis to GDS on both kits, ``signoff
  run`` on each release 1.0 level, the own checks of ``own-checks-final`` (scan
  flush, loops at three corners, SLVT share), the hand-off views and their
  checks (exit 0 at 03:19 UTC);
- ``make eco1-signoff``: release 1.1 on release 1.0's databases, sign-off of
  both ECO levels, hand-off, view comparison and own checks (exit 0 at 03:57);
- ``make grade-signoff``: release 1.2, the ASAP7 grade from synthesis to GDS and
  its sign-off, own checks and views (exit 0 at 04:20);
- ``make r13-function``: release 1.3's model tests, the base's and the change's
  benches on each kit, REV on each release's RTL and the change's mutants (exit
  0 at 04:22);
- ``make r13-signoff R13_SIGNOFF_FLAGS=--release``: both 1.3 bases from
  synthesis to GDS, ``signoff run ... --release`` on each, the own checks, the
  hand-off views and their comparison with release 1.0's (exit 0 at 05:00);
- ``make r13m-signoff R13_SIGNOFF_FLAGS=--release``: the metal-only change on
  each base, ``signoff run ... --release`` on each, the own checks, the changed
  masks, the hand-off views and their comparison (exit 0 at 05:42);
- ``make r14-function``: release 1.4's model and bench tests, REV on each
  release's RTL and the mutants of the changed lines (exit 0 at 05:44);
- ``make r14-signoff R14_SIGNOFF_FLAGS=--release``: the level from synthesis to
  GDS and its power recovery stage (``make r14-layout``), ``signoff run
  signoff/dsp_core_ihp_lp.toml -j 8 --release``, the own checks, the hand-off
  views and their comparison with release 1.0's (exit 0 at 06:01; the layout took 5 minutes of it)..

Thread counts: the Makefile's 4 for each layout step of releases 1.0 and 1.1,
8 for the grade's, the 1.3 bases' and the level's synthesis and layout stages,
4 for the 1.3 change's stages and the benches, ``-j 8`` for sign-off. Nothing
else heavy ran on the machine during the run.

1.2. CI (``.ci/run``, which runs ``make ci``) on a clean clone of commit ee5d01e
(this record's first commit on top of cfe1b2a: records only) with an empty HOME,
after this run: 55 of 55 steps passed in 21 min 38 s.

1.3. Commit cfe1b2a holds the same files as commit 59e8696 and its followers
that made runs r14-1 and r14-clone-1, with the fixes of commits 9ab8a39 and
c43b194 (run record "Release 1.4", sections 4 and 7); the commits after c43b194
change records only.

2. Releases 1.0, 1.1 and 1.2 rebuilt
------------------------------------

2.1. ``make signoff``: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and ``SIGNOFF
PASS dsp_core_ihp: 29 passed``; setup +64.531 | +276.643 ps, hold +11.200 |
+59.082 ps, power 5.8366 | 43.1007 mW, cell area 5,451.7 | 866,225 um2, as in
run release-1.0. ``scan_flush: pass, 16 chains``, ``loop_corners: pass`` and
``slvt_share: pass`` on the routed netlists; ``handoff lef``, ``handoff gds``
and ``timing views``: PASS on both kits. (Run record "Run release-1.3", 2.1,
also names the reset and drop-per-rail checks for this step; ``make signoff``
does not run them, neither in that run nor in this one. Release 1.0's levels
take them in ``make eco1-signoff`` and the 1.3 targets.)

2.2. ``make eco1-signoff``: ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed`` and
``SIGNOFF PASS dsp_core_ihp_eco1: 31 passed``; setup +64.551 | +276.899 ps, hold
+11.234 | +58.046 ps, power 5.8418 | 43.1363 mW, as in runs release-1.1-r2 to
release-1.3; eqcheck ``Verdict: EQUIVALENT (exit 0)`` on both; scan flush,
loops, SLVT share and ``drop_per_rail: pass`` (0.82% | 0.668% VDD, 1.19% |
0.575% VSS at the recorded digits); hand-off and ``compare views``: PASS.

2.3. ``make grade-signoff``: ``SIGNOFF PASS dsp_core_asap7_fast: 28 passed``
(``record``: 18 of 18); setup +43.376 ps, hold +15.025 ps, power 6.504 mW, cell
area 5,681.3 um2, as in run release-1.2; ``compare views asap7_fast: PASS``.

3. Release 1.3 rebuilt
----------------------

3.1. ``make r13-function``: the model tests and benches of the base and the
change on each kit as expected, REV on each release's RTL, ``29 of 29 mutants
killed, 0 survived``.

3.2. ``make r13-signoff`` with ``--release``: ``SIGNOFF PASS
dsp_core_asap7_r13: 28 passed`` and ``SIGNOFF PASS dsp_core_ihp_r13: 29
passed``; setup +80.177 | +316.783 ps, hold +14.586 | +60.480 ps, power 6.1539 |
44.1570 mW, drop 1.1059% | 0.7185%, cell area 5,653.8 | 886,957 um2, as in run
release-1.3. Own checks pass: scan chains (5,549 | 5,613 scan flops), spare
registers, scan flush, reset, loops, drop per rail, SLVT share, eqcheck
EQUIVALENT, ``spare_cells: pass`` (648 in 24 | 1,288 in 56 whole islands, worst
reach 15.444 | 132.660 um), ``rev_ties: pass`` (REV 0x10), pin tables equal;
``compare views asap7_r13: PASS``, ``compare views ihp_r13: PASS``.

3.3. ``make r13m-signoff`` with ``--release``: ``SIGNOFF PASS
dsp_core_asap7_r13m: 29 passed`` and ``SIGNOFF PASS dsp_core_ihp_r13m: 30
passed``; setup and hold equal to the bases' (+80.177 | +316.783 ps, +14.586 |
+60.480 ps), power 6.1541 | 44.1581 mW; own checks pass (23 | 55 whole islands,
``rev_ties: pass, REV 0x11``, one spare flop used by the change and read, scan
flush, reset, loops, drop per rail, eqcheck EQUIVALENT); changed layers ``M2
V1 V2 M3 V3 M4`` | ``Metal2 Via1 Via2 Metal3 Via3 Metal4``, ``mask_diff:
pass``; ``compare views``: PASS on both.

4. Release 1.4
--------------

4.1. ``make r14-function``: the locked model tests on the level's patched model
(342 passed), release 1.3's XERR model tests and release 1.4's REV tests on it (9
passed; the change's own REV test deselected, since REV is now 0x20), release
1.4's REV tests failing on release 1.3's change's model (3 failed, as they
must); the bench on the level's
RTL, ``13 of 13 runs as expected`` (the design's 12 runs and the REV case), and
release 1.4's bench failing on release 1.3's change's RTL (2 of 2 as expected,
REV 0x11 read where 0x20 is expected); REV 0x00, 0x10, 0x11 and 0x20 on each
release's RTL, and each release's bench failing when told another release's REV;
``62 of 88 mutants killed, 26 survived, 0 verdicts not as the list
expects`` (the 26 listed with their reasons in ``r14/function/mutants.txt``).

4.2. ``signoff run signoff/dsp_core_ihp_lp.toml -j 8 --release``: ``SIGNOFF PASS
dsp_core_ihp_lp: 29 passed; not applicable: frozen, macros, rebuilt, levels,
faults``; lock judged, ``record`` passed (18 of 18 figures of
``runs/signoff.csv``), ``goals`` 13 of 13. Excerpt:
``runs/excerpts/release14_ihp_lp.txt``; apart from its first lines it equals the
rehearsal's (``runs/excerpts/r14_signoff_r14-clone-1.txt``) line for line.

4.3. The level's layout is the working build's: the recovery stage's routed DEF
equals run r14-1's byte for byte, and its GDS differs from r14-1's only in the
date fields of the library and structure headers (584 bytes, all in BGNLIB and
BGNSTR records; compared with a script of the working machine, not part of the
project).

4.4. Figures (sign-off unless a line names another check), against issue 21's
targets and beside the release 1.3 base of this run (3.2):

=============================================== =================== ==================
figure                                          release-1.4         release 1.3 base
=============================================== =================== ==================
power on the workload, typical corner           37.014 mW           44.157 mW
  (goal at most 39.7 mW)
energy on the workload (goal at most 1,663 nJ)  1,550.7 nJ          1,850.0 nJ
run length (goal: within one ``clk`` cycle of   41,895.925 ns       41,895.925 ns
the base's)
setup, slow corner (goal at least +226.6 ps)    +369.7 ps           +316.8 ps
hold, fast corner (goal at least +30 ps)        +65.6 ps            +60.5 ps
router violations (goal 0), DRC                 0, 0                0, 0
static drop, worse rail (limit 2%; share        0.391% (VDD)        0.7185% (VDD)
0.667%)
clock network, sequential, combinational,       7.909, 16.115,      8.250, 20.755,
leakage                                         12.989, 0.012 mW    15.151, 0.012 mW
cell area, utilisation                          902,087 um2, 64.41% 886,957 um2,
                                                                    63.33%
clock ``clk``: latency, skew, clock-pin slew    1.493 ns, 159 ps,   1.529 ns, 158 ps,
(sign-off's figures)                            97.5 ps             72.1 ps
global-route overflow, edges by tracks (the     185 by 207          234 by 258
flow's route_global stage)
=============================================== =================== ==================

Every figure equals run r14-1's and the rehearsal r14-clone-1's. The clock tree
(the flow's report of the route_global stage): 1,024 buffers, 190 gates, 6 to 8
levels, insertion 1.319 to 1.459 ns at the slow corner.

4.5. Own checks (``runs/excerpts/release14_own_checks.txt``), each pass:
``spare_cells: pass, 1456 spare cells in 56 islands, 56 whole`` (worst reach
130.200 um against 150); ``rev_ties: pass, REV 0x20`` (each tie within 18.9 um
of a read-data register of REV); ``scan_chains: pass, 16 chains, 5614 scan
flops``; ``spare_registers: pass`` (112 spare flops, each clocked through its
island's gate, 56 gates); ``scan_flush: pass, 16 chains``; ``reset_x: pass``;
``loop_corners: pass`` at slow, typical and fast; ``pass_through: pass`` (129
bits, two registers, 54,642 cycles of two bench runs compared);
``drop_per_rail: pass`` (VDD 0.391%, VSS 0.347% against the limit of 2% and the
share of 0.667%); eqcheck ``Verdict: EQUIVALENT (exit 0)``; the gate simulation
of the level's bench, ``13 of 13 runs as expected``; ``pins_equal: pass`` (the
same outline, 795 signal and 2 supply pins, shape by shape, and pin order as
release 1.0).

4.6. Hand-off: ``handoff lef: PASS``, ``handoff gds: PASS``, ``timing views:
PASS`` (each corner's model written in a session of its own);
``compare views ihp_lp: PASS`` (abstract, pins and pin order equal to release
1.0's).

5. Judgement against issue 21
-----------------------------

5.1. Issue 21's "done when": ``dsp_core_ihp_lp`` gives ``SIGNOFF PASS`` at the
release bars from a fresh clone with the lock judged (4.2); on the workload run
of the base's length it uses 1,550.7 nJ and 37.014 mW, within 1,663 nJ and 39.7
mW (4.4); its spare and REV checks pass (4.5); releases 1.0 to 1.3 still pass
(2, 3). The README names release 1.4, commit cfe1b2a and this run.

5.2. What stays open is listed in the README's release 1.4 section (since moved to
*Releases*, section 5.9), in run
record "Release 1.4", section 8, and in ``signoff/pending``
(``r14_global_route_overflow``).

5.3. Not part of this run: the window power runs of the level and of the base
(``make r14-power-r13``, ``make r14-power-lp``), the unit equivalence against
release 1.3's change (``make r14-unit-equiv``), the cluster's mutant proofs and
the differential simulation, and the spare gate's dry run; their figures are
those of the working build's runs named in run record "Release 1.4".
