ASAP7 supply grid on M8
=======================

The requirements give M8 and M9 to the supply, and the grid
left M8 empty because a horizontal M8 strap "would cover rails of the other net"
(Floorplan and clocking, section 5.2, before this change). That holds only for a
strap wider than the row. This record draws the M8 layer and compares the layout
with and without it.

The runs below are on 2026-12-23, on commit 8b2bb95 (NREGS = 24, the synthesized
netlist of that commit, copied from the working build):

- before: the flow of commit 8b2bb95 as it is, rebuilt from the floorplan in a
  build folder of its own (``/var/cache/aylsham/m8build/base``). Its ECO DEF equals
  the one that run ``signoff-asap7-2`` judged (sha256 d9774cd6...), so that run's
  sign-off report (``/var/cache/aylsham/so_asap7_run2/report.json``) serves as the
  before of the sign-off figures.
- after, run ``asap7-grid-m8``: commit 8b2bb95 with this change, ``make KIT=asap7
  build/asap7/eco/dsp_core.gds`` in ``/var/cache/aylsham/m8build/asap7``, then
  ``signoff run signoff/dsp_core_asap7.toml --only layout,decks,slack,electrical
  -j 6 --out /var/cache/aylsham/m8build/so_after``. The whole flow, floorplan to
  GDS, took 1.5 minutes with laypnr at its pinned 4 threads; a second make of the
  same inputs gave the same DEF.

Measurements beside the sign-off run, with scripts of the run, are in
``/var/cache/aylsham/m8build/measure`` (scripts and logs).

Cause
-----

1. With M9 straps alone, the sign-off drop check read 4.48 mV (0.64%) on VDD and
   3.38 mV (0.48%) on VSS, in the columns of the sample bus's flops against the
   west and east edges. The VDD rails run 4.86 um past the first VDD strap to the
   west edge and the VSS rails 5.51 um past the last VSS strap to the east edge,
   fed from one end only, and the outermost strap of each net serves 1.25 and 1.35
   pitches of rails. By the formulas of section 5.6 those ends drop 8.7 mV on VDD
   and 9.5 mV on VSS at the vectorless power with an even load, over the block's
   share of 7.0 mV; the interior drops 6.7 mV.

2. A strap on M8 centred on a rail and narrower than 0.27 um covers no rail of the
   other net. The nearest metal of the other net on M8 is the pads of its via
   stacks, 0.040 um tall, on the rails 0.27 um away.

Fix
---

3. ``add_rail_straps M2 M8 0.144`` (``flow/lib/floorplan.tcl``, called from
   ``flow/asap7/floorplan.tcl`` after pdngen) draws one M8 strap over each M2 rail
   of either net, as long as the rail (x = 1.080 to 118.368 um) and centred on it:
   288 straps. The grid tool does not draw them (tries in
   ``measure/pdngen_tries``): with M8 straps at a pitch and no connect to M2 it
   takes the whole of M2 for a channel that it cannot repair (PDN-0179, tries
   e1, e1a, e1c); with a connect from M2 to M8, which run parallel, it lays one
   via array in the middle of each rail (x = 59.72 um), removes it again
   (PDN-0195), and the rails are cut off from the straps (PSM-0069, try e1b). So
   the straps are drawn with odb, as special wires of shape STRIPE.

4. Width 0.144 um: the design rule manual asks 0.120 um of a wire 1.8 um long or
   more (M8.W.4) and 0.120 um of spacing beside a wire 120 nm to 500 nm wide
   (M8.S.6; its figure names W1 the wire's width). Straps on every rail of both
   nets lie 0.27 um apart, so the widest is 0.150 um; 0.144 um leaves 0.126 um
   between neighbours and 0.178 um to the other net's stack pads. The technology
   LEF asks 0.040 um of a wire under 0.5 um wide.

5. The stacks that the grid tool lays from each rail to each M9 strap of its net
   pass through the M8 strap over that rail; their V8 (three cuts) joins the M8
   strap to the M9 strap, at all 18 crossings of each strap with the straps of its
   net (5,184 joins). Where a crossing has no stack, ``add_rail_straps`` copies the
   grid tool's V8 there; on this commit every crossing has a stack, so none is
   added. (On commit 34f128c, whose ``thin_via_stacks`` takes half the stacks out,
   it adds 2,448: item 17.)

6. ``feed_rail_ends M2 M8 0.27`` gives each rail that runs on past the outermost
   M9 strap of its net by more than half the pitch (3.24 um) a copy of its nearest
   stack from M2 to M8, with the grid tool's pad fill on M5, M6 and M8 and without
   the V8, 0.27 um from the rail's end: 144 VDD stacks at x = 1.350 um and 144 VSS
   stacks at x = 118.098 um. The VSS rails in the west (1.62 um past the strap at
   2.70) and the VDD rails in the east (2.27 um past 116.10) get none.

7. The M9 straps keep their width (2.0 um) and pitch (6.48 um a net): under an even
   load no current crosses between the straps of a net, so the M8 layer does not
   change the sizing of section 5.7; it mends the ends. check_power_grid passes on
   both nets at the floorplan, and the supply feeds (``supply_feeds.txt``) are the
   same as before.

Results
-------

Static drop (sign-off's ir check; power of the workload at the typical corner):

================================== ======================== ========================
Figure                             before                   after
================================== ======================== ========================
power                              6.03 mW                  6.04 mW
drop on VDD                        4.48 mV, 0.64%           2.66 mV, 0.38%
  worst place                      u_pass.stage1_data[102]  clkbuf_leaf_19_clk
                                   (1.89, 18.63)            (106.38, 18.63)
drop on VSS                        3.38 mV, 0.48%           3.23 mV, 0.46%
  worst place                      u_pass.out_data[96]      clkbuf_leaf_6_clk
                                   (117.045, 17.82)         (5.67, 23.22)
stage 1 flops (west), VDD worst    4.48 mV                  2.61 mV
stage 1 flops (west), VDD mean     3.46 mV                  1.82 mV
stage 2 flops (east), VSS worst    3.38 mV                  1.99 mV
stage 2 flops (east), VSS mean     2.19 mV                  1.28 mV
largest current, M9 segment        0.80 mA VDD, 0.66 mA VSS 0.55 mA VDD, 0.48 mA VSS
largest current, M8 segment        none                     17 uA VDD, 15 uA VSS
================================== ======================== ========================

The region figures are from ``measure/ir_compare.py`` on the two runs' ``ir``
folders (``ir_compare.txt``). The worst places after the change are clock leaf
buffers midway between two straps of their net (VDD straps at 103.14 and 109.62,
VSS straps at 2.70 and 9.18), where a rail is farthest from a stack: the M8 strap
joins its rail only at the stacks and does not shorten that span.

Track use. The router's resources and the usage of the first global route of the
route_global stage, per layer (``measure/gr_layers.tcl``: the stage's layer
settings and adjustments on the cts database, ``global_route -verbose``; logs
``gr_layers_base.log`` and ``gr_layers_after.log``):

====== ================= ================= ============== ==============
layer  resources before  resources after   usage before   usage after
====== ================= ================= ============== ==============
M2     212,463           212,561 (+0.05%)  29.87%         29.97%
M3     306,750           304,703 (-0.67%)  39.16%         39.44%
M4     243,052           242,224 (-0.34%)  46.64%         46.76%
M5     222,836           220,789 (-0.92%)  33.43%         33.54%
M6     152,326           151,184 (-0.75%)  44.04%         44.23%
M7     151,628           150,399 (-0.81%)  32.37%         32.44%
total  1,289,055         1,281,860         37.83%         37.98%
====== ================= ================= ============== ==============

Overflow by layer in that route (tracks): M2 90 and 79, M3 44 and 40, M4 270 and
290, M5 19 and 18, M6 484 and 473, M7 12 and 15 (before and after). The stage's
log (``route_global/stage.log``): the first route ends with 831 gcell edges over
the adjusted capacity by 919 tracks before, 822 by 915 after; the incremental
route at the end of the stage with 547 by 613 before, 529 by 598 after; all have
free tracks. ``congestion.rpt`` lists 425 gcells before and 399 after, none
within 6 um of either edge of the die in either. M8 and M9
carry no signal wire in either layout.

Wire length of the signal nets (sign-off's routing check), um:

========== ============ ============
layer      before       after
========== ============ ============
M2         41,374       42,011
M3         78,323       73,535
M4         71,059       66,630
M5         45,294       45,060
M6         32,145       36,002
M7         18,082       22,992
M8, M9     0            0
total      286,277      286,231
vias       463,890      478,265
========== ============ ============

The end stacks change the router's resources, so global placement takes
another course from its first routing estimate on (``place/stage.log``,
GPL-0047), and the placements differ: 36,573 and 37,369 placed cells,
5,493.7 and 5,562.1 um2 of cells, 60.8% and 61.6% of the core, more hold buffers
after. The per-layer wire lengths move by up to 27% on M7 for that reason as much
as for the grid.

DRC. Sign-off's drc check draws 36 of the die's 96 windows of 10 um, ranked by
the signal wires that each holds, so the two runs drew different windows:

================================== ================ ================
Figure                             before           after
================================== ================ ================
windows drawn by sign-off          36 of 96         36 of 96
markers beyond stock rules         0                0
stock markers                      38,744           37,496
M8.W.2 (stock)                     3,944            0
M8.S.8 (stock)                     0                287
all 96 windows, own run: beyond    0                0
stock rules
all 96 windows, own run: markers   96,006           95,235
  of them M8.W.2                   10,656           0
  of them M8.S.8                   0                3,480 (287 gaps)
================================== ================ ================

The own run (``measure/drc_all_windows.py``) cuts every window as sign-off does
(10 um, 0.6 um of margin, the nearest tap added), runs the flow's KLayout deck
on it and counts the markers that touch the window; its results are in
``measure/drc96_before`` and ``measure/drc96_after``. Every marker of both lies
in a rule of sign-off's stock list. The M8.W.2 markers before were the stacks'
M8 pads (0.040 um tall); they lie inside the straps now. The M8.S.8 markers are
the 287 gaps between adjacent straps, each counted in every window that it
crosses: the deck reads M8.S.8 as 1 um of spacing beside any edge 1 um long or
more, where the manual's figure takes W1 to be the wire's width.

Router violations: 0 and 0 (detailed routing and the ECO's routing, and
sign-off's routing check); routing, grid, placement and lvs pass in both.

Timing at the ECO stage:

======================================= ============= =============
Figure                                  before        after
======================================= ============= =============
flow's own, setup, slow corner          +29.1 ps      +66.5 ps
flow's own, hold, fast corner           +11.4 ps      +12.4 ps
sign-off, setup (SS, func)              +51.3 ps      +73.2 ps
sign-off, hold (FF)                     +10.6 ps      +12.1 ps
======================================= ============= =============

The placements differ, so these are not the M8 layer's doing. On one routed
layout (the ECO database of the before build), extracting again with the M8
straps added raises the total wire capacitance from 57.01 pF to 57.50 pF
(+0.85%; up to 24% on a net with long M7 wires) and moves the flow's setup slack
from +29.06 ps to +28.23 ps and hold from +11.35 ps to +11.61 ps
(``measure/m8cap.tcl``, ``m8_capacitance.log``). The M8 plane over M7 costs
under 1 ps.

A picture of the west edge after the change, M8 straps hatched red, the end
stacks' M7 pads orange at x = 1.35 um, M9 straps cyan:
``measure/west_edge_after.png`` (KLayout, ``measure/west_edge.py``).

Not done or unchecked
---------------------

8. Only the layout, decks, slack and electrical groups of sign-off ran on the
   after layout, not a whole sign-off run; the README's signed-off figures are
   those of run ``release-1``, without the M8 layer.

9. Sign-off's drc check judged 36 windows of each layout; the own run of all 96
   windows is not sign-off's check.

10. M8.S.8 as the deck reads it is broken by every gap between the straps. If the
    foundry's rule were that reading, no horizontal M8 strap could pass within
    1 um of the other net's stacks, which stand on every rail under every M9 strap
    of that net, and the M8 layer could not be drawn.

11. The drop is still highest midway between two straps of a net, at clock leaf
    buffers. A stack from M8 to the rail midway between the M9 straps would halve
    that span of rail, at the cost of one more column of pads a strap pitch; it
    was not tried.

12. IHP is unchanged: TopMetal2 carries nothing.

Against the newer main
----------------------

13. The change was also applied to commit 34f128c of main (which thins the
    stacks to every second strap of a net on each rail, ``thin_via_stacks``) and
    built in ``/var/cache/aylsham/m8build/onmain``, only to see that the two
    work together: 2,448 V8 joins are added where stacks were taken out, the end
    stacks are drawn, and check_power_grid passes. Its global route ended with 86
    and then 43 gcell edges over the adjusted capacity (30 and 13 without the
    change, ``onmain_base``), and the flow's setup at the ECO stage read +58.6 ps
    (+76.3 ps without). With the M8 straps alone and no end stacks
    (``onmain_noends``), which take no signal track, it read 74 and 53 edges and
    +53.9 ps: there too the placements take another course from the first
    timing-driven step on, and the change was not signed off on that commit.
    The own DRC run on all 96 windows of that layout (``measure/drc96_onmain``)
    finds markers in stock rules only, M8.S.8 among them (the same 287 gaps).
