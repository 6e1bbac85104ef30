==============================================
Release 1.1 ECO: writable, saturating counters
==============================================

Figures are ASAP7 | IHP. The change is set out in the *dsp_core interface*,
section 12; the review of it in the *Design review*, section 4. Two ECOs were
built: the first copied the resynthesised cones (run release-1.1, commit 5760029,
section 4), the second, which release 1.1 now is, edits the release's own counter
logic by hand (sections 1 to 3).

1. What the ECO is
------------------

1.1. The released RTL, bench, constraints and flow are unchanged. ``make
eco1-src`` copies ``rtl``, ``tb`` and ``model`` to ``build/eco1/src`` and applies
``eco/rtl.patch`` and ``eco/tb.patch``; the patched generator writes the bench's
case files there. ``make eco1-synth-KIT`` synthesises the patched RTL with the
release's script and the ECO's constraints (``eco/constraints/KIT.sdc``: the held
write word into the counters, bounded as the release's other access words); that
netlist is sign-off's ``files.synth``, against which equiv and rtl judge the ECO.

1.2. Step 1 (``eco/flow/cone.tcl``) reads the patched netlist and writes a plan:
the registers that the release lacks (``u_cfg.hold_wdata[31:3]``, one for each of
``cfg_wdata[31:3]``) and the cone of each of their data pins. It also lists the
counters' data pins and clock-gate enables, which the second ECO no longer copies.

1.3. Step 2 (``eco/flow/apply.tcl``) reads the release 1.0 ECO-stage database and
the plan. It makes the 29 new registers at their clock gate and joins their data
pins to their ports (each new input port gets its buffer); then the hand edit
(``eco/flow/hand.tcl``) builds, from the release's own registers:

- each counter's write ``wr``: rst low, the access active, a write, and its address
  (0x003 CYCLES, 0x004 MACS), decoded at the access registers;
- each counter's stop ``fr``: rst low and the count passing all ones (CYCLES: every
  bit 1; MACS: the carry out of its low three bits plus ``mac_sum``, with bits 31:3
  all 1);
- at each of the 64 counter registers, the scan enable ``scan_en | wr | fr`` and the
  scan input ``scan_en ? (its chain) : (wr ? w : 1)``, ``w`` being the held write
  word's bit; and ``wr`` into the counter's clock-gate enable.

With ``scan_en`` low the register loads ``w`` on a write, all ones at the stop,
and the release's next value otherwise (0 under rst, else the count, which the
release's logic computes as before); in shift mode its chain is as it was. No new
cell stands on the release's data paths. Sign-off's equiv, rtl, crossings and gate
simulation judge the result against the patched RTL (section 2.4).

1.4. Cells that then drive nothing are taken out: none on ASAP7, on IHP the three
buffers of the scan-enable tree that fed only counter registers (the forecast, made
before the edit from the pins that move, is 0 | 3). New registers join chain 15
after their bus's last register (57 to 86 registers) and are clocked through leaf
buffers of their own (2 | 4). Release cells are locked while the new cells are
legalised; only nets whose pins changed are routed again. A repair round on the
extracted wires follows, with the release's cells and untouched nets held: the new
nets of 32 pins and more are buffered, and new ends and the register port's
``cfg_clk`` ends get hold buffers. Fill then goes back: the release's fill cells
stand again wherever no new cell took their sites, and only the gaps left are filled
anew. Then extraction as sign-off extracts, the DEF, netlist and GDS.

1.5. The 29 new registers: release 1.0 holds only bits 2:0 of the write word on
``cfg_clk`` (*dsp_core interface*, sections 2.3 and 8.2). A 32-bit counter write
needs the whole word held from the start of the access until the ``clk`` side
performs it, also across ``cfg_rst_n``, when the host may already drive the next
access's data (review findings ECO-R2 and ECO-R3). They are scan registers in chain
15.

1.6. ``make eco1-layout`` builds both kits from a clean checkout (release 1.0's
ECO stage first); ``make eco1-signoff`` signs off both ECO levels
(``signoff/dsp_core_KIT_eco1.toml``), then the hand-off views and the project's own
checks, going on when a level fails (``make -k``). Each ECO stage takes about 3 | 4
minutes on 4 threads.

2. Result
---------

Working build of commit e566c77: ``make eco1-layout``, then ``make eco1-signoff``
(sign-off of both levels, hand-off views, own checks) and ``signoff run ... --record``
on each level (runs eco1-s2 and eco1-record). The release run ``release-1.1-r2`` of
the same commit gives every figure of both levels (``runs/release11_r2.rst``).

=================================== =========================== ===========================
figure                              ASAP7                       IHP
=================================== =========================== ===========================
cells made by the edit (forecast)   241 + 29 port buffers (270) 235 + 29 port buffers (264)
  of which hand-edit cells          210                         173
  plan's copies, registers, leaves  0, 29, 2                    29, 29, 4
cells added (goal)                  436 (at most 540)           391 (at most 528)
  of which repair buffers           155 hold, 3 pads, 8 other    91 hold, 35 fanout, 1 pad
cells removed (forecast, goal)      0 (0, at most 0)            3 (3, at most 6)
cells resized, moved                0, 0                        0, 0
nets with changed pins              607                         590
release fill cells put back         36,671 of 37,059            153,392 of 155,038
sign-off setup, slow (release 1.0)  +64.551 ps (+64.531)        +0.2769 ns (+0.27664)
sign-off hold, every corner (1.0)   +11.234 ps (+11.200)        +0.058046 ns (+0.059082)
power (release 1.0)                 5.8418 mW (5.8366)          43.136 mW (43.101)
static drop VDD, mV (release 1.0)   5.74 (5.74)                 8.014 (8.013)
static drop VSS, mV (release 1.0)   8.306 (8.305)               6.903 (6.903)
drop VDD, VSS in % (release 1.0)    0.82, 1.1866 (0.82, 1.1864) 0.66783, 0.57525 (0.66775, 0.57525)
=================================== =========================== ===========================

2.1. Every check and goal of both levels passes (section 2.4); ``record`` passed
once the figures were recorded (it failed on ``excepted_endpoints``, 332 against
the first ECO's 460, before).

2.2. The ECO adds +5.2 uW | +35.5 uW. IHP, from sign-off's per-instance table: the
29 new registers 8.0 uW (as release 1.0's own three held write-data registers draw,
about 0.28 uW each in the workload), the edit's cells, leaf buffers and copies
4.4 uW, hold buffers 2.9 uW, port buffers 1.7 uW; the release's cells 18.7 uW more,
13.4 uW of it in clock buffers whose nets gained capacitance from new wires beside
them. ASAP7: hold buffers 1.7 uW, the edit's cells 0.8 uW, registers 0.6 uW, port
buffers 0.3 uW, the release's cells 1.6 uW more.

2.3. The static drop therefore rises by 1 uV, sign-off's resolution, on one rail of
each kit (ASAP7 VSS, IHP VDD) and not at all on the other; solved with release
1.0's instance powers on the ECO database (a trial solve, section 3.6) the
drop equals release 1.0's on every rail, so the rise is the ECO's current. At the
digits that release 1.0 records (0.82% and 1.19% | 0.668% and 0.575%) every rail
equals release 1.0's: the goal and ``checks/drop_per_rail.py`` pass. No group of
the ECO's power taken out alone (registers, port buffers, hold buffers, the edit's
cells, the release cells' rise) removed the 1 uV in trial solves.

2.4. Checks of the working build (make eco1-signoff, commit e566c77):

- sign-off: ``SIGNOFF PASS dsp_core_asap7_eco1: 29 passed`` and ``SIGNOFF PASS
  dsp_core_ihp_eco1: 30 passed`` in the ``--record`` runs; in the plain runs before,
  every check but ``record`` (section 2.1). Frozen passes on both: ports, pins, pin
  order, outline, clock tree and placement unchanged but for the listed cells (0 |
  3 removed; 31 | 33 added clock-tree cells: the 29 held write-data registers and
  2 | 4 leaf buffers). Equiv and rtl pass against the patched RTL and its netlist;
  crossings pass; bench 16 of 16, gate simulation 24 of 24 with the counter tests of
  ``register_port``; mutants pass.
- own checks: scan flush through all 16 chains passes on both ECO netlists (chain
  15 of 86 registers); loop slack passes at every corner on both; SLVT share 0.00%
  on ASAP7 (36,730 cells); ``drop_per_rail`` passes on both (section 2.3).
- the project's equivalence step (eqcheck): IHP EQUIVALENT (exit 0, registers free,
  ``scan_en`` held at 0); ASAP7 INCONCLUSIVE (exit 2, "no relation between the
  registers was found"), as with the first ECO: the counters keep release 1.0's
  register names, which the synthesis hints do not pair. Listed as a miss then;
  mended in section 2.5.
- hand-off: ``make eco1-handoff`` passes (LEF against DEF and GDS, release 1.0's
  pin tables, every port's timing at slow and fast); ``make eco1-compare-views``
  passes on both kits once release 1.0's views were built (``make handoff``; within
  ``make eco1-signoff`` it had failed for want of them): LEF and pin order equal
  release 1.0's (integration notes, section 6).

2.5. The project's equivalence step on the ASAP7 ECO netlist, mended (release
1.2, commit e75afa6, run eco1-eq-1: ``make eco1-equivalence KIT=asap7`` in the
working build, with the ECO databases of release 1.1 unchanged). Cause: the ECO
netlist and the patched synthesis have the same 5,501 registers, whose names
agree once the synthesis's tag is taken off; 61 of them (CYCLES[31:0] and
MACS[31:3]) keep release 1.0's tag (``$_SDFF_PP0_``) where the patched synthesis
wrote ``$_SDFFE_PP0P_``. The hints' register ladder (``stages/ladder.txt``) names
those 61 by the patched synthesis's instance names, which the ECO netlist lacks,
so eqcheck set the whole ladder aside ("ladder: budget-exhausted: 22564 compare
points are not decided") and fell back on its own search, which found no
relation between the registers on ASAP7, likely because every register there
drives QN and holds the complement of its RTL value (reasoned, not tested). On
IHP (Q) that search found one.

- Mend: ``eco/eqcheck_map.py`` writes a copy of the ladder with each register
  given the ECO netlist's instance name, paired by the name without its tag;
  sources, pins and polarities stay as synthesis wrote them. It refuses (exit 1)
  where a ladder register has no partner or several, where the partner does not
  drive the ladder's pin, or where a netlist register is in no ladder line, and
  exits 2 on a line it cannot read. In a trial on release 1.0's netlist (output
  not kept) it refused for the 29 held write-data registers that netlist lacks;
  the test ``test_ladder_register_missing`` holds that case on a small netlist. ``make eco1-equivalence`` runs
  the unchanged equivalence step with that copy of the hints
  (``build/checks/<kit>/eqcheck_eco1_hints``); ``tests/checks/test_eqcheck_map.py``
  has 12 cases, 10 on bad inputs.
- Result: ASAP7 ``Verdict: EQUIVALENT (exit 0)``, "ladder: it served", 676 compare
  points compared, about 12 s; IHP ``Verdict: EQUIVALENT (exit 0)``. The claim of
  the proof is unchanged: mode replace, registers free, ``scan_en`` held at 0,
  golden x as don't care, control rule off.
- Seen to fail: a scratch copy with one NAND2 replaced by an AND2 gave
  NOT-EQUIVALENT (exit 1) with a 51-frame trace on ``mem1_wdata[28]``; a scratch
  copy with CYCLES[5]'s scan input joined to bit 6's gave INCONCLUSIVE (exit 2),
  which fails the step and names the faulty bit in the ladder's report, but gives
  no counterexample.
- Left: on IHP's ECO netlist the ladder still does not serve (it does on IHP's
  patched synthesis netlist); the pass there rests on eqcheck's own search, as
  before. Not looked into.

3. What failed on the way
-------------------------

3.1. The first ECO (section 4) passed every check on ASAP7 and all but the drop on
IHP in run release-1.1. Its power, read from sign-off's per-instance table
(``power/instances.tsv``) against release 1.0's: of IHP's +140 uW, the repair's
287 setup buffers drew 66 uW, 18 of them (36 uW) on one net of the copied MACS
logic, near the carry out of its low bits, which selects its 29 high bits; the copied
cones drew 38 uW; the release's clock buffers drew 25 uW more,
their nets having gained up to 13 fF from new wires beside them. Static drop
solved again with the powers of single groups taken out (trial solves, section
3.6): with neither the copied cones nor the repair's
buffers, IHP's drop equalled release 1.0's at sign-off's resolution (1 uV); with
the cones at half their power it did not.

3.2. eco1-h1 to eco1-h3 (the hand edit with an AND-OR cell before each counter's
data pin, the ``data`` method of ``eco/flow/hand.tcl``): IHP met its setup
(+0.277 ns in the flow) once the write decode stood at the access registers (at the
counters it slowed the register files' read-address paths from
``u_cfg_core.access_addr[4]`` by 0.21 ns, to +0.066 ns). ASAP7 read +45.1 ps on
``mac_sum[0]`` to ``macs[31]`` (release: +80.6 ps): the AND-OR cell 21 ps, one more
pin on ``mac_sum[0]``'s own net 6 ps, wire beside the carry chain the rest.

3.3. eco1-h4 to eco1-h7 (ASAP7): taking the carry's inputs from buffered copies
+52.2 ps; with AO21x2 +53.5 ps in the flow and +53.5 ps in sign-off's slack check
(the goal is +59.5 ps); the count on the cell's other AND input +51.7 ps; new nets
on M4 to M7 +54.6 ps. A faster cell would gain 4 ps at most (AO21x1's SLVT twin).
The edit was moved off the data paths (eco1-s1, the ``scan`` method): setup
+64.551 ps | +0.2769 ns in sign-off, equiv, rtl, crossings, structure and gate
simulation passing on both kits.

3.4. eco1-s1: sign-off read ASAP7's VDD drop at 5.95 mV (0.85%) against release
1.0's 5.74 mV, at a clock leaf buffer that the ECO had not touched. Solved again
with release 1.0's instance powers on the ECO database (section 3.6), it still read
5.95 mV, while the supply wires and vias of the two DEFs are identical: the ECO had
removed every fill cell and filled anew, which changed the fill (decap) cells of
every row that a new cell entered, and the solver's model of the M1 and M2 rails
changed with them (its M1 nodes lie at the cells' supply pins; 316,204 resistors
against 316,506; which part of the model raised the drop was not looked into
further). With the release's fill
put back wherever no new cell stands (eco1-s2, the second ECO as built), the drop
is release 1.0's again (section 2).


3.5. Not tried for the last microvolt of drop (section 2.3): routing the 29 long
held-word nets away from the clock trunks (the release's clock buffers draw 13.4 uW
more on IHP), and smaller leaf buffers for the new registers (IHP copies the tree's
sg13g2_buf_8).

3.6. The trial solves named in sections 2.3, 3.1 and 3.4 were made for diagnosis
only, outside the project: sign-off's own generated ir script (its output folder's
``ir/NET.tcl``) was run again by hand with the instance powers in it replaced
(release 1.0's, or a group set to zero). No figure, goal or check of the project
rests on them; they are not committed, and every drop figure in this record and the
README is sign-off's own.

4. The first ECO (run release-1.1, commit 5760029)
---------------------------------------------------

4.1. The first ECO copied the fan-in cones of the changed registers and clock
gates from the resynthesised patched RTL (367 | 418 cells) next to their loads,
swept the release's own cones that then drove nothing (185 | 205), and repaired the
new cells (72 | 287 setup and 164 | 86 hold buffers). For IHP synthesis built the
counters' next state 0.5 ns inside the period (``eco/constraints/ihp_synth.sdc``).

4.2. Its results in run release-1.1 (``runs/release11.rst``): cells added 663 |
885, removed 185 | 205, moved and resized 0; setup +64.554 ps | +276.624 ps; hold
+11.237 ps | +57.477 ps; router and DRC 0; power 5.848 | 43.24 mW against 5.837 |
43.10; static drop VDD 0.82% | 0.668% (release 0.82% | 0.66775%), VSS 1.1866% |
0.57542% (1.1864% | 0.57525%). ``SIGNOFF PASS dsp_core_asap7_eco1``; ``SIGNOFF
FAIL dsp_core_ihp_eco1`` on its drop goal (0.6680000000000019% against 0.668%).

4.3. Its trial runs: eco1-a1 (a 33-bit MACS sum, the CYCLES stop in the clock
gate's enable; no repair round): setup -29.5 ps on MACS and hold -19.4 ps on the
new port ends. eco1-a2 (MACS as a 3-bit add and a carry into the high part; a
repair round with the release's cells held): setup +4.6 ps, hold -25.9 ps.
eco1-a3 (the high part's increment chosen by the carry; hold pads on new ends):
setup +3.2 ps on the CYCLES clock gate's enable, hold +1.3 ps on a scan path.
eco1-a4 (the CYCLES stop in the data): setup +64.3 ps, hold +0.15 ps, 3 release
cells moved by the repair's legalisation. eco1-a5 (leaf buffers for the new
registers; release cells put back): setup +64.3 ps, hold +11.5 ps, nothing moved.
eco1-i1 to eco1-i3 (IHP): setup -0.583 ns, then +0.218 ns, then +0.277 ns with the
synthesis margin but 996 cells added, the repair having buffered release nets.
eco1-make2 to eco1-make8: release nets held during the repair; the ``cfg_rdata``
hold (+0.025 ns on IHP, the new registers having moved the mean ``cfg_clk``
arrival) mended by freeing only the register port's ``cfg_clk`` side.
