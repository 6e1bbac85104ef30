======================
Run release-1.1-r2
======================

Figures are ASAP7 | IHP. The release run of release 1.1 as the hand-edit ECO
(run record "Release 1.1 ECO", ``runs/eco1.rst``). The release run of the first
ECO, run release-1.1 of commit 5760029, is ``runs/release11.rst``.

1. What ran
-----------

1.1. A fresh clone of commit e566c77 at ``/work/release11``, beside the project's
checkout so that the locked limits are judged, with ``build`` a link to an empty
folder under ``/var/cache``. In it, on 2026-12-24, from 00:28 UTC, one after the
other (the script that ran them is not part of the project; each step is a command
named in the README):

- ``make signoff``: release 1.0 rebuilt from synthesis to GDS on both kits,
  ``signoff run`` on each release 1.0 level, the own checks, the hand-off views and
  their checks (exit 0 at 01:02 UTC);
- ``make eco1-signoff``: the patched copy, its synthesis, the ECO of both kits,
  ``signoff run`` on ``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1``, the hand-off
  views and their checks, the views compared with release 1.0's and the own checks
  (exit 2 at 01:45 UTC, on one own check: 4.2);
- ``signoff run signoff/dsp_core_KIT_eco1.toml --release -j 8`` on each ECO level,
  each with an output folder of its own.

Thread counts are the Makefile's: 4 for each layout step, ``-j 8`` for sign-off.

2. Release 1.0 rebuilt
----------------------

2.1. ``make signoff`` exited 0: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and
``SIGNOFF PASS dsp_core_ihp: 29 passed``; scan flush, loop corners, SLVT share and
the hand-off checks passed on both kits.

2.2. Its figures equal run release-1.0's: setup +64.531 ps | +276.643 ps, hold
+11.200 ps | +59.082 ps, drop VDD 0.82% | 0.66775%, VSS 1.1864% | 0.57525% (8.305 |
6.903 mV), power 5.8366 mW | 43.1007 mW.

3. Release 1.1 (the ECO levels)
-------------------------------

3.1. Within ``make eco1-signoff``: ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed;
not applicable: macros, antenna, levels, faults`` and ``SIGNOFF PASS
dsp_core_ihp_eco1: 31 passed; not applicable: macros, levels, faults`` (lock,
frozen, rebuilt, goals and record among the passed).

3.2. The ECO databases equal those of the working build of the same commit (the
DEFs are identical byte for byte), and so do all figures:

=============================== ======================== ========================
figure                          ASAP7                    IHP
=============================== ======================== ========================
setup, slow corner (goal)       +64.551 ps (>= +59.5)    +276.899 ps (>= +256.6)
hold, every corner (goal)       +11.234 ps (>= +6.2)     +58.046 ps (>= +39.1)
cells added (goal)              436 (<= 540)             391 (<= 528)
cells removed (goal)            0 (<= 0)                 3 (<= 6)
cells resized, moved (goal)     0, 0 (moved 0)           0, 0 (moved 0)
nets with changed pins          607                      590
router violations, DRC          0, 0                     0, 0
static drop VDD (1.0)           0.82%, 5.74 mV (same)    0.66783%, 8.014 mV (0.66775%, 8.013)
static drop VSS (1.0)           1.1866%, 8.306 mV        0.57525%, 6.903 mV (same)
                                (1.1864%, 8.305)
drop goal, worse rail           1.1866 (at most 1.19)    0.66783 (at most 0.668)
power (1.0)                     5.8418 mW (5.8366)       43.136 mW (43.101)
cell area, um2 (1.0)            5,499.6 (5,451.7)        871,874 (866,225)
wire length, um (1.0)           298,742 (296,305)        4,013,805 (3,975,765)
=============================== ======================== ========================

3.3. The frozen check passed on both: ports, pins, pin order, outline, clock tree
and placement unchanged but for the cells listed under except (0 | 3 removed: on
IHP three buffers of the scan-enable tree that fed only counter registers; 31 | 33
clock-tree cells added: the 29 held write-data registers and 2 | 4 leaf buffers).
Equiv and rtl passed on both against the patched RTL and its netlist; crossings
passed; bench 16 of 16 and gate simulation 24 of 24 with the counter tests of
``register_port``; mutants passed.

4. Own checks and hand-off views
--------------------------------

4.1. ``make eco1-handoff`` passed on both kits (LEF against DEF and GDS, the pin
tables of release 1.0 against the new GDS and LEF, every port's timing at slow and
fast: ``handoff lef: PASS``, ``handoff gds: PASS``, ``timing views: PASS``);
``make eco1-compare-views``: ``compare views asap7: PASS`` and ``compare views
ihp: PASS``, the LEF, pins and pin order equal release 1.0's (integration notes,
section 6, for the arcs that moved).

4.2. Own checks (``runs/excerpts/release11r2_own_checks.txt``): ``scan_flush: pass,
16 chains`` on both ECO netlists (chain 15 of 86 registers); ``loop_corners: pass,
both loops met at slow, typical, fast`` on both; ``slvt_share: pass`` (SLVT
0.00%); ``drop_per_rail: pass`` on both (ASAP7 VDD 0.82%, VSS 1.19% at the
recorded digits; IHP 0.668%, 0.575%); equivalence of the ECO netlist with the
patched RTL (eqcheck): IHP ``Verdict: EQUIVALENT (exit 0)``, ASAP7 ``Verdict:
INCONCLUSIVE (exit 2): no-proof no relation between the registers was found``,
which ended ``make eco1-signoff`` with exit 2 after every other step had run.

5. The --release runs
---------------------

5.1. ``signoff run signoff/dsp_core_asap7_eco1.toml --release -j 8``: ``SIGNOFF PASS
dsp_core_asap7_eco1: 30 passed; not applicable: macros, antenna, levels, faults``
(exit 0, 01:58 UTC).

5.2. ``signoff run signoff/dsp_core_ihp_eco1.toml --release -j 8``: ``SIGNOFF PASS
dsp_core_ihp_eco1: 31 passed; not applicable: macros, levels, faults`` (exit 0,
02:07 UTC). Release 1.1 is signed off on both kits at the release bars; nothing of
either ECO level stands in ``signoff/pending``.

5.3. Excerpts: ``runs/excerpts/release11r2_asap7_eco1.txt``,
``runs/excerpts/release11r2_ihp_eco1.txt``, ``release11r2_own_checks.txt`` and
``release11r2_compare_views.txt``; pictures ``doc/images/asap7_eco1.png`` and
``doc/images/ihp_eco1.png`` from this run's ECO stage.
