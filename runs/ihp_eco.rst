IHP ECO round on the routed layout
==================================

The runs below are of ``dsp_core`` at NREGS = 24 on 2026-12-23. The eco stage
starts from the final stage's database, which is the layout of the second run in
"IHP timing closure". Each layout is judged by the sign-off's slack, clocks and
electrical groups on its DEF, and the eco layouts by the routing group as well,
one kit at a time. Three eco rounds were judged; the third is the one that the
scripts now give.

Cause
-----

1. The final layout missed setup at the slow corner by 0.175 ns on 13
   endpoints, 1.005 ns in all. From the sign-off report of the final layout::

     -0.1754 u_buf0.head[23]$_DFF_P_ to u_cl0.ex1_operand[5]$_DFF_P_/D
     -0.1519 u_buf0.head[18]$_DFF_P_ to u_cl0.ex1_operand[37]$_DFF_P_/D
     -0.1471 u_buf0.head[16]$_DFF_P_ to u_cl0.ex1_operand[39]$_DFF_P_/D
     -0.1246 u_buf0.head[40]$_DFF_P_ to u_cl0.ex1_operand[114]$_DFF_P_/D
     -0.1178 u_buf0.head[22]$_DFF_P_ to u_cl0.ex1_operand[1]$_DFF_P_/D

2. On the worst path ``remap39777`` (sg13g2_nand4_1), made by the repair's
   rebuilt logic, drives a net that the global routes gave 0.036 pF and the
   sign-off 0.0745 pF. Its delay is 1.154 ns there. A margin at global route
   does not reach such ends ("IHP timing closure", item 11).

3. The flow's timing on its own extraction read that path at +0.1415 ns, 0.317
   ns better than the sign-off. The sign-off's parasitics of the slow corner
   carry the extracted capacitance times 1.12 (0.88 at the fast corner), and
   0.0669 pF times 1.12 gives the 0.0745 pF above. The platform's wire values
   also set the resistance of Via1 to Via4 to 2 ohms in the database, where
   the technology LEF gives 20, and TopVia1 and TopVia2 to a tenth of theirs.

Fix
---

4. The eco stage extracts the routed layout with the cut resistances of the
   technology LEF, and reads the extraction at each corner with its
   capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. On
   these wires the worst path of item 1 reads -0.167 ns, within 8 ps of the
   sign-off.

5. On those wires it repairs slew, capacitance and fanout, then setup at a
   margin of 0.2 ns, then hold at a margin of 0.03 ns. Fill comes out first.
   Cells that the repair left as they were are locked during legalisation, so
   that only new and resized cells move. The wires of each net whose pins
   changed or moved are taken out, and the incremental global route and the
   detailed route wire those nets again. Fill goes back, and the database,
   DEF, netlist and, by the Makefile, the GDS are written before the last
   extraction.

6. Setup repair resized 123 cells (110 up, 13 down) and added no buffer. Hold
   repair added 212 buffers and resized 66 cells (60,838 cells before, 61,050
   after). 595 nets were wired again and 212 were new; the detailed route
   ended with 0 violations.

7. Eco rounds, by the sign-off:

   ========================================= ========= ========= ==========
   Round                                     setup     hold,     flow setup
                                             slow (ns) fast (ns) after (ns)
   ========================================= ========= ========= ==========
   final layout, no round                    -0.1754   +0.0086   --
   1: margin 0.1 ns, database cuts           +0.0132   +0.0086   +0.104
   2: margin 0.1 ns, LEF cuts                +0.0128   +0.0086   +0.088
   3: margin 0.2 ns, LEF cuts (taken)        +0.1106   +0.0085   +0.196
   ========================================= ========= ========= ==========

   After the round the sign-off reads setup 0.075 to 0.09 ns worse than the
   flow. On the worst path of rounds 1 and 2 (``u_buf1.head[21]`` to
   ``u_cl1.ex1_operand[30]``) the sign-off's extraction gives the nets of the
   nand4_1 and nor3_1 5% and 6% more capacitance than the flow's, with the
   same scale. The margin of 0.2 ns covers that difference.

Reports
-------

8. The flow's own timing on extracted wires, round 3, before and after (ns):

   ================================= ========= =========
   Flow figure                       before    after
   ================================= ========= =========
   setup slack, slow                 -0.167    +0.196
   total negative slack, slow        -0.663    0
   hold slack, fast                  +0.045    +0.058
   hold slack, slow                  +0.175    +0.213
   loop L1 slack, slow               +0.526    +0.526
   loop L2 slack, slow               +0.713    +0.713
   ================================= ========= =========

9. Sign-off figures (ns):

   ================================= ========= =========
   Sign-off figure                   final     eco
   ================================= ========= =========
   setup slack, slow                 -0.1754   +0.1106
   setup endpoints missed            13        0
   hold slack, fast                  +0.0086   +0.0085
   hold slack, typical               +0.0490   +0.0489
   hold slack, slow                  +0.1043   +0.1047
   clock latency                     1.422     1.423
   clock skew                        0.131     0.131
   port register skew                0.056     0.056
   clock pin slew, typical (ps)      64.2      64.2
   router violations                 --        0
   ================================= ========= =========

   The worst setup path of the eco layout::

     0.1106 u_buf0.head[45]$_DFF_P_ to u_cl0.ex1_operand[70]$_DFF_P_/D

   On the eco layout every item of slack, clocks, electrical and routing
   passed but one in each group: the pending row of the group, which the
   sign-off asks to remove since nothing fails under it.

10. L1 and L2 close in one cycle on the eco layout (item 8); no exception of the
    constraints names their registers, and the stage changes no constraint.

Not done or unchecked
---------------------

11. The narrowest hold at sign-off stays on ``scan_in`` paths at the fast
    corner (+0.0085 ns), which the flow reads at +0.058 ns: the round's single
    hold margin does not reach them, for the reason given in "IHP timing
    closure", item 14.

12. The sign-off's extraction and the flow's differ by up to 6% on single
    nets after the scale. The stage covers that by its setup margin, not by
    matching the extraction.

13. Antenna, DRC, LVS, power, IR drop and the other sign-off groups were not
    run on the eco layout.

14. The router's stop on a pin without an access point, which a rerouted
    block can meet, did not occur and has no handling in the stage.

15. The eco outputs were made with the final database held as it was (make's
    -o on it), since the floorplan scripts were being changed at the time. A
    full layout run after those changes has not been through the eco stage.
