==========================================
Global-route overflow: where, why, and runs
==========================================

Figures are ASAP7 | IHP. An overflow figure is the router's own count at the end
of the global-route stage (message GRT-9010: gcell edges over the adjusted
capacity, and the tracks by which they exceed it). The pictures and the region
shares come from the stage's congestion report, drawn by
``flow/stages/congestion_map.py`` (``make congestion-maps``); the report lists
some edges in one box, so its box count is lower than the router's edge count.

1. Before
---------

1.1. The layouts of release-1 (build of commit 8b2bb95, whose layouts equal
release-1's) were routed from a global route with 547 edges over by 613 tracks |
1,900 edges over by 2,425 tracks. Every such edge still had free tracks within
its raw capacity, and detailed routing ended with 0 violations.

1.2. Where (``runs/excerpts/congestion_KIT_before.txt``, pictures
``runs/images/congestion_KIT_before.png``; orange one track over, red three or
more, white lines the bands and the middle column, cyan the edge columns and
the sample-bus pins' range, blue-grey the supply straps):

=============================== ========================== ============================
Region, share of the tracks     ASAP7                      IHP
=============================== ========================== ============================
register-file band              0.2%                       72.6%
under a grid strap              99.7%                      24.9%
sample-bus edge columns         0                          1.0%
input-buffer band               0                          0.9%
middle column, execution band   0.2%                       0.1%
=============================== ========================== ============================

On ASAP7 the straps are 2.0 um wide at a 3.24 um pitch, so most of the core lies
under a strap; the picture shows what the share cannot: the overflow sits on
thin columns that line up with straps, inside the register-file band of each
cluster. On IHP it is a blob over the register file of each cluster, with a
column from the north pins of bundle 0 down the middle of cluster 0.

1.3. Why. Three probes on the clock-tree database of that build, with global
routing alone (``build/trials/gr``, not committed):

- Horizontal overflow on ASAP7 was 587 of the 613 tracks, on M4 and M6, in the
  columns of the straps. Each rail joined each strap of its net by a via stack
  from M2 to M9, whose pads take the track at the rail's height on every layer
  that the stack passes. With all via boxes of the grid taken out of the
  database, the global route's overflow fell from 919 to 95 tracks | from 3,683
  to 1,027 tracks (90% | 72% of it went with the stacks).
- On IHP the global router's capacity on Metal3 and Metal5 in a strap's column
  was 19 to 20 tracks a gcell against 23 elsewhere, and on Metal2 and Metal4
  11 against 17: five-cut stacks at every rail.
- The rest of the IHP overflow was demand: the read muxes of the register files
  (six read ports of 32 bits over 24 entries in each cluster) pack the middle
  of each cluster's register-file band, where laypnr rated the tightest area at
  110% of what detailed routing can fill.

1.4. Lowering the layer adjustments was tried on the same database only to see
the trade: with IHP's Metal2 to Metal5 at 0.3, 0.2, 0.1, 0.1 the overflow fell
to one edge, but laypnr's own rating of the tightest area rose from 110% to
115% of what detailed routing can fill, and the share of the die over 100%
from 4.6% to 6.4%. The adjustments hide the demand rather than remove it, so
they were left as they were (0.25 on every ASAP7 layer, the platform's value;
0.65, 0.5, 0.15, 0.15 on IHP).

2. Attempts
-----------

Each trial ran the flow from the floorplan (or the placement) to the end of
the global-route stage in a folder of its own under ``build/trials``, from the
working tree on commit 8b2bb95 with the changes named. Overflow is the first
global route of the stage, then its end; setup is the stage's worst slack at
the slow corner.

=== ========================================= ====================== ======================= =====================
Run Change                                    ASAP7 overflow          IHP overflow            Setup at global route
=== ========================================= ====================== ======================= =====================
 0  none (release-1's layouts)                547 edges, 613 tracks   1,900 edges, 2,425      +22.7 ps | +0.413 ns
 1  routability-driven placement              696 edges, 789 tracks   2,444 edges, 3,166      +42.0 ps | +0.389 ns
 2  padding of crowded cells, one round,      1,092 edges, 1,257      807 edges, 982          +40.3 ps | +0.484 ns
    2 sites; IHP stacks 3 cuts
 3  estimates from the extraction rules;      503 edges, 533          983 edges, 1,121        +18.6 ps | +0.256 ns
    padding on IHP only
 4  run 3 with the stacks thinned             13 edges, 13            504 edges, 580          +71.0 ps | +0.291 ns
 5  run 4 with padding in rounds (ASAP7       43 edges, 43            116 edges, 126          +32.1 ps | +0.396 ns
    1 site x 2, IHP 2 sites x 3)
 6  padding in the global-route stage,        12 edges, 12            177 edges, 188          +70.8 ps | +0.531 ns
    from runs 4 | 5
=== ========================================= ====================== ======================= =====================

2.1. Run 1: the placer's routability mode swelled cells where its routes
crowded, but the stacks' columns stay where the straps are, and the overflow
rose on both kits.

2.2. Run 2: padding (empty sites beside each cell in and around a gcell over
capacity) spread the register files' read muxes on IHP and more than halved its
overflow. On ASAP7, whose overflow lies across the straps and not among the
cells, the spread only lengthened the wires, and the overflow doubled.

2.3. Run 3: with the kit's extraction rules read, estimates at placement and
global route foretell the extraction: on release-1's global-route database the
IHP worst slack read +0.273 ns on the platform's wire values and -0.054 ns on the
rules, against -0.096 ns once routed and extracted (typical capacitance). The
repairs then work on the real paths, which added buffers in the crowded region
on IHP (642 tracks at the stage's first route, 1,121 at its end). In this run
ASAP7's clock file set a clock wire value after the rules, which ended them for
the tree and global-route stages; the committed clock file reads them again.

2.4. Run 4: each rail joins every second strap of its net, the rails of a net
taking turns, and one strap of each net near the middle of the die keeps all
its stacks, so that the two sets of rails and straps stay one network
(``flow/lib/grid.tcl``; without that strap the checker of the grid found every
second rail cut off). A strap's column then loses half as many tracks. ASAP7's
overflow fell from 533 to 13 tracks and its setup at global route rose from
+18.6 to +71.0 ps, since fewer nets detour.

2.5. Run 5: padding in rounds, each judged on the placement that the round
before left, took IHP to 126 tracks and +0.396 ns. On ASAP7 it again lengthened
wires (43 tracks, +32.1 ps), so ASAP7 keeps run 4's settings.

2.6. Run 6: padding only in the legalisations of the global-route stage moved
cells whose nets the incremental route then took through other gcells; IHP rose
to 188 tracks. Not kept.

3. Result
---------

3.1. Run closure-1 (commit fc3b31d, ``make KIT=K build/K/eco/dsp_core.gds`` for
both kits) has run 4's settings on ASAP7 and run 5's on IHP. Its global route
ended with 13 edges over by 13 tracks | 116 edges over by 126 tracks. Run
closure-2 (commit 34f128c) puts back the port buffers that the repairs take out,
one of them in the tree stage on IHP, which moves IHP's later stages: 13 edges
by 13 tracks | 128 edges by 139 tracks, all within raw capacity; detailed
routing ends with 0 violations on both kits, in the routing stage and in the
ECO stage.

3.2. Run closure-3 (commit 771ea39) adds the M8 straps of the ASAP7 grid
(run record "ASAP7 supply grid on M8") and the ASAP7 margins of run record
"Setup and hold margin", section 2.5. Its end stacks take 0.3% to 0.9% of the
global router's resources on M3 to M7, and placement took another course: ASAP7
ends with 37 edges over by 38 tracks; IHP is unchanged (128 edges by 139
tracks). Detailed routing ends with 0 violations on both kits.

3.3. Where it stays (``runs/excerpts/congestion_KIT_after.txt``, pictures
``runs/images/congestion_KIT_after.png``, both of closure-3): ASAP7, single
tracks at strap columns in each cluster's register-file band (87%) and in the
sample-bus edge columns beside the new end stacks (13%); IHP, 54% by a strap and
46% in the register-file band, nearly all in one column in the middle of cluster
0 (x = 389 to 403 um, by the strap at x = 399.28 um), from the north pins of
bundle 0 down into the register file, where the horizontal demand across the
cluster's middle meets a strap's stacks.

3.4. Zero overflow was not reached in the three attempts that aimed at it
(runs 2, 4 and 5) nor in run 6. The best figures of the committed flow and
their cause stand in ``signoff/pending`` under the project's own key
``global_route_overflow``.
