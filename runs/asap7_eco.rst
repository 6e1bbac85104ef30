ASAP7 ECO round on the routed layout
====================================

The runs below are of ``dsp_core`` at NREGS = 24 on 2026-12-23. The eco stage
starts from the final stage's database, which is the layout of the third run in
"ASAP7 timing closure". Both layouts are judged by the sign-off's slack, clocks,
electrical and routing groups on their DEF, one kit at a time.

Cause
-----

1. Before the round the final layout met every timing limit at sign-off. Its
   narrowest ends were hold paths from input ports at the fast corner, from the
   sign-off report of the final layout::

     0.0045 scan_in[0] to u_cl0.u_mac.g_accumulator[0].value[6]$_DFF_P_/D
     0.0069 scan_in[14] to u_buf1.tail[65]$_DFF_P_/D

2. No repair of the flow had yet seen extracted wires: setup and hold were
   last repaired on the global routes.

Fix
---

3. The eco stage extracts the routed layout, with the cut resistances of the
   technology LEF where it gives them (it gives none on ASAP7, so those of the
   platform's wire values stand). The kit has one set of extraction rules, so
   the slow and the fast corner read the same capacitance.

4. On those wires it repairs slew, capacitance and fanout, then setup at a
   margin of 20 ps, then hold at a margin of 10 ps. Fill comes out first. Cells
   that the repair left as they were are locked during legalisation, so that
   only new and resized cells move. The wires of each net whose pins changed
   or moved are taken out, and the incremental global route and the detailed
   route wire those nets again. Fill goes back, and the database, DEF, netlist
   and, by the Makefile, the GDS are written before the last extraction.

5. The round found no setup or slew miss. Hold repair added 423 buffers and
   resized 75 cells for ends that met hold narrowly (36,486 cells before,
   36,909 after). 558 nets were wired again and 423 were new; the detailed
   route ended with 0 violations.

Reports
-------

6. The flow's own timing on extracted wires, before and after the round (ps):

   ================================= ========= =========
   Flow figure                       before    after
   ================================= ========= =========
   setup slack, slow                 +68.5     +68.5
   hold slack, fast                  +10.5     +11.9
   hold slack, slow                  +30.7     +35.3
   loop L1 slack, slow               +123.2    +123.2
   loop L2 slack, slow               +96.0     +96.0
   ================================= ========= =========

7. Sign-off figures (ns):

   ================================= ========= =========
   Sign-off figure                   final     eco
   ================================= ========= =========
   setup slack, slow                 +0.0774   +0.0774
   hold slack, fast                  +0.0045   +0.0042
   hold slack, typical               +0.0098   +0.0101
   hold slack, slow                  +0.0204   +0.0209
   clock skew                        0.0167    0.0168
   port register skew                0.0086    0.0086
   clock pin slew, typical (ps)      23.2      23.2
   router violations                 --        0
   ================================= ========= =========

   On the eco layout every item of slack, clocks, electrical and routing
   passed but one in each group: the pending row of the group, which the
   sign-off asks to remove since nothing fails under it.

8. L1 and L2 close in one cycle on the eco layout (item 6); no exception of the
   constraints names their registers, and the stage changes no constraint.

Not done or unchecked
---------------------

9. The round did not widen the narrowest hold at sign-off: it fell from
   +4.5 ps to +4.2 ps, on the port paths of item 1. The flow read its
   narrowest hold at +10.5 ps before the round and +11.9 ps after; on port
   paths it reads better than the sign-off, for the reason given in "ASAP7
   timing closure", item 7, and the round's single hold margin of 10 ps does
   not reach them. The 423 hold buffers went to ends that the sign-off does
   not read as narrowest.

10. Antenna, DRC, LVS, power, IR drop and the other sign-off groups were not
    run on the eco layout.

11. The router's stop on a pin without an access point, which a rerouted
    block can meet, did not occur and has no handling in the stage.

12. The eco outputs were made with the final database held as it was (make's
    -o on it), since the floorplan scripts were being changed at the time. A
    full layout run after those changes has not been through the eco stage.
