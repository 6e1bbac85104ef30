=====================================
Release 1.5: low-power ASAP7 base
=====================================

Release 1.5 is a new all-layer ASAP7 base, ``dsp_core_asap7_lp`` (*Architecture plan*,
section 11): release 1.4's RTL as it is (XERR, REV 0x20, release 1.4's power measures)
with the ASAP7 wrappers, in release 1.0's outline, pins and pin order, with release 1.3's
ASAP7 spare plan, at 983.04 MHz, against the ASAP7 limits and the level's locked goals
(power_mw at most 5.53, workload_energy_nj at most 86.2, workload_ns within one ``clk``
cycle of 15,570.8 ns, ir_drop_pct at most 1.0). The release is ASAP7 only; setup is read
at SS, hold at FF, power at TT. Runs of the working build (25 December):

- ``release-1.3``: the 1.3 base's sign-off in the release run of release 1.3, given again
  by run ``release-1.4``; ``r15-power-r13``: the base's whole workload run and its five
  window runs again (``make r15-power-r13``, sign-off ``--only power``; the whole run
  equals release-1.3's), the source of section 1;
- ``r15-forecast``: ``make r15-power-forecast`` (commits 83c97b7 and ffc32ba), made
  before the level's first layout (section 2);
- ``r15-bringup``: the level's flow on release 1.3's change RTL, before the forecast, to
  bring the flow up; ``r15-1``, ``r15-2`` and ``r15-t1`` to ``r15-t4``: layouts of the
  level's RTL, each with a power run ``--only power`` into a folder of its own (section 3);
- ``r15-3``: the level's layout from commit c7dca18's files (``make r15-layout``, the
  layout of trial r15-t3 byte for byte) and its whole sign-off with ``--record``
  (section 4); ``r15-power-lp``: its window power runs (``make r15-power-lp``).

The release run ``release-1.5`` (a fresh clone of the release commit, every release
target of releases 1.0 to 1.4, then the level's) is not made yet (section 9); a
fresh-clone rehearsal of the level's own targets, ``r15-clone-1``, is in section 8.

1. Where the power goes: the ASAP7 release 1.3 base
---------------------------------------------------

1.1. Windows (``r14/power/windows.py --models r15/power/cell_models_asap7.sv``: the
locked bench in Verilator with the ASAP7 wrappers and models of the three kit cells they
instantiate, the probe of release 1.4 bound into ``dsp_core``; each window checked
against sign-off's own gate-level activity by ``r14/power/check_windows.py``). The
workload run (``cfg_period_ns=10``, ``clk`` 1.01725 ns) is 15,295 ``clk`` cycles,
15,570.8 ns: 3,225 busy, 11,820 frozen, 180 empty, 70 in reset. The run is IHP's
program at a clock five times faster against the same 100 MHz register port, so frozen
readout takes 77% of its cycles (IHP: 58%).

======= ============= ====================== ====== ===========================================
window  run           ns                     cycles what holds
======= ============= ====================== ====== ===========================================
kernel  workload      0 to 3,248.4           3,191  3,047 busy, 81 frozen, 28 empty, 35 reset
readout workload      3,248.4 to 15,570.8    12,104 11,739 frozen, 178 busy, 152 empty, 35 reset
frozen  workload      7,284.8 to 11,285.5    3,930  frozen and empty, 50 register reads
stalled register_port 55,103.3 to 58,946.3   3,775  stalled with bundles in flight
empty   register_port 86,698.0 to 98,296.0   11,393 empty, not frozen
======= ============= ====================== ====== ===========================================

1.2. Power of the base by window (run r15-power-r13; the whole run equals run
release-1.3: 6.154 mW, 95.82 nJ):

============ ====== ====== ======================================================
window       mW     nJ     share of the run's energy
============ ====== ====== ======================================================
whole run    6.154  95.82  100%
kernel       16.196 52.61  54.9%: 21% of the run's time
readout      3.469  42.75  44.6%, over 79% of the run's time
frozen       3.108  12.43  3.16 pJ a frozen cycle, against 16.5 pJ a kernel cycle
stalled      3.041  11.69
empty        5.336  61.88  an empty core that is not frozen: every stage gate open
============ ====== ====== ======================================================

Kernel and readout add up to 95.36 nJ, 0.46 nJ (0.48%) under the whole run. Unlike
IHP's, only the switching power adds up exactly over the parts (39.268 nJ both ways): the
kit's leakage is state-dependent (+0.014 nJ) and so is its clock gates' internal power,
which sign-off counts in the clock network (-0.119 nJ, all of it in the 124 gates'
internal power; the tree's buffers add up within 0.001 nJ), so both follow each window's
duties as the flops' internal power does (-0.357 nJ). ``check_windows.py --linear
switching_power_mw`` judges the switching power and prints the rest.

1.3. By unit, mW (whole | kernel | frozen), from ``r14/power/tables.py --kit asap7``
(0% of the power unattributed, 1.6% in cells whose unit holds under half their
endpoints):

- register files 0.280 + 0.310 | 1.243 + 1.385 | 0.021 + 0.021; read muxes and bypass
  0.118 + 0.114 | 0.542 + 0.524; ALU 0.041 + 0.042; shifter 0.046 + 0.034;
- MAC 0.424 + 0.438 | 1.927 + 1.991 | 0.012 + 0.012; LSU 0.279 + 0.268 | 0.647 + 0.623
  | 0.177 + 0.169 (the bench's memory read data at the load-return words, and its hold
  buffers);
- stage registers 0.192 + 0.188 | 0.818 + 0.800 | 0.003 + 0.003;
- input buffers 0.178 + 0.176 (0.007 each frozen); pass-through 1.277 | 1.277 | 1.279
  (the fixed share, 20.7% of the run); register port 0.106; control 0.032; scan-chain
  cells 0.115; spares and ties 0.060 in every window;
- clock tree 1.437 | 2.376 | 1.166.

1.4. By class, whole run (mW): clock network 1.595 (the ``clk`` tree before the gates
1.162, buffers behind the 124 gates 0.273, the gates 0.158, the ``cfg_clk`` tree 0.002);
flip-flops' clock pins 1.004 (gated 0.597, free clock 0.408); flip-flops' data pins 0.956
(gated 0.617, free 0.340); combinational 2.598. The split of a flop's power into clock pin
and data is ``r14/power/flop_split.tcl`` on sign-off's files with the ASAP7 masters; its
totals equal sign-off's per flop. In the kernel the classes are 2.772, 2.932, 2.733 and
7.758 mW; in a frozen cycle 1.251 (of which the tree before the gates 1.162), 0.465,
0.413 and 0.979 mW of 3.108.

1.5. Flops whose clock runs (GCLK rises over clock rises): 2,515 of 5,549 a kernel cycle,
405 a frozen cycle (the 362 on the free clock: the pass-through's 258, the 48 spare flops,
and the register port's, control's and the LSU's free registers; the 32-bit CYCLES
counter). The stage gates open in 0.975 of kernel cycles and never in a frozen one; the
input buffers' tail gates never open in the run.

1.6. The fit (``r15/power/flop_fit.py``, least squares over all 5,549 flops of the whole
run, with an intercept of 0.016 uW): 0.000605 uW per M clock toggles/s, 0.000469 uW per
M D toggles/s, 0.00203 uW per M Q toggles/s (coefficient of determination 0.963; the
same within 5% for SDFHx1 alone, 5,415 flops). A D toggle of the kit's scan flop costs
0.78 of a clock edge, where IHP's cost twice one, so isolating D pins pays less on ASAP7;
the D nets' drivers (wire, pin and driving cell, booked by sign-off to the driver) cost
as much again (``r15/power/d_drivers.py``: 0.0007 uW per M D toggles/s at the register
files' AO221x1 write muxes). Clock gates: 0.465 uW closed plus 11.37 uW times the open
share (124 gates, coefficient 0.83); a closed ICGx1 draws 0.405 uW (``flop_split.tcl``
with every pin of the gate but CLK at zero toggles).

1.7. Shares that the measures of release 1.4 do not touch
(``runs/excerpts/r15_power_r13_lines.txt``):

- the ``clk`` tree before the gates runs in every cycle: 114 buffers, 1.162 mW (75
  BUFx12f 0.959 mW); of them 54 feed only clock gates that stay closed in a freeze, 0.587
  mW in a frozen cycle, 7.06 nJ over the run's 11,820 frozen cycles;
- hold buffers, 6,690 cells, 0.735 mW: on the pass-through's D 633 cells 0.280 mW, on the
  load return and the input buffers 1,847 cells 0.335 mW, on the scan inputs 3,767 cells
  0.114 mW; they follow from the ports' minimum input delay of 0 against the registers'
  mean clock arrival and the tree's skew at FF;
- repair buffers (rebuffer*), 1,991 cells, 0.285 mW;
- fixed: the pass-through's flops 0.627 mW (with its buffers 1.277), the spare flops
  0.059 mW, leakage 0.051 mW.

2. The plan: measures and forecasts
-----------------------------------

2.1. Each measure is forecast before the level's first layout, on ASAP7's own fit (1.6),
by ``make r15-power-forecast`` (``runs/excerpts/r15_forecast.txt``): release 1.4's RTL
measures by RTL simulation of the ASAP7 workload run on release 1.3's change and on
release 1.4 with the ASAP7 wrappers (``r14/function/forecast.py --fit --cfg-period-ns
10``), each group's toggles priced by the fit; 0.624 mW (9.62 nJ) is to be saved.

==================================== ==================================== ==============================
measure (reason: the base's power,   forecast, mW (nJ over the run)       measured, mW
1.x)
==================================== ==================================== ==============================
a to c: MAC extract fields,          0.075 (1.17): b 0.036, c 0.028, a    with f1 to f6: 0.787 mW
shifter's accumulator-write fields,  0.008, net of 12 new gates           (r15-bringup against r15-1,
R5 operand of a load (1.5, 1.6)                                           the same flow; 3.2)
f1 to f6 data isolation of gated     0.158 (2.46) on the flops' D pins:   (within the 0.787 above)
registers (1.6)                      f1 0.056, f2 0.053, f3 0.024, f4
                                     0.007, f5 0.016, f6 0.004; up to
                                     0.214 (3.33) more on the D nets'
                                     drivers (f1 0.084, f2 0.077)
spare flops behind a gate per island 0.034 (0.53) for 72 cells: 24 x      0.230 mW (r15-t2 against
(DR-24)                              (2.46 uW of flops + 0.47 uW of leaf  r15-1): flops 0.059, gates
                                     net - 0.42 uW closed ICGx1 - 1.09 uW -0.019, the rest a smaller
                                     for its 2.27 fF clock pin)           tree (3.4)
power recovery stage (downsizing on  0.011 (0.18): 2,545 cells one size   -0.010 as first copied
slack above +54.5 + 20 ps at SS)     down, wires as routed                (r15-1), 0.033 with the hold
                                                                          take-back (r15-2), 0.047 on
                                                                          the level (3.3)
leaves' slew aim of 55 ps (1.7: the  not forecast                         0.110 mW at the ECO stage
tree before the gates)                                                    (r15-t1 against r15-1; 3.5)
all of the above                     0.492 (7.67): 5.662 mW, 88.15 nJ,    1.027 mW (16.7%): 5.127 mW,
                                     0.13 mW over the goal                79.83 nJ (r15-3 against
                                                                          release-1.3; 4.2)
==================================== ==================================== ==============================

2.2. How each forecast was made, and what it leaves out:

- a to c and f1 to f6: the fit's prices on the RTL toggles; glitches are not counted
  (sign-off does not count them either). The drivers' line is an upper estimate: after
  isolation the driving gate's other inputs still toggle, and a shared driver keeps
  toggling for its other loads (f2's BUFx2 buffers may stay in front of the isolating
  gate). The isolating gates' own power is not priced.
- island gate: ``r15/power/island_gate.py`` from the base's spare flops, the closed ICGx1
  of the base (its one instance) and the kit's pin capacitances at 0.7 V; the leaf wire and
  the tree buffers' change with load are not priced. The gate's clock pin is 4.6 times a
  scan flop's, which takes 44% of the flops' saving.
- recovery: ``r15/power/recovery.tcl``, OpenROAD's timer on the files of run
  r15-power-r13's whole run (its worst setup slack at SS reads +80.2 ps, as sign-off's):
  every cell with a smaller size of its function and 20 ps of slack above the kept +54.5
  ps takes it, then cells on paths under +54.5 ps or at a new slew or capacitance
  violation take their size back (three rounds; +57.8 ps after); power at TT with the
  whole run's activity before (6.1539 mW, sign-off's figure) and after. Buffer removal and
  rerouting are not estimated.

2.3. What is left for the goal: about 0.13 mW (2.1 nJ). The tables show two shares large
enough (1.7): the tree before the gates in a freeze (up to 7.06 nJ, less the cost of the
gates that would stop it: DR-22's placement of the mostly-closed gates near the trunk, or
a gate open only out of a freeze), and the hold buffers at the ports (0.62 mW outside the
scan inputs). Neither is forecast here as a measure; each needs a layout trial.

2.4. Measured on the level (run ``r15-power-lp``: ``make r15-power-lp`` on
``build/asap7_lp/recover``, DEF sha256 17145093..., the layout of commit c7dca18; commit
9885aca; ``runs/excerpts/r15_power_compare.txt``): 5.127 mW, 79.83 nJ against the base's
6.154 mW, 95.82 nJ (-1.027 mW, -16.7%). By unit against the forecasts of 2.1 (the units
also hold what the layout changed beside each measure: hold and repair buffers, the
tree's leaves):

- register files -0.217 mW (f1: 0.056 on the flops, up to 0.140 with the drivers);
- LSU -0.201 (f2 and f3: 0.077, up to 0.168 with the drivers; its hold buffers on the
  load return fell from 0.184 to 0.043 mW);
- input buffers -0.105 (f5: 0.016, up to 0.039; their hold buffers 0.151 to 0.076);
- stage registers -0.068 and shifters -0.009 (a to c: 0.072); MAC +0.036;
- spares -0.050 and clock gates +0.048 (24 island gates and release 1.4's 12 new gates;
  the island gate's forecast was 0.034 net);
- clock tree -0.340 (the tree before the gates 1.162 to 0.906, behind them 0.273 to 0.188;
  not forecast: the leaves' slew aim of 55 ps and the tree's new sizes);
- hold buffers in all 0.735 to 0.454 mW (lines files of both levels), pass-through -0.065
  (its hold buffers 0.280 to 0.222); not forecast.

In a frozen cycle the level draws 2.532 mW (base 3.108); its tree before the gates still
draws 0.906 mW there, of which 39 buffers feed only gates closed in a freeze (0.542 mW,
6.52 nJ over the run's frozen cycles): the largest share left
(``runs/excerpts/r15_power_lp_lines.txt``).

3. Trial layouts
----------------

3.1. Each trial is a whole layout of the flow (``make r15-layout R15_LAYOUT=...`` with
the knobs named) and a power-only sign-off run (``signoff run
signoff/dsp_core_asap7_lp.toml -D layout=... -D stage=... --only power``) with its own
``--out``; setup and hold are the flow's at the stage named (the ECO and recovery stages
extract as sign-off does; on this kit the flow reads setup 7 to 11 ps worse than sign-off,
and hold as sign-off does: r15-3 read +64.4 ps in the flow and +74.0 ps in sign-off).
A layout takes about 4 minutes at 8 threads, a power run about 4. The bring-up's power
run read a scratch copy of the level's configuration whose design file is release 1.3's
change's (``designs/dsp_core_asap7_r13m.json``), so that the bench fits its netlist (REV
0x11); its configuration is not committed.

=========== ================================================== ======== ======== ======= ============
run         layout                                             power mW setup ps clock   verdict
                                                                                 buffers
=========== ================================================== ======== ======== ======= ============
r15-bringup release 1.3's change RTL on the level's flow       6.2473   +61.7    359     the flow up
            (columns' grid, no island gate, the tool's slew
            aim, the first recovery stage), recovery stage
r15-1       the level's RTL, the same flow, ECO stage          5.4505   +76.2    419     goals met
r15-1       the same, recovery stage                           5.4600   +70.4            recovery
                                                                                         costs power
r15-2       r15-1 with the recovery's hold take-back (3.3),    5.4174   +70.6    419     taken
            recovery stage
r15-t1      r15-1 with the leaves' slew aim at 55 ps, ECO      5.3409   +60.5    270
            stage
r15-t2      r15-1 (first recovery) with a clock gate per       5.2300   +64.6    302
            island, recovery stage
r15-t3      island gates, slew aim 55 ps, r15-2's recovery,    5.1266   +64.4    253     taken: the
            recovery stage                                                               level, r15-3
r15-t4      as r15-t3 with a slew aim of 45 ps, recovery stage 5.5703   +58.6    346     not taken
=========== ================================================== ======== ======== ======= ============

3.2. The level's RTL against release 1.3's change on the same flow (r15-bringup against
r15-1, both at the first recovery stage): 6.2473 to 5.4600 mW, 0.787 mW (12.3 nJ over
the run). The bring-up layout itself read 0.09 mW over the base's 6.154 (its first
recovery stage added 332 hold buffers, 3.3, and its tree had 359 buffers against the
base's 330), and the difference also holds each layout's own tree and hold buffers (3.6).
The forecast of release 1.4's RTL measures was 0.233 mW on the flops and up to 0.214 mW
more on the D nets' drivers (2.1).

3.3. The recovery stage as first copied from release 1.4 (r15-1) downsized 1,828 cells and
then found 38 hold endpoints under its floor of +12 ps at FF, where it added 423 hold
buffers and resized 305 cells: cells 39,170 to 39,578, power 5.4505 to 5.4600 mW. A
downsized cell has a smaller input capacitance, so its driver gets faster, and hold
paths through that driver fall. The stage now takes back, on each path under the hold
floor, every downsized cell that loads a net of the path, as it takes back those on a
path under the setup floor (``r15/flow/recover.tcl``, step 4): 103 cells taken back in
r15-2, no hold buffer added, cells 39,170 to 39,155, power 5.4505 to 5.4174 mW (0.033
mW saved, against the forecast 0.011), setup +70.6 ps and hold +12.3 ps in the flow. On
the level (r15-3) the stage took 5.1731 mW (its ECO stage, run r15-3-eco-power) to
5.1266 mW: 0.047 mW.

3.4. Island clock gates (design review, DR-24; r15-t2 against r15-1, the same RTL and
recovery): 5.4600 to 5.2300 mW. The spare flops' row fell from 0.0593 to 0.0004 mW and the
24 gates drew 0.019 mW, as forecast (0.034 mW net); the rest of the 0.23 mW is in the
clock tree, which the tree builder built with 302 buffers in place of 419: with the
spare flops behind their islands' gates, the ungated tree no longer reaches 48 flops
scattered over the core, one sink per island remains. The gate's GATE is on the core's
retimed reset ``rst``, as on release 1.4's level (its run record, 3.2); on ASAP7 every
flop drives QN only, so ``rst`` is the output of the inverter behind the reset register's
QN, which the placement stage names ``rst`` before the islands are placed
(``r15/flow/reset_net.tcl``, recorded in ``place/gate_enable_net.txt``).

3.5. The leaves' slew aim (r15-t1 against r15-1 at the ECO stage): the tree before the
gates runs in every cycle and held 1.162 mW of the base's 6.154 (1.4, 1.7). A slew aim of
55 ps at the registers' clock pins, in place of the tool's 36.5 ps, lets each leaf drive
more pins: 270 tree buffers in place of 419, 5.4505 to 5.3409 mW, for 16 ps of setup in
the flow (+76.2 to +60.5 ps). Sign-off's clock checks pass with it on the level (r15-3:
clock-pin slew 41.9 ps at TT, skew 32 ps, latency 171 ps at SS).

3.6. Trials move by up to 0.4 mW with the tree builder's result: r15-t4 (a slew aim of
45 ps, the rest as r15-t3) built 346 buffers and drew 5.5703 mW, more than r15-t3 (253
buffers, 5.1266) and r15-t2 (tool's aim, 302 buffers, 5.2300); its clock buffers drew
1.501 mW against r15-t3's 1.097. Single trials therefore judge a measure that moves the
tree only together with the tree it happens to get; the level is the layout measured
(r15-3 = r15-t3), and it repeats byte for byte (3.7). Setup also moves by tens of ps
between nearly equal netlists (+58.6 to +76.2 ps at the flow's ECO stage above).

3.7. The level's default build (``make r15-layout`` at commit c7dca18, the plan and the
slew aim made the level's defaults) gave r15-t3's recovery-stage DEF byte for byte.

4. The level: run r15-3
-----------------------

4.1. ``make r15-layout`` (``r15/layout.mk``) from commit c7dca18's files: synthesis of
``build/r14/src/rtl`` with the ASAP7 wrappers (29,368 cells), floorplan from release 1.0's
floorplan DEF with every rail of the pass-through columns joined to each M9 strap of its
net there (halo 3.24 um), placement with the gated spare islands and the revision ties,
tree (leaves' slew aim 55 ps), global and detailed route, fill, final, ECO and power
recovery stages, each saving its database, at 8 threads: about 4 minutes with synthesis. Stage setup
(flow): place +85.1, tree +51.8, global route +61.5, final +60.9, ECO +60.7, recovery
+64.4 ps; hold +12.0 ps.

4.2. ``signoff run signoff/dsp_core_asap7_lp.toml -j 8 --record``: ``SIGNOFF PASS
dsp_core_asap7_lp: 27 passed`` (frozen, macros, antenna, rebuilt, levels, faults and
record not applicable; record wrote its 16 figures to ``runs/signoff.csv``), 16 minutes.
Excerpt: ``runs/excerpts/r15_signoff_r15-3.txt``.

============================== ==================== ======================== =============
figure                         release 1.3 base     dsp_core_asap7_lp         target
                               (release-1.3)        (r15-3)
============================== ==================== ======================== =============
power_mw (workload, TT)        6.154                5.127 (-16.7%)           <= 5.53
workload_energy_nj             95.82                79.83                    <= 86.2
workload_ns                    15,570.8             15,570.819               15,569.8 to
                                                                             15,571.8
setup_slack_ns (SS)            +0.0802              +0.0740                  >= +0.0545
hold_slack_ns (FF)             +0.0146              +0.0124                  >= +0.010
ir_drop_pct (worst rail)       1.106 (VSS)          0.947 (VSS; VDD 0.765)   <= 1.0
router_violations, DRC         0, 0                 0, 0                     0
cell area um2 / utilisation    5,653.8 / 62.6%      5,718.8 / 63.3%          --
SLVT cells                     0                    0 (LVT only)             <= 25%
clock power mW                 1.595                1.302                    --
clock latency / skew ns (SS)   0.172 / 0.017        0.171 / 0.032            --
============================== ==================== ======================== =============

4.3. Power by class, whole run, base to level (mW): clock network 1.595 to 1.302;
sequential 1.961 to 1.639; combinational 2.598 to 2.186; leakage 0.051 to 0.052. By
window, unit and class: 4.7 to 4.9.

4.4. Clock tree (global-route stage's report, ``route_global/clock_trees.txt``): ``clk``
253 buffers (base 330), 158 gates (122: release 1.4's RTL adds 12, the islands 24), 4 to 6
levels (5 to 6), insertion 150.5 to 182.4 ps at SS (164.6 to 180.3), skew 31.9 ps there
(15.7); sink slew at most 55.5 ps (44.0). Sign-off: clock latency 171 ps, skew 32 ps,
clock-pin slew 41.9 ps at TT. The ungated tree (from the ``clk`` port to the gates and the
free flops) holds 61 buffers drawing 0.906 mW, against the base's 114 and 1.162 mW
(``runs/excerpts/r15_power_compare.txt``, ``r15_power_lp_lines.txt``).

4.5. Global-route overflow after the global-route stage's repairs (the router's count,
GRT-9010): 6 gcell edges by 7 tracks over the adjusted capacity (release 1.3 base: 24 by
24), all within raw capacity; detailed routing 0 violations. The columns' grid on one
netlist (the level's, one placement each, ``LP_GRID_PASS_STACKS=0`` for release 1.0's
grid, build ``asap7_lp_grid0``): 6 by 7 with the columns, 8 by 8 without; on release 1.3's
change's netlist (r15-bringup): 37 by 37 with them, 11 by 11 without. The cost lies within
the variation between placements (3.6); pending row ``r15_global_route_overflow``.

4.6. Drop (DR-23). Every rail of the pass-through columns joins each strap of its net
there (``r14/flow/pass_grid.tcl`` with a halo of 3.24 um, so that the first strap of the
other net beyond each fence keeps its stacks too: 96 more stacks than release 1.0's grid).
Worst points (``signoff --only ir``; per rail, the whole block and inside the columns
widened by the halo):

=============================== ===================================== ====================================
layout                          worst point, whole block              worst point in the columns
=============================== ===================================== ====================================
release 1.3 base (release-1.3)  VSS 1.106% u_pass.stage1_data[102]    the same; VDD 0.892% at
                                (1.9, 20.0 um); VDD 0.892%            u_pass.out_data[82] (117.0, 16.5)
level's netlist, release 1.0's  VSS 0.939% at a hold buffer in the    VSS 0.939%, VDD 0.691%
grid (asap7_lp_grid0, ECO)      west column (1.5, 8.1); VDD 0.702%
level's netlist, the columns    VSS 0.968% clkbuf_leaf_12_clk's       VSS 0.344%, VDD 0.422%
(r15-3, ECO stage)              neighbours (29.1, 55.6); VDD 0.765%
                                clkbuf_leaf_28_clk (104.4, 41.3)
the level (r15-3, sign-off)     VSS 0.947%, VDD 0.765%, as above      VSS 0.342%, VDD 0.406%
=============================== ===================================== ====================================

The columns' grid takes the pass-through columns' worst from 0.94% to 0.34% (VSS) on one
netlist; the block's worst point then lies at the clock tree's leaf buffers in the core,
which the slew aim of 55 ps makes fewer and larger (``doc/images/asap7_lp_power_density.png``
shows them as the hottest bins), at 0.947% (VSS), within the share of 1% by 0.05%. The
release-1.3 base's figures are its sign-off's; the others are runs ``r15-grid0-ir``,
``r15-3-eco-ir`` and r15-3's sign-off. The release 1.0 grid's layout reads 0.939%, also
within the share: on the level's netlist the columns alone were not needed for the goal.

4.7. Power by window, the level beside the release 1.3 base (runs r15-power-r13 and
r15-power-lp, the same windows of the same locked runs: the windows of section 1.1; tables
by unit and class in ``runs/excerpts/r15_power_r13_*.rst`` and ``r15_power_lp_*.rst``,
the comparison in ``runs/excerpts/r15_power_compare.txt``, written by
``r15/power/compare.py``):

============ ========= ========= ========
window       base mW   level mW  change
============ ========= ========= ========
whole run    6.154     5.127     -16.7%
kernel       16.196    13.964    -13.8%
readout      3.469     2.765     -20.3%
frozen       3.108     2.532     -18.5%
stalled      3.041     2.467     -18.9%
empty        5.336     4.279     -19.8%
============ ========= ========= ========

4.8. By class, whole run, base to level (mW): clock network 1.595 to 1.302 (the ``clk``
tree before the gates 1.162 to 0.906, buffers behind the gates 0.273 to 0.188, the gates
0.158 to 0.206 with 160 gates against 124); flops' clock pins 1.004 to 0.900; flops' data
pins 0.956 to 0.739 (gated 0.617 to 0.400: measures f1 to f6); logic 2.598 to 2.186. In a
frozen cycle the level draws 2.532 mW (base 3.108), of which the tree before the gates
0.906 mW; 39 of its buffers feed only gates closed in a freeze (0.542 mW, 6.52 nJ over the
run's frozen cycles; ``runs/excerpts/r15_power_lp_lines.txt``): the largest share left.

4.9. By unit, whole run, base to level (mW): register files 0.590 to 0.373 (f1); LSUs
0.547 to 0.346 (f2, f3, c; their hold buffers on the load return 0.184 to 0.043); input
buffers 0.354 to 0.249 (f5; hold buffers 0.151 to 0.076); stage registers 0.380 to 0.312
(a, b, c); spares and ties 0.060 to 0.010 (island gates); clock tree 1.437 to 1.097; MACs
0.862 to 0.898; pass-through 1.277 to 1.212 (its hold buffers 0.280 to 0.222). Hold
buffers in all 0.735 to 0.454 mW.

5. Function
-----------

5.1. The level ``dsp_core_asap7_lp`` takes release 1.4's RTL as it is (``build/r14/src/rtl``,
``make r14-src``, REV 0x20) with the ASAP7 wrappers (``rtl/asap7/dsp_clock_gate.sv`` on
ICGx1_ASAP7_75t_L, ``rtl/asap7/dsp_rev_bit.sv`` on TIEHIx1 and TIELOx1) and release 1.4's
bench, model and case files (release 1.1's, 1.3's and 1.4's patches on the locked bench).
Release 1.5 adds no RTL. The function checks are in ``r15/function.mk``; every bench run
is poppy in four states with the ASAP7 kit's cell models, judged as sign-off judges a run
(``r13/function/run_bench.py``). ``make r15-function`` ran all of them but the cluster
proofs in 188 s: 22 of 22 results pass (``build/r15/function_*``; excerpt
``runs/excerpts/r15_function.txt``, written by ``r15/function/report.py``).

5.2. ``make r15-bench``: the twelve runs of the design file at ``cfg_period_ns=10`` and the
REV case on the level's RTL, 13 of 13 pass (``build/r15/function_bench/asap7``). Release
1.4's bench on release 1.3's change's RTL with its ASAP7 wrappers fails in both runs, as it
must: the ID reads d5c01118 (REV 0x11) where d5c02018 is expected
(``build/r15/function_bench/asap7_r13_change_rtl``).

5.3. ``make r15-rev-releases``: release 1.4's REV case on each release's RTL with the ASAP7
wrappers passes with REV 0x00 in releases 1.0, 1.1 and 1.2 (``dsp_core_asap7_fast``, at its
0.90422 ns clock), 0x10 in the 1.3 base, 0x11 in the 1.3 change and 0x20 in release 1.4
(the level, with and without ``+rev=20``). A wrong REV stated fails: ``+rev=11`` on the
level (ID reads REV 0x20) and ``+rev=20`` on the 1.3 change (``build/r15/function_rev``).

5.4. ``make r15-model-tests``: the level's model is release 1.4's (``build/r14/src/model``),
so the target runs ``make r14-model-tests`` unchanged: 342 locked model tests pass, 9
release 1.3 and 1.4 model tests pass (1 deselected, as in release 1.4), and release 1.4's
REV tests fail on release 1.3's change's model (3 failed), as they must
(``build/r15/function_model_tests``).

5.5. ``make r15-mutants``: release 1.4's 88 one-line mutants of ``r14/rtl.patch``, drawn
as ``r14/function/mutants.txt`` draws them (``r15/function/mutants.txt``; the driver
``r15/function/mutants.py`` refuses a list whose draw differs), on the ASAP7 wrappers: 62
killed (31 by the workload run, 22 by the random run, 9 by the REV case), 26 survive, each
listed with its reason, 0 verdicts not as the list expects
(``build/r15/function_mutants/mutants.txt``). Every mutant has the verdict and the killing
run that it had on the IHP wrappers (``make r14-mutants``). The survivors:

- 7 test enables tied low: shift mode only (scan_en is 0 in every RTL run; on ASAP7 the
  SE pin of ICGx1_ASAP7_75t_L). No RTL run kills them; the scan flush of the routed
  netlist shifts through these gates.
- 11 gate enables or isolation selects of dsp_mac, dsp_regfile, dsp_load_return,
  dsp_lsu, dsp_inbuf and dsp_control: each proved to change no output of its unit
  (``r14/function/unit_equiv.py``, PASS, run again in this target).
- 8 of dsp_cluster: the differential simulation of the whole core on the ASAP7 wrappers
  (``r15/function/diff_sim.py``, 50,000 random cycles each, no difference; no proof), and
  the cluster's proof by induction in ``make r15-mutant-proofs`` (5.7).

The driver refused both bad inputs: a broken RTL copy (mutant ``f2_select_zero``: every
load returns 0) as the unchanged copy ("the unchanged copy fails a run"), and a list in
which one mutant is not release 1.4's (``build/r15/function_mutants_refused``).

5.6. Whether release 1.4's proofs depend on the kit's wrappers (``make r15-kit-proofs``,
``build/r15/function_kits``). The proofs (``unit_equiv.py``, ``cluster_equiv.py``) read no
kit's clock-gate wrapper: their formal copy makes each ``dsp_clock_gate`` a load enable,
and the tie cells of ``dsp_rev_bit`` constants with the IHP cells' names. So they stand
for the ASAP7 wrappers if (a) no proved unit holds a kit's module or cell, and (b) the
ASAP7 gate cell acts as that load enable. (a) ``r15/function/kit_free.py`` elaborates each
unit of the survivors' proofs with its hierarchy kept: dsp_cluster, dsp_mac, dsp_regfile,
dsp_load_return, dsp_lsu, dsp_inbuf and dsp_control hold no clock gate, REV bit or kit
cell (31 gates made load enables); dsp_cfg_core, given as the bad input, is found to hold
8 REV bits and their 16 tie cells. (b) ``r15/function/gate_cell.py`` simulates the ASAP7
wrapper with the kit's ICGx1 model beside the load-enable model over 200,000 cycles at
1.01725 ns (59,542 loads and 90,650 holds in function mode, 49,807 loads in test mode):
no difference; the IHP wrapper gives the same; the ASAP7 wrapper with its test pin tied
high, the bad input, differs at cycle 2. The unit equivalence of release 1.4 against
release 1.3's change (``make r14-unit-equiv``) stands for the ASAP7 RTL on the same
grounds for six of its seven units; dsp_cfg_core holds the REV ties, which the formal
model takes as constants 1 and 0 on either kit (not run again on the ASAP7 tie cells).

5.7. ``make r15-mutant-proofs`` (not in ``r15-function``; 443 s at 4 threads, the proofs
419 s): each of the 8 surviving mutants of dsp_cluster, after its ASAP7 bench runs, proved
to change no output of the cluster (``r14/function/cluster_equiv.py``: base case and
induction step PASS, induction 138 to 240 s each, 149 equal registers;
``build/r15/function_mutant_proofs``). The driver takes a proof as agreeing
with a listed reason only when it is PASS (release 1.4's driver also let an UNDECIDED proof
agree); its bad input, a survivor whose proof cannot run, fails the run
(``build/r15/function_mutant_proofs_refused``: UNDECIDED, exit 1). The first bad input tried for this, ABC's
equivalence of the whole cluster for ``c_enable_stage``, was no bad input: ABC proved it in
29 s (``build/r15/function_mutant_proofs_first_bad_input.log``).

5.8. ``make r15-diffsim`` (no proof): the whole core, release 1.3's change against release
1.4 (REV aside), on the ASAP7 wrappers and cell models at the level's clocks: four seeds of
200,000 cycles, no difference at any edge (about 72,000 bundle pairs, 79,000 frozen cycles,
54,000 cross-read cycles and 1,400 register accesses a seed; fewer register accesses than
on IHP, as cfg_clk is 10 ns against clk's 1.01725 ns). The mutant ``c_enable_one`` differs
at cycle 136, as it must (``build/r15/function_diffsim``).

5.9. Sign-off's own function checks on the level's RTL (``make r15-function-signoff``:
``signoff run signoff/dsp_core_asap7_lp.toml --only lock,design,bench,coverage,mutants -j 4``,
``build/r15/function_signoff``): SIGNOFF PARTIAL with 5 of 5 checks passed. Lock 3 of 3,
design 14 of 14, bench 16 of 16 (the 12 runs, clocks 1.018 and 10.0 ns applied), coverage
100% of lines (600 of 600) and 98.5% of branches (260 of 264; not reached: the else arms
of dsp_cluster.sv lines 485 and 486, measure b's isolation selects, and of dsp_control.sv
lines 95 and 107), mutants 100% (30 of 30
caught, 1 more proved equivalent) and control 100% (20 of 20). Figures: 4 MACs per cycle,
MAC to register file 6 cycles (7 at most over the runs), cross-read stall 1 cycle.

5.10. Open or weak: the 7 test-enable survivors are not killed by any RTL run (5.5); the
cluster survivors' proofs rest on the cluster proof's uninterpreted datapath blocks, its
invariants and a start from zeros, as in release 1.4; the differential simulation is no
proof; the gate cell check is a simulation of the kit's functional model at zero delay,
not of the cell's timing; dsp_cfg_core's unit equivalence was not rerun with the ASAP7
tie cells (5.6). Poppy builds on more threads than ``--threads`` gives, and
``r13/function/run_bench.py`` passes no ``--build-threads``: the mutants run 3 side by side
(``R15_MUTANT_JOBS``), 3.8 threads on average (r15-mutants: 711 CPU s in 187 s).

6. Own checks and hand-off
--------------------------

6.1. The own checks of the level are ``r15/checks.mk`` (*Architecture plan*, section 11), each a make
target writing ``build/r15/checks_<check>_<stage>/``; ``make -k r15-own-checks`` runs all:

- ``r15-spare-check``: the level's plan against release 1.3's ASAP7 plan
  (``r15/checks/spare_plan.py``: same pitch, reach 20 um, rows, tie fanout and mix; the
  island gate, gatelo and gatehi may be added, the island then wider with its middle or its
  origin kept), then the layout against the plan (``r15/checks/spare_cells.py``: release
  1.4's check with ASAP7's gate pins ENA and SE, and the gate's enable counted as ``rst``
  where it traces back to the same net as ``rst`` with the same parity of inversions, since
  ASAP7's ``rst`` is an inverter behind the reset register's QN);
- ``r15-rev-check``: 16 REV ties on 8 nets, REV ``R15_REV_VALUE`` (0x20; 0x30 if the level's
  RTL gains a measure), each tie within 10 um of a read-data register of REV;
- ``r15-scan-chains``, ``r15-flush``: 16 chains, the spare flops named on their chains and
  shifted through (through their island's gate where there is one);
- ``r15-reset``: four-state run through both resets at 1.01725 ns;
- ``r15-loops``: L1 and L2 at the slow, typical and fast corners, each on its own
  extraction (section N.4);
- ``r15-pass-through``: 129 bits through two registers on ``clk`` and repeaters only, and
  the bench's count of compared cycles in the workload and random runs;
- ``r15-drop``: each rail against the limit and the share, both read from
  ``signoff/dsp_core_asap7_lp.limits.toml`` at run time (3.000000% and 1.000000%);
- ``r15-equivalence``: the spare flops named against the synthesis ladder, then eqcheck of
  the routed netlist against the level's RTL;
- ``r15-gatesim``: the level's bench on the netlist, every run of the design file and the
  REV case, seeds 1 and 2 (26 runs);
- ``r15-pins-equal``: outline, pins shape by shape and pin order against release 1.0's
  routed ASAP7 DEF;
- ``r15-slvt``: SLVT share of the logic cells at most 25%.

6.2. Results on the level's layout (``build/asap7_lp/recover``, the layout of run r15-3, the
same byte for byte as trial r15-t3's; ``make -k r15-own-checks`` into
``build/r15/checks_*_recover``, and on the trial's folder into ``build/r15/checks_*_t3``,
excerpt ``runs/excerpts/r15_checks_t3.txt``): every check passes. Plan (gated, 30 cells an
island, reach 20 um, middles kept), 720 spare cells in 24 whole islands, 24 of 24 island
gates (CLK from ``clk``, SE from ``scan_en``, ENA traced to ``rst``, tie pair open, GCLK
to the two spare flops only), worst reach 15.282 um; REV 0x20, ties within 2.916 um; 16
chains, 5,550 scan flops, 48 spare flops named, each clocked through its island's gate;
flush; reset; loops worst slow +98.1 ps (L2 cluster 0); pass-through 129 bits, 90,253
cycles compared; drop VDD 0.765% and VSS 0.947% against 3% and 1%; eqcheck EQUIVALENT;
gate simulation 26 of 26 (13 runs, seeds 1 and 2); pins and order equal to release 1.0's;
SLVT 0%. ``make -k r15-check-faults``: 20 of 20 bad inputs failed as they should (the
island gate's enable on the tie-high and on the inverse of ``rst`` among them); at
``STAGE=place``, CI's list, 9 of 9. An earlier excerpt,
``runs/excerpts/r15_checks_working.txt``, is of the superseded layout without island gates
(run r15-2's plan): every check passed there too.

Found on the way: release 1.4's trace of the island gate's enable wanted the net ``rst``
itself with an even count of inversions; on ASAP7 ``rst`` is an inverter output behind the
reset register's QN (``r15/flow/reset_net.tcl``), so all 24 gates failed the check on the
first gated layout (enable traced to the QN net, 3 inversions). The check now counts the
enable as ``rst`` where both trace to the same net with the same parity (commit 20d9b64).

6.3. Hand-off (``r15/handoff.mk``, ``make r15-handoff r15-compare-views``): the views of
the last stage are made in ``build/r15/handoff_<stage>/asap7_lp/handoff`` through a link to
the stage, each timing model in a layout session of its own with joint switching off, the
typical model on the LVT and SLVT TT libraries (ten files): handoff lef PASS, handoff gds
PASS, timing views slow and fast 789 ports, 7,115 figures, 0 failures; the pin table
``doc/integration_pins_asap7_lp.rst`` (written by handoff.mk's pin-table rule from the ECO
stage's routed DEF) equals release 1.0's, 129 rows; ``compare views asap7_lp: PASS``
(abstract, pins, order and obstructions the same; slow model 1,530 arcs in release 1.0,
58 arcs added, tables moved, report only). A LEF with two pins swapped fails the
comparison.

6.4. ``make r15-drop`` with its default report, run r15-3's whole sign-off
(``build/signoff/dsp_core_asap7_lp/report.json``, the same layout): VDD 0.76457% and VSS
0.94671% against 3.000000% and 1.000000%: pass.

7. The own checks' faults, mended
---------------------------------

7.1. The loop check read the typical extraction at every corner (release 1.4 record,
8.5). ``checks/loop_corners.py`` now reads each corner's own file (the flow's
``dsp_core_slow.spef`` and ``dsp_core_fast.spef`` beside ``dsp_core.spef``, scaled as
sign-off scales its parasitic corners) and refuses a file whose capacitance unit is not
its corner's (commit 1f6b797). On release 1.4's IHP level with ``clk`` cut to 4.43626 ns,
the check of release 1.4 passed (L1 slow +0.044 ns) and the mended check fails (L1 slow
-0.018 and -0.054 ns); the typical file given as the slow corner's is refused (exit 2)
(``make checks-loop-fault``). Rerun on ten levels (``make checks-loop-levels``,
``runs/excerpts/r15_checks_loop_levels.txt``): all pass; the ASAP7 levels' figures are
unchanged (one set of rules); IHP's slow corner reads 93 to 99 ps less (release 1.0 IHP
687.7 to 594.8 ps, release 1.1 688.9 to 593.5, release 1.3 base and change 716.9 to 623.7,
release 1.4 694.4 to 595.9) and its fast corner 34 to 35 ps more. Each release's own loop
target, as its sign-off target runs it, passed again with the mended script in the working
build (``make loop-corners KIT=asap7 LOOP_STAGE=eco`` and ``KIT=ihp``, ``eco1-loops-asap7``,
``eco1-loops-ihp``, ``grade-loops``, ``r13-loops-asap7``, ``r13-loops-ihp``,
``r13m-loops-asap7``, ``r13m-loops-ihp``, ``r14-loops``: exit 0 each, logs outside the
repository).

7.2. Release 1.3's own drop check bounded IHP at 3% (release 1.4 record, 8.5). It now takes
each level's limit from the limits its configuration includes
(``r13/checks/drop_limit.py``, commit 2ef56a1): 2.000000% on IHP, 3.000000% on ASAP7. A
copy of the IHP base's report with both rails at 2.5% fails it (``make
checks-drop-fault``), and passed the old bound. Rerun on fresh ``--only ir`` runs:
dsp_core_ihp_r13 and dsp_core_ihp_r13m VDD 0.7185%, VSS 0.53558% (limit 2%);
dsp_core_asap7_r13 and dsp_core_asap7_r13m VDD 0.89171%, VSS 1.1059% (limit 3%): pass.

7.3. Gate simulation with two seeds: ``r14/checks/gate_bench.py`` runs each run once per
``--seed`` (commit 18d62bf). The seed draws the bench's random stimuli (the random run's
programs take 7,705 against 7,661 cycles under seeds 1 and 2). ``make r14-gatesim``:
26 of 26 runs pass on release 1.4's level; with REV bit 0 flipped, the REV case fails
under both seeds. ``make r15-gatesim``: 26 of 26 on the level.

8. Fresh-clone rehearsal r15-clone-1
------------------------------------

8.1. Not the release run: a fresh clone of commit 6aff603 beside the project's checkout
(so that sign-off judged the lock), release 1.0's ASAP7 layout and hand-off views that the
level reads (``make layout KITS=asap7``, ``make handoff HANDOFF_KITS=asap7``), then ``make
r15-function`` and ``make r15-signoff R15_SIGNOFF_FLAGS=--release``, one after another
(script of the working machine, logs outside the repository), 09:45 to 10:19 UTC on 25
December, each step exit 0.

8.2. ``make r15-function``: 22 of 22 results pass (the bench's 13 runs, REV by release,
62 of 88 mutants killed and 26 listed, the differential simulation, the kit checks, each
bad input refused). ``make r15-signoff`` with ``--release``: the level's layout rebuilt
in the clone is r15-3's byte for byte (the recovery stage's DEF compared), and its
sign-off gives ``SIGNOFF PASS dsp_core_asap7_lp: 28 passed`` at the release bars (frozen,
macros, antenna, rebuilt, levels and faults not applicable); the check ``record``
compared 18 figures with ``runs/signoff.csv`` and passed; every figure equals r15-3's
(5.1266 mW, 79.825 nJ, setup +74.044 ps, hold +12.4 ps, drop 0.9467%, router violations
0, cell area 5,718.8 um2). The own checks (eqcheck EQUIVALENT, gate simulation 26 of 26
with two seeds, drop against 3% and 1%), the hand-off views (``handoff lef``, ``handoff
gds``, ``timing views``: PASS), the pin table and ``compare views asap7_lp: PASS`` passed.
Excerpt: ``runs/excerpts/r15_signoff_r15-clone-1.txt``.

9. Open
-------

9.1. The release run ``release-1.5`` is not made: a fresh clone of the release commit
beside the project's checkout, every release target of releases 1.0 to 1.4 as in run
release-1.4 (about three and a half hours there), then ``make r15-function`` and ``make
r15-signoff R15_SIGNOFF_FLAGS=--release``. Until it is made, the level's figures are the
working build's (run r15-3) and the rehearsal's (r15-clone-1, at the release bars, with
only release 1.0's ASAP7 layout rebuilt beside it), and the mended own checks of releases
1.0 to 1.4 have run on the working build's layouts only.

9.2. Margins: the drop goal passes by 0.05% (VSS 0.947% against 1.0%, at clock leaf
buffers in the core, 4.6); hold +12.4 ps against +10 ps; setup +74.0 ps against +54.5.
The layout is the same byte for byte at every build of the same files (3.7), so the
release run is expected to give the same figures; a change of the netlist or the tree
moves them (3.6).

9.3. Not worked on: the hold buffers (7,316 cells, 0.454 mW in run r15-3, most of the
base's at the ports and the pass-through's inputs, 1.7), which follow from the ports'
minimum input delay of 0 against the registers' mean clock arrival; the sizes of the
ungated tree's buffers, which the tree builder chooses (3.6); the mostly-closed gates'
placement near the trunk (DR-22 on IHP).

9.4. Mutants: 26 of 88 survive the bench on the ASAP7 wrappers, as on IHP (5.5): 7 gate
test enables tied low, which only the netlist scan flush shifts through; 19 that change no
output, proved by the unit equivalence or the cluster's proofs.

9.5. Weaknesses seen on the way and left:

- On the release 1.3 ASAP7 base, the NAND-made-NOR bad input left eqcheck INCONCLUSIVE
  (exit 2) where exit 1 was expected; on the level's layout it was decided (exit 1). It
  stays in ``r15-check-faults``; a second bad input (the port buffer of ``mem0_req`` made an
  inverter) gives NOT-EQUIVALENT on both.
- The spare check's summary line names IHP's gate pins (SCE, GATE) in its text on ASAP7
  (release 1.4's wording; the checks themselves use ENA and SE).
- ``r14-drop`` writes IHP's 2% and 0.667% into ``r14/checks.mk`` rather than reading them
  (correct values; not changed). ``r14/checks/faults.mk`` still shows the gate simulation
  failing with one seed.
- The four-state reset check reads outputs only (release 1.4 record, 8.5; unchanged).
- The cluster proofs rest on uninterpreted datapath blocks, stated invariants and a start
  from zeros; dsp_cfg_core's unit equivalence was not rerun with the ASAP7 tie cells;
  release 1.4's mutant driver let an UNDECIDED proof agree with a listed reason (its
  recorded run had 8 PASS; release 1.5's driver is strict) (5.6, 5.7, 5.10).
- The window power runs, the trials and the forecasts are the working build's; the
  release run repeats only the level's sign-off and checks.
- Power is sign-off's, without glitches (activity from a run without cell delays).

9.6. Global-route overflow 6 by 7 gcell edges by tracks, all within raw capacity (pending
row ``r15_global_route_overflow``).

9.7. CI (``.ci/run``, ``make ci``) on a clean clone of commit f077ba5 with an empty HOME:
69 of 69 steps passed in 14 min 1 s (the whole ``.ci/run``, packages included, 14 min 6
s), within the aim of 20 minutes. The steps now run side by side (``tests/ci_steps.sh``:
each step declares its pinned threads, peak memory and the steps it needs; at most
``nproc`` threads and two thirds of the memory at once; the steps together peaked at
6.3 GB). Release 1.5 adds 9 steps (``r15/ci_steps.sh``: the level's design checks,
``r15-place``, ``--early`` on the placed DEF, the spare, REV, chain and equivalence checks
at ``STAGE=place``, their bad inputs, and ``r15-mutants``). The longest steps: release
1.5's mutants 177 s, release 1.4's function checks 149 s, IHP placements 104 to 130 s,
the early sign-off runs 83 to 94 s each. On 8 threads the same list took 27 min 25 s
(a clean clone of 7f3e19c, with other work on the machine). On a clean clone of c7dfac0
(the rehearsal's records landed) 69 of 69 steps passed in 16 min 29 s (16 min 34 s for
the whole ``.ci/run``).
