=================
Run release-1.3
=================

The release run of release 1.3: the ECO-ready bases ``dsp_core_asap7_r13`` and
``dsp_core_ihp_r13`` and the metal-only change ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m`` (run record "Release 1.3", ``runs/r13.rst``), with
releases 1.0, 1.1 and 1.2 rebuilt beside them. Figures are ASAP7 | IHP where
two are given.

1. What ran
-----------

1.1. A fresh clone of commit 3a271f7 at ``/work/release13``, beside the
project's checkout so that the locked limits are judged, with ``build`` a link
to an empty folder under ``/var/cache``. In it, on 2026-12-24, from 15:06 UTC,
one after the other (the script that ran them is not part of the project; each
step is a command that the README names), each with its exit status and end:

- ``make signoff``: release 1.0 from synthesis to GDS on both kits, ``signoff
  run`` on each release 1.0 level, the own checks, the hand-off views and their
  checks (exit 0 at 15:46 UTC);
- ``make eco1-signoff``: release 1.1 on release 1.0's databases, sign-off of
  both ECO levels, hand-off, view comparison and own checks (exit 0 at 16:28);
- ``make grade-signoff``: release 1.2, the ASAP7 grade from synthesis to GDS and
  its sign-off, own checks and views (exit 0 at 16:53);
- ``make r13-function``: the 1.3 model tests, the base's and the change's
  benches on each kit, REV on each release's RTL and the change's mutants (exit
  0 at 16:56);
- ``make r13-signoff R13_SIGNOFF_FLAGS=--release``: both bases from synthesis
  to GDS (``make r13-layout``), then for each base ``signoff run
  signoff/dsp_core_<kit>_r13.toml -j 8 --release``, the own checks, the
  hand-off views with their checks and the comparison with release 1.0's views
  (exit 0 at 17:44);
- ``make r13m-signoff R13_SIGNOFF_FLAGS=--release``: the change on each base's
  ECO-stage database (mapping, edit, route under the held masks, splice, final
  stage), ``signoff run signoff/dsp_core_<kit>_r13m.toml -j 8 --release``, the
  own checks, the changed masks, the hand-off views and their comparison
  (exit 0 at 18:36).

Thread counts: the Makefile's 4 for each layout step of releases 1.0 and 1.1,
8 for the grade's and the 1.3 bases' synthesis and layout stages, 4 for the
change's stages and benches, ``-j 8`` for sign-off.

1.2. An earlier start of the same run from commit 90266f4 (14:30 UTC) was
stopped during its first step, once the cause of the ASAP7 base's timing-view
miss had been found and fixed in commit 3a271f7 (run record "Release 1.3",
section 1.7); that commit changes only the 1.3 hand-off's layout sessions. No
figure below comes from the stopped start.

1.3. CI (``.ci/run``, which runs ``make ci``) ran on another clean clone of
commit 3a271f7 with an empty HOME, beside this run: 45 of 45 steps passed in
24 min 11 s (the 20-minute aim is missed; the README says which steps were left
out).

2. Releases 1.0, 1.1 and 1.2 rebuilt
------------------------------------

2.1. ``make signoff``: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and
``SIGNOFF PASS dsp_core_ihp: 29 passed``; setup +64.531 | +276.643 ps, hold
+11.200 | +59.082 ps, power 5.8366 | 43.1007 mW, cell area 5,451.7 | 866,225
um2, as in run release-1.0. Own checks and hand-off (scan flush, loops, SLVT
share, ``handoff lef``, ``handoff gds``, ``timing views``) pass on both kits.
(Corrected in run release-1.4's record, 2.1: this line first also named the
reset and drop-per-rail checks, which ``make signoff`` does not run; this run's
log holds no line of either.)

2.2. ``make eco1-signoff``: ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed`` and
``SIGNOFF PASS dsp_core_ihp_eco1: 31 passed``; setup +64.551 | +276.899 ps, hold
+11.234 | +58.046 ps, power 5.8418 | 43.1363 mW, as in runs release-1.1-r2 and
release-1.2; eqcheck ``Verdict: EQUIVALENT (exit 0)`` on both; hand-off and
view comparison pass.

2.3. ``make grade-signoff``: ``SIGNOFF PASS dsp_core_asap7_fast: 28 passed``;
setup +43.376 ps, hold +15.025 ps, power 6.504 mW, as in run release-1.2; own
checks, ``timing views: PASS``, ``compare views asap7_fast: PASS``.

3. Function of release 1.3
--------------------------

3.1. ``make r13-function``: the locked model tests on the base's and the
change's patched models (342 passed on each), the base's model tests (4 passed)
and the change's (6 passed); the base's bench on each kit, 13
of 13 runs as expected (``designs/dsp_core_asap7_r13.json``,
``designs/dsp_core_ihp_r13.json``); the change's bench, 13 of 13 on each kit;
REV on each release's RTL (0x00 on releases 1.0 to 1.2, 0x10 on the base, 0x11
on the change), each release's bench also seen to fail when told another
release's REV; the change's mutants: ``29 of 29 mutants killed, 0 survived``.

4. The bases
------------

4.1. ``signoff run signoff/dsp_core_<kit>_r13.toml -j 8 --release``:
``SIGNOFF PASS dsp_core_asap7_r13: 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dsp_core_ihp_r13: 29
passed; not applicable: frozen, macros, rebuilt, levels, faults``; lock judged,
``record`` passed (18 of 18 figures of ``runs/signoff.csv``). Excerpts:
``runs/excerpts/release13_asap7_r13.txt``, ``release13_ihp_r13.txt``.

4.2. Figures (sign-off unless a line names another check), beside run
release-1.0 (Requirements, section 7; issue 18, section 1):

=============================================== ================= ===================
figure                                          ASAP7             IHP
=============================================== ================= ===================
setup, slow corner, functional mode             +80.177 ps        +316.783 ps
  release 1.0; goal: at most 10 | 50 ps under   +64.531 ps        +276.643 ps
hold, fast corner (goal at least +10 ps)        +14.586 ps        +60.480 ps
router violations (goal 0), DRC                 0, 0              0, 0
static drop, worse rail (limit 3%)              1.1059% (VSS)     0.7185% (VDD)
power on the workload, leakage                  6.154, 0.0514 mW  44.157, 0.0116 mW
cell area, utilisation                          5,653.8 um2,      886,957 um2,
                                                62.58%            63.33%
spare cells (``r13-spare-check``)               648 in 24         1,288 in 56
                                                islands, 1.71%    islands, 2.12%
worst register to a whole island (reach)        15.444 um (20)    132.660 um (150)
REV ties (``r13-rev-check``)                    16 on 8 nets,     16 on 8 nets,
                                                0x10              0x10
=============================================== ================= ===================

The figures equal those of run r13-1 (working build). The ASAP7 base's routed
DEF equals byte for byte that of a working-build rebuild from commit 3255704,
made this session for the timing-view probe (run record "Release 1.3", 1.7).

4.3. Own checks (``runs/excerpts/release13_own_checks.txt``): ``scan_chains:
pass, 16 chains`` (5,549 | 5,613 scan flops), ``spare_registers: pass`` (48 |
112 spare flops named after their ties, each on a chain), ``scan_flush: pass,
16 chains``, ``reset_x: pass``, ``loop_corners: pass, both loops met at slow,
typical, fast`` (worst L2 +107.7 ps | L1 +0.717 ns at the slow corner),
``slvt_share: pass`` (0.00%, ASAP7), ``drop_per_rail: pass``, eqcheck against
the base's RTL ``Verdict: EQUIVALENT (exit 0)`` with the spares named first,
``spare_cells: pass``, ``rev_ties: pass``, ``pin_tables_equal: pass, 129 rows``.

4.4. Hand-off: ``handoff lef: PASS``, ``handoff gds: PASS``, ``timing views:
PASS`` on both bases (ASAP7 slow and fast: 7,115 figures each, 0 failures,
worst setup and hold differences 0.12 and 0.13 ps); ``compare views asap7_r13:
PASS`` and ``compare views ihp_r13: PASS``. The ASAP7 base's timing-view miss of
the working build (row ``r13_handoff_timing_views``) does not recur.

5. The change
-------------

5.1. ``signoff run signoff/dsp_core_<kit>_r13m.toml -j 8 --release``:
``SIGNOFF PASS dsp_core_asap7_r13m: 29 passed; not applicable: macros,
antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dsp_core_ihp_r13m: 30
passed; not applicable: macros, rebuilt, levels, faults``; lock judged,
``record`` passed. Excerpts: ``runs/excerpts/release13_asap7_r13m.txt``,
``release13_ihp_r13m.txt``.

5.2. Figures (sign-off), beside the base of this run. Goals: setup and hold no
more than 5 | 20 ps under the base's and at least +10 ps; the seven frozen items
are ports, pins, pin order, outline, placement, base layers and clock tree:

=============================================== ================= ===================
figure                                          ASAP7             IHP
=============================================== ================= ===================
frozen: ports to clock tree (seven items)       0 changes each    0 changes each
held layers                                     M5 to M9, V4 to   Metal5, TopMetal1,
                                                V9: 0 changes     TopMetal2, Via4,
                                                                  TopVia1, TopVia2: 0
cells added, removed, moved, resized (goal 0)   0, 0, 0, 0        0, 0, 0, 0
nets rerouted (goal: the edit's forecast)       29 (at most 30)   32 (at most 33)
setup, slow corner (base in brackets)           +80.177 ps        +316.78 ps
                                                (+80.177)         (+316.783)
hold, fast corner (base in brackets)            +14.586 ps        +60.48 ps
                                                (+14.586)         (+60.480)
equivalence with the patched RTL's netlist      304 outputs,      304 outputs,
                                                5,534 registers   5,502 registers
antenna (IHP)                                   n/a (kit)         0 nets break a rule
router violations, DRC                          0, 0              0, 0
static drop, worse rail (base)                  1.1059% (1.1059%) 0.7185% (0.7185%)
power on the workload (base)                    6.154 mW (6.154)  44.158 mW (44.157)
=============================================== ================= ===================

5.3. Own checks (``runs/excerpts/release13_own_checks.txt``): ``spare_cells:
pass`` (23 | 55 whole islands: the change's island is in use), ``rev_ties:
pass, REV 0x11``, ``spare_registers: pass`` (47 | 111 spare flops, 1 used by
the change and read), ``scan_flush: pass, 16 chains``, ``reset_x: pass``,
``loop_corners: pass``, ``drop_per_rail: pass``, ``slvt_share: pass`` (ASAP7),
eqcheck against the change's RTL ``Verdict: EQUIVALENT (exit 0)``. Changed
masks against the base's GDS (``make r13m-masks-<kit>``): ``changed layers: M2
V1 V2 M3 V3 M4`` | ``Metal2 Via1 Via2 Metal3 Via3 Metal4``, ``mask_diff:
pass``. Hand-off: ``handoff lef: PASS``, ``handoff gds: PASS``, ``timing
views: PASS``; ``compare views asap7_r13m: PASS``, ``compare views ihp_r13m:
PASS``.

6. Judgement against issue 18
-----------------------------

6.1. Issue 18's "done when": all four new levels give ``SIGNOFF PASS`` at the
release bars from a fresh clone with the lock judged (4.1, 5.1); the change is
metal-only by the frozen check with the upper masks held (5.2) and by the mask
comparison (5.3); the bases' spare and REV checks pass (4.3); releases 1.0, 1.1
and 1.2 still pass (2). The README names release 1.3, commit 3a271f7 and this
run.

6.2. What stays open is listed in the README's release 1.3 section (since moved to
*Releases*, section 4.9) and in
``signoff/pending`` (``r13_global_route_overflow``, ``r13_ir_drop_share``);
the row ``r13_handoff_timing_views`` is closed by 4.4 and removed.
