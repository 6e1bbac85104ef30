=================================
Setup and hold margin: runs
=================================

Figures are ASAP7 | IHP. The aim: setup of at least 100 ps at IHP's slow corner,
ASAP7's setup no worse than +51.3 ps, and hold of at least 10 ps at every corner
and mode.

1. Before
---------

1.1. Sign-off of the release-1 layouts (runs signoff-asap7-2 at commit e3ee14e
and signoff-ihp-1 at commit 0a0fd94, whose figures equal release-1's): setup
+51.3 ps | +43.0 ps at the slow corner; hold +10.6 ps | +64.3 ps at the fast
corner.

1.2. IHP's worst paths ran from the input buffer's head registers
(``u_buf0.head``) through the register file's read muxes to ``ex1_operand``.
On the worst (``head[16]`` to ``ex1_operand[61]``) single-drive gates of the mux
tree drove long nets: a ``nand4_1`` 45 fF in 0.79 ns and a ``nor3_1`` 56 fF in
1.20 ns, with slews of 0.84 and 1.14 ns. ASAP7's worst ran from
``ex1_lsu_areg`` to the address registers of the load/store unit.

1.3. Cause. Placement, the clock-tree stage and global routing timed wires
with the platform's wire values, which read IHP's paths 0.7 ns better than the
extraction (release-1's global-route database: +0.273 ns on those values,
-0.054 ns on the extraction rules, -0.096 ns extracted). The repairs before
routing therefore left these paths alone, and the ECO stage, the first to see
them, could mend them only with what room the routed layout had left. The
flow's own extraction read IHP's setup 57 to 90 ps better than sign-off's,
so the ECO margin of 0.2 ns ended at +43 ps (``runs/correlation.rst``).

2. Changes
----------

2.1. Estimates foretell the extraction: every stage reads the kit's
extraction rules after the platform's wire values
(``set_extraction_rules_file -flow``; commit fc3b31d). The tree and
global-route repairs then size and buffer the read-mux paths at their margins
(0.6 ns on IHP, 10 ps on ASAP7).

2.2. The grid's via stacks are thinned (``runs/congestion.rst``): fewer nets
detour around the strap columns, and ASAP7's setup at global route rose from
+18.6 to +71.0 ps.

2.3. The flow extracts with the extractor that sign-off uses
(``runs/correlation.rst``), so the ECO margins work on the figures that
sign-off reads.

2.4. Port buffers that the repairs took out are put back after each repair
(commit 34f128c), and ASAP7's ECO hold margin is 12 ps, since routing had left
10.2 ps at the fast corner.

2.5. With the M8 straps of the ASAP7 grid (commit 1a7abb4) placement took
another course: routing left +58.6 ps of setup and 9.5 ps of hold, and the ECO
found no room in the rows for more hold cells. The hold margin before routing
rose from 12 to 15 ps (routed: +46.7 ps, hold +11.2 ps), and the ECO's setup
margin from 20 to 60 ps (commit 771ea39), which took setup to +60.0 ps in the
flow.

3. After
--------

3.1. Whole sign-off of the layouts of commit 771ea39: run signoff-asap7-3, and
run signoff-ihp-2 (IHP's layout is that of run closure-2, commit 34f128c; the
later commits change ASAP7 only). Both SIGNOFF PASS. Worst slack by path group
in mode ``func`` (``runs/path_groups.py``, ``runs/excerpts/path_groups_KIT_*.txt``;
``shift`` has the same hold figures, and its setup with the slow shift clock is
over 0.8 ns on every group):

=================== ========= ================= =================
Path group, check   Corner    ASAP7 before/after IHP before/after
=================== ========= ================= =================
clk setup           slow      +51.3 / +64.5 ps  +43.0 / +276.6 ps
clk setup           typical   +292.7 / +294.1   +1,502 / +1,537
clk setup           fast      +323.1 / +325.9   +1,775 / +1,797
cfg_clk setup       slow      +4,829 / +4,816   +9,019 / +9,109
path delay setup    slow      +886.8 / +881.5   +4,041 / +3,941
clk hold            fast      +10.6 / +11.2     +68.7 / +62.5
clk hold            typical   +16.9 / +20.1     +141.8 / +137.6
clk hold            slow      +25.0 / +32.1     +243.0 / +205.6
cfg_clk hold        fast      +13.0 / +13.8     +64.3 / +59.1
cfg_clk hold        typical   +21.5 / +23.5     +131.4 / +116.5
cfg_clk hold        slow      +38.0 / +39.9     +222.4 / +213.5
=================== ========= ================= =================

3.2. IHP's worst paths are still the head registers to ``ex1_operand`` through
the read muxes, now at +276.6 ps (5.4% of the period). ASAP7's worst run from
``ex1_lsu_areg`` to the address registers (+64.5 ps), then from the MAC's
``ex3_subtract`` to an accumulator (+67.2 ps, loop L2's neighbour).

3.3. Aim met on both kits: IHP setup +276.6 ps (at least 100), ASAP7 +64.5 ps
(no worse than +51.3), hold at least +11.2 | +59.1 ps at every corner and mode.
