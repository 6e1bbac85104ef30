IHP timing closure: clock trees, setup on routed wires, ports and tie cells
===========================================================================

The runs below are layout runs of ``dsp_core`` at NREGS = 24 on 2026-12-23,
judged by the sign-off's slack, clocks and electrical groups on the routed DEF.
The first (before) is the flow as it stood after the integration of the layout
flow, the second carries the changes below. Trial runs of the tree and the
repair margins were judged at placement and global route.

Cause
-----

1. The tree of ``clk`` was 21 levels deep, with 1,855 buffers and 2.37 to 2.44
   ns of insertion delay. The distance between buffers was given as 100 um, and
   the tree builder raised it to 151 um and joined far cells in twos to fours.
   Setup then failed at the slow corner by 0.288 ns on a path whose launching
   and capturing branches part after the fourth buffer, so that 1.7 ns of each
   branch carried the 5% derates::

     -0.2884 u_cl0.ex2_alu_dst[1]$_DFF_P_ to u_cl0.u_regfile.g_entry[15].value[8]$_DFF_P_/D

2. 129 ports met logic with no buffer between (electrical, port_buffers).

3. The reset pins of 5,472 flops were tied to one tie cell, which the timing
   repair of the first global placement had buffered into a tree of 8 loads a
   net.

4. One ``scan_in`` path missed hold at the fast corner by 7 ps.

Fix
---

5. The tree is built without a distance between buffers, in leaf clusters of
   at most 8 sinks (the Liberty fanout limit binds clock nets too) and with a
   skew bound of 150 ps. Trials on the same placement:

   ============================== ======== ========= ===================
   Tree option                    levels   buffers   insertion (ns, slow)
   ============================== ======== ========= ===================
   distance 100 um (before)       21       1,855     2.37 to 2.44
   no distance (taken)            9        1,028     1.41 to 1.50
   distance 600 um                9        1,034     1.39 to 1.49
   leaf slew aim of 150 ps        8        1,053     1.29 to 1.37
   ============================== ======== ========= ===================

   The leaf slew aim of 150 ps gave 142 ps at the slow corner, too near the
   limit of 150 ps at the typical one, and was not taken.

6. Each tied pin gets a tie cell of its own before the first placement (5,472
   tie-high cells), so no tie cell drives a buffer tree.

7. Each bare port that switches gets a buffer next to its pin (741 ports).

8. Behind the tree the constraints are read again, then setup is repaired with
   a margin and hold at both corners with a margin of 0.03 ns, first to 0 and
   then to the margin, on the placement and again on the global routes. The
   hold pads of the ASAP7 flow found no end left to pad.

9. The setup margin was raised from 0.05 ns to 0.6 ns. With 0.05 ns a trial
   reached +0.298 ns at global route and -0.138 ns on the flow's own extraction
   of the routed layout. With 0.6 ns the repair reached +0.46 ns at global
   route (it does not reach the margin) and +0.307 ns on that extraction.

Reports
-------

10. Clock trees at global route, second run, from the flow's own report (ns;
    sinks, least, mean and largest insertion delay, skew, spread with
    derates)::

      clock clk slow 5415 1.3457 1.4129 1.4828 0.1371 0.2786
      clock clk fast 5415 0.5918 0.6294 0.6634 0.0716 0.1344
      levels clk 8 9
      tree_buffers clk 1042
      clock cfg_clk slow 57 0.6652 0.6763 0.6817 0.0165 0.0838
      clock cfg_clk fast 57 0.2864 0.2918 0.2946 0.0082 0.0373
      port_tree scan_en levels 15 buffers 2234 sinks 5596 largest_fanout 8

=============================== =============== ===============
Sign-off figure                 first run       second run
=============================== =============== ===============
setup slack, slow (ns)          -0.288          -0.175
setup endpoints missed          8               13
hold slack, fast (ns)           -0.0072         +0.0086
hold slack, typical (ns)        +0.0350         +0.0490
ports without buffer            129             0
clock latency (ns)              2.452           1.422
clock skew (ns)                 0.141           0.131
port register skew (ns)         0.064           0.056
clock pin slew, typical (ps)    70.1            64.2
=============================== =============== ===============

Not done or unchecked
---------------------

11. Setup still fails at the slow corner after routing, by 0.175 ns on 13
    endpoints, on paths that had 0.7 to 0.8 ns at global route. On the worst
    of them a nand4_1 made by the repair's rebuilt logic drives a net that the
    global-route estimate gave 0.036 pF, the flow's extraction 0.067 pF and
    the sign-off 0.0745 pF, and its delay grows from 0.63 ns to 1.15 ns::

      -0.1754 u_buf0.head[23]$_DFF_P_ to u_cl0.ex1_operand[5]$_DFF_P_/D

    A margin at global route cannot reach such ends. A repair on the extracted
    wires of the routed layout, ahead of the layout that the sign-off reads,
    is the next step.

12. The loops L1 and L2 carry no exception and close in one cycle. Their slack
    at global route in the second run is +0.591 ns and +0.855 ns; on routed
    wires they were not measured apart.

13. The ``scan_en`` tree is 15 levels deep under the fanout limit of 8. It is
    timed in the flow's constraints only, since the sign-off's modes hold
    ``scan_en`` constant, and it met setup there. A shallower tree was not
    tried.

14. The sign-off hold figure at the fast corner (+0.0086 ns) is 0.022 ns under
    the flow's margin of 0.03 ns, on ``scan_in`` paths as on ASAP7. Paths from
    input ports are since padded to 0.06 ns. That was run through the tree
    stage only (hold +0.060 ns at the fast corner there, 235 pads), not through
    routing and sign-off.

15. The flow's own timing at the final stage is taken before the extraction
    is read, so it counts no wires.
