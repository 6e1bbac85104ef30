Placement at the required clock
===============================

1. Run ``ci-1``: ``make ci`` in a clean clone of commit 424196b (NREGS =
24, scan flops and clock gates in the netlist, sixteen chains stitched after
a first placement). Timing is the flow's report after global and detailed
placement: slow corner, mode ``func`` (``scan_en`` held at 0; the figure with
``scan_en`` free is equal), 5% derate, the constraints' uncertainty, ideal
clocks and estimated wires. Excerpts: ``runs/excerpts/place_asap7.txt`` and
``runs/excerpts/place_ihp.txt``.

2. Results against the target of at least -51 ps | -254 ps (5% of the
period):

============================== ============ ============
figure                         ASAP7        IHP
============================== ============ ============
worst setup slack              +89.2 ps     +0.312 ns
total negative slack           0            0
loop L1 slack                  +129.0 ps    +0.370 ns
loop L2 slack                  +120.2 ps    +0.519 ns
worst hold slack, fast corner  -12.2 ps     +0.049 ns
utilisation at the start       52.45%       51.95%
utilisation at the end         54.27%       55.44%
============================== ============ ============

3. The worst ASAP7 path runs from the register port's staged MAC count to
the 32-bit MACS counter (``u_cfg_core.mac_sum[0]`` to ``u_cfg_core.macs[31]``,
869 ps of arrival against 959 ps required), a ripple of OR gates through the
carry of the increment. It is a counter, not a loop, and meets by 89 ps.

4. Hold is not repaired at placement. It is repaired after the clock tree
(``runs/asap7_timing.rst``, ``runs/ihp_timing.rst``).

5. The same clone passed every other step of ``make ci``: model and check
tests, lint, sign-off's function checks (coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20 on both kits), floorplan checks,
early sign-off on both placed DEFs, the scan flush through all sixteen
chains, the four-state reset run and the equivalence of both placed
netlists with the RTL. ``16 passed, 0 failed``.
