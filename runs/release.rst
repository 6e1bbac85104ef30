===================
Run release-1.0
===================

Figures are ASAP7 | IHP.

1. What ran
-----------

1.1. A fresh clone of commit 7f4a6e8 at ``/work/release10``, beside the
project's checkout so that the locked limits are judged, with ``build`` a link to
an empty folder under ``/var/cache``. In it, on 2026-12-23:

- ``make signoff``: both kits from synthesis to the ECO stage's GDS (laypnr at
  its pinned 4 threads), ``signoff run`` on each level (``-j 8``), the project's
  own checks on the routed netlists (scan flush through all chains, loop slack
  at every corner, SLVT share), ``make handoff`` and ``make check-handoff``;
- then ``signoff run signoff/dsp_core_KIT.toml --release -j 8`` on each level,
  each with an output folder of its own.

1.2. Wall-clock time: ``make signoff`` 1,811 s; ``--release`` 648 s | 492 s.

2. Verdicts
-----------

2.1. ``make signoff``: ``SIGNOFF PASS dsp_core_asap7: 28 passed`` (lock and record
among them) and ``SIGNOFF PASS dsp_core_ihp: 29 passed``; ``scan_flush: pass, 16
chains`` on both kits; ``loop_corners: pass, both loops met at slow, typical,
fast`` on both kits; ``slvt_share: 36294 cells (slvt 0, lvt 36294, rvt 0, sram 0),
SLVT 0.00%``; ``handoff lef: PASS``, ``handoff gds: PASS`` and ``timing views:
PASS`` on both kits; ``make signoff`` exited 0.

2.2. ``--release``: ``SIGNOFF PASS dsp_core_asap7: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dsp_core_ihp: 29
passed; not applicable: frozen, macros, rebuilt, levels, faults``; both exited 0.
IHP's DRC ran the main rules only, as at every release of over 10,000 cells; the
extra rules ran once on the same layout in run drc-extra-1 (0 markers). The rows
of the project's own keys in ``signoff/pending`` (global-route overflow, the
drop's share) stay open; they are no checks of the sign-off command.

2.3. The figures of both ``make signoff`` reports equal those of the
working-build runs signoff-asap7-3 and signoff-ihp-2 (layouts of commit 771ea39,
the same flow) in every figure but the wall time of the RTL simulation
(97 | 93 figures compared).

3. Figures
----------

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
setup, slow corner              +64.5 ps                   +276.6 ps
hold, worst corner and mode     +11.2 ps (fast)            +59.1 ps (fast)
loop L1, slow corner            +101.3 ps                  +0.688 ns
loop L2, slow corner            +96.7 ps                   +0.918 ns
static drop VDD, VSS            0.82%, 1.19%               0.668%, 0.575%
power, workload, typical        5.84 mW                    43.1 mW
logic cells, placed cells       28,299, 36,294             41,927, 60,753
utilisation at the end          60.35%                     61.85%
die                             119.475 x 79.650 um        1468.53 x 979.02 um
router violations, DRC          0, 0                       0, 0
pass-through, gate simulation   48 runs, 4,060,065 cycles  48 runs, 1,897,566 cycles
                                compared, all pass         compared, all pass
=============================== ========================== ============================

The pass-through lines are in ``runs/excerpts/passthrough_KIT.txt``
(``runs/gatesim_excerpt.py``, which fails on a log without the bench's count, as
it did on the logs of run signoff-ihp-1, whose bench did not print it).
