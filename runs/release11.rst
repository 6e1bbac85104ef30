===================
Run release-1.1
===================

Figures are ASAP7 | IHP.

1. What ran
-----------

1.1. A fresh clone of commit 5760029 at ``/work/release11``, beside the project's
checkout so that the locked limits are judged, with ``build`` a link to an empty
folder under ``/var/cache``. In it, on 2026-12-23, from 19:45 UTC:

- ``make signoff``: release 1.0 rebuilt from synthesis to GDS on both kits,
  ``signoff run`` on each release 1.0 level, the own checks, the hand-off views and
  their checks (2,037 s);
- ``make eco1-signoff``: the patched copy, its synthesis, the ECO of both kits,
  then ``signoff run`` on ``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1``; make
  stopped after the second (1,805 s), on its failed goal (3.2);
- then, in the same clone, ``make eco1-handoff``, ``make eco1-compare-views`` and
  ``make -k eco1-own-checks``, which that stop had left out;
- ``signoff run signoff/dsp_core_KIT_eco1.toml --release -j 8`` on each ECO level,
  each with an output folder of its own.

2. Release 1.0 rebuilt
----------------------

2.1. ``make signoff`` exited 0: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` and
``SIGNOFF PASS dsp_core_ihp: 29 passed``, scan flush, loop corners, SLVT share and
the hand-off checks passed on both kits.

2.2. Its figures equal run release-1.0's: setup +64.531 ps | +276.643 ps, hold
+11.200 ps | +59.082 ps, drop 0.82% and 1.1864% | 0.66775% and 0.57525%, power
5.8366 mW | 43.1007 mW, 28,299 | 41,927 logic cells.

3. Release 1.1 (the ECO levels)
-------------------------------

3.1. ``SIGNOFF PASS dsp_core_asap7_eco1: 30 passed; not applicable: macros,
antenna, levels, faults`` (lock, frozen, rebuilt, goals and record among the
passed).

3.2. ``SIGNOFF FAIL dsp_core_ihp_eco1 (not signed off): 30 passed; failed: goals``:
``fail ir_drop_pct: 0.668 (at most 0.668)``. The figure is 0.6680000000000019%
(8.016 mV), its bound the drop that release 1.0 records, 0.668%; at sign-off's
own digits release 1.0 read 0.66775%, so the ECO raised IHP's VDD drop by 0.00025
percentage points (0.3 mV) and its VSS drop from 0.57525% to 0.57542%. Every
other check and goal of the level passed.

3.3. Figures of the ECO levels:

=============================== ======================== ========================
figure                          ASAP7                    IHP
=============================== ======================== ========================
setup, slow corner (goal)       +64.554 ps (>= +59.5)    +276.624 ps (>= +256.6)
hold, every corner (goal)       +11.237 ps (>= +6.2)     +57.477 ps (>= +39.1)
cells added (goal)              663 (<= 854)             885 (<= 960)
cells removed (goal)            185 (<= 398)             205 (<= 386)
cells resized, moved (goal)     0, 0 (moved 0)           0, 0 (moved 0)
nets rerouted                   1,016                    1,365
router violations, DRC          0, 0                     0, 0
static drop VDD (1.0)           0.82% (0.82%)            0.668% (0.66775%)
static drop VSS (1.0)           1.1866% (1.1864%)        0.57542% (0.57525%)
power (1.0)                     5.8484 mW (5.8366)       43.241 mW (43.101)
logic cells (1.0)               28,209 (28,299)          42,118 (41,927)
placed cells                    36,772                   61,433
utilisation                     60.91%                   62.41%
=============================== ======================== ========================

3.4. The frozen check passed on both: ports, pins, pin order, outline, clock
tree and placement unchanged but for the cells listed under except (185 | 205
removed cells; 31 | 33 clock-tree cells added: the 29 held write-data registers
and 2 | 4 leaf buffers). Equiv and rtl passed on both against the patched RTL and
its netlist; bench 16 of 16 and gate simulation 24 of 24 (the counter tests of
``register_port`` in both), mutants passed.

4. Own checks and hand-off views
--------------------------------

4.1. ``make eco1-handoff`` exited 0 (LEF against DEF and GDS, the pin tables of
release 1.0 against the new GDS and LEF, every port's timing); ``make
eco1-compare-views`` exited 0: LEF, pins and pin order equal release 1.0's on both
kits (integration notes, section 6, for the arcs that moved).

4.2. ``make -k eco1-own-checks`` exited 2 with two of its eight checks failed
(``runs/excerpts/release11_own_checks.txt``):

- scan flush ``scan_flush: pass, 16 chains`` on both ECO netlists (chain 15 of 86
  registers); ``loop_corners: pass, both loops met at slow, typical, fast`` on both;
  ``slvt_share: 36772 cells ... SLVT 0.00%``;
- ``drop_per_rail``: ASAP7 pass (VDD 0.82%, VSS 1.1866% against 0.82% and 1.19%);
  IHP VDD 0.668% against 0.668% pass, VSS 0.57542% against 0.575% FAIL;
- equivalence of the ECO netlist with the patched RTL (eqcheck): IHP ``Verdict:
  EQUIVALENT (exit 0)`` (registers free, scan_en held at 0); ASAP7 ``Verdict:
  INCONCLUSIVE (exit 2): no-proof no relation between the registers was found``.

5. The --release runs
---------------------

5.1. ``signoff run signoff/dsp_core_asap7_eco1.toml --release -j 8``: ``SIGNOFF PASS
dsp_core_asap7_eco1: 30 passed; not applicable: macros, antenna, levels, faults``
(exit 0, 21:04 UTC).

5.2. ``signoff run signoff/dsp_core_ihp_eco1.toml --release -j 8``: ``SIGNOFF FAIL
dsp_core_ihp_eco1 (not signed off): 30 passed; failed: goals`` with ``fail
ir_drop_pct: 0.668 (at most 0.668)`` (exit 1, 21:15 UTC). Release 1.1 is not
signed off on IHP; the item is the row ``dsp_core_ihp_eco1:goals:ir_drop_pct`` in
``signoff/pending``, added after this run.

5.3. Excerpts: ``runs/excerpts/release11_asap7_eco1.txt``,
``runs/excerpts/release11_ihp_eco1.txt``, ``release11_own_checks.txt`` and
``release11_compare_views.txt``.
