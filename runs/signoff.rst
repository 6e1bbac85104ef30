Whole sign-off runs
===================

1. Run ``signoff-asap7-1``: ``signoff run signoff/dsp_core_asap7.toml -j 8
--record`` on the layout of commit 2a65c40 (ECO stage outputs). Verdict
SIGNOFF FAIL. Every check but three failed only on its own pending row,
which sign-off asks to remove once nothing fails under it. The three real
faults:

   - parasitics and power: ``32 of 37869 loaded nets have no or partial
     parasitics ... scan_out[0], scan_out[10] ...`` and ``the parasitics do
     not fit the layout (net scan_out_buffer_scan_out\[13\] not found)``.
     The scan-out buffers carried the port's bit in brackets in their
     instance names, which extraction and power read as a bus index.
   - gatesim, every run on both netlists: ``BENCH FAIL cluster 0: memory
     request outside a program (we 1 addr 31cc2168) ... cycle 0``. The gate
     simulation starts from random state, and the bench judged the request
     registers' power-up value before reset had acted.

2. Fixes (commit e3ee14e): the scan-out buffers are named without brackets,
as the port buffers already were (commit 2a65c40); the bench checks requests
only once the retimed reset has acted, as it already did for ready. The
pending rows of ASAP7 were removed. The layout of both kits was rebuilt from
the floorplan.

3. Run ``signoff-asap7-2``, the same command on commit e3ee14e: SIGNOFF PASS,
27 checks passed, none failed. Run ``signoff-ihp-1``, ``signoff run
signoff/dsp_core_ihp.toml -j 8 --record`` on commit 0a0fd94: SIGNOFF PASS,
28 checks passed, none failed. Excerpts: ``runs/excerpts/signoff_asap7.txt``
and ``runs/excerpts/signoff_ihp.txt``; recorded figures: ``runs/signoff.csv``.

================================== ================ ================
figure                             ASAP7            IHP
================================== ================ ================
setup slack, worst mode and corner +51.3 ps (SS)    +43.0 ps (slow)
hold slack, worst mode and corner  +10.6 ps (FF)    +64.3 ps (fast)
clock latency, skew (slow)         171 ps, 20 ps    1.557 ns, 202 ps
static drop VDD, VSS               0.64%, 0.48%     0.26%, 0.21%
power of the workload (typical)    6.03 mW          42.8 mW
logic cells (size check)           28,299           41,927
DRC beyond stock classes           0                0 (main rules)
================================== ================ ================

4. Not run in these: IHP's extra and density DRC rules (``[decks]
extra_rules = false``); ASAP7's DRC deck on the 60 windows that sign-off
did not draw. The runs above judged the working build.

5. Run ``release-1``: ``make signoff`` in a clean clone of commit 0f14bda,
which rebuilds both kits from synthesis to the ECO stage's GDS, runs
``signoff run`` on each level in turn, then the own checks on the routed
netlists and the hand-off views. SIGNOFF PASS on both levels (27 | 28 checks;
lock is not applicable in a clone that has no locked copy beside it), and
every own check passed. Its recorded figures equal those of
``signoff-asap7-2`` and ``signoff-ihp-1`` to the last digit (setup +51.3 ps |
+43.0 ps, hold +10.6 ps | +64.3 ps, drop 0.64% | 0.26%, power 6.03 mW |
42.8 mW), so the flow repeats exactly from committed files.
