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

4. Review of the release 1.1 change
-----------------------------------

4.1. Before the release 1.1 patch was written, the change request (CYCLES
and MACS writable, each stopping at 0xFFFF_FFFF) and the interface document
of release 1.0 were given to one independent review. It read those two
texts only, not the specification, the RTL, the bench or the ECO files, and
ran nothing. It hunted faults at the limits: the stop edge, a write in the
counting cycle, a write during a freeze, and ``cfg_rst_n`` or ``rst_n``
during the access. Its findings are ECO-R1 to ECO-R13. Findings that depend
on the RTL were made by reasoning and are settled in the fix column.

4.2. The fix column gives the fix as taken in release 1.1. RTL statements
were checked by reading the patched register port, the counters and the MAC
unit's product count; none was checked by a run. Document fixes are in the
*dsp_core interface* (section 12 lists them) and the *dsp_core
specification* (sections 1.5, 5.2 and 6.2).

4.3. The release 1.1 bench adds its checks to the bench test
``register_port``. Each test cell names the checks that cover the row, what
they assert, and the run that passed them: the sign-off runs of the ECO
configurations, checks design and bench, both kits (runs
``eco1-bench-asap7`` and ``eco1-bench-ihp``). In both runs every design
and bench run passed. These are RTL simulations at each kit's functional
periods, ``clk`` and ``cfg_clk`` 1.01725 | 5.08626 and 10 | 20 ns (the IHP
configuration's runs pass a ``cfg_clk`` period of 20 ns). The gate simulation
of the ECO levels' sign-off runs the same bench on the routed ECO netlists,
the counter tests of ``register_port`` among its runs (24 of 24 on both kits;
run record "Run release-1.1", section 3.4). The bench refuses a case file
without the release 1.1 record. Earlier runs of the patched bench opened
the release 1.0 case files and ran no release 1.1 check, so they are not
cited. Where a cell's proposed test is not covered, or only in part, the
cell says so and gives the reason. In the mutant run ``mutants3``
(``register_port`` on ASAP7 only, 17 one-line changes of the release 1.1
RTL), 16 mutants failed and ``write_beats_reset`` passed (4.6).

Severity: as in sections 1 and 2; low means wording.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - sev.
     - fix
     - test or run
   * - ECO-R1
     - "That cycle's count" is undefined for MACS, whose products are added
       one cycle after they are accumulated: a write next to a MAC pair
       gives W or W+4 by the reading taken. Reads and CNT_EN changes have
       the same gap.
     - medium
     - Documented; the RTL keeps the release 1.0 counting point. Products
       count in the bundle's EX3 cycle if CNT_EN is set in that cycle, and
       are added at the edge that ends the next cycle. A write loads W at
       the edge that ends its cycle and drops that edge's add, the products
       of the cycle before the write cycle. A read returns the value before
       its cycle's count (interface 8.7, 9.1).
     - bench ``register_port`` (release 1.1 bench), check ``macsweep``: one
       MPY pair (4 products) swept 0 to 40 ``clk`` cycles from a phase-fixed
       request, once against a read of MACS and once against a write
       (0xA5A5_5A58 over 0x1000, 0xFFFF_FFFD over 0x2000). The reads must
       match the model's table (interface 8.7) at exactly one alignment, and
       each write outcome must match it there: the products of the cycle
       before the write are lost, those of the write's own cycle are added.
       Passed in the sign-off runs of the ECO configurations, checks design
       and bench, both kits (runs ``eco1-bench-asap7`` and
       ``eco1-bench-ihp``). Covered in part: the performed cycle is not
       logged but fixed by the read rule, which assumes that a phase-fixed
       access is performed a fixed number of cycles after its request (4.6).

       Item 3, release 1.3: run ``review13-bench``, test ``r1_mode_add``,
       eight clock pairs (4.8). A planned MODE write clears or sets CNT_EN;
       stall rises S cycles after the request level's cycle, S from 1 to 60:
       the write is served for S up to 2 and refused after, in both
       directions, at every pair, so it is performed in the first frozen
       cycle. With S = 2, one MPY pair (4 products) offered D cycles from the
       request level's cycle, D from -12 to 60, MACS at 0x1000: for every D
       exactly one direction counts the pair (0x1004, the model's value), the
       other leaves 0x1000; the clearing write counts the pairs up to D = -2,
       whose products are made in the cycle before the write's cycle and added
       at the edge that ends it, at every pair. A write in the products' own
       cycle cannot be made: MODE writes are served only while FROZEN
       (interface 8.3) and frozen cycles make no products (8.7). Fails on a
       copy whose clearing write drops the products it meets (4.10).
   * - ECO-R2
     - ``cfg_wdata[31:3]`` is not read in 1.0, so a top may have tied it
       off and the netlist holds no register for it; a counter write then
       loses bits 31:3 without a sign.
     - high
     - All 32 bits are held on ``cfg_clk`` with we and address from the
       start of each access (29 new held registers, scan chain 15); the
       ``clk`` side loads the counter from them in the performed cycle, with
       no ``clk``-side copy. The crossing is bounded to one ``clk`` period
       with the hold check cut, like the port's other access words (release
       1.1 constraints). Interface 2.3, 7.8, 8.2; 12.3 tells integrators to
       drive the bits. The holding rule is in 7.8, not 7.2.
     - bench ``register_port`` (release 1.1 bench), read-back check with
       CNT_EN clear: running, CYCLES and MACS written and read back exactly
       with 0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFF8, 0x0000_0007 and walking
       ones over all 32 bits; frozen, CYCLES with the four words and MACS
       with the words and walking ones. The bench drives new random data on
       ``cfg_wdata`` once it sees ``cfg_ack``. Passed in the sign-off runs
       of the ECO configurations, checks design and bench, both kits (runs
       ``eco1-bench-asap7`` and ``eco1-bench-ihp``). RTL only (4.3). Input
       budget on all 32 bits: the ECO levels' sign-off (``make
       eco1-signoff``), run release-1.1.
   * - ECO-R3
     - ``cfg_rst_n`` during a counter write: held registers that are
       cleared, or taken from the pins, give a write of 0, or a write at a
       mixed address (MODE, STATUS).
     - medium
     - The held registers (we, address, all 32 write data bits) have no
       reset and load only through a clock gate enabled by the port's start
       condition, which needs the port idle on both sides and, in releases
       1.6 and 1.7, ``cfg_rst_n`` sampled high at that edge: the port starts no
       access, loads no held register and raises no ``cfg_ack`` at the edge
       that first samples ``cfg_rst_n`` low, and the ``clk`` side accepts no
       access at the edge that first samples ``rst_n`` low (interface 10.1).
       ``cfg_rst_n`` does not clear the held registers; with the minimum
       length of interface 10.5 an access in progress is performed once,
       with its own data, or not at all (interface 7.8, 10.4). Assertions
       ``no_start_in_reset`` and ``no_accept_in_reset`` state the rule in the
       RTL. The withdrawn levels start the access at that edge with the
       pins as the host then drives them (*Integration of the macros*,
       sections 11.2 and 12).
     - bench ``register_port`` (release 1.1 bench), checks ``cntreset`` and
       ``cntresetcheck``: stall high, CNT_EN clear, ``cfg_rst_n`` at its
       minimum length from 0 to 90 ``clk`` cycles after the request of a
       write of 0xA5A5_5A5A over 0x1111_1111, for each counter; from the
       reset's second ``cfg_clk`` cycle the host drives a MODE write of 0 on
       the pins. The counter must read its old or its written word, the
       other counter 0x2222_2222, MODE unchanged, STATUS FROZEN alone. One
       more run per counter holds a request across a reset that falls with
       it: never served, old word kept. ``cntresetcheck`` requires both
       outcomes (written word in 182 runs, old word in the 2 held-request
       runs). Passed in the sign-off runs of the ECO configurations, checks
       design and bench, both kits (runs ``eco1-bench-asap7`` and
       ``eco1-bench-ihp``).

       Release 1.3: run ``review13-bench``, test ``r3_pins_second``, eight
       clock pairs including the shift ratio: ``cfg_rst_n`` at its minimum
       length 0 to 6 ``cfg_clk`` cycles after the request of a counter write
       (0xA5A5_5A5A over 0x1111_1111), each counter, stall high, the host
       lowering its request at the reset and driving a MODE write of 0 from
       the reset's second cycle: the counter reads the old word (delay 0, 2
       runs) or the written word (12 runs), the other counter, MODE and
       STATUS unchanged, at every pair. Test ``r12_id_after`` (ECO-R12) makes
       ``cntreset``'s checks at every pair, with the reset 0 to 40 ``clk``
       cycles after the request and CNT_EN clear. Listed miss, run
       ``review13-r3-first``: with the pins changed in the reset's first
       cycle and the reset one ``cfg_clk`` cycle after the request, the port
       starts the access with the new pins and performs a MODE write of 0
       (MODE reads 0 instead of 1), at all eight pairs; delays 0 and 2 to 6
       pass. Interface 10.4 ("whatever the host drives during the reset")
       does not hold for that cycle on release 1.3's RTL.

       Release 1.6 (the mend): run ``r16-function``, bench case
       ``reset_cut`` (``r16/reset_cut_tb.patch``): the cut at every offset k
       from the request edge until the acknowledge, the pins changed in the
       reset's first cycle to a CYCLES write of 0xBAD0_0000 or a MODE write
       of 3, the request held high or low, the reset at its minimum length or
       two cycles longer; MODE must read 1, CYCLES its own word or 0, and
       ``cfg_ack`` must not rise at an edge that samples ``cfg_rst_n`` low.
       Passes on both kits' wrappers at the functional clocks and at equal
       periods (IHP 50 and 80 cases, ASAP7 48 and 80); on release 1.4's RTL
       it fails at k = 1 in every case, as run ``review13-r3-first`` did
       (run ``r16-reset-cut-before``). Run ``r16-review``: release 1.3's
       review tests on the mended RTL, ``r3_pins_first`` at delays 0 to 6
       and the other tests at the eight clock pairs, 112 of 112 pass. The
       routed netlists of both levels run ``reset_cut`` in their gate
       simulations (run record *Release 1.6*).
   * - ECO-R4
     - A counter write performed in the cycle that ends at the first reset
       edge: the winner is not written, and a write term above the reset
       would leave W after the reset.
     - medium
     - The reset wins: in the counters, as in MODE and STATUS, the reset
       term comes before the write, and the reset enables the counters'
       clock gates. From release 1.6 the case does not occur: no access
       starts at the edge that first samples ``rst_n`` low (interface 10.1,
       9.1).
     - bench ``register_port`` (release 1.1 bench), check ``cntreset`` with
       ``rst_n``: stall high, CNT_EN set, ``rst_n`` at its minimum length
       from 0 to 90 ``clk`` cycles after the request of a counter write, for
       each counter (182 runs); the host must get ``cfg_ack`` with data 0,
       then CYCLES and MACS must read 0 and MODE 0x1. Passed in the sign-off
       runs of the ECO configurations, checks design and bench, both kits
       (runs ``eco1-bench-asap7`` and ``eco1-bench-ihp``).

       Release 1.3: run ``review13-bench``, test ``r4_reset_sweep``, eight
       clock pairs: ``rst_n`` at its minimum length falling F cycles from the
       request level's cycle of a planned counter write, F from -(minimum +
       6) to 40, each counter, stall high, CNT_EN clear: every access
       acknowledged with read data 0; the counter reads the written word for
       the earliest falls (up to F = -22 | -10 at the functional pairs, the
       request raised while the reset flag is seen and served after it) and
       0 after, with one change; the other counter 0 and MODE 1. The run
       with F = 2 has the write performed in the cycle that ends at the
       first reset edge (the write's cycle from ECO-R1's sweep): 0.
       ``write_beats_reset`` is proven equivalent under the minimum length
       (4.11), so no bench within the interface's rules can tell it apart.
       Fails on a copy in which ``rst_n`` does not enable the CYCLES clock
       gate (4.10).
   * - ECO-R5
     - A counter clock gate enabled by CNT_EN alone loses a write made with
       CNT_EN clear, which a clean start needs.
     - medium
     - Each counter's clock gate is enabled by its write as well as by the
       count and the reset. The write term has no FROZEN or CNT_EN term, and
       counter writes are not refused, so they set no ERR. Interface 8.3,
       8.7.
     - bench ``register_port`` (release 1.1 bench): CNT_EN clear, the
       read-back check running and frozen (each word exactly); CNT_EN set,
       check ``countwrite`` frozen and running (CYCLES the word plus the
       cycles counted between the two accesses, MACS the word exactly). A
       STATUS read after each group must show ERR clear and FROZEN as
       driven. Passed in the sign-off runs of the ECO configurations, checks
       design and bench, both kits (runs ``eco1-bench-asap7`` and
       ``eco1-bench-ihp``).
   * - ECO-R6
     - A pipelined or sticky "full" flag lets a counter wrap, stop one
       early, or stay stopped after a write.
     - medium
     - No flag register: the stop is decided from the present value at
       every edge. CYCLES counts only while not all ones; MACS takes the
       33-bit sum and its carry selects all ones. Interface 8.7 gives the
       formulas.
     - bench ``register_port`` (release 1.1 bench), check ``macpair``: MACS
       written and read back while frozen, then one pair of p products, then
       MACS read frozen must equal the model's value (p is 0, 2 or 4, so
       the review's p = 1 and 3 cannot be made). Starts 0xFFFF_FFFF - k
       with k = 0, 2, 3, 4 for p = 4 and k = 1, 3 for p = 2, starts further
       down (0xFFFF_FFFA, 0xFFFF_FFF9, 0xFFFF_FFF6, 0xFFFF_FFF7,
       0xFFFF_FFEF, 0x7FFF_FFFE, 0x0000_0007), a pair with no write while
       stopped, and a write of 0 after the stop. CYCLES stop check:
       0xFFFF_FFF0, 0xFFFF_FFFE and 0xFFFF_FFFF written with CNT_EN set read
       0xFFFF_FFFF after at least 40 counted cycles and again about 640
       cycles later; a write of 0 then counts on from 0. Passed in the
       sign-off runs of the ECO configurations, checks design and bench,
       both kits (runs ``eco1-bench-asap7`` and ``eco1-bench-ihp``).

       Release 1.3: run ``review13-bench``, test ``r6_stop``, eight clock
       pairs: MACS written with each of 0xFFFF_FFF8 to 0xFFFF_FFFF, then one
       pair of 2 and of 4 products (16 runs, among them 0xFFFF_FFFE + 4, and
       0xFFFF_FFFF, 0xFFFF_FFFD and 0xFFFF_FFFB + 2), each against the model.
       CYCLES written with 0xFFFF_FFFD, 0xFFFF_FFFF, 0, 0xFFFF_FFF0 and with
       0xFFFF_FFFF - n + J, J from -3 to 3, where n is the number of counting
       cycles to a read planned with the write (16 to 333 by pair): the read
       returns min(word + n, 0xFFFF_FFFF), from three below all ones through
       exactly all ones to three counts past the stop, at every pair. The
       rule is the bench's; the generator checked it against the model for
       these words and every n up to 400. p = 1 and 3 cannot be made. Fails
       on copies with CYCLES stopping one early and with MACS wrapping
       (4.10).
   * - ECO-R7
     - If the product count were a pipeline register held by a freeze, MACS
       would add the last products again in every frozen and cross-read
       cycle.
     - medium
     - No fault; unchanged in 1.1. The MAC unit's EX3 write register is held
       by a freeze, but its product count is qualified by no freeze: 2 in a
       cycle that is not frozen and in which its EX3 bundle accumulates, 0
       in every frozen cycle (``stall_q`` or cross-read cycle). The count
       register of the port is clocked in every cycle, loads that count
       while CNT_EN, else 0, so each product is added once. Interface 8.7.
     - Covered in part. bench ``register_port`` (release 1.1 bench), check
       ``macpair``: with CNT_EN set, MACS written while frozen after a
       pair's products reads back exactly, and MACS read frozen after each
       pair must equal the model's value. Passed in the sign-off runs of the
       ECO configurations, checks design and bench, both kits (runs
       ``eco1-bench-asap7`` and ``eco1-bench-ihp``).

       Release 1.3: run ``review13-bench``, eight clock pairs. Test
       ``r7_long_freeze``: CNT_EN set, MACS at 0x1000, one MPY pair offered 1
       to 24 cycles after a start and a 200-cycle freeze from cycle 12 (up to
       315 cycles at 1.01725 | 20, where two reads take longer): two reads
       inside the freeze agree; the freeze held the pair in flight in 16 runs
       and came after its count in 8; after it MACS is 0x1004 (the model's),
       each product once. Test ``review13_macs`` on the base's bench: three
       random timing-safe programs of 64 pairs with MAC operations and cross
       reads (45 to 48 of 64 pairs), random stalls (one of 1 to 6 cycles
       starts in 15% of the cycles), one 200-cycle stall and CNT_EN set: MACS
       at both drain freezes equals the model's count, and every memory
       request the model's. Both fail on a copy whose product count is not
       qualified by the freeze (4.10).
   * - ECO-R8
     - Two writes are two accesses, tens of cycles apart, so CYCLES and MACS
       start at different points; CYCLES also counts freeze tails.
     - low
     - Documented: start and stop procedure in interface 8.7 (raise
       ``stall``, clear CNT_EN, write both, set CNT_EN, lower ``stall``),
       with the frozen cycles that CYCLES includes.
     - Release 1.3: run ``review13-bench``, test ``r8_profile``, eight clock
       pairs: the procedure of interface 8.7 twice (counters from 0, and
       CYCLES from 0x100 with MACS from 0xFFFF_FF00), 100 frozen cycles after
       the start write and before the stop write, 40 pairs with MPY in one or
       both clusters, with gaps of 0 to 3 cycles, and 8 no-op pairs: MACS
       equals the model's count (134 and 138 products); CYCLES lies within
       the bounds that the two MODE writes' request and acknowledge cycles
       give (383 within 334 to 432 at 1.01725 | 10; 323 within 315 to 331 at
       10 | 10); both hold 200 cycles after the stop. The bounds are the
       bench's, not the model's. Fails on a copy whose CYCLES leaves out
       frozen cycles (4.10). The release 1.1 bench does not run the
       procedure.
   * - ECO-R9
     - A reading of 0xFFFF_FFFF has no defined meaning, and "saturation" is
       also the word for SAT0 and SAT1.
     - low
     - Documented: the counters "stop"; 0xFFFF_FFFF means at least that; a
       ratio is valid only if neither counter is at the limit; a stop sets
       no STATUS bit (interface 8.1, 8.7). In the RTL the counters feed no
       flag.
     - bench ``register_port`` (release 1.1 bench): the STATUS read after
       check ``macpair``, which is also the first STATUS read after the
       CYCLES stop check, must show FROZEN alone (SAT0, SAT1 and ERR clear).
       Passed in the sign-off runs of the ECO configurations, checks design
       and bench, both kits (runs ``eco1-bench-asap7`` and
       ``eco1-bench-ihp``).
   * - ECO-R10
     - "RW" suggests that a counter reads back what was written, which fails
       while CNT_EN is set.
     - low
     - Partly taken. The proposed new access type is not taken: the release
       defines the counters as RW. Interface 8.1 and 8.7 state what a read
       after a write returns; 9.1 has the row "read and write: never meet".
     - bench ``register_port`` (release 1.1 bench), check ``countwrite``:
       CNT_EN set, frozen and running, each counter written with the four
       words and read, both accesses raised in a fixed phase window of
       ``clk``. CYCLES must read W plus (read request - write request - 1)
       cycles, stopping at all ones; MACS (no products) exactly W. With
       CNT_EN clear, the read-back check: exactly W. Passed in the sign-off
       runs of the ECO configurations, checks design and bench, both kits
       (runs ``eco1-bench-asap7`` and ``eco1-bench-ihp``). The cycles are
       counted from the phase-fixed requests, not logged from the performed
       cycles (4.6).
   * - ECO-R11
     - 1.0 software or benches that write 0x003 or 0x004 now change the
       counters, and ID does not tell 1.1 from 1.0.
     - low
     - Partly taken. No ID revision field: ID is unchanged in 1.1, since the
       release changes the counters only. A probe is documented instead
       (interface 8.7, 12.4): with CNT_EN clear, read CYCLES, write its
       complement, read back. The review's probe (write and expect
       0xFFFF_FFFF) is not used, since a 1.0 CYCLES that holds 0xFFFF_FFFF
       would pass it. The 1.0 bench's check that counter writes are ignored
       (run ``register_port``) no longer holds for 1.1; it is to be retired
       and listed in the 1.1 bench, not left to fail.
     - bench ``register_port`` (release 1.1 bench): the read-back check with
       CNT_EN clear returns each written word exactly. The 1.0 entries for
       CYCLES and MACS in the ignored-write check are removed; the release 1.1
       ignored-write check writes 0xFFFF_FFFF to ID, RF0, RF1+5, 0x005 and
       0x7FF and requires both counters to keep their words, ERR clear and ID
       to read back. Passed in the sign-off runs of the ECO configurations,
       checks design and bench, both kits (runs ``eco1-bench-asap7`` and
       ``eco1-bench-ihp``).

       Release 1.3 answers the row with REV (ID bits 15:8). Run
       ``review13-bench``, test ``r11_rev_base``, eight clock pairs: ID reads
       0xD5C0_1018 (REV 0x10, NREGS 24) after both resets, while frozen,
       after an ignored write of 0xFFFF_FFFF to ID, and after each reset
       alone; the probe of interface 8.7 (read CYCLES, write its complement,
       read back) returns the written word. Run ``review13-rev``: on the
       release 1.0 RTL ID reads 0xD5C0_0018 and the probe returns the old
       word; on release 1.1's, 0xD5C0_0018 and the written word (ASAP7 and
       IHP functional pairs). REV tells release 1.3 from 1.0 to 1.2; only the
       probe tells 1.1 from 1.0. Fails on a copy with REV 0x00, and each
       probe fails on the other release's RTL (4.10).
   * - ECO-R12
     - A port stage added for the data or the load changes the bound of
       interface 7.6 and the shift ``cfg_rst_n`` length of 10.5 (9 to 10).
     - medium
     - No stage added: the counter loads the held word at the edge that
       ends the performed cycle, and the path from request to acknowledge is
       that of 1.0. Interface 7.6 and 10.5 stand (12.2).
     - Covered in part. bench ``register_port`` (release 1.1 bench), check
       ``cntreset`` with ``cfg_rst_n`` (ECO-R3): the reset at its minimum
       length for each kit's functional clocks during a counter write; the
       accesses after it must return their registers' values (the two
       counters, MODE, STATUS). Passed in the sign-off runs of the ECO
       configurations, checks design and bench, both kits (runs
       ``eco1-bench-asap7`` and ``eco1-bench-ihp``).

       Release 1.3: run ``review13-bench``, test ``r12_id_after``, eight
       clock pairs including 10 | 10 and 40 | 40 (minimums 8 and 9):
       ``cfg_rst_n``, both resets, then ``rst_n``, each at its minimum
       length 0 to 40 ``clk`` cycles after the request of a counter write,
       each counter (246 runs a pair); the first access after the reset,
       raised as early as the port allows, reads ID exactly; then the counter
       (old or written word after ``cfg_rst_n``, else 0), the other counter,
       MODE and STATUS. The bench does not see an acknowledge two
       ``cfg_clk`` stages later (a port stage); it sees three (4.10, 4.6).
   * - ECO-R13
     - Interface text made wrong by 1.1: sections 2.3, 8.1, 8.3, 8.7, 8.8,
       9.1, 10.3 and 10.4.
     - low
     - Rewritten; interface 12 lists the changes; specification 1.5, 5.2
       and 6.2. The 9.1 FROZEN row is not restricted to MODE writes and
       register-file reads, since a STATUS read also shows ``stall_q`` of
       its cycle; it now says that counter writes do not depend on it.
     - none for the wording. The three documents were built with docutils
       without errors, which checks the markup only.

4.4. Not acted on in release 1.1 as the review proposed: a new access type for
the counters (ECO-R10), an ID revision field and the review's form of the probe
(ECO-R11), and the restriction of the 9.1 FROZEN row (ECO-R13). The reasons
are in the rows. Release 1.3 adds the revision field (REV, ID bits 15:8;
*dsp_core interface*, section 8.9), which makes the probe a read of ID.

4.5. Open: ``satclear`` at the pairs of 4.12; gate-level runs of the review
tests. The host changing its pins in the first ``cfg_clk`` cycle of
``cfg_rst_n`` is closed on every offered level, in releases 1.6 and 1.7 (ECO-R3);
chips built with earlier layouts keep the case and the host rule of
*Integration of the macros*, section 11.2. The tests that release 1.1 left not run or run in part were
run on the release 1.3 base (4.7 to 4.12).

4.6. Listed weaknesses of the release 1.1 bench and of the release 1.3 review
runs:

- The mutant ``write_beats_reset`` is proven equivalent to the base under a
  minimum retimed reset of 2 ``clk`` cycles with ``scan_en`` low (4.11); the
  proof covers the register port's ``clk`` side as a module with free inputs,
  on the RTL with the ASAP7 wrappers, not a netlist.
- On layouts before releases 1.6 and 1.7, a host that changes its pins in the
  first ``cfg_clk`` cycle of ``cfg_rst_n``, one cycle after raising its request,
  starts an access with the new pins (run ``review13-r3-first`` fails at
  delay 1 at every pair); releases 1.6 and 1.7 mend it (ECO-R3).
- Release 1.6's ``clk``-side term (no accept at the edge that first samples
  ``rst_n`` low) changes no port value: the reset at the next edge wins over
  the access it would start. The bench sees its removal only through the RTL
  assertion ``no_accept_in_reset``; the mutant that ties the term's input low
  (``core_connection_zero``) survives, and its equivalence at ``dsp_core``'s
  ports was left undecided after 400 s (run ``r16-function``).
- ``countwrite`` (CYCLES), the write alignment of ``macsweep`` and
  ``satclear`` assume that an access raised in the release bench's phase
  window is performed a fixed number of ``clk`` cycles after its request. That
  window fixes the first ``cfg_clk`` rising edge after the request, while the
  request level rises at the second; at 1.01725 | 20 the second edge falls on
  either side of a ``clk`` edge and these checks fail (4.12). At equal periods
  the release bench's clocks start before its plusargs are read (both first
  delays taken as 0), so ``cfg_clk`` and ``clk`` rise at the same instants,
  the phase plusarg has no effect, and the window finds no edge. The review
  bench fixes the request level's edge and starts its clocks after reading its
  settings.
- The review bench's ECO-R12 test does not see an acknowledge path two
  ``cfg_clk`` stages longer (one port stage in each direction of the argument
  of ECO-R12), nor a port that starts without waiting for the acknowledge to
  fall (run ``review13-survivors``): in RTL the synchronisers resolve in two
  cycles, not the three of interface 10.5, and the port's restart after its
  reset adds cycles. The slack in the 10.5 lengths is not bounded by a run.
- The rules for CYCLES (the word plus the counting cycles, stopping at all
  ones) and for the ECO-R8 bounds are written in the benches; the review
  generator checked the CYCLES rule against the model over the range used.
- With the port of release 1.6, a ``cfg_rst_n`` first sampled low at the
  request edge or the edge after it stops the access; one sampled low later
  cannot, and the access is then performed once with its own data. Before
  release 1.6 the "not performed" outcome was reached only by a reset that
  falls with the request.

4.7. The tests that release 1.1 left not run or run in part (ECO-R1 item 3,
ECO-R3, ECO-R4, ECO-R6, ECO-R7, ECO-R8, ECO-R11, ECO-R12) were run on the
release 1.3 base (release 1.1's function with REV) with a bench of their own,
``review13_tb``, beside the base's bench. It uses the ports only, reads case files written from the model,
and counts its assertions: a run passes only with BENCH PASS as its last line
and at least one check made. The base's own bench (``dsp_core_tb``) ran its
thirteen tests at the same clock pairs, and the MACS programs of ECO-R7. All
runs are RTL simulations in poppy, four-state, with each kit's cell models; no
gate-level run was made.

4.8. Clock pairs (``clk`` | ``cfg_clk`` period, ns; the kit's RTL wrappers):
1.01725 | 10 (ASAP7 func), 10 | 10 (ASAP7 shift), 10.1 | 10 (shift ratio with
1% drift), 1.01725 | 20, 5.08626 | 20 (IHP func), 40 | 40 (IHP shift), 40.4 |
40, and 5.08626 | 10. The minimum reset lengths follow interface 10.5 from the
periods: ``rst_n`` 34, 8, 7, 63, 16, 8, 7, 10 ``clk`` cycles; ``cfg_rst_n`` 4,
9, 9, 4, 5, 9, 9, 6 ``cfg_clk`` cycles. At equal periods the phase of
``cfg_clk`` is set so that the port's request level rises 35% of a ``clk``
period after a ``clk`` edge.

4.9. Planned accesses. The review bench raises a request at a ``cfg_clk``
falling edge chosen ahead of time so that the port's request level, which
rises 1.5 ``cfg_clk`` periods later, lies 30% to 45% of a ``clk`` period after
a ``clk`` edge, and counts cycles from the cycle of that edge. At every pair a
MODE write so planned is performed three cycles after it (ECO-R1 item 3), so
events can be placed before a request as well as after it. The release bench's
window fixes the first rising edge instead; at 1.01725 | 20 the second edge
then falls on either side of a ``clk`` edge and the performed cycle moves by
one (4.6).

4.10. Each review test was seen to fail once on a broken copy of the RTL, one
textual change each (run ``review13-mutants``, 14 runs, all failed): ECO-R1
item 3, a MODE write clearing CNT_EN drops the products added at the edge that
ends it; ECO-R3, the held access registers load from the pins during
``cfg_rst_n`` (10 | 10); ECO-R4, ``rst_n`` no longer enables the CYCLES clock
gate; ECO-R6, CYCLES stops at 0xFFFF_FFFE, and MACS wraps; ECO-R7, the product
count is not qualified by the freeze (both the review test and the MACS
programs); ECO-R8, CYCLES leaves out frozen cycles; ECO-R11, REV reads 0x00,
and each release's probe run on another release's RTL; ECO-R12, the
acknowledge passes three more ``cfg_clk`` stages (a write requested before
``rst_n`` is performed after it), and six more at 10 | 10 (the ID read after
``cfg_rst_n`` ends with a stale acknowledge, read data 0). Not caught (run
``review13-survivors``, kept on record): two more stages, and a port that
starts without waiting for the acknowledge to fall (4.6).

4.11. The mutant ``write_beats_reset`` was proven equivalent to the base under
the minimum reset length (run ``review13-proof``, SymbiYosys with abc pdr,
unbounded). The miter holds the base's ``dsp_cfg_core`` with the ASAP7
wrappers and a copy whose counter registers take the write before the retimed
reset, in both counters and in each alone; rst comes from ``rst_n`` through
one flip-flop as in ``dsp_core``, and every other input of the module is free
in every step. Assumptions, and nothing else: every run of the retimed reset
is at least 2 ``clk`` cycles long (weaker than every length of 10.5; also
proven at 8, 16 and 34); both copies start from the same state, any state;
``clk`` toggles in every solver step, the clock gates modelled as the ASAP7
cell builds them (latch and AND); ``scan_en`` is low (interface 11.1). The
outputs of the two copies are equal in every step. Since the rest of
``dsp_core`` is the same in both designs and sees only these outputs, the
ports of ``dsp_core`` are equal. The same miter gives a counterexample with a
reset of one cycle (a write of 8 to CYCLES meets a one-cycle reset and is read
back), with ``scan_en`` free (the read gate, held open in the reset's second
cycle, loads the mutant's counter), and for a control fault (``rst_n`` sets
CYCLES to 1); a cover run reaches a counter write in the cycle that ends at the
first reset edge and the two copies' counters differing, so the assumptions
leave the case reachable. The RTL's two four-phase assertions were left out of
both copies, since the proof's reader does not take them; they hold no logic.

4.12. The release bench at the other clock pairs (run ``review13-periods``, 13
tests at 8 pairs): 99 of 104 runs passed. ``register_port`` failed at 10 | 10
and 40 | 40 (its phase window finds no edge, 4.6), and in its set-and-clear
sweep of SAT0 and SAT1 at 10.1 | 10, 40.4 | 40 and 1.01725 | 20 (two
neighbouring offsets read a single flag set). These are taken as limits of
that bench, which assumes a fixed performed cycle (4.6), not of the design; a
run shows it only in part: at these pairs ``review13_tb`` ran the counter
checks that ``register_port`` makes with phase-fixed accesses (ECO-R1, R6) and
the checks of ``cntreset`` (ECO-R3, R12) and passed. The set-and-clear sweep
of SAT0 and SAT1 (``satclear``) was not run at these five pairs, so the rule
that a set wins over a clear (interface 9.1) has no passing run there.

5. Review of the release 1.3 plan
---------------------------------

5.1. The plan of release 1.3 (*Architecture plan*, section 9) was reviewed once as
first written, when the change set STATUS.ERR and the spare flops had their clocks
tied low; its findings DR-13 to DR-17 are folded into the plan. Each row gives the
fix as taken and the test or run that answers it, with its result. Runs are those
of the run record *Release 1.3* (working build) unless a cell names another.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev.
     - fix as taken
     - test or run, and result
   * - DR-13
     - The router cannot keep the upper masks on a routed database: the flow's
       ECO stage re-routes neighbours and clock trunks.
     - high
     - The change is routed in a scratch session from the base's DEF, every
       other net special wiring with its exact shapes, the touched nets' old
       wiring kept as ordinary wire; new wire held to M2 to M4 | Metal2 to
       Metal4 by the global route's layers, net layer ranges and a bar on V4 |
       Via4 (the router at top layer M4 | Metal4 re-routes every net with wire
       above it); the wiring is spliced into the base's DEF.
     - Sign-off's frozen check of ``dsp_core_<kit>_r13m`` (ports, pins, pin
       order, outline, placement, base layers, clock tree, the held layers,
       cells added, removed, moved and resized 0, nets rerouted within the
       edit's forecast of 30 | 33): pass on both kits (runs r13m-1 |
       r13m-ihp-5). ``held_layers.py``: XOR 0 on every held layer; masks changed
       M2 to M4 and V1 to V3 | Metal2 to Metal4 and Via1 to Via3 only. Hold no
       more than 5 | 20 ps under the base's: +14.586 ps | +60.48 ps, equal to
       the base's.
   * - DR-14
     - Spare flops fail the project's own scan and equivalence checks, and a
       used one would add a clock sink.
     - medium
     - Spare flops are sinks of the ``clk`` tree, stitched into the chains,
       data tied, not dont_touch; ``checks/spare_registers.py`` names each after
       checking its tie, clock, chain place and that nothing else reads it.
     - On both routed bases: the chain check with 48 | 112 spares named, the
       scan flush through all 16 chains, eqcheck EQUIVALENT with the spares
       named first; each fails naming the spare when one spare's data pin is
       moved onto a net of the design. The change's frozen clock-tree check
       passes with ``spare_c3r3_flop1`` | ``spare_c3r5_flop0`` in use.
   * - DR-15
     - IHP change wires break the antenna rule with no legal remedy.
     - medium
     - Four antenna diodes in each IHP island (224); the change script checks
       the touched nets' antennas and joins an island's diode to a failing net.
     - Sign-off's antenna check of ``dsp_core_ihp_r13m``: pass (run
       r13m-ihp-5); the change's own check found no failing net, so no diode
       was used. A diode's connection was exercised only on a trial of release
       1.0's layout with a forced net (run record *Release 1.3*, section 3).
   * - DR-16
     - Revision ties folded or moved by the flow.
     - low
     - Tie pairs instantiated through the kit wrapper ``dsp_rev_bit``, made
       dont_touch before tie repair, placed side by side beside the read-data
       registers of REV.
     - ``checks/rev_ties.py`` on both routed bases: 16 ties, 8 nets, REV 0x10;
       on both routed changes REV 0x11. The check fails on a netlist with two
       REV bits swapped and on a wrong expected value (its tests).
   * - DR-17
     - ERR would no longer tell a refused access from a reserved code.
     - low
     - A new sticky bit XERR, STATUS bit 3, on a spare flop; a set wins over a
       clear; ERR unchanged; the interface's tables give it (sections 8 and 9).
     - The change's bench (``make r13-change-bench``, both kits' RTL): each
       reserved code in either cluster and both, under a stall, during a
       cross-read freeze, a clear in the cycle of a set (``xerrsweep``), reset;
       29 of 29 mutants of the change killed. Gate simulation of the routed
       change in sign-off's gatesim check: pass on both kits.

6. Review of the release 1.4 plan
---------------------------------

6.1. The plan of release 1.4 (*Architecture plan*, section 10) was reviewed once as
first written, against the budgets, when the power goal stood on power_mw alone over
a run taken as busy in every cycle, setup and hold were held to +10 ps, and the drop's
share was measured without a target; its findings DR-18 to DR-22 are folded into the
plan. Each row gives the fix as taken and the test or run that answers it, with its
result. Runs are those of the run record *Release 1.4* (working build) unless a cell
names another; the release run ``release-1.4`` (run record *Run release-1.4*) rebuilt
the level from a fresh clone with the same layout and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev.
     - fix as taken
     - test or run, and result
   * - DR-18
     - The power figure can move with no energy saved: a window over the readout, or a
       longer run, lowers power_mw.
     - high
     - The locked limits fix the run, mode, corner and start of the window, and add
       goals on workload_energy_nj and workload_ns; the level's configuration sets no
       window end.
     - Sign-off of ``dsp_core_ihp_lp`` (run r14-1): power_mw 37.014 (at most 39.7),
       workload_energy_nj 1,550.7 (at most 1,663), workload_ns 41,895.925 (41,890.8
       to 41,901.0): goals pass. The kernel's and the readout's energy, base and level,
       are given apart in the run record (sections 1.2 and 4.7).
   * - DR-19
     - Half of the planned gating is already in the base, and the kernel uses every
       slot, so gating an unused slot's operands saves little.
     - high
     - The work aims at what the base's power table shows: the data pins of gated
       registers (measures f1 to f6), the spare flops, the stage fields that only some
       bundles use (a to c), and the recovery of slack; the operand registers of an
       unused slot (d) were tried and dropped.
     - Run record *Release 1.4*, sections 1 to 3: power by unit and class, busy and
       frozen apart, for the base; each measure's forecast against its measured saving
       (f with a to d: 5.02 mW forecast, 5.25 measured; d: 0.14 forecast, none
       measured, 130 ps of setup lost).
   * - DR-20
     - Downsizing to +10 ps takes the margin that a metal-only change needs.
     - high
     - Setup at least +226.6 ps and hold at least +30 ps are goals of the level; the
       recovery stage works only on slack above its floor and leaves the pass-through
       alone.
     - Sign-off r14-1: setup +369.7 ps, hold +65.6 ps, goals pass. The spare gate's
       dry run on the level (``make r14-gate-probe``: one spare flop used through its
       island's gate, 4 nets rewired, no cell changed): setup +3.91 ns and hold
       +0.172 ns on the used flop in the flow's timing; sign-off's timing checks on
       the dry run pass, setup +369.7 ps and hold +65.6 ps as on the level.
   * - DR-21
     - The drop's share stays missed at the pass-through column, whose current does not
       fall.
     - high
     - Every rail of the pass-through columns joins each strap of its net there
       (``r14/flow/pass_grid.tcl``); the share per rail is a goal of the level.
     - Sign-off r14-1: ir_drop_pct 0.391% (4.69 mV), within the share of 0.667%
       (release 1.3 base: 0.7185% at the pass-through column). On one netlist the
       columns' change took VDD from 0.704% to 0.422% (run record, 4.6).
   * - DR-22
     - Clock gates placed with their sinks can add power.
     - medium
     - Each gate's open share was read from the base's activity; the mostly-closed
       gates placed near the trunk were measured on a trial and not taken for the
       setup that it cost; the level's gates stand with their sinks.
     - Trial r14-t5: clock network 8.646 to 8.253 mW (0.43 mW in all), setup +264.1
       to +213.9 ps at the ECO stage. Level r14-1: clock network 7.909 mW against the
       base's 8.250; each gate's open share in ``runs/excerpts/r14_clock_gates.rst``.

7. Review of the release 1.5 plan
---------------------------------

7.1. The plan of release 1.5 (*Architecture plan*, section 11) was reviewed as first
written; its findings DR-23 and DR-24 are folded into the plan and the lock. Each row
gives the fix as taken and the test or run that answers it, with its result. Runs are
those of the run record *Release 1.5* (working build); the release run ``release-1.5``
is not made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev.
     - fix as taken
     - test or run, and result
   * - DR-23
     - The locked limits did not hold the level's drop share: the 1.3 ASAP7 base's worst
       rail, VSS 1.106% at a west pass-through stage-1 flop, passes a bound of 3%, and
       with the chip's own 2% the cells of each of the eight instances would see 3.106%.
     - B
     - The lock holds a goal of at most 1.0% on ir_drop_pct (the worse rail) for
       ``dsp_core_asap7_lp``, beside the limit of 3%; every rail of the pass-through
       columns joins each M9 strap of its net there (``r14/flow/pass_grid.tcl``, halo
       3.24 um, ``flow/asap7_lp/floorplan.tcl``).
     - Sign-off r15-3: goal ir_drop_pct passes, VSS 0.947% (6.63 mV) and VDD 0.765%;
       the worst points moved from the pass-through columns (base: VSS 1.106% at
       ``u_pass.stage1_data[102]``) to clock leaf buffers in the core. On the level's
       netlist the columns' worst fell from VSS 0.939% (release 1.0's grid) to 0.344%
       (run record, 4.6). Margin to the goal 0.05%.
   * - DR-24
     - A clock gate per ASAP7 island could save less than it costs: two spare flops'
       clocks against the gate's own clock pin and 72 more cells.
     - B
     - The spare plan gives the mix with the gate (``flow/asap7_lp/spares.plan``, 720
       cells) and without it (``flow/asap7_lp/spares_ungated.plan``, release 1.3's
       648); both were laid out and measured, and the gated mix was taken. The 20 um
       reach and the two scan flops per island stay.
     - Forecast 0.034 mW (run record, 2.1). Trial r15-t2 against r15-1: 5.4600 to
       5.2300 mW, the spare flops' row 0.0593 to 0.0004 mW, the 24 gates 0.019 mW, the
       rest in a smaller clock tree (302 buffers against 419). The spare check passes
       on the gated mix (run record, section 6).
