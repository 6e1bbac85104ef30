Design review
=============

The architecture plan was reviewed before any RTL was written, by reading
the requirements and the plan only. Three reviews worked concrete cases
through the plan: ordinary operation (O), limits, errors and mode changes
(L), and the budgets (B). A second review of the plan against the
requirements added the cases R1 to R6. Every fix below is in the
specification and the RTL. No requirement was eased.

Severity: high means wrong results or a hang in normal use; medium means a
wrong result or a missed target in a corner of use.

1. Findings of the first review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - sev.
     - fix
     - test or run
   * - DR-1
     - A load or store on the memory pins when a freeze starts is issued
       again on every frozen cycle.
     - high
     - Request registers load an idle request on frozen edges; the
       load-return path keeps up to three issued reads and writes each in
       its own bundle's WB slot (specification 4.2).
     - bench run ``stall_lsu`` (freezes of every length from each cycle of a
       load's and a store's life, requests counted against the model)
   * - DR-2
     - 0x8000 x 0x8000 shifted to Q31 overflows a 32-bit product register
       and reads as -1.0.
     - high
     - Products are registered as Q30 and shifted at the accumulator input
       (specification 5.2).
     - model tests; bench run ``mac``
   * - DR-3
     - Independent valids let the clusters drift apart by a bundle.
     - high
     - A pair leaves the input buffers only when both heads are valid
       (specification 4.1).
     - bench run ``gaps_stalls``
   * - DR-4
     - A bundle taken in the first stall cycle is lost.
     - high
     - Input buffers accept through every freeze; ready follows occupancy.
     - bench runs ``stall_lsu`` and ``gaps_stalls`` (bundles sent against
       executed)
   * - DR-5
     - One reset alone repeats or loses a register-port transfer.
     - high
     - Return-to-zero request and acknowledge levels; each engine waits for
       the other side's level to be low after its own reset.
     - bench runs ``reset`` and ``port_reset``
   * - DR-6
     - The bypass shows MAC and load results earlier than their latency
       and disagrees with the register file on same-edge writes.
     - medium
     - Late bypass from ALU and shifter only; every result forwarded from
       the bundle its latency allows; youngest bundle wins everywhere
       (specification 3.3).
     - bench run ``collide``; model tests
   * - DR-7
     - The register port and a cross read both take R5.
     - medium
     - R5 belongs to the port only under the global stall; no cross-read
       cycle runs while it is in force (specification 4.5).
     - bench run ``register_port``
   * - DR-8
     - ``cfg_`` inputs budgeted on ``cfg_clk`` were captured by ``clk``
       registers.
     - high
     - Every ``cfg_`` port is registered on ``cfg_clk``; crossings are
       bounded by maximum delays with the hold check cut.
     - sign-off early run (sdc, constrained, exceptions) on both levels
   * - DR-9
     - The outline sized before the scan swap puts placement at 56% | 59%.
     - medium
     - Scan flops and clock gates are in the netlist before the outline is
       sized.
     - the utilisation check at the start of placement
   * - DR-10
     - A MAC bundle with its own cross read writes its result at E8.
     - medium
     - W2 writes at E6 straight from the extract logic (specification 3.6).
     - bench figure ``mac_rf_latency_cycles`` in runs ``workload`` and
       ``xread``; placed timing of the extract path
   * - DR-11
     - With ``scan_en`` held at 1 in the flow, shift-mode hold is never
       repaired.
     - medium
     - The flow's SDC leaves ``scan_en`` free; sign-off holds it by case
       analysis in each mode.
     - sign-off slack in ``shift`` at the fast corner; scan flush run
   * - DR-12
     - A MODE write lands under bundles in flight.
     - low
     - MODE writes are served only under the global stall, otherwise
       refused with ERR.
     - bench run ``register_port``

2. Cases of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - sev.
     - fix
     - test or run
   * - R1
     - A gap in bundle valid lets a load land before a later bundle reads
       its register, so the result depends on fetch timing.
     - medium
     - Programs must be timing-safe; the reference model rejects a read or
       write within an exposed latency unless the bundles run back to back
       (specification 3.4).
     - model tests; bench run ``gaps_stalls``
   * - R2
     - Equal ready signals deadlock when one cluster's bundles arrive
       first.
     - high
     - Each ready follows its own buffer; pairing stays at the buffer
       outputs (specification 4.1).
     - bench run ``gaps_stalls`` (independent random gaps on the two
       valid inputs)
   * - R3
     - A core reset during a register-port access hangs the port.
     - high
     - The core's reset state is synchronised into ``cfg_clk``; a pending
       access ends with read data 0 and no new one starts during it.
     - bench runs ``reset`` and ``port_reset``
   * - R4
     - A synchronous reset under a freeze leaves old valid bits, so an old
       store appears after reset.
     - high
     - Reset opens every clock gate of resettable registers; minimum reset
       lengths are specified.
     - bench run ``reset`` (reset with ``stall`` high)
   * - R5
     - A younger shifter write to an accumulator overwrites an older
       bundle's sum before its extract.
     - high
     - Shifter accumulator writes land at their own bundle's E5
       (specification 3.5).
     - bench run ``collide`` (MAC with extract, then a shifter write to
       the same accumulator); model tests
   * - R6
     - Both halves of a dual MAC may name one accumulator, which loop L2
       cannot add in one cycle.
     - low
     - The encoding is reserved; the model rejects it and the RTL keeps
       the second product's result (specification 5.2).
     - model tests

3. Limits of the tests
----------------------

3.1. DR-1: the freezes start at offsets counted from the handshake of a
bundle two bundles earlier, so they reach each cycle of a load's and a
store's life only approximately.

3.2. DR-12: MODE is written under the stall only with the pipeline drained,
which is the use that the interface document allows; a write with bundles
in flight under the stall is not exercised.

3.3. R2: the deadlock case (two bundles on one cluster before the other's
first) is reached by random gaps in run ``gaps_stalls``, not by a directed
sequence.

3.4. A register-file write landing after a core reset cannot be seen at the
ports, because the register file is undefined after reset. Only a late
store, a flag, MACS or an address register would show it.
