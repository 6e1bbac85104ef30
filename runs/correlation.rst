Correlation of the flow's timing with sign-off
==============================================

Run ``corr-1``: the runs below, of ``dsp_core`` at NREGS = 24 on
2026-12-23. Figures are given as
ASAP7 | IHP, slacks in ps. "Before" is the flow of commit 8b2bb95 (its ``final.tcl`` and
``eco.tcl`` as in commit 0a0fd94), "after" the flow of commit b58728e. All flow runs were
made by hand with laypnr 0.25.0 (source a6fef608b6be) in ``build/corr/``; the "after"
runs read their scripts from a clean checkout of b58728e (``build/corr/tree``), through
``build/corr/clean/run_all.sh``. Sign-off is ``signoff`` 1.6d with openroad 26Q2.

Layouts
-------

1. The layouts were copied at 08:37 to ``build/corr/<kit>/final`` and
   ``build/corr/<kit>/eco`` from ``build/<kit>/final`` and ``build/<kit>/eco``. The DEF
   that the kept sign-off runs read (``/var/cache/aylsham/so_asap7_run2`` and
   ``so_ihp_run1``, runs ``signoff-asap7-2`` and ``signoff-ihp-1``) is the ECO DEF: their
   ``layout/final.def`` differs from it only in the order of the members of group
   ``stage1`` (the same tokens). DEF sha256 of the copies: final c9e4b13f... | 1cc508e8...,
   eco d9774cd6... | 0e843837....

2. Sign-off had not timed the final layouts; ``signoff run build/corr/so_final_<kit>.toml
   --only timing --out build/corr/so_final_<kit>`` (a copy of
   ``signoff/dsp_core_<kit>.toml`` with ``def`` on the copy) did. It reads setup +51.3 |
   -370.5 at the slow corner (IHP: 34 endpoints miss), hold +10.6 | +56.3 at the fast one.

Tool
----

3. ``checks/compare_timing.py`` takes two path reports (report_checks text with the cap
   field) and the two SPEF files, and prints for the 20 worst setup endpoints of
   sign-off: each side's slack and arrival, and for each stage of each side's path the
   driven net's ground and coupling capacitance (fF, at the file's ``*C_UNIT``) and
   resistance from both SPEFs. ``checks/compare_timing_paths.tcl`` writes such reports
   from either timer (laypnr in a flow session; openroad in a session set up as sign-off's
   ``sta.tcl``, ``build/corr/clean/so_paths.tcl``, which gives sign-off's own worst slacks
   to the last digit, +51.32 | +42.99). Exit 2 on input it cannot read, 1 over
   ``--limit``; ``tests/checks/test_compare_timing.py`` holds seven cases. On a DEF given
   as SPEF (``build/corr/clean/bad_input.txt``)::

     compare_timing: /work/main/build/corr/ihp/eco/dsp_core.def: not a SPEF file (no *SPEF header)
     exit 2

   Outputs: ``build/corr/clean/cmp/<kit>_<layout>_{laypnr,rcx}/compare.txt``; the
   endpoint tables of the ECO layouts are in ``runs/excerpts/correlation_<kit>_eco_*.txt``
   (from the first pass, ``build/corr/cmp``, whose figures the clean pass repeats).

Cause
-----

4. The timer is not the cause on IHP. laypnr's timer on sign-off's own SPEF files of the
   ECO layout reads setup +40.5 | +43.3 against sign-off's +51.3 | +43.0
   (``build/corr/asap7_timer_so``, ``ihp_timer_so``; commit 8b2bb95 plus the
   uncommitted lib of b58728e).

5. The extraction is. laypnr's ``extract_parasitics`` is an engine of its own (its help:
   "Either metal or legacy"), not openrcx. On the same ECO layout, rules and cut
   resistances it puts 72% | 41% of all capacitance to ground where openrcx puts
   43% | 61%, and 1.10 | 1.01 times openrcx's total; resistance agrees within 2% | 0.5%.
   The ratio of a net's capacitance to openrcx's runs from 1.06 to 1.34 | 0.98 to 1.30
   (5% and 95% of nets), so no factor per kit or layer can match it. On the worst IHP path
   the nets of the nor3_1 and the o21ai_1 have 49.6 and 24.1 fF against openrcx's 52.9
   and 25.2 (-6.2% and -4.6%; ground 14.2 against 27.1 fF), and these two weak stages
   take 1.150 and 0.642 ns against sign-off's 1.197 and 0.671 ns (``ihp_eco_laypnr``,
   path 1).

6. laypnr's options do not close the gap: ``-coupling_threshold 0.1``, ``-cc_model 10
   -context_depth 5`` give +100.1 on the IHP ECO layout as the default does; ``-lef_res``
   +92.5. Its older engines (``set_extraction_version e6c046fa``, 164eeb49, 79f63564)
   read +40.7 on IHP but +31.5 on ASAP7 (``build/corr/ihp_lp_*``, ``ihp_lpv_*``,
   ``asap7_lpv_*``).

7. Cut resistances and corner scaling are not the cause: with the cuts that the ECO stage
   restores (IHP: Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohms; ASAP7: the
   platform's values) and C_UNIT 1.12 and 0.88 (IHP) or 1.0 (ASAP7), openrcx run from the
   flow on our DEF writes a SPEF byte for byte equal to sign-off's, but for the date.

8. The flow read the constraints before the extracted wires; sign-off reads its SPEF
   first. ``at_mean_arrival`` then picks another reference register for port delays:
   ``mem1_rdata[23]`` to ``u_cl1.u_lsu.u_return.g_entry[2].word[23]`` reads hold +64.3
   in the flow against +56.3 at sign-off on the IHP final layout (reference
   ``g_entry[19].value[10]`` at 0.6428 ns against ``g_entry[8].value[20]`` at 0.6345).

9. What is left on ASAP7 is the timer: with the same SPEF the flow reads 6.8 to 10.9 worse
   on the 20 endpoints. laypnr times inputs that carry one signal as switching together
   (``set_joint_inputs`` 1, its default): on ``_31177_`` (FAx1) the arc CI to CON is
   23.6 ps plus 10.9 ps for "inputs that switch together", where OpenSTA takes 23.5. With
   ``set_joint_inputs 0`` the flow reads +51.3 at the slow corner, equal to sign-off
   (``build/corr/clean/asap7/eco_joint0``). IHP is unchanged by it.

Fix (commit b58728e)
--------------------

10. ``flow/lib/extraction.tcl`` holds the extraction procs. ``extract_routed_wires``
    writes the layout as DEF and runs ``openroad`` (``EXTRACTOR`` names another) with
    the kit's LEF, the DEF, the cut resistances that the database holds after
    ``restore_cut_resistances``, model 0 of the kit's rules and ``extract_parasitics``,
    as sign-off does; it fails on an error, a missing SPEF or no count of nets.
    ``read_extracted_wires`` writes one file per corner at the kit's C_UNIT factor
    (``extraction_capacitance_scale``, moved here from the kit ECO files), reads them,
    then reads the constraints again (``read_constraints_on_wires``, which keeps the
    database's cuts). ``flow/stages/final.tcl`` and ``eco.tcl`` both use them, so the
    final stage now restores the LEF cuts and reads each corner at its scale too. The
    extraction takes 15 to 20 s a run.

Results
-------

11. Flow against sign-off, ps (flow, sign-off, flow minus sign-off), from
    ``build/corr/clean/table.txt``. Sign-off folders: final ``build/corr/so_final_<kit>``;
    ECO ``so_asap7_run2`` | ``so_ihp_run1``; ECO round ``build/corr/so_ecorun_<kit>``;
    closure-2 ``build/corr/so_econew_<kit>``. Flow folders: ``build/corr/clean/<kit>/``
    ``final_laypnr``, ``final_stage``, ``eco_laypnr``, ``eco_timed``, ``eco_stage``, and
    ``build/corr/<kit>/eco_new``.

    ASAP7:

    ============================ ==================== ==================== ================= =================
    layout, flow                 setup slow           setup fast           hold slow         hold fast
    ============================ ==================== ==================== ================= =================
    final, before (laypnr)       29.1, 51.3, -22.3    322.7, 323.1, -0.4   24.1, 25.0, -0.9  11.2, 10.6, +0.6
    final, after (openrcx)       40.5, 51.3, -10.8    323.5, 323.1, +0.3   25.0, 25.0, +0.0  10.6, 10.6, -0.0
    ECO, before (laypnr)         29.1, 51.3, -22.3    322.7, 323.1, -0.4   24.1, 25.0, -0.9  11.4, 10.6, +0.8
    ECO, after (openrcx)         40.5, 51.3, -10.8    323.5, 323.1, +0.3   25.0, 25.0, +0.0  10.6, 10.6, -0.0
    ECO round by hand, after     40.5, 51.3, -10.8    323.5, 323.1, +0.3   25.0, 25.0, +0.0  10.6, 10.6, -0.0
    closure-2, after             76.3, 76.3, -0.0     322.3, 322.8, -0.5   30.8, 30.8, +0.0  11.4, 11.4, +0.0
    ============================ ==================== ==================== ================= =================

    IHP:

    ============================ ======================= ======================= ================== ================
    layout, flow                 setup slow              setup fast              hold slow          hold fast
    ============================ ======================= ======================= ================== ================
    final, before (laypnr)       -398.5, -370.5, -28.0   1770.3, 1777.7, -7.4    214.1, 212.6, +1.6 60.1, 56.3, +3.8
    final, after (openrcx)       -371.3, -370.5, -0.8    1778.0, 1777.7, +0.4    212.8, 212.6, +0.3 55.9, 56.3, -0.4
    ECO, before (laypnr)         100.1, 43.0, +57.2      1769.1, 1775.3, -6.2    214.1, 222.4, -8.3 60.1, 64.3, -4.2
    ECO, after (openrcx)         43.3, 43.0, +0.3        1775.5, 1775.3, +0.2    222.4, 222.4, -0.0 64.3, 64.3, +0.0
    ECO round by hand, after     72.0, 71.4, +0.6        1754.3, 1754.1, +0.2    222.4, 222.4, -0.0 64.3, 64.3, +0.0
    closure-2, after             277.1, 276.6, +0.4      1748.0, 1797.2, -49.2   205.6, 205.6, -0.0 58.8, 59.1, -0.3
    ============================ ======================= ======================= ================== ================

    The old ECO stage's figures (before) are reproduced exactly by hand: +29.05 | +100.14
    as in the ECO stage's report of the build. The old final stage, which took the
    database's cuts (2 ohms on IHP) and no corner scale, had read -95.8 on the IHP final
    layout (``build/ihp/final/timing.txt`` of the build, since rebuilt).

12. On the 20 worst endpoints of each layout, flow minus sign-off at the slow corner
    (``compare.txt``): before -22.7 to -17.7 | -28.2 to +127.7; after -10.9 to -6.8 |
    -1.2 to +0.8. The aim, the worst slow-corner slack within 15 ps of sign-off's, is met
    on every layout of both kits (-10.8 | +0.6 at most).

13. ECO round by hand: ``build/corr/clean/<kit>/eco_stage`` (``flow/stages/eco.tcl`` of
    b58728e from the final copy) wrote the same DEF as ``build/corr/<kit>/eco_run``,
    which sign-off timed: setup +51.3 | +71.4 against the flow's +40.5 | +72.0. IHP: the
    repair resized 218 cells and added 130 hold buffers; 572 nets rewired. ASAP7: 18 hold
    buffers, 20 nets rewired.

14. The row closure-2 is the layout of run closure-2 (commit 34f128c,
    ``runs/margins.rst``), made by ``make`` at 09:26 with b58728e's extraction and the
    estimates from the extraction rules (commit fc3b31d); ``build/corr/<kit>/eco_new``
    keeps its ECO DEF and reports, and ``build/corr/so_econew_<kit>`` its sign-off timing,
    whose figures equal closure-2's.

ECO margins
-----------

15. The rule: a margin is the share that covers the flow reading better than sign-off
    (the largest flow minus sign-off, setup over the 20 worst endpoints and hold at both
    corners, on the final and ECO layouts, where above 0) plus what the repair needs to
    close, found by trial on the IHP final layout (``build/corr/clean/trial_ihp_<m>``):

    ================= ============== ================= ========= ====================
    IHP setup margin  repair's view  after the round   resized   flow = sign-off
    ================= ============== ================= ========= ====================
    0.02, 0.05 ns     -0.087 ns      -0.220 ns         55        (not closed)
    0.1 ns            +0.044 ns      +0.072 ns         218       +0.0714 (sign-off)
    0.15, 0.2 ns      +0.044 ns      +0.066, +0.068    218
    ================= ============== ================= ========= ====================

    Below 0.1 ns the repair stops early (RSZ-9933, "further steps gained less than they
    cost"), and the rerouted nets then lose 0.13 ns more. With the estimates from the
    extraction rules (the working tree of the first pass, since commit fc3b31d) 0.02 and
    0.05 ns leave -0.079 ns, and 0.1 ns gives the same layout as here.

16. IHP: the correlation share is 0.8 ps for setup and 0.3 ps for hold (item 11). The
    setup margin was 0.2 ns when the flow read 57 to 90 ps better than sign-off; less
    that gap it is 0.1 ns, the least trial margin at which the repair closes every
    endpoint: ``eco_setup_margin 0.1``. Hold stays at 0.03 ns: no hold endpoint is near
    it (sign-off +56.3 at the fast corner before the round) and the residual gives no
    reason to move it.

17. ASAP7: the flow reads setup 6.8 to 10.9 worse than sign-off and hold the same to
    0.0 ps, so no share covers correlation. Commit b58728e kept 20 and 10 ps, the
    repair's own guard (the round found no setup end under 20 ps and padded 18 hold
    ends). Since then commits 34f128c and 771ea39 set 60 and 12 ps for the setup and hold
    aims of ``runs/margins.rst``, not for correlation; by this record they need no share
    for the flow reading better than sign-off either.

Not done or open
----------------

18. The ASAP7 setup residual (items 9, 12) stays: ``set_joint_inputs 0`` belongs in
    ``read_timing_setup`` (``flow/lib/design.tcl``) and would change every stage's
    repair; it was not made. It would bring ASAP7 to 0.0 ps.

19. IHP setup at the fast corner on the layout of run closure-2 reads 49 ps worse in the flow
    than at sign-off (1.748 against 1.797 ns); not looked into. It has 1.7 ns of slack.

20. The Makefile hashes laypnr's version with each stage's inputs, not openroad's, which
    the final and ECO stages now run; ``tools/README.rst`` does not yet name openroad for
    that step. The new ``flow/lib/extraction.tcl``
    makes every stage's inputs change once (the rebuild of item 14 did that).

21. The ``set_extraction_rules_file -flow`` in ``read_timing_setup`` has the
    estimates foretell laypnr's own extraction engine, which differs from openrcx as in
    item 5; the estimates' correlation with the routed result was not measured here.

22. The shift mode and the typical corner were not compared; sign-off's figures of the
    shift mode are in the same folders.
