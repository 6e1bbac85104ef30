Sizing run: NREGS
=================

1. Run ``sizing-1``: ``make synth-sizing NREGS_VALUES="12 16 20 24"`` on the
RTL of commit 9345ef1, both kits, with the timing settings of the flow
(slow-corner Liberty, scan flops swapped in, clock gates kept). Each trial's
command is in ``build/synth_trials/nregs_N/KIT/command.txt``.

2. Logic cells (buffers, inverters used as buffers and ties aside):

====== ======== ========= ======== ========= =============
NREGS  ASAP7    vs 46,000 IHP      vs 34,000 larger error
====== ======== ========= ======== ========= =============
12     23,260   -49.4%    32,716   -3.8%     49.4%
16     25,045   -45.6%    35,488   +4.4%     45.6%
20     26,557   -42.3%    38,227   +12.4%    42.3%
24     28,206   -38.7%    40,786   +20.0%    38.7%
====== ======== ========= ======== ========= =============

3. Decision: NREGS = 24, the smallest maximum error, by the rule of the
architecture plan (section 4). The register file and its read muxes are
the part that grows; each four entries add about 1,600 | 2,700 cells.

4. ASAP7 misses its planned size by 39% even at 24. Its netlist maps to
fewer, larger cells (AO/OA complex gates, full adders) than the plan
assumed, while IHP lands near its plan. The specification (section 1.4)
therefore corrects the planned size to about 28,000 | 41,000 logic cells.
Nothing was added to the design to approach the old figure.

5. Not checked: how the counts move with placement repair (the placed
ASAP7 netlist of run ``ci-1`` has 31,206 cells including taps and port
buffers).
