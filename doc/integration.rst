=========================
Integration of the macros
=========================

Figures are given as ASAP7 | IHP. Each figure names the run that it comes from:
the ECO stage is ``make eco``, which writes ``build/<kit>/eco/``; the views are
``make handoff``; their checks are ``make check-handoff``.

1. Views
--------

1.1. ``make handoff`` writes the views of both macros, ``make handoff-asap7``
and ``make handoff-ihp`` those of one, into ``build/<kit>/handoff/``. Every view
comes from the routed database of the ECO stage, the last layout stage. The
views do not run the layout: a view whose source is missing or older than the
ECO stage's DEF fails, and ``make eco`` comes first.

==================== ========================== ==========================================
file                 view                       made by
==================== ========================== ==========================================
dsp_core.gds         layout, cells merged       a copy of the ECO stage's GDS
dsp_core.lef         abstract                   ``flow/stages/abstract.tcl``
dsp_core.v           routed netlist             a copy of the ECO stage's netlist
dsp_core_slow.lib    timing model, slow corner  ``flow/stages/timing_model.tcl``
dsp_core_fast.lib    timing model, fast corner  ``flow/stages/timing_model.tcl``
dsp_core_typical.lib timing model, typical      ``flow/stages/timing_model.tcl``
dsp_core_<c>.spef    extracted wires, corner c  a copy of the ECO stage's extraction
dsp_core.sdc         constraints                ``flow/stages/constraints.tcl``
==================== ========================== ==========================================

1.2. The abstract has the die as its size, 119.475 x 79.65 um | 1468.53 x
979.02 um, every port as a pin on the layer of the layout, and each layer that
the block uses blocked over the whole die: LVTN, LVTP and M1 to M9 | Metal1 to
Metal5 and TopMetal1. The top routes over the block only on layers above these
(run: ``make handoff``; ``make check-handoff`` compares the abstract's size, pins,
layers and shapes with the ECO stage's DEF: 797 pins and 903 | 912 shapes, all
equal).

1.3. Each timing model is written in a session of its own with one corner
loaded, on that corner's extraction. With several corners in one session the
fast model took the slow corner's clock-to-output. From ``clk`` to
``pt_out_valid``, at the least slew and load, the late rising delay is 236.38 ps
at the slow corner and 136.62 ps at the fast one | 1.969 ns and 0.838 ns (run:
``make check-handoff``, which also reads every model in OpenSTA).

1.4. The models are written from a copy of the block's constraints without the
``set_driving_cell`` line. The copy is made at run time into
``build/<kit>/handoff/logs/``. The timing model counts the driving cell of the
clock ports into every arc, and the top gives its own drivers.

1.5. The models hold every arc of the scan ports: the constraints are read as the
flow reads them, with ``scan_en`` free. The model writer leaves out the two false
paths that name ``-through scan_en`` (warning LPN-0006), so the model is tighter
than the block there.

1.6. The corners are the kit's slow, fast and typical libraries: SS, FF and TT
LVT at 0.63 V 100 C, 0.77 V 0 C and 0.7 V 25 C | 1.08 V 125 C, 1.32 V -40 C and 1.2 V 25 C. The
capacitance of the extraction is scaled by 1.0 at every corner | 1.12 at the slow
corner and 0.88 at the fast one; the typical SPEF is the unscaled extraction.

1.7. ``dsp_core.sdc`` is written from the block's constraints as the flow reads
them, on the routed clock tree at the slow corner. The reference pin of each
port budget, the register nearest the mean clock arrival, is written out by name,
so the file stands without the sign-off procedures that the source constraints read.

2. Pass-through bus
-------------------

2.1. ``pt_in_data[0]`` to ``pt_in_data[127]`` and then ``pt_in_valid`` lie on
the west edge, from south to north. ``pt_out_data`` and ``pt_out_valid`` lie on
the east edge, each bit at the same y as its input bit. Both neighbours of the
block must place their bus pins in this order and at these heights (run: the ECO
stage's DEF).

====================== ================================ ===========================
figure                 ASAP7                            IHP
====================== ================================ ===========================
``pt_in_data[0]``      y 5.436 um                       y 141.12 um
``pt_in_data[127]``    y 21.712 um                      y 247.80 um
``pt_in_valid``        y 21.852 um                      y 248.64 um
pitch                  0.108 to 0.148 um, uneven        0.84 um
even bits and valid    M4                               Metal3
odd bits               M6                               Metal5
west pins, centre x    0.035 to 0.042 um                0.36 um
east pins, centre x    119.433 to 119.44 um             1468.17 um
====================== ================================ ===========================

2.2. On ASAP7 the pitch is not even: a neighbour reads the heights of each bit
from ``dsp_core.lef``, not from a formula.

3. Supplies
-----------

3.1. The supply pins are ``VDD`` and ``VSS``, vertical straps from the south edge
to the north edge, 2.0 um | 4.0 um wide on M9 | TopMetal1 (run: the ECO stage's
DEF). There are 18 straps of each net | 19 of VDD and 20 of VSS, at a pitch of
6.48 um | 75.6 um for each net (Floorplan and clocking, section 5.7).

3.2. The chip feeds each supply pin at both of its ends, on the north and south
edges of the die. The sign-off drop check of the block is fed at those points
alone. Any feed that the chip adds along a pin lowers the drop (Floorplan and
clocking, section 5.5).

3.3. The block's share of the static drop is one third of the limit, 1% of
0.7 V (7.0 mV) | 0.67% of 1.2 V (8.0 mV) on each rail. The chip keeps the rest,
2% | 1.33%, for its own grid (Floorplan and clocking, section 5.4).

4. Clocks and budgets
---------------------

4.1. ``clk`` has a period of 1.01725 ns | 5.08626 ns, and ``cfg_clk`` 10 ns |
20 ns in the functional mode. Both are 10 ns | 40 ns in the shift mode. The two
are asynchronous (dsp_core interface, section 1).

4.2. Each port's budget is a share of its clock's period, counted from the mean
clock arrival at the block's registers: 40% for the bundle ports, ``stall``,
``rst_n``, the scan ports and ``scan_en``; 50% for the memory ports and the
register port; 55% for the pass-through bus (dsp_core interface, section 2). The
top's paths to and from a port keep the rest of the period.

4.3. The routed block met its constraints at the ECO stage with a worst setup
slack of 29.05 ps | 0.100 ns at the slow corner and a worst hold slack of 11.35 ps
| 0.060 ns at the fast corner (run: ``make eco``, ``timing.txt``).

5. What the integrator does
---------------------------

5.1. Place each neighbour of the pass-through bus so that its pins meet the
heights and layers of section 2.

5.2. Feed ``VDD`` and ``VSS`` at both ends of every strap, on the north and south
edges.

5.3. Keep the chip's own drop to its part of the limit (section 3.3).

5.4. Time the block with the model of each corner in a session of its own, or
flat with ``dsp_core.v``, ``dsp_core_<corner>.spef`` and ``dsp_core.sdc``.

5.5. Hold ``scan_en`` at 0 for the functional mode: the constraints leave it
free.

5.6. Give the block's inputs their own drivers at the top: the models carry
none.

5.7. Route over the block only on layers that the abstract leaves free.
