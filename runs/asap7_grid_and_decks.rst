ASAP7 supply grid, routing layers and decks
===========================================

The runs below are layout runs of ``dsp_core`` at NREGS = 24 on 2026-12-23,
judged by the sign-off's placement, macros, grid, routing, antenna, power, ir,
drc and lvs checks. The first (before) is the integrated flow with its first
grid, on the netlist synthesized at 04:38. The second (after) is the flow with
the grid below, on a netlist synthesized at 05:54 from the RTL of that time,
made in a build folder of its own with ``make BUILD=build/pdn``.

Cause
-----

1. The first grid carried its via stacks from the M2 rails to M8 on M7 straps
   (0.544 um at the mesh pitch), because horizontal rails meet no crossing with
   the horizontal M8. The straps put the supply on a signal layer and took 8.4%
   of the M7 tracks.

2. The grid tool's vias between M6 and M7 stood 34 nm apart, where the deck
   wants 45 nm. From the sign-off report of the first run::

     fail rule/V6.S.1-2-3: 7032 of 'Min. spacing between V6 : 45nm' at (81.95, 44.82) ...
     note: 52563 markers lie in 14 rules that stock blocks break too, and are not judged

3. The drop had only been estimated by hand. Power and ir could not run on the
   first layout, because its netlist predates an RTL change and the workload
   failed on it.

Fix
---

4. The M2 rails now join vertical M9 straps directly, by stacks through M3 to
   M8 at every crossing of a rail with a strap of its net. Nothing of the grid
   is drawn on M7 or M8 but the stacks' pads. No M8 straps are drawn: a
   horizontal strap would cover rails of the other net and cut their stacks,
   and the rails would lose their feed.

5. Each stack is three cuts wide at a cut pitch of 0.114 um, on every cut
   layer. That keeps V6 and V7 over 45 nm apart and V8 over 57 nm, and limits
   the pads to about 0.27 um across, so that a stack blocks few of the vertical
   tracks under a strap.

6. The straps are 2.0 um wide, the widest that M9.W.5 allows, at 6.48 um per
   net, from the drop budget (Floorplan and clocking, section 5). They run to
   the die edge, and the supply pins are the straps.

7. The floorplan stage writes both ends of every supply pin as feed points
   (``supply_feeds.txt``); the configuration's ``[power] sources`` are those
   points, so the drop check feeds the grid where the chip does.

8. The picture of a stage (``dsp_core.png`` in the stage's folder, made for the
   placement and ECO stages) is drawn by KLayout from the DEF, with the
   registers of each unit in a colour of their own, the other cells in grey,
   the wires of the sample bus, a legend and a scale bar. The OpenROAD picture
   that it replaces showed every signal wire and no unit.

Results
-------

================================== ====================== ======================
Figure                             before                 after
================================== ====================== ======================
grid layers                        M1, M2, M7, M8, M9     M1, M2, M9
M9 straps (width, pitch a net)     1.6 um, 12.96 um       2.0 um, 6.48 um
grid, routing, lvs, placement      pass                   pass
drc beyond stock rules             7,032 (V6.S.1-2-3)     0
drc stock markers                  52,563                 38,877
signal wire on M7                  23,717 um              18,018 um
signal wire on M8, M9              0                      0
power (TT, workload)               not run                6.03 mW
drop on VDD                        not run                4.48 mV, 0.64%
drop on VSS                        not run                3.38 mV, 0.48%
================================== ====================== ======================

The two netlists differ (32,205 and 36,561 placed cells), so the wire lengths
compare the layouts only roughly. Lines from the sign-off report of the second
run::

  drop/VDD pass 0.63943 % (at most 3), 4.48 mV at u_pass.stage1_data[102]$_DFF_P_ (1.89, 18.63)
  drop/VSS pass 0.48257 % (at most 3), 3.38 mV at u_pass.out_data[96]$_DFF_P_ (117.045, 17.82)
  note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources

9. The worst drop lies in the columns of the sample bus's flops against the
   west and east edges, which switch every cycle. The west column lies between
   the die edge and the first VDD strap, the east one beyond the last VSS
   strap, and most of the drop is along those straps from their ends. The
   south end of the first VDD strap carries 0.80 mA, against 0.23 mA on
   average at the 36 ends (``ir/VDD.current.csv``). A pair of straps over each
   edge column would lower it. The block's share is 1% (7 mV), so it is left.

Not done or unchecked
---------------------

10. Power and ir ran on a copy of the final layout in which the port buffers
    and their nets were renamed without brackets. Named as the flow names them
    (``port_buffer_bnd0_data[0]``), the check stops with "the parasitics do not
    fit the layout". The renaming is no fix: the flow must name them so.

11. drc ran on 36 of the die's 96 windows, as sign-off draws them; the other
    60 are unchecked in this run.

12. The project's own check of the routing layers fails on every routed DEF,
    since it reads the router's patches (``RECT ( ... )``) as wires on a layer
    named ``(``. The layers were read from the sign-off routing figures above
    instead.

13. The stock rules that the deck reports (38,877 markers, among them the
    stacks' ``V2.M3.AUX.2``, ``V5.M6.AUX.2`` and ``V7.M8.AUX.2``) are not judged
    by sign-off and were not examined.
