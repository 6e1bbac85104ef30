==================================================
Release 1.3: ECO-ready base and metal-only change
==================================================

Release 1.3 is a new all-layer base of both macros, ``dsp_core_asap7_r13`` and
``dsp_core_ihp_r13``, with release 1.1's function, spare cells and the revision
field REV, and a metal-only change on it, ``dsp_core_asap7_r13m`` and
``dsp_core_ihp_r13m`` (XERR in STATUS bit 3, REV 0x11; *Architecture plan*,
section 9). Figures are ASAP7 | IHP, setup at the slow corner and hold at the
fast corner, in ps unless a line says otherwise. Runs of the working build:
``r13-1`` (the bases' layouts of commit 1e000ea's flow files and their sign-off
with ``--record``; the floorplan and setup files were later changed in their text
only, and a rebuild from an empty folder gave both ECO-stage DEFs byte for byte),
``r13m-asap7-1`` (the ASAP7 change's first route, refused), ``r13m-1`` (the ASAP7
change signed off), ``r13m-ihp-1`` to ``r13m-ihp-5`` (the IHP change's attempts on
its paths near the clock; the fifth signed off). The release run is recorded in *Run
release-1.3*.

1. The base
-----------

1.1. ``make r13-layout`` (``r13/r13.mk``): the copy ``build/r13/src`` (release
1.1's patches, then ``r13/rtl.patch``: REV through the tie pairs of
``dsp_rev_bit``) is synthesised by the release's script with release 1.1's
synthesis constraints; the release's stage scripts then run in
``build/<kit>_r13/<stage>`` with the base's own placement stage
(``r13/flow/place.tcl``) and release 1.0's outline, pins and fences
(``r13/flow/release_floorplan.tcl``), at 8 threads, pinned. A whole layout takes
about 4 | 10 minutes.

1.2. Synthesis kept all 16 revision ties and folded none into the read mux: the
netlist holds 17 | 18 tie cells (release 1.1's copy: 1 | 2), each REV bit's net
on one tie of its own pair and the pair's other output on a net with no load.
The placement stage holds them from tie repair (dont_touch) and places them in
two rows of eight at the centre of the read-data registers of REV; the REV
check (``checks/rev_ties.py``) reads 0x10 from 16 ties on eight nets on both
routed bases, each tie within 1.5 | 3.8 um of a read-data register of REV. A
first reading of the check against each bit's own register (bound 10 | 50 um,
set before any layout was read) failed on IHP, where the eight registers spread
over 89 um: the check reads the nearest of the eight, as the plan places the 16
ties as one block (``r13/checks.mk``).

1.3. Spare islands (*Floorplan and clocking*, section 11): 24 | 56 islands,
648 | 1,288 cells (432 | 672 gates, 48 | 112 flops, 168 | 280 ties, 0 | 224
diodes), 65.8 | 16,866.7 um2, 1.71% | 2.12% of the other connected cells of the
routed base; every island whole, worst reach 15.4 | 132.7 um against 20 | 150 um
(``make r13-spare-check-<kit>``, spare check pass on both routed bases). A first
IHP placement stopped when the 16 revision ties did not fit a fixed width of
4 um; they are now packed in two rows each as wide as half the ties, on both
kits (this moved ASAP7's ties from one row to two and rebuilt its layout).

1.4. Stage timing of run r13-1 (setup at the slow corner | hold at the fast
corner; estimated wires to global route, extracted after):

=========================== ========= ========= ============ ========= =========
figure                      place     cts       route_global final     eco
=========================== ========= ========= ============ ========= =========
ASAP7 setup, ps             +104.6    +71.1     +65.9        +79.2     +79.2
ASAP7 hold, ps              -6.2      +14.3     +15.0        +13.2     +14.6
IHP setup, ps               +217.3    +149.8    +508.9       +316.5    +316.5
IHP hold, ps                +84.5     +60.1     +61.0        +60.2     +60.2
=========================== ========= ========= ============ ========= =========

1.5. Sign-off of run r13-1 (``signoff run signoff/dsp_core_<kit>_r13.toml -j 8
--record``): ``SIGNOFF PASS dsp_core_asap7_r13: 27 passed`` and ``SIGNOFF PASS
dsp_core_ihp_r13: 28 passed``, against release 1.0 (run release-1.0):

================================ ====================== ====================
figure                           release 1.0            release 1.3 base
================================ ====================== ====================
setup, ps                        +64.5 | +276.6         +80.2 | +316.8
hold, ps                         +11.2 | +59.1          +14.6 | +60.5
power on the workload, mW        5.837 | 43.101         6.154 | 44.157
of which leakage, mW             0.049 | (not kept)     0.051 | 0.0116
spares and revision ties, mW     -                      0.060 | 0.959
cell area, um2                   5,451.7 | 866,225      5,653.8 | 886,957
utilisation at the end           60.35% | (not kept)    62.6% | 63.3%
static drop, worse rail          1.19% | 0.668%         1.106% | 0.7185%
global-route overflow            37 by 38 | 128 by 139  24 by 24 | 234 by 258
router violations                0 | 0                  0 | 0
================================ ====================== ====================

The own goals hold: setup at least +10 ps and no more than 10 | 50 ps under
release 1.0's, hold at least +10 ps, router violations 0. The spares' and ties'
power is their part of sign-off's power by instance (``r13/checks/spare_power.py``),
almost all of it the spare flops' clock pins: 0.059 | 0.959 mW; their leakage is
0.6 | 0.2 uW. The base's power also holds release 1.1's change. Global-route
overflow (gcell edges over the adjusted capacity, by tracks; the router's count,
GRT-9010) and the drop over the block's share are listed in ``signoff/pending``
(``r13_global_route_overflow``, ``r13_ir_drop_share``); they do not hold the base
up.

1.6. Own checks on the routed bases (``make r13-own-checks-<kit>``, working build
of runs r13-1): the scan chains, with the 48 | 112 spare flops named after their
ties by ``checks/spare_registers.py``; the scan flush through all 16 chains;
four-state reset at each kit's clock; loops at every corner (worst L2 +107.7 ps |
L1 +717 ps at the slow corner); SLVT share 0.00% (ASAP7); the drop per rail within
3% (VDD 0.89%, VSS 1.11% on ASAP7); eqcheck EQUIVALENT against the base's RTL,
with the spares named first; the spare and REV checks; pins equal to release
1.0's (129 rows each). Hand-off views (``make r13-handoff-<kit>``): LEF and GDS
checks pass on both. The timing views passed on IHP and, at first (commit
90266f4), failed on ASAP7, where the slow model was 6.3 to 7.7 ps more
pessimistic than the block on six figures of three ports (``bnd0_valid`` and
``bnd1_valid`` setup, ``bnd1_data[11]`` hold) against a limit of 5 ps. The view
comparison with release 1.0 passes on both (``compare views asap7_r13: PASS``,
``compare views ihp_r13: PASS``).

1.7. Cause and fix of the ASAP7 timing-view miss (commit 3a271f7). The models are
written by laypnr, whose timer times the inputs of a gate that carry one signal
as switching together (``set_joint_inputs 1``, its default); sign-off's timer and
the check's own block timing (OpenSTA) time them one by one, as the run record
"Correlation of the flow's timing with sign-off", item 9, found for the flow's
slack. A probe on a working-build rebuild of the base at commit 3255704 wrote the
slow model once more with ``set_joint_inputs 0`` before ``write_timing_model``
and ran the check on it: every figure of the slow corner then agreed, worst
setup difference +0.12 ps and hold -0.13 ps (before: +6.36 and +7.66 ps). The
release 1.3 hand-off now runs its layout sessions through
``r13/flow/run_joint_off.sh``, which sets the timer so before sourcing the
session's script; releases 1.0 to 1.2's hand-off and every layout stage are as
they were. On the same rebuilt base, ``make r13-handoff-asap7`` then gave
``timing views: PASS`` at both corners (worst differences 0.12 and 0.13 ps), with
the LEF, GDS, SDC and netlist byte for byte as before and only the three
Liberty models changed. The release run ``release-1.3`` (run record "Run
release-1.3") judged all four new levels' views with it.

2. The change's mapping
-----------------------

2.1. ``r13/change/map_change.py`` finds in the base's routed netlist the net of
each term of the change (``r13/change_rtl.patch``) by its function and polarity,
picks the island whose centre has the shortest taps to them (the read register's
taps weighing 2 | 10 times), and writes the table ``r13/change/<kit>_map.tsv``
(RTL term, spare instance and pin, the base's net and the change's net). A
random-pattern self-check of the table's logic against the RTL's equations runs
before the table is written; eqcheck then proves the edited netlist. The edit
stage (``r13/flow/change_edit.tcl``) reconnects the pins on the base's ECO-stage
database: 36 | 39 pins moved, cells added, removed, moved, resized 0.

2.2. ASAP7, island c3r3 (taps 139.2 um in all), nine gates and the flop
``spare_c3r3_flop1`` (QN holds !xerr):

==================================== ================= =================================
term                                 spare cell        function
==================================== ================= =================================
en1                                  gate0 INVx1       from the QN of head[105] of buffer 1
xerr                                 gate1 INVx1       from the flop's QN
en0 & port0[2]                       gate16 NOR2x1     from the QNs of buffer 0's head
en1 & port1[2]                       gate5 AO21x1      with a true copy of head[104]
reserved0 | reserved1                gate4 AO221x1     with each bundle's port[1]
!clear                               gate17 NAND2x1    active & is_status & access_we, hold_wdata[3]
pop & reserved | xerr & !clear       gate7 AO22x1      the set wins over the clear
xerr_next                            gate6 AO21x1      with !rst; on the flop's D
read_data[3] next                    gate3 AO32x1      base's | xerr & is_status & !access_we
REV bit 0                            u_rev_0 ties      the bit's net moves to the tie-high
==================================== ================= =================================

2.3. IHP, island c3r5 (the nearest island to every term, 115 um from
read_data[3]), eleven gates and ``spare_c3r5_flop0``: NAND2, INV (bundle 0's
en & port[2]), MUX2 with 0 on its tie-low (bundle 1's port[2] & port[1]), A221OI
and XNOR2 (reserved), NAND2 (!clear), A22OI and NOR2 (the sticky next value with
the reset), A21OI (!(xerr & is_status)), and an INV and an OAI21 that OR the read
term into the B1 input of the base's A21OI two gates before read_data[3]'s data
pin (section 4). Terms that a repair buffer copies are tapped at the copy, not at
the register's own output; bundle 1's ``xrd_port[1]`` has to be, since its head
register drives 8 loads, the Liberty's fanout limit.

2.4. Touched nets: 30 | 31 (14 | 14 tapped nets of the base, 5 | 4 spare tie nets
that lose pins, the 2 nets of REV bit 0, 9 | 11 new gate outputs), against the
plan's forecast of about fifteen: the change reads 14 separate signals of the
base, and no net of the base carries a combination of them. The change's
sign-off goal on ``nets_rerouted`` is the edit's own forecast, 30 | 33 (IHP with
the two nets of 3.3).

3. Routing under the held masks
-------------------------------

3.1. ``r13/route.mk``: a scratch session from the edited DEF
(``r13/flow/route_change.tcl``) makes every other net special wiring with its
exact shapes, supply and clock nets included; the touched nets keep their old
wiring as ordinary wire, which the router keeps, prunes where a pin left and
extends to new pins. New wire is held to M2 to M4 | Metal2 to Metal4 by the
global route's layers, each touched net's layer range and a bar on V4 | Via4
with holes at the touched nets' own old vias. The router's top layer stays the
kit's signal top: at M4 | Metal4 it re-routes from scratch every net with wire
above it (DRT-9675), which would change the held masks; the plan's "top routing
layer M4 | Metal4" is met as "no new shape above M4 | Metal4". The touched nets'
wiring is spliced into the base's DEF, every other line byte for byte
(``r13/flow/splice_def.py``), the held masks are compared shape by shape
(``r13/flow/held_layers.py``), and the result is read back for rule, antenna and
wiring faults.

3.2. Run r13m-asap7-1 stopped in the scratch session: ``spare_c3r3_tie5_net``
would lose 3 shapes on held layers. The base routed the branch from that tie to
the first spare flop's data pin through M5; moving the pin takes the branch away.
The table now takes the island's second flop, whose tie branch lies on M2 to M4.

3.3. On IHP the router first found no access point to two pins that the change
connects (DRT-0073): the revision tie-high ``u_cfg_core.u_rev_0.u_tie_hi`` and the
spare gate ``spare_c3r5_gate6`` output, each under a fixed Metal2 wire of another
net. Those two nets (``_37569_``, ``net59600``) are routed again beside the
change's, their connections unchanged (``r13/change/ihp_access_nets.txt``).

3.4. Results (runs r13m-1 | r13m-ihp-5): 30 | 33 nets routed, 0 router
violations, no held shape changed (M5 to M9, V4 to V9 | Metal5, TopMetal1,
TopMetal2, Via4, TopVia1, TopVia2: XOR 0), 0 antenna faults on the touched nets
and no diode used, about 8 s a route. The masks that changed, against the base's
GDS (``make r13m-masks-<kit>``): M2, V1, V2, M3, V3, M4 | Metal2, Via1, Via2,
Metal3, Via3, Metal4; every other layer equal.

4. The IHP change's timing: five attempts
------------------------------------------

4.1. read_data[3]'s next value joins the two clusters' register-file reads for
the register port, both near the clock (the base's slack there about +0.3 ns),
and the only island within reach lies 108 um from the register's data pin, so
any gate on either read path brings a detour of about 216 um. A tap adds a load
and a branch of up to 200 um to a net of the base, which slows the base's paths
through that net.

4.2. Run r13m-ihp-1: a MUX2 on the data pin (1 where XERR reads): flow setup -6.1
ps. Run r13m-ihp-2: an inverter and an OAI21 there, the read register's taps
weighing ten times in the choice of island (still c3r5): -126.1 ps, the OAI21's
slow edge raising the flop's setup time. Run r13m-ihp-3: the read term on the B1
input of the base's OAI21 that drives the data pin, B1' = B1 & !(xerr &
is_status & !access_we), so that the pin's value becomes the base's | XERR's read
and the A2 read path keeps its gates: flow setup +0.09 ps; sign-off +0.37 ps, 28
checks passing and the change's own setup goals (at least +296.8 ps, the base's
less 20 ps, and at least +10 ps) missed. B1 itself came from the second cluster's
read through the base's A21OI (Y = !((A1 & A2) | B1), the read on A1).

4.3. Run r13m-ihp-4: the read term ORed into that A21OI's B1 input, B1' = B1 |
xerr & is_status & !access_we, so that neither read path passes a gate of the
change (the mapping walks back from the data pin through the OAI21's and the
A21OI's B1 inputs, ``read_at`` in the table's template, and the self-check times
the two base gates with the new input): flow setup +218.4 ps. The worst path was
then the base's, from ``u_buf1.head[105]`` (``xrd_en`` of bundle 1) to a register
file's clock gate, slowed by the change's tap of 101 um on that register's own
output.

4.4. Run r13m-ihp-5: the terms are tapped at a repair buffer's copy where one
exists (``prefer_copies`` in the template), so that the registers' own outputs keep
their loads: flow setup +316.5 ps and hold +60.2 ps, the base's, the worst path
the base's own (``u_buf1.head[17]`` to ``u_cl1.ex1_operand[33]``); eqcheck
EQUIVALENT; 33 nets routed, 0 router violations, no held shape changed. Its
sign-off is 5.1's. The lesson for the plan: on IHP the islands' pitch leaves the
register port's read mux 115 um from the nearest island, and only a change whose
gates stand off every path near the clock keeps the base's timing; a base meant
for such changes would hold an island beside the register port, or reserved
STATUS bits in the read mux with tie pairs of their own, as REV has.

5. Sign-off of the change
-------------------------

5.1. ``SIGNOFF PASS dsp_core_asap7_r13m: 28 passed`` (run r13m-1): frozen pass
(ports, pins, pin order, outline, placement, base layers and clock tree kept,
the held layers equal, cells added, removed, moved, resized 0, nets rerouted
within 30), equiv pass against the resynthesised change RTL, setup +80.177 ps and
hold +14.586 ps, the base's, router violations 0, drop 1.106% as the base's,
gate simulation with the change's bench. ``dsp_core_ihp_r13m`` (run r13m-ihp-5):
see the run record *Run release-1.3* and the README (since then *Releases*, section 4)
for its figures; its antenna
check passes.

5.2. Own checks on the routed changes (``make r13m-own-checks-<kit>``, working
build): the spare check with the change's used pins (37 | 41 spare pins on the
table's nets, every other spare as in the base; the used island no longer whole,
and 6 | 0 registers then beyond 20 | 150 um of a whole island, a finding); REV
0x11 from 16 ties on eight nets; scan flush through all 16 chains with the
change's flop on its chain; four-state reset; loops at every corner; SLVT 0.00%;
eqcheck EQUIVALENT against the change's RTL; masks as 3.4. All pass (runs
r13m-1 and r13m-ihp-5).

6. What failed on the way
-------------------------

- The first IHP placement (revision ties too wide for a fixed 4 um, 1.3), and
  an earlier one that matched the repair tie cells named after read_data
  registers as registers (``spares: 16 read-data registers of REV found``).
- The release floorplan DEF of IHP had no make rule in an empty build folder
  (found by the rebuild from an empty folder that the introduction names; mended
  in ``r13/r13.mk``).
- The hand-off check could not load the base's setup file (it sourced the kit's
  file through a variable that a plain timing session lacks); the setup files now
  find it by their own place.
- The ASAP7 change's first route (3.2), IHP's pin access (3.3), the IHP timing
  (4: four layouts before the fifth). A first sign-off of the ASAP7 base failed its gate simulation while the
  bench's case files were being regenerated beside it; its rerun passed.

7. Not done or not kept
-----------------------

- The ASAP7 base's timing-view check (1.6) failed until the cause was found (1.7).
- CI runs no dry run of the IHP change: on the placed base every copy of the
  tapped ``xrd_port[1]`` register is at the fanout limit.
- Logs of the failed first attempts were overwritten by the runs that followed;
  the figures above are from their stage reports read at the time.
