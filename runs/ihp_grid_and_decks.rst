IHP supply grid, routing layers and decks
=========================================

The runs below are layout runs of ``dsp_core`` at NREGS = 24 on 2026-12-23,
on the netlist synthesized at 05:54 from the RTL of that time, made in a build
folder of their own with ``make BUILD=build/pdn``, and judged by the sign-off's
placement, macros, grid, routing, antenna, power, ir, drc and lvs checks. The
first grid (before) was never judged by sign-off; its figures are those of the
hand estimate that it was sized by.

Cause
-----

1. The first grid had TopMetal1 straps of 2.2 um at 75.6 um for each net, and
   its drop was estimated with the chip feeding the straps along their whole
   length. Fed only at their ends, which is all that the block can count on,
   straps of 2.2 um drop 7.2 mV at the vectorless power of the fast corner,
   and the rails and stacks add 0.9 mV: over the block's share of 8.0 mV.

2. The straps stopped at the core, so the pins did not reach the die edge where
   the chip joins them.

Fix
---

3. The TopMetal1 straps are 4.0 um wide at the same pitch, and run from the
   south to the north edge of the die. The stacks from the Metal1 rails are
   five cuts wide, so that their pads block about 5% of the Metal2 and Metal4
   tracks. TopMetal2 carries nothing.

4. The configuration's ``[power] sources`` are the two ends of every supply
   pin, as the floorplan stage writes them (``supply_feeds.txt``).

5. The picture of the ECO stage is drawn as for ASAP7 (run record 'ASAP7
   supply grid, routing layers and decks', item 8).

6. ``[decks] extra_rules = false``: the block has over 10,000 cells, and a
   release leaves the extra rules out too.

Results
-------

================================== ====================== ======================
Figure                             before                 after
================================== ====================== ======================
TopMetal1 straps (width, pitch)    2.2 um, 75.6 um        4.0 um, 75.6 um
strap drop, fast corner, even load 7.2 mV (by hand)       3.9 mV (by hand)
grid, routing, antenna             not run                pass
drc, main rules                    not run                0 markers
lvs (215,193 instances)            not run                pass
signal wire on TopMetal1, 2        not run                0
power (TT, workload)               not run                43.2 mW (see 8)
drop on VDD                        not run                3.38 mV, 0.28%
drop on VSS                        not run                2.48 mV, 0.21%
================================== ====================== ======================

Lines from the sign-off report of the run after::

  routing top_layer pass 0 nets above Metal5
  routing top_supply_layer pass 0 nets above TopMetal1
  antenna nets pass 0 nets break an antenna rule
  lvs top/dsp_core pass compared 215193 instances, 60883 nets and 797 ports
  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

7. The router repaired the antenna faults of global routing with jumpers
   (GRT-0012 and GRT-0302 in the detailed route stage's log, 51 faults and 51
   jumpers in a first run on an older netlist), and the check finds none after
   it, so no diodes were added.

8. Power and ir did not run on the flow's layout. The workload fails on its
   netlist: "BENCH FAIL pass-through: out 000...0, expected 0776efb0... (cycle
   3)". The port buffers of the pass-through outputs leave the port's own name
   on the net on the flop side, and the netlist writer renames one of the two
   nets. They were judged on a copy of the layout in which the port buffers
   were renamed without brackets and the port's name moved to the net on the
   port side. On that copy the workload passes, which shows the clash to be
   the cause, and the check reads::

     drop/VDD pass 0.28183 % (at most 2), 3.38 mV at hold_pad41640 (8.61, 275.772)
     drop/VSS pass 0.20683 % (at most 2), 2.48 mV at u_pass.stage1_data[91]$_DFF_P_ (40.743, 227.102)

   Both worst places lie in the column of the sample bus's stage 1 flops at the
   west edge, west of the first VDD strap (x = 59.08 um). The mean drop is
   1.1 mV on either rail.

9. The layout tool's own drop analysis (vectorless power at the fast corner,
   160 mW, fed at the same points) read 23.8 mV
   (1.80%) on VDD and 19.2 mV (1.45%) on VSS, in a band at y = 200 to 300 um
   around the boundary of the execution and load/store units. The average drop
   was 4.0 mV, near the hand estimate. Under the straps the drop is 7 to 8 mV
   there, so most of the peak is along the rails between two straps. That is
   over the block's share at that power, and a narrower pitch is the remedy if
   the workload's drop is over it too.

Not done or unchecked
---------------------

10. The extra rules and the density rules were not run.

11. The rename of 8 is no fix: the flow must name the port buffers and their
    nets so.

12. The layout tool's analysis of 9 takes the database's resistances, in which
    the platform's wire values give the cuts 2 ohm where the technology LEF
    gives 20. It is no sign-off figure.
