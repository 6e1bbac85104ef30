=================
Run release-1.2
=================

The release run of release 1.2, the ASAP7 speed grade ``dsp_core_asap7_fast``
at 1,105.92 MHz (run record "ASAP7 speed grade: closure at 1,105.92 MHz",
``runs/grade.rst``), with releases 1.0 and 1.1 rebuilt beside it. Figures are
ASAP7 | IHP where two are given.

1. What ran
-----------

1.1. A fresh clone of commit a1573e7 at ``/work/release12``, beside the
project's checkout so that the locked limits are judged, with ``build`` a link
to an empty folder under ``/var/cache``. In it, on 2026-12-24, from 03:58 UTC,
one after the other (the script that ran them is not part of the project; each
step is a command that the README names):

- ``make signoff``: release 1.0 from synthesis to GDS on both kits, ``signoff
  run`` on each release 1.0 level, the own checks, the hand-off views and their
  checks (exit 0 at 04:39 UTC);
- ``make eco1-signoff``: release 1.1, the ECO of both kits on release 1.0's
  databases, ``signoff run`` on both ECO levels, the hand-off views, their
  comparison with release 1.0's and the own checks (exit 0 at 05:16 UTC);
- ``make grade-signoff``: the grade from synthesis to GDS, ``signoff run`` on
  ``dsp_core_asap7_fast``, the own checks on its routed netlist, its hand-off
  views with their checks and their comparison with release 1.0's (exit 0 at
  05:39 UTC);
- ``signoff run signoff/dsp_core_asap7_fast.toml --release -j 8`` with an output
  folder of its own.

Thread counts: the Makefile's 4 for each layout step of releases 1.0 and 1.1,
the grade's pinned 8 for its synthesis and layout stages, ``-j 8`` for sign-off.

1.2. CI (``.ci/run``, which runs ``make ci``) ran on another clean clone of the
same commit with an empty HOME, beside this run: 26 of 26 steps passed in about
15 minutes, the grade's five steps among them.

2. Releases 1.0 and 1.1 rebuilt
-------------------------------

2.1. ``make signoff``: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and ``SIGNOFF
PASS dsp_core_ihp: 29 passed``; setup +64.531 | +276.643 ps, hold +11.200 |
+59.082 ps, power 5.8366 | 43.1007 mW, as in run release-1.0. The routed DEFs
equal those of the project's working build byte for byte.

2.2. ``make eco1-signoff``: ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed`` and
``SIGNOFF PASS dsp_core_ihp_eco1: 31 passed``; setup +64.551 | +276.899 ps, hold
+11.234 | +58.046 ps, power 5.8418 | 43.1363 mW, as in run release-1.1-r2. Every
own check passed, now also the project's eqcheck on the ASAP7 ECO netlist:
``Verdict: EQUIVALENT (exit 0)`` on both kits (run record "Release 1.1 ECO",
section 2.5), so the target exits 0 where release-1.1-r2 exited 2. Hand-off and
view comparison passed; ``drop_per_rail`` passed on both (ASAP7 VSS 1.1866% at
sign-off's digits, 1.19% at the recorded ones).

3. Release 1.2
--------------

3.1. ``make grade-signoff``: ``SIGNOFF PASS dsp_core_asap7_fast: 28 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults`` (record among the
passed: the run's figures equal those recorded by run grade-2). The grade's
synthesised netlist, routed DEF and routed netlist equal those of the working
build (run grade-2) byte for byte.

3.2. Figures (sign-off unless a line names another check):

=============================================== ==============================
figure                                          release-1.2
=============================================== ==============================
setup, SS, functional mode (goal +10 ps)        +43.376 ps
hold, FF, both modes (goal +10 ps)              +15.025 ps
router violations (goal 0), DRC                 0, 0
loops at SS, worse cluster (``grade-loops``)    L1 +72.3 ps, L2 +76.0 ps
SLVT share (``grade-slvt``)                     0.00% of 39,061 cells
static drop VDD, VSS (limit 3% each)            0.84143%, 1.0767%
power on the workload, leakage                  6.504 mW, 0.052 mW
cell area, utilisation at the end               5,681.3 um2, 62.88%
die (goal 9,422 to 9,612 um2)                   9,516.2 um2
bench: MACs per cycle, stall, MAC latency       4, 1, 6
=============================================== ==============================

3.3. Own checks (``runs/excerpts/release12_own_checks.txt``): ``scan_flush: pass,
16 chains`` (15 chains of 361 flops and chain 15 of 86); ``reset_x: pass`` at
0.90422 ns; ``loop_corners: pass, both loops met at slow, typical, fast``;
``slvt_share: pass`` (0.00%); ``slvt_units``: the totals equal
``slvt_share.py``'s; ``drop_per_rail: pass`` against 3%; eqcheck against the
patched RTL ``Verdict: EQUIVALENT (exit 0)``; ``pin_tables_equal: pass, 129
rows``. Hand-off: ``timing views: PASS``; ``compare views asap7_fast: PASS``, the
abstract's size, origin, pins, pin order and obstructions the same as release
1.0's.

3.4. Gate simulation of the routed netlist with the locked bench: 24 of 24 items
passed; the pass-through's output equals its input of two cycles before in
every compared cycle of all 48 runs
(``runs/excerpts/release12_passthrough_asap7_fast.txt``).

4. The --release run
--------------------

4.1. ``signoff run signoff/dsp_core_asap7_fast.toml --release -j 8``: ``SIGNOFF PASS
dsp_core_asap7_fast: 28 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults`` (exit 0, 05:55 UTC), lock judged and ``record``
passed (18 of 18 figures within 2% of ``runs/signoff.csv``; each equal). The
grade is signed off at the release bars; no row of ``signoff/pending`` names a
check of its level. The project's own rows ``grade_global_route_overflow`` and
``grade_ir_drop_share`` list the two figures of run record "ASAP7 speed grade",
section 6.4, that miss the project's own aims.

4.2. Excerpts: ``runs/excerpts/release12_asap7_fast.txt`` (the --release run's
report), ``release12_own_checks.txt`` and ``release12_passthrough_asap7_fast.txt``;
pictures ``doc/images/asap7_fast_eco.png`` and ``doc/images/asap7_fast_eco_vt.png``
from run grade-2, whose layout this run rebuilt byte for byte.
