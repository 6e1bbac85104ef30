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
utilization after placement     54.2%                      55.5%
=============================== ========================== ============================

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

5.1. The cells' rails are on M1 and M2 | Metal1. The mesh is on M8 and M9 |
TopMetal1, and the supply pins are the straps of M9 | TopMetal1. TopMetal2
carries nothing.

5.2. On ASAP7 the grid tool joins horizontal rails only through a vertical
strap layer below the mesh, so narrow M7 straps (0.544 um, at the mesh pitch)
carry the via stacks from M2 to M8. They take 8.4% of the M7 tracks.

5.3. The static drop is budgeted at one third of the limit, 1% of 0.7 V | 0.67%
of 1.2 V, and the rest is left to the chip's grid, since the drops of the two
levels add.

5.4. The current density is taken from the vectorless power estimate at the
fast corner after placement, 34.5 mW | 139 mW, over the core: 5.4 uA/um2 |
0.083 uA/um2.

5.5. A rail fed from both ends at a strap pitch L drops I'R'L^2/8, where I' is
the current per micron of rail (density times row height) and R' is the rail's
resistance per micron. The same holds for each strap between the straps of the
layer above.

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
rail width                      0.018 um (M1 and M2)       0.44 um (Metal1)
rail current I'                 1.46 uA/um                 0.31 uA/um
rail resistance R'              27.9 ohm/um                0.31 ohm/um
strap width                     1.6 um (M8, M9)            2.2 um (TopMetal1)
strap pitch, each net           12.96 um                   75.6 um
drop along the rails            0.9 mV                     0.07 mV
drop in the via stacks          0.2 mV                     0.2 mV
drop along the straps           1.5 mV (M7 and M8)         fed along the pins
total                           2.5 mV, 0.4%               0.3 mV, 0.03%
=============================== ========================== ============================

5.6. The drop grows with the square of the pitch: twice the ASAP7 pitch gives
about 1.4%, over the block's share, so 12.96 um (48 rows) stands. The IHP pitch
could be wider for drop alone, and is kept at 75.6 um (20 rows) so that the
chip's TopMetal2 straps meet a supply pin every 75.6 um.

5.7. ASAP7 resistances are those of the kit's wire values for M1 to M7 and
0.4 ohm per square for M8 and M9. IHP resistances are those of the kit's
technology LEF.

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
by the repair of slew, capacitance and fanout at placement.

7.6. The first trees (run of section 9, not yet tuned) have 7 | 21 levels and
375 | 1,855 buffers on ``clk``, and reach 201 ps | 2.55 ns of insertion delay
at the latest flop. Port delays count from the mean arrival at the registers,
so the delay itself costs the port budgets nothing, but the IHP tree is far
deeper than its fanout limit needs and is the next work on the clock.

7.7. Hold at the fast corner is still open. On ASAP7 it is missed by 34 ps on
input ports whose first flop is clocked late (``pt_in_data`` into stage 1 and
``cfg_addr`` into the register port), which the hold repair of the tree stage
leaves. On IHP it is met on estimated wires and missed by 41 ps on the
extracted wires of the final stage, on paths not yet examined.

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
stages of the last run of 2026-12-23 on the netlists synthesized that day, made
by ``make asap7-place`` and ``make ihp-place``. The power of 5.4 is from a
vectorless estimate (the timer's default activity) on the same placements.

9.2. Timing at placement (slow corner, functional mode, 5% derate, the
constraints' uncertainty, ideal clocks, estimated wires), from the same run:

=============================== ========================== ============================
Figure                          ASAP7                      IHP
=============================== ========================== ============================
clock period                    1,017.25 ps                5.08626 ns
worst setup slack               +81.5 ps                   +0.353 ns
loop L1 slack                   +112.2 ps                  +0.388 ns
loop L2 slack                   +108.9 ps                  +0.424 ns
=============================== ========================== ============================

9.3. The drop figures of 5.5 are computed by hand from those inputs with the
formula given there. The grid has not yet been analysed by the sign-off drop
check.
