=========================
Floorplan and clocking
=========================

The floorplan of ``dsp_core`` follows its data flow. Bundles enter on the
north edge and memory requests leave on the south edge, so each cluster is a
column that runs from its bundle pins down to its memory port. Cluster 0 is the
west column and cluster 1 the east column, mirrored. The cross-cluster
registers and the register-port bridge sit in a narrow middle column. The
radio front end's sample bus crosses the block from west to east at the
height where the execution units meet the load/store units. Figures are given
as ASAP7 | IHP. Each figure names the run that made it (section 9).

1. Outline
----------

1.1. The die is a rectangle 3:2 wide. The core is the die less a margin of
four rows | two rows on every side, rounded to whole rows and sites.

1.2. The core is sized from the cell area of the synthesized netlist with its
scan flops and clock gates, at 52% starting utilization. Taps and the
supply grid are not counted in the cell area.

1.3. The row count is chosen for the utilization nearest 52%, so the
utilization misses 52% by the rounding of one row.

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
cell area with scan flops       4,725.9 um2                728,499.7 um2
die (width x height)            119.475 x 79.650 um        1,468.530 x 979.020 um
core (width x height)           117.288 x 77.490 um        1,452.960 x 963.900 um
rows x sites                    287 x 2,172                255 x 3,027
utilization at the floorplan    52.00%                     52.02%
utilization, start of placement 52.45%                     51.95%
utilization, end of placement   54.27%                     55.44%
utilization, routed and ECO     60.35%                     61.85%
=============================== ========================== ============================

The floorplan's figure counts the netlist's cells alone. The start and end
of placement are ``checks/placed_core.py`` on the floorplan's and the
placement's DEF in run ``ci-1`` (taps and tie cells counted); the routed
figure is sign-off's placement check in run ``release-1.0`` (``report.json``,
``utilisation_pct``: cells and taps over the core, on the ECO layout), after the
hold repair and its pads. Release-1.0's figures after placement are in 9.4; it
does not report the utilization at the start of placement.

1.4. The utilization after placement includes the buffers and resized cells
of the repairs at placement and the scan output buffers.

2. Units
--------

2.1. Each cluster column holds four bands, north to south: the bundle input
buffer, the register file with its read muxes and operand registers, the
execution units (ALU, shifter, MAC and the result registers of loops L1 and
L2), and the load/store unit with its address registers.

2.2. The synthesized netlist is flat and names only its registers and clock
gates. A unit is found by the names of its registers (for example
``u_cl0.u_lsu.*``), and it takes every gate in the input cones of those
registers that no earlier unit has taken. The order is pass-through, load/store,
execution, register file, input buffer, then the middle column for the rest.

2.3. Each band's height is the column's height times the unit's share of the
column's cell area, averaged over both clusters so that the two columns match.
The middle column's width is the area of its unit over the core height at 52%,
and no less than 4% of the core width.

2.4. The bands are soft guides. Each cell of a unit starts at a random point in
its band and the placer goes on from there, so the units keep their order while
cells may cross band edges wherever timing pulls them. No fence holds a unit.

2.5. After placement the share of each unit's registers that lie in its band is
reported. In the run of section 9 it was 35% to 67% on ASAP7 and 60% to 87%
on IHP, the least for the input buffer band of ASAP7, which is 3.7 um tall.
The guides hold less on ASAP7, whose bands are short enough in wire delay that
timing pulls registers across their edges. Stronger guides are to be weighed
against the slack that they cost.

2.6. On IHP the placement is routed globally once placed, and each cell in or
next to a gcell whose edges are over the adjusted capacity gets two empty sites
on each side; the placer then spreads the padded cells from where they stand.
This runs three times, each round on the placement that the round before left.
The crowded gcells are those of the register files' read muxes. ASAP7 gets no
padding: its overflow lay across the supply straps, not among the cells, and
padding there lengthened the wires and raised the overflow (runs record
"Global-route overflow", section 2).

=============================== ========================== ============================
Band (y range of the core)      ASAP7                      IHP
=============================== ========================== ============================
input buffer                    74.911 to 78.570 um        925.374 to 971.460 um
register file                   37.964 to 74.911 um        484.471 to 925.374 um
execution units                 13.620 to 37.964 um        195.784 to 484.471 um
load/store                      1.080 to 13.620 um         7.560 to 195.784 um
middle column (x range)         57.378 to 62.070 um        705.101 to 763.219 um
=============================== ========================== ============================

3. Pass-through
---------------

3.1. The two register stages of the sample bus are found from the ports. Stage
2 is every flop that drives a ``pt_out_`` port directly or through one buffer
or inverter. Stage 1 is every other flop of the instance that holds stage 2.

3.2. Stage 1 is fenced in a column against the west edge of the core and stage
2 against the east edge. Each column spans the height of the bus pins plus a
tenth of it above and below, and its width holds its 129 flops at 70%.
The fences are the only hard placement constraint of the floorplan.

3.3. The bus pins lie at the same heights on both edges, centred on the
boundary between the execution and load/store bands. Bit 0 is southmost and
``pt_in_valid`` and ``pt_out_valid`` are at the north end of the group.

3.4. Bus pins alternate between M4 and M6 | Metal3 and Metal5, the horizontal
layers on which the bus crosses the core.

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
pin step                        0.128 um                   0.84 um
bus pins (y range)              5.364 to 21.876 um         141.604 to 249.964 um
edge column width               4.068 um                   108.000 um
=============================== ========================== ============================

4. Pins
-------

4.1. North edge, west to east: ``bnd0_valid``, ``bnd0_data[0]`` to
``bnd0_data[96]`` and ``bnd0_ready``, centred over the west column; then, centred
on the die, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
``scan_out[15]``, ``scan_en``, ``rst_n``, ``stall``, ``clk``, ``cfg_clk``,
``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
``cfg_ack`` and ``cfg_rdata``, each bus lowest bit first; then the bundle port
of cluster 1 in the reverse order of cluster 0's, centred over the east column.

4.2. South edge: ``mem0_req``, ``mem0_we``, ``mem0_be``, ``mem0_addr``,
``mem0_wdata`` and ``mem0_rdata``, lowest bit first, centred under the west
column; the port of cluster 1 in the reverse order, centred under the east
column.

4.3. North and south pins are on M5 | Metal2 and Metal4 in turn, at a step of
0.192 um | 0.96 um. The control, register-port and scan group uses the same step
where the space between the bundle groups allows it.

4.4. West and east pins are given in section 3.

5. Supply grid
--------------

5.1. The cells' rails are on M1 and M2 | Metal1. The straps are vertical, on M9 |
TopMetal1, with VDD and VSS in turn at half the pitch of each net, and run from
the south edge of the die to the north edge. The straps are the supply pins. On
ASAP7 a horizontal strap on M8 lies over each rail of either net, as long as the
rail (the width of the core) and centred on it, 0.144 um wide: narrower than the
row (0.27 um), so that it covers no rail of the other net and none of the other
net's via stacks. M7 carries nothing of the grid but the pads of its stacks.
TopMetal2 carries nothing, and IHP has no layer of horizontal straps.

5.2. Each rail joins each strap of its net where they cross, by a via stack
through every layer between them. On ASAP7 the stacks run from M2 to M9 and pass
through the M8 strap over their rail, so that each stack's V8 also joins the M8
strap to the M9 strap above it: each M8 strap meets the 18 M9 straps of its net.
Where a crossing has no stack, the flow adds the V8 alone, which takes no track of
a signal layer. The stacks are three cuts wide on both kits (IHP: five before run
closure-1), so that their pads block few of the vertical tracks under the wide
straps.

5.2.1. Each stack's pads also take the track at the rail's height on every layer
that the stack passes, and horizontal routes across a strap's column must find
the tracks between them. With a stack on every rail under every strap, 90% |
72% of the global route's overflow lay in those columns (run record
"Global-route overflow", sections 1.3 and 2.4). So each rail joins only every
second strap of its net, the rails of a net taking turns, and one strap of each
net nearest the middle of the die keeps the stacks of all its rails, which joins
the two sets of rails and straps into one network (``thin_via_stacks``,
``flow/lib/grid.tcl``). On ASAP7 the M8 strap over each rail still meets every
M9 strap of its net, by a V8 alone where the stack was taken out. In the
pass-through columns every rail keeps every stack (section 14.2).

5.2.2. The price is in the rails: a rail's stacks are two pitches apart, so by
5.6 its drop is four times and each stack's current twice that of a stack at
every strap. At the power of 5.7 that gives 1.6 mV along the rails and 1.4 mV
in a stack | 0.56 mV and 2.7 mV (three cuts), a total of 8.6 mV, 1.23% | 7.1 mV,
0.59%: ASAP7 lies over its share of 1% at the vectorless power, with an even
load. The sign-off check at the workload's power is the measure (5.9).

5.3. On ASAP7 the VDD rails run on 4.86 um west of the first VDD strap (from
x = 5.94 um to the core's edge at 1.08 um) and the VSS rails 5.51 um east of the
last VSS strap (from 112.86 um to 118.368 um), more than half the pitch of a net
(3.24 um). Those ends hold the columns of the sample bus's flops (section 3.2).
Each of those rails gets one more stack, from M2 up to its M8 strap, one row
height (0.27 um) from its end: at x = 1.35 um for VDD and 118.098 um for VSS, 144
stacks at each end. It is the grid's own stack without its V8, with the same cuts
and pads. The rails that run on less than half a pitch past their last strap
(VSS in the west, 1.62 um; VDD in the east, 2.27 um) get none. The two columns
of end stacks take 0.3% to 0.9% of the global router's resources on M3 to M7
(run ``asap7-grid-m8``).

5.4. The block's share of the static drop is one third of the limit, 1% of
0.7 V (7.0 mV) | 0.67% of 1.2 V (8.0 mV) on each rail. The chip keeps the rest,
2% | 1.33%, since the drops of the two levels add.

5.5. The chip feeds each supply pin at both of its ends, on the north and south
edges of the die. The sign-off drop check is fed at exactly those points, half a
pin width inside each end, which the floorplan stage writes out. Any feed that
the chip adds along a pin lowers the drop.

5.6. With the load spread evenly at a density J, a strap of width W, pitch P for
each net and length H, fed at both ends, drops J Rs P H^2 / (8 W), where Rs is
the strap's sheet resistance. A rail between two straps of its net drops
I' R' P^2 / 8, where I' = 2 J h is the current per micron of a rail that serves
the rows of height h on both of its sides and R' is the rail's resistance per
micron. A stack carries I' P. A rail that runs on a length L past its last stack
drops I' R' L^2 / 2. Under an even load the M8 straps carry no current between
the straps of a net, which all drop alike; they share the load of the outermost
straps, which serve more than a pitch of rails, and of any column that draws more
than the mean, with the straps next to them.

5.7. The grid is sized for the vectorless power at the fast corner after
placement, 34.5 mW | 139 mW (5.4 uA/um2 | 0.083 uA/um2 over the core), which
is above the power of the workload by a factor of 5.7 | 3.2. The strap width
is set first: 2.0 um, the widest that rule M9.W.5 allows | 4.0 um. The pitch
then follows from the strap's part of the share, P = 8 W dV / (J Rs H^2):

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
strap sheet resistance Rs       0.401 ohm/sq (M9)          0.021 ohm/sq (TopMetal1)
strap length H                  79.65 um                   979.02 um
strap width W                   2.0 um                     4.0 um
strap part of the share dV      5.5 mV                     4.0 mV
pitch for that part             6.4 um                     77 um
pitch chosen, each net          6.48 um (81 M9 tracks)     75.6 um
drop along the straps           5.6 mV                     3.9 mV
rail width                      0.018 um (M1 and M2)       0.44 um (Metal1)
rail current I'                 2.9 uA/um                  0.63 uA/um
rail resistance R'              27.9 ohm/um                0.31 ohm/um
drop along the rails            0.4 mV                     0.14 mV
stack resistance                34.8 ohm                   17 ohm
drop in a stack                 0.7 mV                     0.8 mV
total at that power             6.7 mV, 0.96%              4.8 mV, 0.40%
=============================== ========================== ============================

The M8 straps are 0.144 um wide, 6 nm under the widest that rule M8.S.6 lets lie
between the rails (0.150 um, 5.11): 0.401 ohm/sq over 0.144 um is 2.78 ohm/um,
against 27.9 ohm/um for a rail. At the ends of 5.3, at the same power and an
even load:

=================================== ====================== ======================
ASAP7, rails past their last strap  VDD, west              VSS, east
=================================== ====================== ======================
length past the last strap L        4.86 um                5.51 um
its drop, M9 straps alone           0.96 mV                1.23 mV
width served by the outermost strap 8.10 um, 1.25 pitches  8.75 um, 1.35 pitches
drop of that strap, alone           7.0 mV                 7.6 mV
end stack to last strap, span       4.59 um                5.24 um
drop along that span                0.21 mV                0.28 mV
end stack and M8 strap, resistance  45.5 ohm               47.3 ohm
current up the end stack            7.4 uA                 8.4 uA
drop up the end stack and along M8  0.34 mV                0.40 mV
=================================== ====================== ======================

With M9 straps alone the ends exceed the share: 7.0 + 0.96 + 0.7 = 8.7 mV on
VDD and 9.5 mV on VSS. With the M8 layer the rail's part is at most
0.21 + 0.34 = 0.55 mV on VDD and 0.68 mV on VSS, and the outermost strap shares
its excess with the next straps of its net.

5.8. The stack resistance counts three cuts on each cut layer but V5, which the
kit's via rule makes a single cut | five cuts on Via1 to Via4 and four on
TopVia1. An end stack of 5.3 has no V8 and counts 32.7 ohm. Resistances are those
of the sign-off drop check: the kit's sheet values and 0.401 ohm per square for
M8 and M9, and for vias 17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V3, V4 and V5,
V6 and V7, and V8 | those of the kit's technology LEF.

5.9. The sign-off drop check at the power of the workload reads (ASAP7: run
``asap7-grid-m8``, ``signoff run signoff/dsp_core_asap7.toml --only
layout,decks,slack,electrical`` into ``/var/cache/aylsham/m8build/so_after``, on the
ECO layout of commit 8b2bb95 with the M8 layer of ``runs/asap7_grid_m8.rst``;
IHP: run ``signoff-ihp-1``, commit 0a0fd94, ``/var/cache/aylsham/so_ihp_run1``):

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
power, typical corner           6.04 mW                    42.8 mW
drop on VDD                     2.66 mV, 0.38%             3.13 mV, 0.26%
drop on VSS                     3.23 mV, 0.46%             2.57 mV, 0.21%
worst place, VDD                clock leaf buffer at       sample bus port buffer,
                                (106.38, 18.63) um         west edge
worst place, VSS                clock leaf buffer at       clock leaf buffer
                                (5.67, 23.22) um
=============================== ========================== ============================

5.10. On ASAP7 with M9 straps alone (run ``signoff-asap7-2``, commit e3ee14e,
whose layout equals that of commit 8b2bb95; ``/var/cache/aylsham/so_asap7_run2``)
the check read 4.48 mV (0.64%) on VDD and 3.38 mV (0.48%) on VSS, both in the
columns of the sample bus's flops, which switch in every cycle and lie past the
outermost strap of one net. With the M8 layer the worst VDD pin of the west
column drops 2.61 mV instead of 4.48 mV, and the worst VSS pin of the east column
1.99 mV instead of 3.38 mV; the largest current in a segment of an M9 strap falls
from 0.80 mA to 0.55 mA on VDD and from 0.66 mA to 0.48 mA on VSS, and M8
segments carry up to 17 uA. The worst places are now clock leaf buffers midway
between two straps of their net, where a rail is farthest from a stack; an M8 strap
meets its rail only at the stacks, so it does not shorten that span. A stack from
M8 to the rail midway between the straps would halve it, at the cost of one more
column of pads a strap pitch. The sizing of 5.7 assumes an even load, so at the
vectorless power of the fast corner the peak would lie over the share: the layout
tool's own analysis read 23.8 mV (1.8%) on IHP there, at 160 mW.

5.11. The deck's rules for M8 are held as follows. A strap of 0.144 um is over the
0.120 um that rule M8.W.4 asks of a wire 1.8 um long or more, and lies 0.126 um
from the straps of the other net, over the 0.120 um of M8.S.6 for a wire 120 nm
to 500 nm wide. The design rule manual's figure gives the W1 of rules M8.S.4 to
M8.S.8 as the wire's width, and the technology LEF gives a wire under 0.5 um wide
0.040 um of spacing. The deck reads M8.S.8 as 1 um of spacing beside any edge
1 um long or more, and marks each of the 287 gaps between adjacent M8 straps;
sign-off counts M8.S.8 among the rules that stock blocks break and does not judge
it. By that reading no horizontal M8 strap could pass within 1 um of the other
net's stacks, which stand on every rail under every strap of that net. The M8.W.2
markers that the stacks' M8 pads (0.040 um tall) gave before lie inside the
straps now and are gone.

5.12. With the stacks thinned (5.2.1) and the M8 straps, the sign-off drop check
at the workload's power reads (runs signoff-asap7-3 and signoff-ihp-2, layouts
of commit 771ea39): VDD 5.74 mV, 0.82%, at a sample-bus flop of the east edge,
and VSS 8.30 mV, 1.19%, at a hold buffer by the west edge | VDD 8.01 mV, 0.668%,
and VSS 6.90 mV, 0.575%, at repair buffers by the west edge. Within the limit
of 3% | 2%, but ASAP7's VSS and IHP's VDD lie over the block's share of 5.4
(1% | 0.667%): the price of 5.2.2, at the rails' ends by the edges where a rail
is farthest from its kept stacks. Every level since release 1.8 keeps every stack
in the edge columns (section 14.2).

6. Tracks and taps
------------------

6.1. ASAP7 takes the kit's tracks. IHP tracks are laid at 0.48 um across and
0.42 um along the rows on Metal1 to Metal5, the cells' own grid.

6.2. ASAP7 taps stand in a checkerboard at 25 um, so that every cell lies within
30 um of a tap along both of its wells. IHP needs no taps.

7. Clocks
---------

7.1. ``clk`` and ``cfg_clk`` enter in the middle of the north edge, between the
two bundle ports, so that both trees start over the middle column.

7.2. The tree of each clock is built after placement with a skew bound of 30 ps |
150 ps, so that the tool does not spend skew on timing. ASAP7 trees use
BUFx4, BUFx8 and BUFx12f of the low Vt, with clock wires priced on M5 and
above. IHP trees use sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 in leaf
clusters of at most eight sinks, the fanout limit of the kit's Liberty.

7.3. The clock gates of the register-file entries, accumulators and pipeline
stages are sinks of the tree, and their gated clocks are trees of their own.

7.4. After the tree the constraints are read again, so that port delays and
latencies count from the built tree, and setup is repaired at the slow corner
and hold at both corners.

7.5. ``scan_en`` is left free in the flow's constraints. Its buffer tree is built
by the repair of slew, capacitance and fanout at placement. In run ``release-1.0``
it is 6 | 13 levels deep with 214 | 1,078 buffers after placement (place stage,
``scan_enable_tree.txt``), and 6 | 14 levels with 225 | 1,492 buffers after the
repairs behind the clock tree (cts stage, ``clock_trees.txt``).

7.6. The trees of run ``release-1.0`` at the cts stage, after the repairs behind
the tree, on wires estimated from the placement (cts stage, ``clock_trees.txt``).
The sinks are the registers' clock pins, and an arrival is the middle of a pin's
early and late arrival. Each buffer, inverter and clock gate between the port and
a sink is a level.

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
clk: sinks                      5,415                      5,415
clk: insertion, slow, mean      178.8 ps                   1.278 ns
clk: insertion, slow, range     168.0 to 188.0 ps          1.224 to 1.328 ns
clk: skew, slow                 20.0 ps                    104.9 ps
clk: insertion, fast, mean      104.3 ps                   0.551 ns
clk: skew, fast                 16.0 ps                    67.7 ps
clk: levels                     5 to 6                     6 to 8
clk: buffers and inverters      294                        1,041
clk: clock gates                122                        122
cfg_clk: sinks                  57                         57
cfg_clk: insertion, slow, mean  62.8 ps                    0.634 ns
cfg_clk: skew, slow             2.5 ps                     39.8 ps
cfg_clk: insertion, fast, mean  36.6 ps                    0.272 ns
cfg_clk: skew, fast             2.3 ps                     22.0 ps
cfg_clk: levels                 2                          4
cfg_clk: buffers and inverters  2                          15
cfg_clk: clock gates            2                          2
=============================== ========================== ============================

7.7. The cts stage's ``clock_skew.txt`` in the same run reads 148.07 ps | 1.08 ns
for ``clk`` and 63.23 ps | 0.62 ns for ``cfg_clk``. That is the timer's setup
skew: it adds the setup uncertainty of 30 ps | 0.15 ns, takes off the common
path, and counts the clock gates' pins, which the tree reaches before the
registers (``u_cl0.u_gate_ex1`` at 75.17 ps | 0.41 ns for ``clk``). It is not
the skew among the registers of 7.6.

7.8. At sign-off of run ``release-1.0`` (``signoff run --release`` on the
extracted ECO layout, functional mode; ``report.json``, check 'clocks', and the
registers' arrivals in ``timing/func/CORNER/sta.tsv``):

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
clk: arrival, slow, mean        179.2 ps                   1.352 ns
clk: skew, slow                 23.9 ps                    145.9 ps
clk: arrival, typical, mean     131.3 ps                   0.863 ns
clk: arrival, fast, mean        104.5 ps                   0.580 ns
clk: skew, fast                 20.0 ps                    98.0 ps
cfg_clk: arrival, slow, mean    62.0 ps                    0.636 ns
cfg_clk: skew, slow             2.2 ps                     41.3 ps
cfg_clk: arrival, fast, mean    35.9 ps                    0.273 ns
cfg_clk: skew, fast             3.0 ps                     24.4 ps
clock-pin slew, typical         36.1 ps (at most 60)       70.6 ps (at most 150)
port registers off the mean     11.9 ps (at most 50.9)     67.6 ps (at most 300)
=============================== ========================== ============================

A skew is the latest register's arrival less the earliest's. The slew is the
worst clock pin's; the port registers' figure is the largest over the corners,
that of ``clk`` at the slow corner. Port delays count from the
mean arrival at the registers, so the insertion delay costs the port budgets
nothing. The first IHP tree, built with 100 um between buffers, was 21 levels
deep with 1,855 buffers and 2.37 to 2.44 ns of insertion delay; the tree is now
built with no distance between buffers (run record 'IHP timing closure: clock
trees, setup on routed wires, ports and tie cells', statements 1 and 5).

7.9. Hold is met at every corner in both modes at sign-off of run
``release-1.0``: +11.2 ps | +59.1 ps at the fast corner, the worst
(``report.json``, check 'slack'). Hold is repaired after the tree to a margin of
15 ps | 0.03 ns (22 ps | 0.06 ns on paths from input ports; the kits' clock
settings at commit 7f4a6e8), and ends that the repair cannot reach get a pad
buffer (run record 'ASAP7 timing closure: clock trees, hold at both corners,
ports and scan enable'); the ECO stage repairs again on the extracted wires (run
records 'ASAP7 ECO round on the routed layout' and 'IHP ECO round on the routed
layout').

8. Scan chains
--------------

8.1. Every flop is a scan flop before the outline is sized. A plain flop left in
the netlist is swapped for its scan twin after the floorplan, and its scan
enable is joined to ``scan_en``.

8.2. The sixteen chains are stitched by location after a first global placement,
and placement then goes on with the chains in place. Chain 15 holds the flops
clocked from ``cfg_clk``. The flops clocked from ``clk`` are cut into fifteen
strips of equal count from west to east, one chain a strip, so the chains
differ in length by one flop at most.

8.3. Each chain runs down the west half of its strip and back up the east half,
so both of its ends lie near the scan pins on the north edge. No chain ends on
the first stage of a synchronizer.

8.4. The order of each chain, from ``scan_in`` to ``scan_out``, is written to
``scan_chains.txt`` in the placement stage's folder, with the output pin that
each flop drives the chain from. On ASAP7 that pin is QN, so the value is
inverted at every flop of the chain.

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
flops on chains 0 to 14         359 to 360                 361
flops on chain 15               57                         57
inversions along a chain        one a flop                 none
=============================== ========================== ============================

9. Runs
-------

9.1. The figures of sections 1 to 4 and 8 are from the floorplan and placement
stages of run ``ci-1`` (``make ci`` in a clean clone of commit 424196b, which
runs ``make place``), except where a figure names another run. The power of
5.7 is from a vectorless estimate (the timer's default activity) on the
placements of the same day. Run ``release-1.0`` (``make signoff`` in a fresh
clone of commit 7f4a6e8; run record 'Run release-1.0') has the same die, core and
rows; its floorplan stage (``floorplan.txt``) reads a cell area of 4,733.78 |
727,605.24 um2 and 52.08% | 51.95% utilization, and band edges and bus pins
that lie up to 0.03 um | 1.4 um from those of sections 1 to 3. Its clock-tree
figures are in 7.5 to 7.9, its timing at placement and after the tree in 9.2,
and its placement figures in 9.4.

9.2. Timing at placement and after the tree in run ``release-1.0`` (place and
cts stages, ``timing.txt``; functional mode, setup at the slow corner, 5%
derate, the constraints' uncertainty, estimated wires; ideal clocks at
placement, the built tree after it):

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
clock period                    1,017.25 ps                5.08626 ns
placement: worst setup slack    +77.9 ps                   +0.212 ns
placement: loop L1 slack        +130.1 ps                  +0.274 ns
placement: loop L2 slack        +108.7 ps                  +0.594 ns
placement: worst hold, fast     -4.3 ps                    +0.073 ns
tree: worst setup slack         +43.6 ps                   +0.129 ns
tree: loop L1 slack             +98.2 ps                   +0.244 ns
tree: loop L2 slack             +100.8 ps                  +0.519 ns
tree: worst hold, fast          +15.0 ps                   +0.060 ns
tree: worst hold, slow          +36.3 ps                   +0.175 ns
=============================== ========================== ============================

Hold at placement is taken with ideal clocks, before the hold repair of 7.4.
Run ``ci-1`` read a worst setup slack of +89.2 ps | +0.312 ns at placement.

9.3. The sizing of the M9 | TopMetal1 straps in section 5 comes from layout runs
on netlists synthesized at 05:54 on 2026-12-23 (run records 'ASAP7 supply grid,
routing layers and decks' and 'IHP supply grid, routing layers and decks'). The
M8 layer of ASAP7, and the figures of 5.3, 5.9 to 5.11 for ASAP7, are from run
``asap7-grid-m8`` (run record 'ASAP7 supply grid on M8'), on commit 8b2bb95 with
that change; those of IHP from run ``signoff-ihp-1``. The figures of 5.7 are
computed by hand with the formulas of 5.6.

9.4. Placement in run ``release-1.0``:

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
cells after placement           31,576                     56,555
cells after the tree            37,083                     60,635
cell area after placement       4,959 um2, 55%             821,058 um2, 59%
cells at the end                36,294                     60,753
logic cells at the end          28,299                     41,927
utilization at the end          60.35%                     61.85%
registers in their band         44.7% to 75.6%             48.2% to 68.5%
flops on chains 0 to 14         361                        361
flops on chain 15               57                         57
=============================== ========================== ============================

The cells after placement and after the tree are the components of the place
and cts stages' DEF, taps counted (1,152 on ASAP7; IHP has none). The cell area
is the place stage's ``area.txt``, whose utilization the tool rounds to the
whole percent. The end is sign-off's placement check on the ECO layout
(``report.json``: ``placed_cells``, the cells with signal pins, so taps, fillers
and decaps aside; ``utilisation_pct``, as in 1.3) and its size check
(``logic_cells``, buffers and ties aside). The registers in their band are the
place stage's ``bands.txt``, the least in the input buffer band of cluster 0 |
the load/store band of cluster 1; section 2.5 gives run ``ci-1``'s. The chains
are the place stage's ``scan_chains.txt``; section 8.4 gives run ``ci-1``'s.

10. ASAP7 speed grade (release 1.2)
-----------------------------------

10.1. The level ``dsp_core_asap7_fast`` is the ASAP7 macro at 1,105.92 MHz
(``clk`` period 904.22 ps), with release 1.1's function and, from release 1.7, the
register port's reset mend: the patched copy of the RTL that ``make r17-src``
builds. It is built in full from synthesis to GDS by
``make grade-layout`` (``grade/grade.mk``), into ``build/asap7_fast/<stage>``, with
its own setup, floorplan, clock, ECO and Vt files (``flow/asap7_fast``) and
constraints (``constraints/asap7_fast/flow.sdc``). Its stages are the release's,
with a Vt stage between placement and the tree.

10.2. The outline is release 1.0's: die 119.475 x 79.650 um, core 1.080 to
118.368 um by 1.080 to 78.570 um, 287 rows of 2,172 sites. The release sizes the
core from the netlist's cell area (1.2); the grade's floorplan file gives the
release's floorplan file release 1.0's outline in its place. The grade's netlist
has 4,805.6 um2 of cells with its scan flops and clock gates (release 1.0:
4,733.8 um2), so it starts at 52.88% of the core (release 1.0: 52.08%).

10.3. Every signal pin and both pass-through fences are release 1.0's. The
release's plan places them from the units' areas, which moved in the grade's
netlist: its plan put the pass-through pins 0.455 um higher (5.846 to 22.358 um
against 5.391 to 21.903 um). The grade's floorplan file then gives each of the
795 signal pins the shape of the same pin in release 1.0's floorplan DEF, and
makes the fences ``stage1`` and ``stage2`` again with release 1.0's boxes (1.080
to 5.148 | 114.300 to 118.368 um by 3.740 to 23.554 um). A pin or fence that is
missing on either side stops the floorplan. The supply grid, taps, bands and
scan order are the release's commands (sections 4 to 8) on the same outline, so
the supply pins come out the same. ``make grade-compare-views`` checks every
pin, the pin order and the obstructions of the grade's abstract against release
1.0's (run grade-2; integration notes, section 7.2).

10.4. Vt plan. Low Vt (LVT) is the default: synthesis maps with the release's
LVT libraries alone, and every repair of the flow (placement, tree, global
route, the ECO round) has the super-low Vt (SLVT) cells barred. SLVT cells go in
only through the Vt passes (``flow/asap7_fast/vt.tcl``), at two stages:

- the Vt stage, after placement and before the tree, on the estimated wires of
  the placement, with a target of +40 ps of setup at the slow corner, which
  covers what the tree took from the placement's setup in release 1.0 (34 ps,
  9.2); the ECO pass takes what the routes take;
- the ECO stage, on the routed layout's extracted wires, before the ECO round's
  repair, with a target of +20 ps, the round's setup margin.

10.5. Which paths take SLVT: every path that misses the target at the slow
corner, worst first, with no class of path named beforehand. The loops L1 and
L2, the register file's reads into the ALU and the MAC, the port paths and the
load/store address paths all come into a pass alike when they miss; a path that
meets the target takes no SLVT cell.

10.6. How a cell is chosen: on each path, the cells with the longest stage
delay first (the cell's arc and the wire into it), until the delay that their
swaps are expected to save covers the path's miss. A swap is taken to save a
fifth of the cell's delay; the next round times what it really saved. A cell
already chosen for a worse path counts for every path through it. Leakage: an
SLVT cell leaks about ten times its LVT twin (OR2x4 at TT: 22.1 nW against
2.2 nW), so the pass takes cells only until their expected saving covers each
miss, rather than every cell of a failing path; it does not weigh one cell's
leakage against another's. Hold: a cell whose output has less hold slack than the guard (25 ps
after placement, 20 ps on the routed layout, each above the hold margin that
follows) is passed over, since a faster cell takes hold slack away. Swaps keep
the footprint, so no cell moves and, on the routed layout, no wire changes.

10.7. What stops the swaps before the cap: rounds repeat on the new timing and
end when no path misses the target, when no cell is left to choose, or when the
SLVT share of the cells (taps, fill and decap aside) reaches 20%, the flow's
stop under the specification's cap of 25%. A share over 25% stops the flow
with an error. Each stage writes every swap, with its round, masters, and the
slack and end point of the path it was chosen for, to ``vt_swaps.txt``. Fill
beside an SLVT cell is SLVT fill, of the same implant.

10.8. Result in run grade-2 (working build of commit f4a5758, the layouts of the
release commit a1573e7): no path missed a target, so the passes swapped no
cell: ``vt: stage place ended (target met): worst setup 49.38 ps, SLVT 0 of
30962 cells`` and ``vt: stage eco ended (target met): worst setup 43.26 ps, SLVT
0 of 38552 cells``. The share is 0.00% on the final netlist (``checks/slvt_share.py``:
39,061 cells) and in every unit (``checks/slvt_units.py``). The grade meets its
clock in LVT because it is synthesised for it: release 1.0's netlist, mapped
for 1,017.25 ps, reads -53.0 ps at 904.22 ps on its routed layout in the
functional mode (-48.8 ps with the scan enable free; loops L1 -12.2 ps, L2 -23.6
ps; run grade-start), where the grade's own netlist reads
+60.4 ps after placement. Stage timing of run grade-2 (setup and hold at the
slow | fast corner, ps; estimated wires to global route, extracted after):

=============================== ====== ====== ====== ============ ====== ======
Figure                          place  vt     cts    route_global final  eco
=============================== ====== ====== ====== ============ ====== ======
worst setup, slow               +60.4  +49.4  +34.8  +33.4        +43.3  +43.2
loop L1, slow                   +77.1  +57.7  +44.7  +53.8        +71.5  +71.6
loop L2, slow                   +83.5  +72.4  +72.0  +75.9        +83.6  +75.9
worst hold, fast                -6.9   -6.8   +15.0  +15.0        +11.9  +15.0
=============================== ====== ====== ====== ============ ====== ======

Hold before the tree is taken with ideal clocks. The Vt stage reads the
placement 11 ps worse than the placement stage's own report of it: reloaded,
the same database reads +49.4 ps on the placement's wire estimate and +60.0 ps
on global routes, which agrees with the placement stage's +60.4 ps (a scratch
session on the database of run grade-2; its output was not kept). The cause in the tool was not found;
the Vt pass judges by the stricter reading.

10.9. The passes were run at raised targets in trial vt-trial-1 (the grade's
flow of run grade-1 with SLVT fill added, in a scratch folder, with +90 ps after
placement and +70 ps on the routed layout): 145 cells after placement (0.47%) took the worst setup from
+49.4 to +90.1 ps and L1 from +57.7 to +92.9 ps; the tree stage's repairs then
left 31 of them: 105 came out as LVT masters (a repair that resizes a cell
chooses among the cells not barred, so an SLVT cell takes an LVT size) and 9
were removed. The ECO pass swapped 33 more, and the routed layout
read +67.2 ps against grade-2's +43.2 ps, with 64 SLVT cells (0.16%): the 31
placement swaps that the tree left and the 33 of the ECO pass. The swapped cells
lay on paths into the MAC's product sums and accumulators, the load/store
address registers, the ALU and shifter results, the operand registers, and the
register port's status flags and read data (run record *ASAP7 speed grade*,
section 4). A first attempt of that trial stopped in the fill stage, which had
no SLVT fill (DPL-0050; its log was not kept); the grade's setup now lists it.

10.10. Besides release 1.0 (runs release-1.0 | grade-2): global routing before
detailed routing ends with 37 | 22 gcell edges over the adjusted capacity, by 38
| 22 tracks (the router's count, GRT-9010), 87% | 100% of them under a strap;
signal wires on M2 to M7 and the grid on M8 and M9 in both (sign-off's routing
check); static drop VDD 0.82% | 0.84%, VSS 1.19% | 1.08%,
against the block's share of 1% (5.4: the grade misses it on VSS, as release 1.0
does); power on the workload 5.837 | 6.504 mW at 1,017.25 | 904.22 ps, of which
leakage 0.049 | 0.052 mW; cell area 5,451.7 | 5,681.3 um2, and 60.35% | 62.88%
of the core at the end.

11. Release 1.3 base: spare cells and revision ties
---------------------------------------------------

11.1. The levels ``dsp_core_asap7_r13`` and ``dsp_core_ihp_r13`` are the
release 1.3 base: release 1.1's function with the revision field REV
(*dsp_core interface*, section 8.9), built in full from synthesis to GDS by
``make r13-layout`` (``r13/r13.mk``) at each kit's clock (983.04 | 196.608 MHz)
with the release's constraints and release 1.1's counter crossing, into
``build/<kit>_r13/<stage>``. Setup, clock and ECO files (``flow/<kit>_r13``)
are the release's; the placement stage is ``r13/flow/place.tcl``, the release's
with the spare and revision-tie steps of 11.4 and 11.7.

11.2. The outline, every signal pin and both pass-through fences are release
1.0's: the floorplan (``r13/flow/release_floorplan.tcl``) reads release 1.0's die
and rows from its floorplan DEF and gives them to the release's floorplan file in
place of its sizing from the netlist's area, then gives each of the 795 signal
pins the shape of the same pin and makes the fences again with release 1.0's
boxes, as the speed grade does (10.2, 10.3). The supply grid, taps, bands and
scan order are the release's commands.

11.3. Spare islands lie on a regular grid over the core, 6 columns by 4 rows |
8 columns by 7 rows: pitch 19.548 x 19.372 um | 181.62 x 137.70 um, the core's
width and height over the counts, each island in the middle of its grid square.
An island is packed into two rows, at most 5.4 | 42 um wide. A point midway
between four islands is (19.548 - 5.4) / 2 + (19.372 - 0.54) / 2 = 16.5 um |
(181.62 - 42) / 2 + (137.70 - 7.56) / 2 = 134.9 um (Manhattan) from the nearest
island, within the reach of 20 | 150 um that the plan gives every register
(Architecture plan, section 9). The plan files are ``flow/<kit>_r13/spares.plan``.

11.4. The islands stay out of the pass-through's fences. On ASAP7 none meets a
fence. On IHP two would (c0r1 and c7r1, beside the fences of the west and east
edges); each is moved along its rows out of the fence, away from the fence's
side of the core, by up to 39.5 um.

11.5. Mix of each island, among the kit's usable cells (the release's
``dont_use`` bars ASAP7's xp and x1p sizes) and in the order of the base's
own synthesised netlist's histogram (``build/<kit>_r13/synth/dsp_core.v``):

- ASAP7 (18 gates): INVx1 x3 (3,865 in the netlist; inversions of QN and of
  selects), AO32x1, AO221x1, AO21x1 x2 (3,660, 2,315, 874: the netlist's AND-OR
  forms; AO21 with an inverter makes a sticky bit), AO22x1 x2 (the substitute
  for a two-input mux, which the kit lacks in usable sizes), OA21x2, XOR2x2,
  OR2x2 x2, AND2x2 x2, AND3x1, NOR2x1, NAND2x1 (plain gates for decodes and
  enables), each at the smallest usable size;
- IHP (12 gates): inv_1 x2, nand2_1 x2, nor2_1 x2 (3,924, 3,030, 2,800),
  a22oi_1, o21ai_1, a21oi_1, a221oi_1 (8,114, 4,570, 1,461, 2,129: the
  netlist's AND-OR-invert forms), xnor2_1 (1,625), mux2_1;
- two scan flops per island (SDFHx1 | sdfrbpq_1, the netlist's own flop);
- tie cells: every gate input and each flop's data input tied low, at most 8
  pins a tie (IHP's Liberty fanout limit, kept on ASAP7 too): 7 | 4 tie-lows,
  and on IHP a tie-high for the flops' reset pins;
- IHP only: four antenna diodes (``sg13g2_antennanp``), which a metal-only
  change may connect where its wires break the antenna rule (design review,
  DR-15).

11.6. Spare cells are inserted by the placement stage after the first global
placement and before the scan stitch and legalisation
(``r13/flow/spares.tcl``), named ``spare_<island>_gate<k>``, ``_flop<k>``,
``_tie<k>`` and ``_diode<k>``, on legal sites and fixed (status FIRM), so that the
later global placement works round them and legalisation leaves them. Spare
gates, ties and tie nets are dont_touch; their outputs are left open. Spare flops
are not dont_touch: their clock pins are on the ``clk`` net, so the tree builds
them in as sinks; their scan enable is on ``scan_en``, and the stitch puts them
in the chains by location; their data input is tied. Using one therefore changes
neither the tree nor the chains (design review, DR-14). The stage writes the
islands and their cells to ``build/<kit>_r13/place/spares.txt``.

11.7. Revision ties. Each REV bit has a tie-high and a tie-low of its own,
instantiated in the RTL through the kit wrapper ``dsp_rev_bit`` (16 cells,
``u_cfg_core.u_rev_<bit>.u_tie_hi`` and ``u_tie_lo``), kept by synthesis, which
does not fold them into the read mux. The placement stage makes them and their
nets dont_touch before tie repair, which would otherwise merge and move ties,
and after the last global placement, before legalisation, places the 16 side by
side, each pair together, in two rows of eight, at the centre of the read-data
registers of REV (``u_cfg_core.read_data[15:8]``), fixed (design review, DR-16).
Each bit's net goes to one tie of its pair, so any REV value is set by metal
alone.

11.8. Result in runs r13-1 (working build; the release run rebuilds the same
layouts): 24 | 56 islands, all whole, 648 | 1,288 spare cells (432 | 672 gates,
48 | 112 flops, 168 | 280 ties, 0 | 224 diodes), 65.8 | 16,866.7 um2 of cells,
1.71% | 2.12% of the other connected cells; the worst register lies 15.4 | 132.7
um from a whole island (``make r13-spare-check-<kit>``). The largest spare tie
fanout is 8. The islands' places differ from the grid by at most 0.24 | 39.5 um
(the IHP islands moved out of the fences). The base's picture with the spares
marked:

.. image:: images/asap7_r13_spares.png

.. image:: images/ihp_r13_spares.png

11.9. The revision ties sit in two rows of eight, each within 1.5 | 3.8 um of a
read-data register of REV (``make r13-rev-check-<kit>``). On IHP the eight
registers spread over 89 um, so a tie lies up to 89 um from its own bit's
register; each REV net runs 61 to 109 um to the mux gate that it feeds (6 to 14
um on ASAP7).

11.10. Besides release 1.0 (runs release-1.0 | r13-1): setup +64.5 | +80.2 ps
(ASAP7), +276.6 | +316.8 ps (IHP); global routing ends with 37 by 38 | 24 by 24
gcell edges by tracks over the adjusted capacity on ASAP7, and 128 by 139 | 234
by 258 on IHP, where the spare islands' cells stand in rows that the release's
logic had to itself; cell area 5,451.7 | 5,653.8 um2 and 866,225 | 886,957 um2,
the base holding release 1.1's change as well as the spares (run record
*Release 1.3*, section 1.5).

11.11. A metal-only change uses the island nearest the logic that it touches
(``r13/change/map_change.py``). On IHP the islands' pitch, set by the reach of
150 um, leaves the register port's read mux 115 um from the nearest island; a
read term placed on the read path cost that path's whole slack, and the change
kept the base's timing only with its gates off every path near the clock (run
record *Release 1.3*, section 4). A base meant for such changes would hold an island
beside the register port, or reserved STATUS bits in the read mux with tie pairs
of their own, as REV has.

12. Release 1.4: power of the low-power IHP base
------------------------------------------------

12.1. ``dsp_core_ihp_lp`` (*Architecture plan*, section 10) keeps release 1.0's
outline, pins, pin order and fences and release 1.3's spare plan; this section gives
its power plan, the forecasts and the results. Figures are IHP's, on the locked
workload run at the typical corner (runs of the run record *Release 1.4*).

12.2. Where the power went in the release 1.3 base (run release-1.3: 44.157 mW,
1,850.0 nJ): 77% of the energy in the busy kernel (3,122 cycles, 89.7 mW), 23% in the
readout with the core frozen (5,115 cycles, 16.1 mW). By class: clock network 8.25 mW,
flops' clock pins 9.20, flops' data pins 11.56, logic 15.15. The pass-through (5.94
mW with its buffers) is a fixed share. The largest share that a measure could take was
the data pins of registers that already load through gates of their own: their D pins
follow shared write data while their clocks are off, and a D-pin toggle costs about
twice a clock edge in the kit's scan flop.

12.3. The plan and its forecasts (before each run):

- data isolation of gated registers (register-file entries, load-return words, base and
  length registers, addends, input-buffer tails, cross-read registers): the next value
  is the write data only in a cycle that loads the register; forecast 4.09 mW;
- stage fields that only some bundles use: the MAC's extract fields, the shifter's
  accumulator-write fields, the R5 operand of a load: forecast 0.87 mW (and 0.14 for
  the operand registers of an unused slot, dropped, 12.5);
- a clock gate per spare island (GATE on the core reset ``rst``, SCE on ``scan_en``):
  forecast about 0.7 mW;
- the power recovery stage after the ECO stage (``r14/flow/recover.tcl``): downsizing
  and removal of repair buffers on slack above a floor of +0.35 ns (+0.28 ns from
  release 1.6), or the layout's own slack where lower, with guards of 0.5 ns
  (downsizing) and 1.0 ns (buffers), and the pass-through's cells left alone:
  forecast 0.2 mW.

12.4. Results (run r14-1, sign-off): 37.014 mW and 1,550.7 nJ (16.2% under the base;
goals 39.7 mW and 1,663 nJ); clock network 7.91 mW, sequential 16.12, logic 12.99.
Setup +369.7 ps, hold +65.6 ps (goals +226.6 and +30).

12.5. Not taken, each measured (run record, sections 2.2 and 3): smaller clock
buffers (0.2 mW, 47 ps of setup), a lower setup margin in the tree stage (no power,
125 ps of setup), the operand registers of an unused slot (no power, 130 ps of
setup), the mostly-closed clock gates placed at the tree's trunk (0.43 mW, 50 ps of
setup at the ECO stage).

12.6. Grid at the pass-through columns (DR-21): every rail there joins each strap of
its net (``r14/flow/pass_grid.tcl``; elsewhere release 1.0's grid, every second
strap). Drop: 0.391% on the level against the share of 0.667% (5.4); the base read
0.7185% at the column.

12.7. Spare islands: release 1.3's grid, reach and mix, with one clock gate added to
each island (``sg13g2_slgcp_1``): CLK a sink of the ``clk`` tree, SCE on ``scan_en``,
GATE on ``rst``, GCLK straight to the island's two spare flops (from release 1.6 the
tree stage takes out any root buffer that the tree builder puts on that net,
``flow/ihp_lp/clock.tcl``); the island keeps a tie pair
whose tie-high a metal-only change moves GATE to. The island is 48 um wide (42 in
release 1.3). On run r14-1: 56 islands, all whole, 1,456 spare cells (672 gates, 112
flops, 56 island gates, 280 spare ties, 112 gate ties, 224 diodes), 19,406.8 um2, 2.33%
of the other connected cells; the worst register lies 130.2 um from a whole island
(``make r14-spare-check``).

12.8. Power density, the release 1.3 base (left) and the level (right), same scale
(0 to 0.45 W/mm2, black to white; ``r14/power/density_map.py``, bins of 20 um): the
pass-through columns at the west and east edges stay the hottest bins.

.. image:: images/ihp_r13_power_density.png

.. image:: images/ihp_lp_power_density.png

13. ASAP7 power (release 1.5)
-----------------------------

13.1. ``dsp_core_asap7_lp`` (*Architecture plan*, section 11) keeps release 1.0's
outline, pins, pin order and fences and release 1.3's ASAP7 spare plan; this section
gives its power plan and the forecasts, made before the level's first layout; the
results follow the level's sign-off. Figures are ASAP7's, on the locked workload run
(``test=workload,cfg_period_ns=10``) in the functional mode at TT from the start of the
run; the run is 15,295 ``clk`` cycles (``r14/power/windows.py``), 11,820 of them frozen
register-port readout.

13.2. The release 1.3 base (run ``r15-power-r13``, ``build/r15/power/r13_whole``, sign-off
``--only power``: 6.154 mW, 95.82 nJ over 15,570.8 ns, as run release-1.3), by class
(``r14/power/tables.py --kit asap7``): clock network 1.595 mW (the ``clk`` tree before
the gates 1.162, of which 75 BUFx12f cells take 0.959; buffers behind the 124 gates 0.273;
the gates 0.158), flip-flops' clock pins 1.004 (gated 0.597, free clock 0.408), their data
0.956, logic 2.598. The pass-through takes 1.277 mW (20.7%) with its buffers; hold
buffers, 6,690 cells, take 0.735 mW (``r15/power/lines.py``).

13.3. The prices (``r15/power/flop_fit.py``, least squares over the base's 5,549 flip-flops
of the same run): 0.000605 uW per M clock toggles/s, 0.000469 per M D toggles/s and
0.00203 per M Q toggles/s (coefficient of determination 0.963). A D toggle of the kit's
scan flop costs less than a clock edge, against about twice one on IHP, so data isolation
pays less on ASAP7; a closed ICGx1 draws 0.405 uW, and its clock pin (2.27 fF) is 4.6
times a scan flop's.

13.4. The plan and its forecasts (``make r15-power-forecast``,
``runs/excerpts/r15_forecast.txt``; 0.624 mW to save for the goal of 5.53 mW):

- release 1.4's RTL measures as they stand: measures a to c (extract fields, the
  shifter's accumulator-write fields, the R5 operand of a load) 0.075 mW; data isolation
  f1 to f6 0.158 mW on the flip-flops' D pins and up to 0.214 mW more on the cells that
  drive those D nets (``r15/power/d_drivers.py``);
- a clock gate per spare island (DR-24; GATE on ``rst``, SE on ``scan_en``): 0.034 mW
  for 72 added cells (``r15/power/island_gate.py``);
- a power recovery stage, downsizing only, on slack above +54.5 ps plus 20 ps at SS: 0.011
  mW (``r15/power/recovery.tcl``, the wires as routed);
- in all 0.492 mW: 5.662 mW and 88.15 nJ, 0.13 mW over the goal. The rest is to come from
  the shares of 13.2 that none of these touch: the trunk's buffers in a freeze and the
  hold buffers at the ports (13.6).

13.5. Where the time and the energy go (run ``r15-power-r13``: sign-off ``--only power``
on windows of the locked runs found by ``r14/power/windows.py``): the busy kernel (3,191
cycles) draws 16.20 mW, 52.6 nJ; the rest of the run (12,104 cycles, 11,739 of them frozen)
3.47 mW, 42.7 nJ; a frozen readout alone 3.11 mW, a stalled core 3.04 mW, an empty core
5.34 mW. In a frozen cycle the ``clk`` tree before the gates still draws 1.16 mW of the
3.11, the pass-through 1.28 mW.

13.6. Shares that a means of the layout could take (``runs/excerpts/r15_power_r13_lines.txt``):
the ``clk`` tree before the gates (1.162 mW), of which 54 buffers feed only clock gates
that stay closed in a freeze (0.587 mW in the frozen window, 7.06 nJ over the run's 11,820
frozen cycles; a gate above them open only out of a freeze, or the mostly-closed gates
placed near the trunk as DR-22 asks, would stop them); the hold buffers on the
pass-through's D (633 cells, 0.280 mW), the load return and the input buffers (1,847
cells, 0.335 mW) and the scan inputs (3,767 cells, 0.114 mW), which follow from the ports'
minimum input delay of 0 against the registers' mean clock arrival and the tree's skew;
the repair buffers (1,991 cells, 0.285 mW). Fixed: the pass-through's flip-flops (0.627
mW) and leakage (0.051 mW).

13.7. The results (run record *Release 1.5*, sections 3 and 4; working build, run
r15-3, the level's layout of commit c7dca18's files, signed off with 27 checks passed):
5.127 mW and 79.83 nJ on the workload run (goals 5.53 mW and 86.2 nJ), 1.027 mW (16.7%)
under the base, against a forecast of 0.492 mW. What each means gave, measured on trial
layouts of the level (each trial also holds the tree builder's own variation, up to 0.4
mW, run record 3.6):

- release 1.4's RTL measures, a to c and f1 to f6 together: 0.787 mW (the level's flow
  on release 1.3's change RTL against the level's RTL);
- a clock gate per spare island: 0.230 mW, of which the spare flops 0.059 and a smaller
  tree (302 buffers against 419) the most; the gates themselves cost 0.019 mW. The level
  takes it (``flow/asap7_lp/spares.plan``, 720 cells);
- a slew aim of 55 ps at the registers' clock pins (not in the plan of 13.4; taken for the
  tree before the gates, 13.6): 0.110 mW at the ECO stage, 270 tree buffers against 419,
  16 ps of setup in the flow;
- the power recovery stage: 0.047 mW on the level, once downsized cells take their size
  back on hold paths under the floor as on setup paths (as first copied from release 1.4
  it added 423 hold buffers and cost 0.010 mW).

13.8. The level beside the base, whole run (mW): the ``clk`` tree before the gates 1.162
to 0.906; buffers behind the gates 0.273 to 0.188; the gates 0.158 to 0.206; flip-flops'
clock pins 1.004 to 0.900; their data 0.956 to 0.739; logic 2.598 to 2.186; hold buffers
0.735 to 0.454. In a frozen cycle 3.108 to 2.532 mW; stalled 3.041 to 2.467; empty 5.336
to 4.279. Clock tree (``clk``): 253 buffers (330), 158 gates (122), latency 171 ps and skew
32 ps at SS in sign-off (172 and 17).

13.9. Drop (DR-23; 5.4): every rail of the pass-through columns joins each M9 strap of its
net there, with a halo of 3.24 um, so that the first strap of the other net beyond each
fence keeps its stacks too (``flow/asap7_lp/floorplan.tcl``, ``r14/flow/pass_grid.tcl``).
The columns' worst point fell from VSS 0.939% to 0.344% on the level's netlist; the
block's worst then lies at clock leaf buffers in the core: VSS 0.947% and VDD 0.765% in
sign-off (base VSS 1.106% at a west stage-1 flop), within the share of 1%. Global-route
overflow 6 by 7 gcell edges by tracks (base 24 by 24).

.. image:: images/asap7_r13_power_density.png
   :alt: power density of dsp_core_asap7_r13 on the workload run, 0 to 12 W/mm2

.. image:: images/asap7_lp_power_density.png
   :alt: power density of dsp_core_asap7_lp on the workload run, 0 to 12 W/mm2

13.10. Power density on the workload run, the release 1.3 base (above, run
``r15-power-r13``) and the level (below, run r15-3), bins of 2 um, black to white over 0 to
12 W/mm2 (``make r15-density-maps``, ``r14/power/density_map.py``): the pass-through's
columns at the west and east edges hold the densest bins on both; on the level the
hottest single bins are the clock tree's leaf buffers.

14. Release 1.8: placement against congestion and the grid of the edge columns
--------------------------------------------------------------------------------

14.1. Placement against congestion (IHP; ``spread_congested_cells``,
``flow/lib/design.tcl``; ``kit(congestion_padding)`` of ``flow/ihp/setup.tcl``): each
placement is routed globally; the cells in and around each gcell over capacity get four
empty sites on each side, and the placer spreads them again, three rounds at most. The
last placement is routed and judged too, and the least crowded placement of all stays.
ASAP7 has no rounds.

14.1.1. Why four sites and the judged last placement: the tree and the repairs of the
tree and global-route stages add clock buffers, hold buffers and 3 to 4% of cell area in
the register-file bands and fill the room that the padding made. With two sites the
first global route of release 1.7's IHP base went from 186 gcell edges over at the end of
placement to 1,138 after the tree stage, and the global-route stage ended with 412 edges
over by 488 tracks; its third round's placement, judged in a trial, had 172 edges over
against 53 for the second's (run record *Release 1.8*, section 3). With four sites the placements kept have 1 | 16
gcells over (``dsp_core_ihp``, whose third round again left more, 20, than its second,
and ``dsp_core_ihp_lp``), and their global-route stages end within the figures of
releases 1.0 and 1.4 (14.3).

14.2. The grid of the pass-through columns (``r14/flow/pass_grid.tcl``): every rail in a
pass-through column joins every strap of its net that crosses the column, within release
1.0's fences widened by 3.24 um | 7.56 um, so that the first strap of the other net
beyond each fence keeps its stacks too. ``dsp_core_ihp`` takes it through
``r18/flow/base_floorplan.tcl`` and ``dsp_core_asap7_fast`` in
``flow/asap7_fast/floorplan.tcl``; the low-power levels have had it since releases 1.4
and 1.5 (12.6, 13.9). The straps, the supply pins and the layers are unchanged. On
release 1.7's layouts the worst drop points lay in those columns (ASAP7 base VSS 1.1727%
and grade VSS 1.2336% at hold buffers of the west column, IHP base VDD 0.616% at a stage
1 flop of it).

14.2.1. ``dsp_core_asap7`` keeps release 1.7's grid and layout. With this grid its drop
fell to VDD 0.964% and VSS 0.816%, within the share, but its new layout (run
r18-asap7-1) read setup +62.1 ps and 5.866 mW in sign-off, against release 1.7's +78.1
ps and 5.845 mW and release 1.0's +64.5 ps, and no figure may fall under one stated
before. Its worse rail stays VSS 1.173%, over the share.

14.3. Results (sign-off at the workload's power; runs r18-ihp-1, r18-fast-1 and
r18-ihplp-1, run record *Release 1.8*, section 5): the worse rail is VDD 0.532% on
``dsp_core_ihp`` and VSS 0.748% on the grade, each within the block's share (5.4;
release 1.7: 0.616% and 1.234%), the worst points now at port buffers of the east column
and a clock leaf buffer in the core. Global routing ends with 27 gcell edges over the
adjusted capacity by 27 tracks on ``dsp_core_ihp``, 15 by 15 on the grade and 39 by 40 on
``dsp_core_ihp_lp`` (releases 1.0, 1.2 and 1.4: 128 by 139, 22 by 22, 185 by 207).
