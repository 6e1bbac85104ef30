ASAP7 timing closure: clock trees, hold at both corners, ports and scan enable
==============================================================================

The runs below are layout runs of ``dsp_core`` at NREGS = 24 on 2026-12-23,
judged by the sign-off's slack, clocks and electrical groups on the routed DEF.
The first (before) is the flow as it stood after the integration of the layout
flow. The second and third carry the changes below and differ only in the hold
margin of paths from input ports.

Cause
-----

1. Hold failed at every corner, worst at the slow one (-51.5 ps), on 164 to
   201 endpoints. All of them start at an input port (``pt_in_valid``,
   ``pt_in_data``, ``cfg_addr``, ``bnd*_data``, ``mem*_rdata``, ``scan_in``) or
   are scan shift paths (``QN`` to ``SI``). A port's delay counts from the
   register nearest the mean clock arrival, so a port path with no cell on it
   misses hold by the clock's spread with derates (30 ps at the fast corner),
   the hold uncertainty of 10 ps and the flop's hold time. From the sign-off
   report of the first run, slow corner::

     -0.0515 pt_in_valid to u_pass.stage1_valid$_DFF_P_/D

2. The repair of the tree stage gave up on these ends. It reported no free
   sites near them: the stage 1 flops of the sample bus lie in their fence,
   which keeps out every cell that is not of its group, and the rows of the
   load/store band run at 70% to 83% locally against 55% over the core. It
   left 599 ends under 0 at the fast corner, 247 of them ``mem*_rdata`` paths.
   Repeating the repair or raising its buffer limit changed nothing.

3. 179 ports met logic with no buffer between (electrical, port_buffers),
   since the flow buffered no port.

Fix
---

4. Each bare port that switches gets a buffer at placement, next to its pin
   (446 ports). Ports already driven by an inverter (the sample bus outputs) are
   left as they are, so that each bus output stays one stage from its flop.

5. Behind the tree the constraints are read again with the tree marked as
   built, then setup is repaired, then hold is repaired at both corners, first
   to 0 and then to the margin of 12 ps. Asked for the margin at once, the
   repair mended fewer ends than in two steps.

6. The ends that the repair leaves get hold pads: one BUFx2 before the end pin
   in each pass, until every end meets its margin, on ends with at least 60 ps
   of setup slack only. An end inside a fence gets its pad beside the cell that
   drives it, outside the fence. Legalization runs between two rounds of
   padding. The same is done on the global routes. 3,963 pads were placed in
   the third run.

7. The second run met hold at every corner but on three ``scan_in`` paths
   (-3.5 ps at the fast corner). On those paths the global-route estimate gave
   the port buffer's net 9.9 fF where the extraction gave 0.5 fF, and the
   clock 7 ps more latency at the capturing flop. Paths from input ports are
   therefore padded to a margin of 22 ps, and the others keep 12 ps.

8. The clock tree stays as it was (BUFx4, BUFx8 and BUFx12f, clock wires priced
   on M5, skew bounded at 30 ps): its own skew is 15 to 19 ps, and the rest of
   each hold miss was derate and uncertainty, which no tree removes.

Reports
-------

9. Clock trees at global route, third run, from the flow's own report (ps; the
   insertion delay of a register is midway between its early and late
   arrival)::

     clock clk slow 5415 172.4874 181.5756 191.5241 19.0367 52.5644
     clock clk fast 5415 102.1144 108.9643 119.7099 17.5954 35.2619
     levels clk 5 6
     tree_buffers clk 404
     clock cfg_clk slow 57 69.8298 70.6745 71.5622 1.7324 15.8272
     clock cfg_clk fast 57 40.7019 41.7984 42.6577 1.9558 9.3878
     port_tree scan_en levels 7 buffers 248 sinks 5596 largest_fanout 64

   The columns are sinks, least, mean and largest insertion delay, skew, and
   the spread of arrivals with derates.

10. The buffer tree of ``scan_en`` is built by the repair of slew and
    capacitance at placement. ASAP7's Liberty sets no fanout limit.

=============================== =============== =============== ===============
Sign-off figure                 first run       second run      third run
=============================== =============== =============== ===============
setup slack, slow (ns)          +0.0696         +0.0737         +0.0774
hold slack, slow (ns)           -0.0515         +0.0041         +0.0204
hold slack, typical (ns)        -0.0420         -0.0020         +0.0098
hold slack, fast (ns)           -0.0376         -0.0035         +0.0045
hold endpoints missed, fast     201             3               0
ports without buffer            179             0               0
clock latency (ns)              0.178           0.169           0.169
clock skew (ns)                 0.017           0.019           0.017
port register skew (ns)         0.010           0.006           0.009
clock pin slew, typical (ps)    26.4            24.3            23.2
=============================== =============== =============== ===============

In the third run every item of the slack, clocks and electrical groups passes,
in both modes at the slow, typical and fast corners. Each group still reports a
failure for its row in the list of open items, which no longer fails.

Not done or unchecked
---------------------

11. The loops L1 and L2 carry no exception and close in one cycle. Their
    slack at global route in the third run is +112.2 ps and +93.2 ps.

12. The worst hold at the fast corner in the third run is +4.5 ps, again on
    ``scan_in`` paths (``scan_in[0]`` to ``u_cl0.u_mac.g_accumulator[0].value[6]``).
    The flow had them at 22 ps or more on the global routes, so the estimate
    still reads these port paths 17 ps better than sign-off.

13. The flow's own timing at the final stage is taken before the extraction
    is read, so it counts no wires, and its hold figure (-6.5 ps fast in the
    third run) does not stand for the routed layout.

14. The hold pads add about 2.6% of cell area (utilization 60.8% at global
    route against 55% after placement).
