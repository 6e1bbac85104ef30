=========================
Integration of the macros
=========================

Figures are given as ASAP7 | IHP. Each figure names the run that it comes from:
the ECO stage is ``make eco``, which writes ``build/<kit>/eco/``; the views are
``make handoff``; their checks are ``make check-handoff``. The figures of the views
and their checks come from the working build of run ``closure-3``
(``build/<kit>/eco`` and ``build/<kit>/handoff``, layouts of commit 771ea39, which
release 1.0 rebuilt from a clean clone); the run ``closure-3`` below names it. The tables that a
script writes (sections 1.8, 2.3 and 4.4, files ``doc/integration_*.rst``) name
their generator and run in their first lines, and ``make integration-tables
HANDOFF_RUN="name"`` writes them again from the present views.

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
Metal5 and TopMetal1. The top routes over the block only on layers above these.
``make check-handoff`` compares the abstract with the ECO stage's DEF
(``checks/handoff_lef.py``: size, pins, direction, use, layers and shapes) and
with the GDS (``checks/handoff_gds.py``, reading the GDS's pin and label layers
from the kit's KLayout technology): the same size as the GDS's die box with
nothing drawn outside it, every pin shape of the LEF a pin shape of the GDS's top
cell on the same layer with the same corners and the other way round, every GDS
label inside a shape of the pin that it names, and every shape that the GDS draws
on a routing layer (its cells' included) covered by the LEF's obstructions and
pins of that layer. Run ``closure-3``: 797 pins and 903 | 912 shapes equal in
the DEF, the LEF and the GDS, 797 labels, the die equal, and the GDS draws on M1
to M9 | Metal1 to Metal5 and TopMetal1, all covered.

1.3. Each timing model is written in a session of its own with one corner
loaded, on that corner's extraction. With several corners in one session the
fast model took the slow corner's clock-to-output.

1.3.1. ``make check-handoff`` reads every model in OpenSTA and compares every
port of the slow and fast models with the block's own timing of that port at the
same driver, load and corner (``checks/timing_views.py``). The block is timed in
an OpenSTA session of its own per corner: ``dsp_core.v``, the corner's SPEF and
cell libraries, and ``dsp_core.sdc`` with its 5% OCV derates, without its port
budgets, drivers, loads and clock uncertainty, which the models do not carry;
paths between the two clocks are cut, as the models' arcs are per clock. Each
input arrives at its clock's edge with no external delay, and each port is
driven and loaded as the table entry compared (the clock pin's slew, the input's
slew, the output's load), at two entries of every table: the first of each axis,
and one in its middle. Compared are: the ``setup_rising`` arcs (rising and
falling input) with the clock's period less the input's latest required time;
the ``hold_rising`` arcs with its earliest required time; the ``rising_edge``
arcs (late: the group without ``sdf_cond``; early: the group with it) with the
late and early arrival at the output; and each pin's capacitance with its net's
load in the block (wire and cell pins). A figure agrees within 5 ps or 2% of the
block's, whichever is larger; a missing arc on either side, or a port that cannot
be read, fails. Every figure is in ``build/handoff_check/<kit>/timing_views_<corner>.txt``.

1.3.2. The models carry the block's 5% OCV derate in every arc.
``write_timing_model`` (laypnr 0.25.0) writes the setup, hold, pulse-width and
period arcs with the derates of its session, but the clock-to-output arcs
(``rising_edge``) and the clock-tree arcs (``min_clock_tree_path``,
``max_clock_tree_path``) without them, and has no option for it: on a small ASAP7
block these arcs came out the same with ``set_timing_derate`` on the design, on
cell and net delays, on instances and nets or on library cells as without it. The
timing model stage therefore writes the model into
``build/<kit>/handoff/logs/dsp_core_<corner>_written.lib`` with the session's
derates beside it (``timing_model_<corner>.derates``, from the kit's derate
setting), and ``flow/stages/derate_model.py`` writes the hand-off model from it,
at all three corners: the ``cell_rise`` and ``cell_fall`` tables of the late
clock-to-output groups (without ``sdf_cond``) and of ``max_clock_tree_path`` times
1.05, those of the early groups (with ``sdf_cond``) and of ``min_clock_tree_path``
times 0.95. Transition tables, the other arcs and the capacitances stay as
written, and a comment at the head of each model says what was scaled. Every cell
and wire delay of the block is derated, clock paths included, so each of these
arcs is the underated one times the derate. A chip that times the macro with
these models does not derate its arcs again. The models of run ``closure-3``
(``build/<kit>/handoff``) are written with this step, and ``make check-handoff``
passes on them: every port's figures agree at the slow and fast corners on both
kits (worst clock-to-output difference on ASAP7's slow model +1.64 ps against a
limit of 7.12 ps).

Run ``derate`` (``build/derate/``): the ECO stage's files of the build of commit fc3b31d
copied into ``build/derate/<kit>/eco/``, the views written from them by the
hand-off rules at commit fc3b31d with ``flow/stages/derate_model.py`` added, and
``checks/timing_views.py`` run on the models as written (before) and as handed off
(after); 760 ports with timing arcs and 795 pin capacitances per corner, 6883
figures.

=========================================== ==================================== =============================
figure (worst difference, model less block) ASAP7 slow | fast                    IHP slow | fast
=========================================== ==================================== =============================
setup, 1780 figures                         +0.15 | -0.11 ps, all agree          +0.94 | -0.45 ps, all agree
hold, 1780 figures                          +0.74 | +0.28 ps, all agree          -0.98 | +0.45 ps, all agree
pin capacitance, 795 pins                   +0.0001 | +0.0001 fF, all agree      -0.05 | +0.05 fF, all agree
clock to output, late, as written           -17.96 | -10.07 ps, 1264 | 1128 fail -170.91 | -68.52 ps, all fail
clock to output, early, as written          +20.43 | +12.62 ps, 1264 | 1150 fail +173.96 | +71.08 ps, all fail
ports failing, as written                   316 | 293 of 760                     316 | 316 of 760
clock to output, late, 1264 figures         +3.56 | +3.29 ps, all agree          +4.12 | +10.46 ps, all agree
clock to output, early, 1264 figures        +2.94 | +2.75 ps, all agree          +2.37 | +8.52 ps, all agree
ports failing, as handed off                0 | 0                                0 | 0
=========================================== ==================================== =============================

The setup, hold and capacitance figures are the same before and after. The
largest clock-to-output differences, at IHP's fast corner (limit 23.86 | 21.59
ps there), are those of the written arcs against the block without its derate
(+9.96 ps) times 1.05. The check does not compare the clock-tree arcs; a one-off
OpenSTA session of run ``derate``, not part of ``make check-handoff``, timed the
latest late and earliest early rising clock arrival at the registers' clock pins
at zero clock slew, and the first entries of the ``max_clock_tree_path`` and
``min_clock_tree_path`` ``cell_rise`` tables agree with them within 0.25 ps at
the slow and fast corners of both kits, for ``clk`` and ``cfg_clk``; as written,
the ``clk`` arcs differed from them by -8.65 | -78.0 ps (late) and +7.04 | +67.7
ps (early) at the slow corner. Ports without
timing arcs: ``clk`` and ``cfg_clk``, clock ports (their arcs are the clock's
tree, period and pulse width); in the release 1.0 views, ``cfg_wdata[3]`` to
``cfg_wdata[31]``, inputs whose nets reach no cell (in release 1.1 they reach the
held write registers and have setup and hold arcs to ``cfg_clk``, section 6.3);
``mem0_addr[0..1]`` and ``mem1_addr[0..1]``, outputs held at 0 (word addresses).
Their capacitance is compared all the same.

1.3.3. The session that writes a model times the inputs of one gate that carry one
signal one by one (``set_joint_inputs 0``, ``flow/stages/timing_model.tcl``), as
sign-off's timer and OpenSTA time them. laypnr's default times them as switching
together and adds a delay for it (7.5 ps on the falling arc of an ``OA332x1`` whose A2
and A3 both take ``bnd0_valid``); about 6,000 of the 28,000 cells of each ASAP7 netlist
have one net on two inputs. Release 1.7's ASAP7 models, written with the default, failed
the check of 1.3.1 on two figures (section 12.4); every model since release 1.8 is
written with this setting (section 13).

1.4. The models are written from a copy of the block's constraints without the
``set_driving_cell`` line. The copy is made at run time into
``build/<kit>/handoff/logs/``. The timing model counts the driving cell of the
clock ports into every arc, and the top gives its own drivers.

1.5. The models hold every arc of the scan ports: the constraints are read as the
flow reads them, with ``scan_en`` free. ``scan_en`` has setup and hold arcs to
both clocks, each as the block times it against that clock alone (section 1.3.2).
The block's constraints cut the two pairings of ``scan_en`` across the clocks,
which the model writer cannot carry (warning LPN-0006: a Liberty arc has no
``-through``); the chip adds them, with its own clocks that feed ``clk`` and
``cfg_clk`` and the macro's instance in place of ``u_dsp``::

    # scan_en as launched on clk is not timed into cfg_clk registers
    set_false_path -from [get_clocks clk] -through [get_pins u_dsp/scan_en] -to [get_clocks cfg_clk]
    # scan_en as launched on cfg_clk is not timed into clk registers
    set_false_path -from [get_clocks cfg_clk] -through [get_pins u_dsp/scan_en] -to [get_clocks clk]

Without them the chip times ``scan_en`` from one clock into the other clock's
registers, which the block does not: the model is tighter than the block there.

1.6. The corners are the kit's slow, fast and typical libraries: SS, FF and TT
LVT at 0.63 V 100 C, 0.77 V 0 C and 0.7 V 25 C | 1.08 V 125 C, 1.32 V -40 C and 1.2 V 25 C. The
capacitance of the extraction is scaled by 1.0 at every corner | 1.12 at the slow
corner and 0.88 at the fast one; the typical SPEF is the unscaled extraction.

1.7. ``dsp_core.sdc`` is written from the block's constraints as the flow reads
them, on the routed clock tree at the slow corner. The reference pin of each
port budget, the register nearest the mean clock arrival, is written out by name,
so the file stands without the sign-off procedures that the source constraints read.
It carries the block's 5% OCV derates and its drivers and loads.

1.8. Pin capacitance of each port at each corner, from the models (the check of
section 1.3.1 compares each with the block's net load):

.. include:: integration_capacitance_asap7.rst

.. include:: integration_capacitance_ihp.rst

2. Pass-through bus
-------------------

2.1. ``pt_in_data[0]`` to ``pt_in_data[127]`` and then ``pt_in_valid`` lie on
the west edge, from south to north. ``pt_out_data`` and ``pt_out_valid`` lie on
the east edge, each bit at the same y as its input bit. Both neighbours of the
block must place their bus pins in this order and at these heights: the tables of
section 2.3 give every pin, and the summary below comes from them (run:
``closure-3``, the ECO stage's DEF).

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
from the table below or from ``dsp_core.lef``, not from a formula.

2.3. The pin tables, one per kit, are written from the routed DEF
(``build/<kit>/eco/dsp_core.def``) by ``checks/pin_table.py`` (``make pin-tables``).
``make check-handoff`` checks that each pin of the tables lies in the GDS and the
LEF on the layer and at the centre that its row gives, that the tables hold every
pin of the west and east edges in the pin order of ``checks/pin_order.py`` (bit 0
southmost, each east pin at its west pin's height), and that every signal pin of
the GDS lies on the edge that the pin order plans for it (run: ``closure-3``:
258 pins placed as the tables say, on both kits).

.. include:: integration_pins_asap7.rst

.. include:: integration_pins_ihp.rst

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
2% | 1.33% (14.0 mV | 16.0 mV), for its own grid up to the block's supply pins
(Floorplan and clocking, section 5.4).

3.4. The block's own drop, fed at the ends of its straps alone, from sign-off's
``ir`` check on the workload's power (5.84 mW | 43.1 mW at the typical corner): VDD
0.82% (5.74 mV) and VSS 1.19% (8.30 mV) | VDD 0.668% (8.01 mV) and VSS 0.575%
(6.90 mV) (runs ``signoff-asap7-3`` and ``signoff-ihp-2``, which release 1.0
repeats; ``runs/excerpts/signoff_asap7.txt`` and ``signoff_ihp.txt``). ASAP7's VSS
and IHP's VDD lie over the block's share of 1% | 0.67%, by 1.3 mV | 0.01 mV, since
each rail joins only every second strap of its net (Floorplan and clocking, 5.12);
the chip's grid should keep 0.3 mV | 0.1 mV below its part until that is mended. Sign-off judges the
block against the whole limit, 3% | 2%; the chip's grid keeps to its 2% | 1.33%
so that the two together stay within it.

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

4.4. Clock latency and skew at each corner, from the clock pin of the macro to
the clock pins of its registers, with the block's own driver on the clock pin
(BUFx4 | sg13g2_buf_4, as ``dsp_core.sdc`` sets it) and its 5% OCV derates. The
port budgets of section 4.2 count from the mean. The models' clock-tree arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) give the least and largest
latency without the derates, at the clock pin's slew of each table entry. The
tables are written by ``checks/clock_latency.py`` (``make clock-tables``):

.. include:: integration_clocks_asap7.rst

.. include:: integration_clocks_ihp.rst

5. What the integrator does
---------------------------

5.1. Place each neighbour of the pass-through bus so that its pins meet the
heights and layers of the tables of section 2.3.

5.2. Feed ``VDD`` and ``VSS`` at both ends of every strap, on the north and south
edges.

5.3. Keep the chip's own drop to its part of the limit (section 3.3).

5.4. Time the block with the model of each corner in a session of its own, or
flat with ``dsp_core.v``, ``dsp_core_<corner>.spef`` and ``dsp_core.sdc``. The
models carry the block's 5% OCV derate in every arc (section 1.3.2): do not derate
the macro's arcs again.

5.4.1. Add the two false paths of ``scan_en`` across the clocks (section 1.5).

5.5. Hold ``scan_en`` at 0 for the functional mode: the constraints leave it
free.

5.6. Give the block's inputs their own drivers at the top: the models carry
none.

5.7. Route over the block only on layers that the abstract leaves free.

6. Release 1.1 views
--------------------

6.1. ``make eco1-handoff`` writes and checks the release 1.1 views of both
macros. It runs ``make handoff check-handoff`` of section 1 on the ECO databases
that ``make eco1-layout`` writes, with ``HANDOFF_BUILD=build/eco1`` (the views
read from ``build/eco1/<kit>/eco`` and written into ``build/eco1/<kit>/handoff``),
``HANDOFF_SDC_<kit>=build/eco1/<kit>/flow.sdc`` (the release's flow constraints
and the ECO's additions) and ``HANDOFF_CHECK=build/eco1/handoff_check``. It does
not run the layout. The pin check of section 2.3 reads the committed pin tables,
which are those of release 1.0, so it passes only where the pins of release 1.1
are those of release 1.0.

6.2. The tables of sections 1.8, 2.3 and 4.4 are those of release 1.0 and are
not written again for release 1.1: ``make integration-tables`` writes into
``doc/`` and names ``build/<kit>`` as its source, and no variable of the
hand-off rules redirects that. Section 6.5 gives what moved.

6.3. Run: working build of commit e566c77 (the hand-edit ECO of the run record
*Release 1.1 ECO*, section 1): ``build/eco1/<kit>/eco`` from ``make eco1-layout``,
then ``make eco1-signoff``, which runs ``make eco1-handoff``. Run release-1.1-r2
of the same commit built the same ECO databases and gave the same results and
summaries (``runs/excerpts/release11r2_compare_views.txt``). ``make
check-handoff`` passes on both kits. The abstract equals the ECO stage's DEF and
the GDS: 797 pins, 903 | 912 shapes, 797 labels, the same die. The 258 pins of
the release 1.0 pin tables lie in the GDS and the LEF as the tables say. Every
model agrees with the block at the slow and fast corners: 789 ports with timing
arcs (760 in release 1.0; ``cfg_wdata[3]`` to ``cfg_wdata[31]`` now have setup
and hold arcs to ``cfg_clk``), 795 capacitances, 7115 figures per corner, none
beyond the limits of section 1.3.1
(``build/eco1/handoff_check/<kit>/timing_views_<corner>.txt``).

6.4. ``make eco1-compare-views`` compares the views of release 1.0
(``build/<kit>/handoff``) with those of release 1.1 (``build/eco1/<kit>/handoff``)
by ``checks/compare_views.py``, and writes
``build/eco1/<kit>/handoff/compare_views.txt``. It compares the abstract's size
and origin; each pin's name, direction, use, layers and rectangles; the edge of
each signal pin and the order of the pins along each edge, read as
``checks/pin_order.py`` reads a DEF; and the obstructions, layer by layer. Any
difference fails, a changed obstruction included, since the obstructions set the
layers that the top may route over the block. Run of 6.3: the LEF and the pin
order of release 1.1 equal those of release 1.0 on both kits: 797 pins with 903
| 912 shapes, 795 signal pins (333 north, 204 south, 129 west, 129 east), 11 | 6
obstruction shapes (``compare views asap7: PASS``, ``compare views ihp: PASS``).

6.5. The timing models are compared for the report only. For each arc (pin,
related pin and timing type, the early clock-to-output groups apart from the
late ones) the worst value of each table is taken: the least for the early
groups and ``min_clock_tree_path``, the largest for the others. A table moved
where that value changed by more than 1 ps or 1%, whichever is larger. The
table's index values are not compared. Run of 6.3, of 1530 arcs in both
releases: 86 | 67 tables of 48 | 36 arcs moved on ASAP7 at the slow | fast
corner, 1109 | 922 tables of 530 | 445 arcs on IHP; 58 arcs added at each
corner of both kits, the setup and hold arcs of ``cfg_wdata[3]`` to
``cfg_wdata[31]`` to ``cfg_clk``; none removed. The table groups the lines of
``compare_views.txt`` by port. Its figures are the worst value of the added
arcs and the change of the worst value of the moved ones, over all the tables
of the arcs of a row; "not moved" is a change within the limit.

========================================== =============================== ===================================
arcs (figures in ps, slow | fast)          ASAP7                           IHP
========================================== =============================== ===================================
``cfg_wdata[3..31]`` setup, added, 29 arcs 111.9 to 167.5 | 55.9 to 94.6   105.2 to 316.0 | 10.9 to 168.7
``cfg_wdata[3..31]`` hold, added, 29 arcs  -11.0 to +6.9 | -7.7 to +9.6    901.1 to 1054.4 | 454.5 to 510.2
``cfg_clk`` ``max_clock_tree_path``        +44.9 to +49.6 | +25.4 to +26.0 +259.8 to +301.9 | +102.5 to +127.6
``cfg_clk`` ``min_clock_tree_path``        not moved                       +5.5 to +6.4 | not moved
``cfg_clk`` ``min_pulse_width``            +10.8 | +4.8                    not moved
``cfg_clk`` ``minimum_period``             not moved                       +28.0 | not moved
register-port inputs, setup (a)            -3.0 to -1.3 | -1.6 to -1.0     -268.5 to -17.5 | -110.6 to -16.7
register-port inputs, hold (a)             +1.3 to +3.4 | +1.1 to +1.9     +86.5 to +296.1 | +50.6 to +122.4
``scan_en`` to ``cfg_clk``, setup          +26.6 to +29.9 | +16.9 to +17.6 +511.1 to +568.7 | +181.4 to +199.3
``scan_en`` to ``cfg_clk``, hold           +8.6 | not moved                not moved
``cfg_rdata``, ``cfg_ack``, late           not moved                       +15.9 to +425.4 | +9.3 to +150.3
``cfg_rdata``, ``cfg_ack``, early          +1.3 to +2.0 | not moved        -8.5 to +387.1 | -2.7 to +136.6
``scan_out[15]``, late                     not moved                       +784.1 to +862.7 | +276.8 to +304.7
``scan_out[15]``, early                    +1.6 | not moved                +21.4 to +771.4 | +6.9 to +272.4
``clk`` inputs, setup and hold (b)         +1.0 to +25.1 | +1.7 to +7.7    -31.0 to +249.6 | -8.6 to +47.8
``clk`` outputs (c)                        +2.8 | not moved                +1.1 to +85.1 | +1.2 to +25.2
========================================== =============================== ===================================

(a) ``cfg_addr``, ``cfg_we``, ``cfg_wdata[0..2]`` and ``scan_in[15]``, to
``cfg_clk``. (b) ``bnd0_*``, ``bnd1_*``, ``mem0_rdata``, ``mem1_rdata``,
``pt_in_*``, ``stall``, ``rst_n``, ``scan_en`` and ``scan_in[0..14]``, to
``clk``: 9 | 3 tables on ASAP7, 818 | 658 on IHP. (c) One table on ASAP7 at the
slow corner; 23 | 9 tables on IHP. Also moved, on IHP only: the setup of
``cfg_rst_n`` to ``cfg_clk``, +15.1 to +17.3 | +6.1 to +6.7 ps. The scan enable's
arcs moved more than in the first ECO (run release-1.1); in this ECO the
counters' 64 registers take ``scan_en`` through the hand edit's OR gates (run
record *Release 1.1 ECO*, section 1.3), and which of the two moved these arcs was
not looked into.

6.6. Pin capacitance moved, by more than 0.001 fF or 1% whichever is larger, on
38 | 38 pins of ASAP7 and 83 | 82 of IHP at the slow | fast corner.
``cfg_wdata[3]`` to ``cfg_wdata[31]`` went from 0 to 0.63 to 0.75 | 0.70 to 0.83
fF on ASAP7 and to 4.3 to 20.9 | 4.2 to 17.3 fF on IHP; every other pin moved by
at most 0.12 fF on ASAP7 and 1.7 fF on IHP. The IHP models give capacitance in
steps of 0.1 fF.

6.7. On IHP the ``cfg_clk`` tree is longer in release 1.1: its largest latency
grew by 0.26 to 0.30 ns | 0.10 to 0.13 ns at the slow | fast corner, and its
least by under 7 ps. The register-port inputs therefore need more hold at the
macro's pins and less setup: the hold of ``cfg_addr``, ``cfg_we`` and
``cfg_wdata[0..2]`` is 0.87 to 1.01 ns | 0.44 to 0.49 ns (release 1.0: 0.71 to
0.80 ns | 0.36 to 0.40 ns), that of ``cfg_wdata[3..31]`` 0.90 to 1.05 ns | 0.45 to
0.51 ns. The chip times the register port with the release 1.1 models and adds
delay where its hold fails. On ASAP7 the setup and hold of these inputs moved by
less than 5 ps, though the tree's largest latency grew by 44.9 to 49.6 ps | 25.4
to 26.0 ps.

6.8. The top drives ``cfg_wdata[31:3]`` from the host's write data (dsp_core
interface, section 12.3).

7. ASAP7 speed grade views (release 1.2)
----------------------------------------

7.1. The speed grade ``dsp_core_asap7_fast`` is the ASAP7 macro at 1,105.92 MHz
with release 1.1's function (Floorplan and clocking, section 10). ``make
grade-handoff`` writes and checks its views, as section 1 says, from the grade's
ECO stage (``build/asap7_fast/eco``) into ``build/asap7_fast/handoff``: GDS,
LEF, Liberty at slow, typical and fast, netlist, SPEF of each corner and SDC.
The kit name of the hand-off rules is ``asap7_fast``; the typical models read
the LVT and SLVT TT libraries. Run grade-2 (working build of commit f4a5758;
the release commit a1573e7 has the same layouts): ``make check-handoff`` passes:
the abstract equals the ECO stage's DEF and the GDS, the 258 pins of the
grade's pin table (129 rows, below) lie in the GDS and the LEF as the table
says, and every model agrees with the block at the slow and fast corners (789
ports with timing arcs, 795 capacitances, 7115 figures per corner, none beyond
the limits of 1.3.1; ``timing views: PASS``); the typical model is read by
OpenSTA, not compared.

7.2. Footprint and pins are release 1.0's. ``make grade-compare-views``
compares the grade's abstract with release 1.0's (``build/asap7/handoff``) as
6.4 says: ``abstract: PASS, size, origin, pins (name, direction, use, layers,
rectangles), pin order and obstructions the same`` and ``compare views
asap7_fast: PASS`` (run grade-2). The grade's pin table, written from its
routed DEF (below), equals release 1.0's of section 2.3 row by row (``make
grade-pins-equal``: 129 rows). The macro
drops into the place of the 983.04 MHz macro with the same supply straps,
feed points (section 3) and layers free for routing over it. An SLVT cell in
the layout would add obstructions on the SLVT implant layers to the abstract,
which this comparison counts as a change; the grade has none (7.5).

7.3. ``clk`` has a period of 904.22 ps in the functional mode; ``cfg_clk`` is
10 ns as in release 1.0; both are 10 ns in the shift mode. The port budgets are
the shares of section 4.2, counted from the mean clock arrival at the registers
(in ps, functional mode):

==================================================== ========== ==========
ports                                                share      budget, ps
==================================================== ========== ==========
``bnd0_*``, ``bnd1_*``, ``stall``, ``rst_n``         40% of clk 361.7
``scan_en``, ``scan_in[0..14]``, ``scan_out[0..14]`` 40% of clk 361.7
``mem0_*``, ``mem1_*``                               50% of clk 452.1
``pt_in_*``, ``pt_out_*``                            55% of clk 497.3
``cfg_*``                                            50% of cfg 5,000
``scan_in[15]``, ``scan_out[15]``                    40% of cfg 4,000
==================================================== ========== ==========

Here clk is ``clk`` and cfg is ``cfg_clk``.

``rst_n`` at least 38 ``clk`` cycles in func; ``cfg_rst_n`` and the shift
figures as in *dsp_core interface*, section 10.5.

7.4. Clock latency of the grade, written by ``make grade-integration-tables``
(run grade-2; ``clk``'s mean latency is 177.2 | 105.2 ps at the slow | fast
corner, where the port budgets count from):

.. include:: integration_clocks_asap7_fast.rst

7.5. Power on the workload at the grade's clock (sign-off, TT, run grade-2):
6.504 mW, of which leakage 0.052 mW (release 1.0: 5.837 mW at 1,017.25 ps,
leakage 0.049 mW). The grade has no SLVT cell. Static drop of the block alone,
fed at the ends of its straps: VDD 0.84% (5.89 mV), VSS 1.08% (7.54 mV), within
the limit of 3% and, on VSS, over the block's share of 1% (section 3.3), as in
release 1.0 (VSS 1.19%).

7.6. The timing models differ from release 1.0's as the faster clock and the new
netlist make them: of 1530 arcs in both, 1456 | 1421 arcs moved at the slow |
fast corner, and the 58 arcs of ``cfg_wdata[3..31]`` are added as in release 1.1
(6.5); ``build/asap7_fast/handoff/compare_views.txt`` has each arc. The chip
times the grade with its own models.

7.7. The grade's pin table and pin capacitances, written with the clock table
(run grade-2):

.. include:: integration_pins_asap7_fast.rst

.. include:: integration_capacitance_asap7_fast.rst

8. Release 1.3 views: the ECO-ready base and its metal-only change
------------------------------------------------------------------

8.1. Release 1.3 is a new all-layer base of both macros, ``dsp_core_asap7_r13``
and ``dsp_core_ihp_r13``, with release 1.1's function, spare cells and the
revision field REV, and a metal-only change on that base, ``dsp_core_asap7_r13m``
and ``dsp_core_ihp_r13m`` (*Architecture plan*, section 9; *Floorplan and
clocking*, section 11). Both are drop-ins for release 1.0: the same outline,
signal and supply pins, pin order and layers free over the block. ``make
r13-compare-views-<kit>`` compares the base's abstract with release 1.0's as
6.4 says (``compare views asap7_r13: PASS``, ``compare views ihp_r13: PASS``,
working build of runs r13-1), and the base's pin tables equal release 1.0's of
section 2.3 row by row (``make r13-pins-equal-<kit>``: 129 rows each).

8.2. REV by release (ID bits 15:8; *dsp_core interface*, sections 8.9 and 8.10):

======================================== ====== ===================
release                                  REV    ID (NREGS = 24)
======================================== ====== ===================
1.0, 1.1, 1.2                            0x00   0xD5C0_0018
1.3 base (``dsp_core_<kit>_r13``)        0x10   0xD5C0_1018
1.3 change (``dsp_core_<kit>_r13m``)     0x11   0xD5C0_1118
======================================== ====== ===================

Software tells the releases apart by reading REV; only for REV 0x00 is the
counter probe of interface 8.7 needed.

8.3. XERR (release 1.3's change; interface 8.5): STATUS bit 3, sticky, written
1 to clear, cleared by ``rst_n``, set when a pair leaves the input buffers for
RR with ``xrd_en`` set and ``xrd_port`` 6 or 7 in either bundle. ERR keeps its
meaning (a refused access). The base reads STATUS bit 3 as 0 and ignores write
data bit 3.

8.4. Spare cells. Each base holds islands of spare cells on a regular grid over
the core, 6 x 4 | 8 x 7 islands, outside the pass-through's fences, each with the
same mix: 18 | 12 gates, two scan flops, tie cells, and on IHP four antenna
diodes; 648 | 1,288 cells, 65.8 | 16,866.7 um2 (Floorplan and clocking, 11.3 to
11.6). Every register of the base lies within 20 | 150 um of a whole island
(worst 15.4 | 132.7 um; ``make r13-spare-check-<kit>``). Spare gates are
dont_touch with inputs tied and outputs open; spare flops are sinks of the ``clk``
tree, on the scan chains, data tied low. The integrator sees the spares only as
cells of the block: they add no port and change no budget.

8.5. How a metal-only fix is asked for: the change is written as a patch of the
base's RTL (as ``r13/change_rtl.patch`` is), with its bench cases, and mapped onto
the spare cells of one island near the logic that it touches
(``r13/change/map_change.py``). It may change only the wiring below the held
masks: ASAP7 M1 to M4 with V0 to V3 | IHP Metal1 to Metal4 with Cont and Via1 to
Via3; M5 to M9 with V4 to V9 | Metal5, TopMetal1, TopMetal2 with Via4, TopVia1
and TopVia2 are held. It adds, removes, moves and resizes no cell, fill
included, and keeps the clock tree; its REV's metal revision counts up. Sign-off's
frozen check judges each of these against the base's signed-off layout. A fix
that needs more than one island's cells, a flop with another clock, or logic on a
path near the clock costs more: on IHP the islands lie up to about 115 um from
the register port's read mux, and the change kept the base's timing only once
its gates stood off every path near the clock and its taps used repair buffers'
copies (run record *Release 1.3*, section 4).

8.6. The hand-off views of the base and of the change are written and checked
as section 1 says: ``make r13-handoff-<kit>`` from the base's ECO stage
(``build/<kit>_r13/handoff``) and ``make r13m-handoff-<kit>`` from the change's
final stage (``build/r13m/<kit>_r13/handoff``), each with GDS, LEF, Liberty at
slow, typical and fast, netlist, SPEF of each corner and SDC. The change's views
differ from the base's only in the timing of the paths through its nets; its
abstract, pins and obstructions are the base's.

9. Release 1.4 views: the low-power IHP base
--------------------------------------------

9.1. Release 1.4 is a new all-layer IHP base, ``dsp_core_ihp_lp`` (*Architecture
plan*, section 10; *Floorplan and clocking*, section 12). It is a drop-in for the IHP
macro of releases 1.0 to 1.3: the same outline, signal and supply pins, pin order and
layers free over the block (``make r14-compare-views``). Its function is release 1.3's
change (XERR, section 8.3) with REV 0x20:

======================================== ====== ===================
release                                  REV    ID (NREGS = 24)
======================================== ====== ===================
1.4 low-power base (``dsp_core_ihp_lp``) 0x20   0xD5C0_2018
======================================== ====== ===================

9.2. Power on the bench's workload run at the typical corner, beside the release 1.3
base (sign-off's power, without glitches; run record *Release 1.4*, 1.2 and 4.7):

============================================ ============== =====================
run and window                               release 1.3    release 1.4
                                             base, mW       (``dsp_core_ihp_lp``)
============================================ ============== =====================
workload, whole run (41,895.9 ns)            44.157         37.014 (1,550.7 nJ)
workload, busy kernel                        89.729         74.262
workload, readout with the core frozen       16.119         14.079
register_port run, stalled with bundles      13.350         12.018
register_port run, empty core, not frozen    29.879         24.835
============================================ ============== =====================

9.3. Drop at that power: 0.391% of the supply on the worse rail (4.69 mV; release 1.3
base 0.7185%), within the block's share of 0.667%. Clock: insertion 1.493 ns at the
slow corner (mean arrival, sign-off), skew 159 ps; the budgets of section 4 are
unchanged. The views carry the latency as the earlier releases' do.

9.4. Spare cells: release 1.3's plan (56 islands, reach 150 um), each island with a
clock gate of its own for its two spare flops (GATE on the core reset ``rst``, SCE on
``scan_en``); a metal-only change that uses a spare flop moves its island gate's GATE
to the island's tie-high and, as in release 1.3, changes only Metal1 to Metal4 and
their vias (section 8.5). The dry run of such a use on the level (``make
r14-gate-probe``) rewired 4 nets and changed no cell.

9.5. The hand-off views are written and checked as section 1 says, by ``make
r14-handoff`` from the level's last stage (the power recovery stage), each corner's
timing model in a session of its own.

10. Release 1.5 views: the low-power ASAP7 base
-----------------------------------------------

10.1. Release 1.5 is a new all-layer ASAP7 base, ``dsp_core_asap7_lp`` (*Architecture
plan*, section 11; *Floorplan and clocking*, section 13). It is a drop-in for the ASAP7
macro of releases 1.0 to 1.3: the same outline, signal and supply pins, pin order and
layers free over the block (``make r15-compare-views``: ``compare views asap7_lp:
PASS``; pin table ``doc/integration_pins_asap7_lp.rst``, equal to release 1.0's). Its
function is release 1.4's (XERR, section 8.3) with REV 0x20, as on the IHP level:

========================================== ====== ===================
release                                    REV    ID (NREGS = 24)
========================================== ====== ===================
1.5 low-power base (``dsp_core_asap7_lp``) 0x20   0xD5C0_2018
========================================== ====== ===================

10.2. Power on the bench's runs at TT, beside the release 1.3 ASAP7 base, for one macro
and for the small-cell SoC's eight (sign-off's power, without glitches; run record
*Release 1.5*, 1.2 and 4.7; working build, run r15-3 and its window runs):

============================================ ========== ========== ============ ============
run and window                               base, mW   level, mW  eight bases  eight levels
============================================ ========== ========== ============ ============
workload, whole run (15,570.8 ns)            6.154      5.127      49.23        41.01
workload energy, nJ                          95.82      79.83      766.6        638.6
workload, busy kernel                        16.196     13.964     129.57       111.71
workload, readout with the core frozen       3.469      2.765      27.75        22.12
register_port run, stalled with bundles      3.041      2.467      24.33        19.74
register_port run, empty core, not frozen    5.336      4.279      42.69        34.23
============================================ ========== ========== ============ ============

10.3. Drop at that power: 0.947% of the supply on the worse rail (VSS, 6.63 mV; VDD
0.765%; release 1.3 base 1.106%), within the block's share of 1% (*Floorplan and
clocking*, 5.4), with the chip's supply points of section 5 at the M9 pins' ends.
Clock: latency 171 ps at SS (mean arrival, sign-off; the base's 172 ps), skew 32 ps
(17 ps); the budgets of section 4 are unchanged. SLVT cells: none (LVT only; the limit is
25%).

10.4. Spare cells: release 1.3's ASAP7 plan (24 islands, reach 20 um, two scan flops
each), each island with a clock gate of its own for its two spare flops (ICGx1: ENA on
the core's retimed reset ``rst``, SE on ``scan_en``) and the gate's tie pair: 720 cells.
A metal-only change that uses a spare flop moves its island gate's ENA to the island's
tie-high and, as in release 1.3, changes only M1 to M4 and their vias (section 8.5).

10.5. The hand-off views are written and checked as section 1 says, by ``make
r15-handoff`` from the level's last stage (the power recovery stage), each corner's
timing model in a session of its own.

11. Release 1.6 views: the low-power bases with the register port's reset mend
-------------------------------------------------------------------------------

11.1. Release 1.6 lays out ``dsp_core_ihp_lp`` and ``dsp_core_asap7_lp`` again from
release 1.4's RTL with the register port's reset mend (*dsp_core interface*, sections
10.1 and 14). Each is a drop-in for its kit's macro of the earlier releases: the same
outline, signal and supply pins, pin order and layers free over the block (``make
r14-compare-views`` and ``make r15-compare-views``: PASS against release 1.0's views;
run record *Release 1.6*, sections 3.6 and 4.4). The hand-off views come from each
level's power recovery stage, each corner's timing model in a session of its own
(``make r14-handoff``, ``make r15-handoff``).

========================================================= ====== ===================
release                                                   REV    ID (NREGS = 24)
========================================================= ====== ===================
1.6 (``dsp_core_ihp_lp``, ``dsp_core_asap7_lp``)          0x30   0xD5C0_3018
========================================================= ====== ===================

11.2. The defect that releases 1.6 and 1.7 mend is in every layout before them, REV
0x00 to 0x20. On those layouts, an access whose request the port samples at a
``cfg_clk`` edge, followed in the same cycle by ``cfg_rst_n`` low and other values on
``cfg_we``, ``cfg_addr`` or ``cfg_wdata``, is started at the next edge from those
values and performed with them (on release 1.0, a cut ID write becomes a MODE write).
Host rule for chips built with those layouts: hold ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` through the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low.
Section 12 gives the levels that release 1.7 lays out again and those it withdraws.

11.3. Figures of release 1.6's levels, ASAP7 | IHP (sign-off at TT for power, SS | slow
for setup and latency, FF | fast for hold; runs r16-asap7-1 | r16-ihp-5, run record
*Release 1.6*, sections 3.4 and 4.2):

========================================= ======================= =======================
figure                                    ``dsp_core_asap7_lp``   ``dsp_core_ihp_lp``
========================================= ======================= =======================
power, workload run                       5.340 mW                37.021 mW
energy, workload run                      83.15 nJ (15,570.8 ns)  1,551.0 nJ (41,895.9 ns)
drop, worse rail                          0.581% (VSS)            0.367% (VDD)
clock latency (mean arrival)              178 ps                  1.394 ns
setup, hold                               +67.4 ps, +12.2 ps      +282.9 ps, +57.0 ps
SLVT cells                                none (LVT only)         single Vt
========================================= ======================= =======================

The figures of sections 9 and 10 belong to the layouts of releases 1.4 and 1.5; the
spare plans and the metal-only use of a spare flop (9.4, 10.4) are unchanged.

12. Release 1.7 views: the levels of releases 1.0 and 1.2 with the mend; withdrawn levels
-------------------------------------------------------------------------------------------

12.1. Release 1.7 lays out ``dsp_core_asap7``, ``dsp_core_ihp`` and
``dsp_core_asap7_fast`` again with the register port's reset mend and REV 0x40
(*dsp_core interface*, sections 10.1 and 15). Each keeps release 1.0's outline, rows,
signal and supply pins, pin order and pass-through fences, read from each kit's frozen
plan ``flow/<kit>/release10_plan.def`` (run record *Release 1.7*, section 3), so each
drops into the place of the layout that it replaces. ``make handoff`` and ``make
grade-handoff`` write the views as sections 1 and 7 say, from the new ECO stages; the
figures that sections 1 to 5 and 7 name belong to the earlier layouts of these levels
(runs closure-3 and grade-2); the tables of sections 1.8, 2.3, 4.4 and 7.7 are those of
release 1.8's layouts (section 13.1).

12.2. The views against release 1.0's (run record *Release 1.7*, 5.3): the abstracts
are equal (size, origin, pins, pin order and obstructions; ``compare views asap7:
PASS``, ``compare views ihp: PASS``, ``compare views asap7_fast: PASS``); the timing
models moved, as a new layout moves them (1467 | 1424 of 1530 arcs at the slow
corner). The chip times each macro with the models that release 1.8 writes (section 13).

12.3. Figures of release 1.7's levels (sign-off at TT for power, SS | slow for setup and
latency, FF | fast for hold; runs r17-asap7-2, r17-ihp-2 and r17-fast-2, run record
*Release 1.7*, section 4.2):

========================================= ====================== ====================== ========================
figure                                    ``dsp_core_asap7``     ``dsp_core_ihp``       ``dsp_core_asap7_fast``
========================================= ====================== ====================== ========================
power, workload run                       5.845 mW               43.357 mW              6.330 mW
energy, workload run                      91.01 nJ               1,816.5 nJ             96.03 nJ
drop, worse rail                          1.173% (VSS)           0.616% (VDD)           1.234% (VSS)
clock latency (mean arrival)              180 ps                 1.338 ns               180 ps
setup, hold                               +78.1, +12.3 ps        +108.3, +60.1 ps       +38.6, +14.0 ps
========================================= ====================== ====================== ========================

12.4. The project's check of the timing models against the block (1.3.1) passes on
``dsp_core_ihp`` and fails on two figures of each ASAP7 level: ``bnd0_valid``'s falling
setup to ``clk`` on ``dsp_core_asap7`` (slow model 109.25 ps, block 101.02 ps) and
``bnd1_data[104]``'s falling hold on ``dsp_core_asap7_fast`` (75.46 against 69.77 ps).
In both the model asks for more than the block needs: the writer's timer added a delay
for two inputs of one gate on the port's net (1.3.3). Release 1.8's models pass (13.2).

12.5. Withdrawn because of the register port's reset defect (11.2):
``dsp_core_asap7_eco1`` and ``dsp_core_ihp_eco1`` (release 1.1, section 6) and
``dsp_core_asap7_r13``, ``dsp_core_ihp_r13``, ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m`` (release 1.3, section 8). ``dsp_core_asap7_lp`` replaces the
ASAP7 levels among them and ``dsp_core_ihp_lp`` the IHP levels; each is a drop-in
(11.1).


13. Release 1.8 views: new layouts of three levels and new models of all five
-----------------------------------------------------------------------------

13.1. Release 1.8 lays out ``dsp_core_ihp``, ``dsp_core_asap7_fast`` and
``dsp_core_ihp_lp`` again, function and REV unchanged (*Floorplan and clocking*, section
14; run record *Release 1.8*). ``dsp_core_asap7`` and ``dsp_core_asap7_lp`` keep their
layouts of releases 1.7 and 1.6. Each level keeps release 1.0's outline, rows, signal
and supply pins, pin order and pass-through fences, so each drops into the place of the
layout that it replaces. The tables of sections 1.8, 2.3, 4.4 and 7.7 and the low-power
level's pin table are written from the layouts that release 1.8 offers (runs
r17-asap7-2, r18-ihp-1, r18-fast-1 and r18-ihplp-1).

13.2. Every level's timing models are written anew with the setting of 1.3.3, and the
check of 1.3.1 passes on each at the slow and fast corners. Worst differences, model
less block, at the slow corner (``make check-handoff``, ``make grade-handoff``, ``make
r14-handoff``; working build of commit 7c07a2b):

=========================== ====================== ====================== ============================
level                       setup, worst           hold, worst            release 1.7's or 1.6's views
=========================== ====================== ====================== ============================
``dsp_core_asap7``          +0.12 ps               -0.15 ps               +8.23 ps (setup), FAIL
``dsp_core_ihp``            +1.09 ps               -0.84 ps               pass
``dsp_core_asap7_fast``     -0.13 ps               +0.14 ps               +5.69 ps (hold), FAIL
``dsp_core_ihp_lp``         +1.29 ps               +0.84 ps               pass
=========================== ====================== ====================== ============================

``dsp_core_asap7_lp``'s models are written and checked in the release run (run record
*Release 1.8*, section 7).

13.3. Figures of release 1.8's levels (sign-off at TT for power, SS | slow for setup and
latency, FF | fast for hold; run record *Release 1.8*, section 5):

========================================= ====================== ======================== ========================
figure                                    ``dsp_core_ihp``       ``dsp_core_asap7_fast``  ``dsp_core_ihp_lp``
========================================= ====================== ======================== ========================
run                                       r18-ihp-1              r18-fast-1               r18-ihplp-1
power, workload run                       43.162 mW              6.443 mW                 37.295 mW
energy, workload run                      1,808.3 nJ             97.73 nJ                 1,562.5 nJ
drop, worse rail                          0.532% (VDD)           0.748% (VSS)             0.373% (VSS)
clock latency (mean arrival)              1.356 ns               169 ps                   1.566 ns
setup, hold                               +302.3, +60.1 ps       +53.8, +15.0 ps          +311.3, +63.3 ps
========================================= ====================== ======================== ========================

``dsp_core_asap7``'s figures are those of release 1.7 (12.3).

13.4. The views against release 1.0's: the abstracts are equal (``compare views``:
size, origin, pins, pin order and obstructions; ``compare views ihp: PASS``
against release 1.0's layout rebuilt from commit cfe1b2a, ``compare views asap7_fast:
PASS`` and ``compare views ihp_lp: PASS`` against the base of their kit). The chip times each macro
with its release 1.8 models.
