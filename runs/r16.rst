===================================================================
Release 1.6: the register port's reset mend on the low-power bases
===================================================================

Release 1.6 lays out the low-power bases ``dsp_core_ihp_lp`` and ``dsp_core_asap7_lp``
again from release 1.4's RTL with one change to the register port (*dsp_core
interface*, sections 10.1 and 14) and REV 0x30. Releases 1.0 to 1.5 keep their RTL.
Runs of the working build, 25 December (build under ``/var/cache``, commits a93aece and
after):

- ``r16-function``: ``make r16-function`` (r16/function.mk), section 2;
- ``r16-review``: ``make -j4 r16-review`` (r16/review.mk), section 2;
- ``r16-ihp-1`` to ``r16-ihp-5``: layouts of ``dsp_core_ihp_lp`` (``make r14-layout``),
  section 3; ``r16-asap7-1``: the layout of ``dsp_core_asap7_lp`` (``make r15-layout``),
  section 4;
- the sign-off of each level's last layout, first with ``--record`` and then with
  ``--release``, and its own checks, hand-off views and view comparison, sections 3 to 5.

No ECO or metal-only change was made for the mend: each level was laid out again from
synthesis. No release run (a fresh clone of the release commit with every earlier release
rebuilt) has been made for release 1.6.

1. The defect and the mend
--------------------------

1.1. ``cfg_rst_n`` reaches the register port through one retiming flop (``cfg_rst``).
At the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low, ``cfg_rst`` is still low,
so the port's start condition still fired there: the held access registers loaded the
pins that the host drives during its reset, and the request level rose for one cycle,
long enough for the ``clk`` side to take it and perform the access from the held
registers. The same edge could also raise ``cfg_ack`` for an access whose acknowledge
had just crossed, against interface 10.4 ("an access in progress is not acknowledged").

1.2. The mend (``r16/rtl.patch``, after release 1.4's patch chain): ``dsp_core`` passes
the pin before retiming (``cfg_rst_next``, ``rst_next``) to both sides of the port.
``dsp_cfg_port``'s ``start`` and ``finish`` need ``cfg_rst_next`` low; ``dsp_cfg_core``'s
``accept`` needs ``rst_next`` low. Assertions ``no_start_in_reset`` (no held register
changes, no request level or ``cfg_ack`` rises after an edge that samples ``cfg_rst_n``
low) and ``no_accept_in_reset`` (no access active after an edge that samples ``rst_n``
low). REV 0x30. The ``clk``-side term changes no port value: the retimed reset at the
next edge wins over any access that the accept would start (section 2.4).

1.3. The same pattern elsewhere, read in release 1.6's RTL: the ports that accept a
transfer are the two bundle ports and the register port. The bundle ports' ready
registers take ``rst_n`` before retiming (``dsp_inbuf``, interface 10.1), so ready is low
after the edge that first samples ``rst_n`` low; a bundle taken at that edge is discarded
by the retimed reset at the next edge (10.2), and no bundle is taken later in the reset.
The register port's
``cfg_clk`` side (start, held registers, acknowledge) and ``clk`` side (accept) are the
mend. The memory ports have no ready (interface 6.3) and accept nothing. The core's
other registers load at that edge as in any cycle, and the retimed reset at the next
edge clears every valid bit (10.2). This was read in the RTL, not proved.

2. Function
-----------

2.1. ``make r16-function`` (47 s at 4 threads, poppy, four-state, the kits' cell models):

- ``r16-bench``: release 1.6's RTL and bench on each kit's wrappers, the design's twelve
  runs, ``rev`` and ``reset_cut`` at the functional clocks (14 of 14 on each kit), and
  ``reset_cut`` at equal clock periods (1 of 1 on each). ``reset_cut`` made 50 and 80
  cases on IHP, 48 and 80 on ASAP7 (functional, equal periods).
- ``r16-reset-cut-before``: ``reset_cut`` on release 1.4's RTL: all four runs fail. In
  every log each k = 1 case fails with a register value (variant A: CYCLES
  0xBAD0_0000; variant B: MODE 0x3 and CYCLES counting), every k = 0 case passes, and no
  other offset gives a wrong register. The acknowledge inside the reset shows at the last
  offset before the acknowledge (k = 4 on ASAP7 and k = 4, 5 on IHP at the functional
  clocks, k = 8 at equal periods). The case reader refuses a log of the mended RTL.
- ``r16-rev-releases``: ``+rev=30`` passes on both kits; ``+rev=20`` fails ("ID reads
  d5c03018 (REV 30), expected d5c02018").
- ``r16-mutants``: 20 one-line mutants of the changed lines (``r16/function/mutants.txt``),
  19 killed: by ``reset_cut`` (start and finish terms removed, the port's connection tied
  low), by ``rev`` (inverted terms stop every access; REV values), and
  ``accept_term_removed`` by the RTL assertion ``no_accept_in_reset`` alone.

2.2. On the mended RTL (IHP functional clocks) the cut stops the access at k = 0 and
k = 1 (counter 0) and the access is performed with its own word from k = 2 on (counter
0x0000_1678); MODE reads 1 in every case.

2.3. ``make -j4 r16-review`` (14.8 s): release 1.3's review bench (``review13_tb``) on
the mended RTL, its cases written from release 1.6's model (``r16/review_cases.patch``:
ECO-R12's test reads the ID of the model's release). ``r3_pins_first`` at delays 0 to 6
at the eight clock pairs of design review 4.8: 56 of 56 pass, where run
``review13-r3-first`` failed at delay 1 at every pair on release 1.3's RTL. The other
review tests but the 1.3 base's REV test: 56 of 56 pass. A first form of the target read
release 1.3's case files, and ``r12_id_after`` then failed at every pair on the ID alone
(REV 0x30 read, 0x10 expected): the reason for the one-line patch.

2.4. Listed: the mutant ``core_connection_zero`` (``.rst_next(1'b0)`` on
``dsp_cfg_core``) survives. It changes no port value: an access accepted at the edge
that first samples ``rst_n`` low is never performed, since the retimed reset wins at the
next edge, and the registers it loads (``access_*``, ``read_data``) are loaded again
before anything reads them. The assertion reads the tied input and cannot see it. A
proof of equivalence at ``dsp_core``'s ports (``r14/function/unit_equiv.py --unit
dsp_core``) was UNDECIDED after 400 s, with no difference in the first 7 cycles.

2.5. ``reset_cut`` is not in the levels' design files: sign-off's design check allows at
most twelve runs (``design: bench/runs: 13 runs (at most 12)``, seen with it added).
Sign-off's own Verilator build ran it with BENCH PASS in that trial. It runs in the own
gate simulations of both routed levels (sections 3.6, 4.4).

3. ``dsp_core_ihp_lp``
----------------------

3.1. Layout attempts (``make r14-layout``, 8 threads; figures are the flow's, setup at
the slow corner, hold at the fast corner):

- r16-ihp-1: release 1.4's flow on release 1.6's RTL. ECO stage setup +250.8 ps
  (release 1.4: +350.9), under the recovery's floor of 0.35 ns, so the floor became the
  layout's own slack; after the one round on extracted wires setup read 0.2493 ns, 1.5
  ps under it, and the recovery stage refused the layout.
- r16-ihp-2: the recovery left registers at their size, on the guess that a smaller
  register's clock pin moved the leaf arrivals. The downsizing still cost 6.8 ps with
  none taken back, and the stage refused at 0.2482 ns: the guess was wrong, and the
  change was taken out.
- r16-ihp-3: up to three rounds on the extracted wires (``r14/flow/recover.tcl``, step
  8): 0.2443, 0.2493, 0.2508 ns, the floor met in the third. The own spare check then
  failed (3.2).
- r16-ihp-4: the islands' gated nets rid of the tree builder's root buffers
  (``flow/ihp_lp/clock.tcl``, 3.2); ECO stage +292.8 ps; the rounds ended at 0.2915 ns,
  1.3 ps under the floor of 0.2928 ns, and the stage refused.
- r16-ihp-5: the recovery's setup floor 0.28 ns (``flow/ihp_lp/setup.tcl``; the goal is
  +226.6 ps): the level's layout.

3.2. The spare check of r16-ihp-3 failed with 159 faults: the tree builder had given 53
of the 56 islands' gated clock nets a root buffer (``clkbuf_0_spare_<island>_gclk``, a
``sg13g2_buf_16``), where the spare plan clocks each island's two flops straight from
its gate. Release 1.4's layout had none. The tree stage now takes each such buffer out
and joins its loads to the gate's net (``unbuffer_spare_clocks``; record
``build/ihp_lp/cts/spare_clock_buffers.txt``: 53 buffers in r16-ihp-4 and r16-ihp-5).

3.3. r16-ihp-5's recovery (``build/ihp_lp/recover/recover.txt``): floor 0.28 ns, 1,501
cells downsized, 1,246 buffers removed; on the extracted wires setup first read -0.1865
ns, then 0.2556, 0.2623 and 0.2826 ns in the three rounds; cells 63,822 to 62,578, cell
area 903,080 to 890,932 um2. Stage setup: place +281.0, tree +37.0, global route +286.5,
ECO +292.8, recovery +282.6 ps; hold at the fast corner +56.8 ps. Two makes of the same
target ran side by side for a few minutes during this run; the ECO and recovery stages
were deleted and made again alone, and these figures are from that remake.

3.4. Sign-off of r16-ihp-5, ``signoff run signoff/dsp_core_ihp_lp.toml -j 8 --record``:
``SIGNOFF PASS dsp_core_ihp_lp: 28 passed`` (not applicable: frozen, macros, rebuilt,
levels, faults, record). Setup +282.9 ps at the slow corner (goal +226.6; release 1.4
+369.7), hold +57.0 ps at the fast corner (goal +30; release 1.4 +65.6), power 37.021 mW
and 1,551.0 nJ on the workload run (release 1.4: 37.014 mW, 1,550.7 nJ), drop VDD
0.367% and VSS 0.309% (release 1.4: 0.391%), clock latency 1.394 ns (1.493), cell area
892,157 um2 at 63.7% of the core, router violations 0, DRC 0. The 16 figures are in
``runs/signoff.csv``.

3.5. Global routing ends with 495 gcell edges over the adjusted capacity by 690 tracks
(release 1.4's r14-1: 185 by 207), 84% in the register-file bands, all within raw
capacity; detailed routing 0 violations (``build/ihp_lp/route_global/
congestion_summary.txt``). Not worked on; the pending row ``r14_global_route_overflow``
gives it.

3.6. Own checks, hand-off and views, ``make -k r14-own-checks STAGE=recover r14-handoff
r14-compare-views``, exit 0 (``runs/excerpts/r16_ihp_own_checks.txt``): spare cells
(1,456 in 56 whole islands), REV 0x30 from 16 ties, 16 chains with 5,614 scan flops,
scan flush, four-state reset, loops at slow, typical and fast, pass-through (129 bits,
54,638 cycles), drop per rail against 2% and the share of 0.667%, eqcheck EQUIVALENT,
gate simulation 28 of 28 (the design's runs, ``rev`` and ``reset_cut``, seeds 1 and 2),
pins equal to release 1.0's, LEF, GDS and timing views, views equal to release 1.0's.

4. ``dsp_core_asap7_lp``
------------------------

4.1. r16-asap7-1: ``make r15-layout`` (8 threads) on release 1.6's RTL with release
1.5's flow as it is, about 4 minutes from synthesis to the recovery stage. Synthesis:
29,146 cells, 5,502 registers. Stage setup (flow, SS): place +84.7, tree +38.5, global
route +47.3, ECO +60.6, recovery +62.9 ps; hold at FF +12.1 ps. The recovery's floor was
the layout's own slack (60.6 ps, under the floor of 64.5 ps): 2,335 cells downsized, 14
taken back for hold, 15 buffers removed; setup read 62.9 ps on the extracted wires. The
clock tree: 219 buffers and 158 gates, 5 levels, insertion 167.7 to 185.1 ps at SS, skew
17.4 ps (release 1.5's r15-3: 253 buffers, latency 171 ps, skew 32 ps). The islands'
gated nets had no tree buffer. Global routing: 5 gcell edges over the adjusted capacity
by 5 tracks (r15-3: 6 by 7), all within raw capacity.

4.2. Sign-off, ``signoff run signoff/dsp_core_asap7_lp.toml -j 8 --record``: ``SIGNOFF
PASS dsp_core_asap7_lp: 27 passed`` (not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record). Setup +67.4 ps at SS (goal +54.5; r15-3 +74.0), hold +12.2 ps
at FF (goal +10; r15-3 +12.4), power 5.340 mW and 83.15 nJ on the workload run of
15,570.8 ns (goals 5.53 mW and 86.2 nJ; r15-3 5.127 mW, 79.83 nJ; the 1.3 base 6.154 mW,
95.82 nJ), drop VSS 0.581% and VDD 0.536% (goal 1.0%; r15-3 VSS 0.947%), clock latency
178 ps, skew 18 ps, cell area 5,623.3 um2 at 62.2% of the core, router violations 0, DRC
0. The worst setup path runs from ``u_cl0.ex1_lsu_areg[0]`` to an address register, as
on IHP.

4.3. Power moved by 0.21 mW against r15-3 with no flow change: release 1.5's record
(run record *Release 1.5*) found the level's power to vary by about 0.4 mW with the clock
tree between layouts of nearly the same netlist; the clock network reads 1.460 mW here.
The drop fell from 0.947% to 0.581%; the worst point again sits at a clock leaf buffer
(``clkbuf_leaf_72_clk``), as in r15-3. The causes of both differences were not studied.

4.4. Own checks, hand-off and views, ``make -k r15-own-checks STAGE=recover`` and
``make -k r15-handoff r15-compare-views``, exit 0 each
(``runs/excerpts/r16_asap7_own_checks.txt``): spare cells (720 in 24 whole islands),
REV 0x30 from 16 ties, 16 chains with 5,550 scan flops, scan flush, four-state reset,
loops at slow, typical and fast (worst L2 +111.2 ps at SS), pass-through (129 bits,
90,244 cycles), drop per rail against 3% and the goal of 1%, eqcheck EQUIVALENT, gate
simulation 28 of 28 (the design's runs, ``rev`` and ``reset_cut``, seeds 1 and 2), pins
equal to release 1.0's, SLVT share, LEF, GDS and timing views, abstract and views equal
to release 1.0's.

5. Sign-off at the release bars
-------------------------------

5.1. After the ``--record`` runs wrote each level's figures into ``runs/signoff.csv``,
each level was signed off again with ``--release`` in the working build (the lock
judged against the locked files beside the checkout), one run at a time, on the same
layouts:

- ``signoff run signoff/dsp_core_ihp_lp.toml -j 8 --release`` (23:57 to 00:07):
  ``SIGNOFF PASS dsp_core_ihp_lp: 29 passed``; not applicable: frozen, macros, rebuilt,
  levels, faults (``runs/excerpts/r16_signoff_ihp_lp.txt``);
- ``signoff run signoff/dsp_core_asap7_lp.toml -j 8 --release`` (00:08 to 00:21):
  ``SIGNOFF PASS dsp_core_asap7_lp: 28 passed``; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults (``runs/excerpts/r16_signoff_asap7_lp.txt``).

Each run's ``record`` check compared its figures with the rows that the ``--record``
run wrote (18 of 18 items passed on each level).

5.2. Fresh-clone rehearsal ``r16-clone-1`` (not a release run): a clone of commit
3dc8ab2 at ``/work/r16clone`` beside the checkout (the lock judged), build under
``/var/cache``, 26 December 00:38 to 01:27, each step exit 0: release 1.1's constraints;
release 1.0's layouts of both kits to GDS and their hand-off views (the reference of the
pin and view comparisons), 7 min; ``make r16-function``, 79 s; ``make -j4 r16-review``,
112 of 112 runs pass; ``make r14-signoff R14_SIGNOFF_FLAGS=--release``, 19 min:
``SIGNOFF PASS dsp_core_ihp_lp: 29 passed``; ``make r15-signoff
R15_SIGNOFF_FLAGS=--release``, 21 min: ``SIGNOFF PASS dsp_core_asap7_lp: 28 passed``.
Each level's recovery-stage DEF equals the working build's byte for byte, the figures
are the same (37.021 | 5.340 mW, setup +282.9 | +67.4 ps, hold +57.0 | +12.2 ps), and
the own checks, hand-off views and view comparisons pass
(``runs/excerpts/r16_signoff_*_clone.txt``).

5.3. Not made: a release run of release 1.6, with every earlier release rebuilt beside
it. Releases 1.0 to 1.4 were last rebuilt together by run release-1.4.
