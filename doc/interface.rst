dsp_core interface
==================

``dsp_core`` is seen from outside through two bundle ports with a common stall,
two data-memory ports, a 128-bit pass-through bus, a register port on its own
clock, two resets and the scan ports. This document gives what each port does,
cycle by cycle, and the register map. The pipeline, the latencies and the
operations are in the *dsp_core specification*.

Figures are given as ASAP7 | IHP.

1. Clocks
---------

1.1. ``clk`` runs the core and the pass-through. ``cfg_clk`` runs the
register port. The two are asynchronous in every mode.

======== ===================== =====================
clock    func (ns)             shift (ns)
======== ===================== =====================
clk      1.01725 | 5.08626     10 | 40
cfg_clk  10 | 20               10 | 40
======== ===================== =====================

1.2. Every input is taken by a flip-flop of its own clock, and every output
comes from a flip-flop of its own clock. No path runs from an input to an
output without a flip-flop.

1.3. A cycle is one ``clk`` period. An edge is a rising edge of the clock
named. A signal is sampled at an edge when it is captured by that edge.

2. Ports
--------

2.1. Budgets are the external share of the clock period: the input delay for
inputs and the output delay for outputs. In ``shift`` the same share applies
to the shift clock. Minimum input and output delays are 0.

============================== ===== ====== ==== ======== ===========
port                           dir   width  edge clock    budget
============================== ===== ====== ==== ======== ===========
clk                            in    1      N    .        .
cfg_clk                        in    1      N    .        .
rst_n                          in    1      N    clk      40%
cfg_rst_n                      in    1      N    cfg_clk  50%
bnd0_valid, bnd1_valid         in    1      N    clk      40%
bnd0_data, bnd1_data           in    BW     N    clk      40%
bnd0_ready, bnd1_ready         out   1      N    clk      40%
stall                          in    1      N    clk      40%
mem0_req, mem1_req             out   1      S    clk      50%
mem0_we, mem1_we               out   1      S    clk      50%
mem0_be, mem1_be               out   4      S    clk      50%
mem0_addr, mem1_addr           out   32     S    clk      50%
mem0_wdata, mem1_wdata         out   32     S    clk      50%
mem0_rdata, mem1_rdata         in    32     S    clk      50%
pt_in_valid                    in    1      W    clk      55%
pt_in_data                     in    128    W    clk      55%
pt_out_valid                   out   1      E    clk      55%
pt_out_data                    out   128    E    clk      55%
cfg_req, cfg_we                in    1      N    cfg_clk  50%
cfg_addr                       in    12     N    cfg_clk  50%
cfg_wdata                      in    32     N    cfg_clk  50%
cfg_ack                        out   1      N    cfg_clk  50%
cfg_rdata                      out   32     N    cfg_clk  50%
scan_en                        in    1      N    both     40%
scan_in                        in    16     N    both     40%
scan_out                       out   16     N    both     40%
============================== ===== ====== ==== ======== ===========

2.2. ``BW`` is the bundle width of ``dsp_pkg``, 106 bits at NREGS = 24
(*dsp_core specification*, section 1.2). ``bndK_data`` carries a
``bundle_t`` in the bit order of section 2.1 of that document.

2.3. ``scan_in`` is not read by the RTL (section 11.2). All 32 bits of
``cfg_wdata`` are read: they are taken on ``cfg_clk`` and held for each
access (section 7.8). A write to CYCLES or MACS loads all 32 bits. A write to
MODE or STATUS reads only the bits listed in section 8.1. Release 1.0 did not
read bits 31:3; a top that tied them off under 1.0 must drive them
(section 12).

3. Bundle ports
---------------

3.1. A bundle is taken from port K at every ``clk`` edge at which
``bndK_valid`` and ``bndK_ready`` are both high. ``bndK_data`` must be valid
at that edge. At every other edge ``bndK_data`` is ignored.

3.2. ``bndK_ready`` is a register. It does not depend on ``bndK_valid`` in the
same cycle, and the sequencer may raise or lower ``bndK_valid`` in any cycle.

3.3. Each port has its own two-entry buffer. ``bndK_ready`` follows only its
own buffer: after an edge it is high if the buffer holds at most one bundle
after that edge, and low if it holds two. The other port's buffer has no
effect on it.

3.4. A pair leaves the buffers for RR at an edge at which both buffer heads
hold a bundle and the core is not frozen (section 4). Bundle n taken from
port 0 always runs in RR with bundle n taken from port 1, counted from the
end of the last reset. The sequencer sends a no-op bundle to an idle cluster
to keep the counts equal.

3.5. Either port may run up to two bundles ahead of the other. Its ready then
stays low until the other port delivers, and the pair leaves as soon as both
heads are valid. No order of arrival can stop both ports.

3.6. With both ports offered a bundle in every cycle and no freeze, both
ready signals stay high and one pair enters RR in every cycle.

3.7. A bundle taken at edge E0 enters RR in the cycle after E0 when its
partner is already at the other head and the core is not frozen.

4. Stall and freeze
-------------------

4.1. ``stall`` is sampled at every ``clk`` edge into ``stall_q``. A cycle is
frozen when ``stall_q`` is high, or when it is a cross-read cycle (4.5).
An edge at the end of a frozen cycle is a frozen edge.

4.2. At a frozen edge no pair leaves the buffers, and no pipeline register,
register-file entry or accumulator changes, with the exceptions of 4.3 and
4.4. Latencies counted in bundles do not change.

4.3. The input buffers keep taking bundles at frozen edges, up to two per
port (section 3).

4.4. The memory request registers load an idle request at every frozen edge,
so ``memK_req`` is low in every cycle that follows a frozen edge, and each
access appears on the pins exactly once. Read data of accesses already issued
is taken at its own edge (section 6) and written back in its bundle's WB
slot.

4.5. Cross-cluster read. When the pair at the heads has ``xrd_en`` set in
either bundle and ``stall_q`` is low, one cross-read cycle runs: the pair stays
at the heads for one more cycle, and leaves at the next edge that is not
frozen. Cross reads of both clusters in one pair share that one cycle.

4.6. If ``stall_q`` is high when the pair reaches the heads, the cross-read
cycle runs in the first cycle in which ``stall_q`` is low. If ``stall_q``
rises after the cross-read cycle has run, the pair waits for ``stall_q`` to
fall and then leaves without a second cross-read cycle.

4.7. ``xrd_port`` codes 6 and 7 are reserved and must not be used. From
release 1.3's change (REV 0x11, section 8.9) on, a pair that leaves the input
buffers for RR (3.4) with ``xrd_en`` set and ``xrd_port`` 6 or 7 in either
bundle sets STATUS.XERR (8.5). The change adds nothing else to such a pair's
behaviour, which this document does not define. With ``xrd_en`` clear,
``xrd_port`` is free.

4.8. STATUS.FROZEN (section 8) shows ``stall_q``.

5. Pass-through
---------------

5.1. ``pt_in_valid`` and ``pt_in_data`` pass through exactly two register
stages on ``clk``: the values sampled at edge n are on ``pt_out_valid`` and
``pt_out_data`` from edge n+1 until edge n+2. A value driven in cycle c is
therefore seen on the outputs in cycle c+2.

5.2. The stages have no reset, no enable and no clock gate. Stall, freeze,
both resets and the register port have no effect on them. Their outputs are
unknown for the first two cycles after power-up. In scan shift they are part
of the chains.

6. Memory ports
---------------

6.1. Each cluster has one port and makes at most one access per cycle. An
access is one cycle with ``memK_req`` high. ``memK_we``, ``memK_be``,
``memK_addr`` and ``memK_wdata`` are valid in that cycle. Outside a request
cycle ``memK_we`` is 0 and ``memK_be`` is 0000, and ``memK_addr`` and
``memK_wdata`` carry no meaning.

6.2. The request cycle of a bundle is its cycle c3 (*dsp_core
specification*, section 3.1). Addresses, byte enables and write data follow
section 5.4 of that document.

6.3. The memory has no ready. For a load, ``memK_rdata`` must hold the word at
the edge that ends the second cycle after the request cycle (edge E6 of the
bundle). ``memK_rdata`` is ignored at every other edge and for stores.

6.4. In a frozen cycle no request is issued (4.4). A request issued before
a freeze still returns its data two cycles later, and the word is kept.

6.5. ``memK_req`` is low after every edge at which the retimed reset is
active (section 10). Read data of a load issued before that edge is ignored.

7. Register port protocol
-------------------------

7.1. The port uses a four-phase request and acknowledge on ``cfg_clk``. All
its inputs are sampled at ``cfg_clk`` edges, and ``cfg_ack`` and
``cfg_rdata`` change only after ``cfg_clk`` edges.

7.2. To start an access, the host raises ``cfg_req`` with ``cfg_we``
(1 for a write), ``cfg_addr`` and ``cfg_wdata`` valid, and holds all four
stable until it sees ``cfg_ack`` high.

7.3. ``cfg_ack`` rises once per access. ``cfg_rdata`` is valid while
``cfg_ack`` is high and keeps its value until the next access ends. A write
returns read data 0.

7.4. On seeing ``cfg_ack`` high, the host lowers ``cfg_req``. ``cfg_ack``
falls one ``cfg_clk`` cycle after the edge at which ``cfg_req`` is first
sampled low. The host must not raise ``cfg_req`` again before it sees
``cfg_ack`` low.

7.5. The port serves one access at a time. Accesses are performed in the
order of the host's requests, each exactly once.

7.6. Each access is performed on the ``clk`` side in one ``clk`` cycle, after
the request has crossed a two-flop synchroniser. Outside the resets of
section 10, ``cfg_ack`` rises at most 5 ``cfg_clk`` cycles plus 5 ``clk``
cycles after the edge at which ``cfg_req`` is first sampled high, also for a
request raised as soon as ``cfg_ack`` is seen low. This bound is derived
from the register stages of the port and was not measured.

7.7. After its own reset the port ignores ``cfg_req`` until it has sampled
it low (section 10.4).

7.8. Held access registers. At the ``cfg_clk`` edge at which the port starts
an access, it takes ``cfg_we``, ``cfg_addr`` and all 32 bits of
``cfg_wdata`` into held registers. The ``clk`` side performs the access from
these registers, not from the pins, so the host may change the pins once it
has seen ``cfg_ack`` high (7.4). The held registers have no reset, are not
cleared by ``cfg_rst_n``, and load only when the port takes a new request,
which it does only with no access in progress on either side (7.5; with the
reset lengths of 10.5) and never at an edge that samples ``cfg_rst_n`` low
(10.1). They are therefore stable from the start of an access
until it has been performed and acknowledged.

8. Register map
---------------

8.1. ``cfg_addr`` is a word address. Access types: R read only, RW read and
write, RW1C read, and write 1 to clear. A write to CYCLES or MACS loads the
counter, which then counts on from the written value; a read returns the
count of section 8.7, which equals the written value only while CNT_EN is
clear.

======== ======= ===== ==========================================================
addr     name    acc   content
======== ======= ===== ==========================================================
0x000    ID      R     bits 31:16 0xD5C0; bits 15:8 REV (section 8.9); bits 7:0
                       NREGS: 0xD5C0_0018 in releases 1.0 to 1.2, 0xD5C0_1018
                       in the release 1.3 base and 0xD5C0_1118 after its change
                       (NREGS = 24)
0x001    MODE    RW    bit 0 FRAC (reset 1), bit 1 CNT_EN (reset 0)
0x002    STATUS  RW1C  bit 0 SAT0, bit 1 SAT1, bit 2 ERR, bit 3 XERR (release
                       1.3's change), each sticky, write 1 to clear; bit 8
                       FROZEN (read only, ``stall_q``)
0x003    CYCLES  RW    ``clk`` cycles counted while CNT_EN, 32 bits, stops at
                       0xFFFF_FFFF; a write loads bits 31:0 (section 8.7)
0x004    MACS    RW    products accumulated (MPY, MAC, MSU halves) in both
                       clusters while CNT_EN, 32 bits, stops at 0xFFFF_FFFF;
                       a write loads bits 31:0 (section 8.7)
0x100+r  RF0     R     cluster 0 register r, r < NREGS
0x200+r  RF1     R     cluster 1 register r, r < NREGS
others           R     read 0, writes are ignored
======== ======= ===== ==========================================================

8.2. Bits not listed read 0. In a write to MODE or STATUS, write data bits
other than those listed are ignored: a STATUS write reads bits 0 to 3, and bit
3 only from release 1.3's change on. A write to CYCLES or MACS loads all 32
bits.

8.3. MODE writes and register-file reads are served only while FROZEN is set
in the cycle in which the access is performed. Otherwise the access
completes with read data 0, changes nothing and sets ERR. The host raises
``stall``, and keeps it high until the access has ended, to make such an
access. CYCLES and MACS writes are served in every cycle, whether FROZEN is
set or not and whatever CNT_EN is, and set no ERR.

8.4. A MODE write applies to every bundle that reaches EX3 after it. It is
meant to be made with the pipeline empty.

8.5. SAT0 and SAT1 are set in every cycle in which cluster 0 or 1 reports a
saturation (*dsp_core specification*, section 5). A clipped result sets its
flag at its E4 (ALU), E5 (MAC accumulate) or E6 (extract), *dsp_core
specification*, section 3.1; an ALU result that a freeze holds sets it again
at each frozen edge. ERR is set by a refused
access (8.3), and by nothing else. XERR (release 1.3's change) is set at each
edge at which a pair leaves the input buffers for RR (3.4) with ``xrd_en`` set
and ``xrd_port`` 6 or 7 in either bundle (4.7): not while the pair waits at
the heads, in its cross-read cycle (4.5) or under a stall (4.6), but at the
edge at which it leaves. A reserved code sets no ERR, and a refused access no
XERR. Each flag is cleared by a STATUS write with its own bit set, and by
``rst_n`` (10.2); ``cfg_rst_n`` does not clear them (10.4).

8.6. A register-file read returns the register as written, with no bypass.
Results of bundles still in the frozen pipeline are not yet in the register
file.

8.7. Counters. CYCLES and MACS are cleared by ``rst_n`` (10.2) and loaded by
a write. ``cfg_rst_n`` does not touch them (10.4).

- Counting point. CYCLES counts every ``clk`` cycle in which CNT_EN is set,
  frozen cycles included. The two products of a bundle with ``mac_op`` not
  none are counted in the cycle at whose end they are accumulated, the
  bundle's EX3 cycle (*dsp_core specification*, sections 3.1 and 5.2). That
  cycle is never frozen: a frozen bundle stays in EX3 until the freeze ends.
  Up to four products are accumulated in a cycle in both clusters, and frozen
  and cross-read cycles accumulate none. The products of a cycle count if
  CNT_EN is set in that cycle, and are added to MACS at the edge that ends
  the next cycle, whatever CNT_EN and FROZEN are then. Each product is
  counted once.
- Stop. At each edge at which it counts, CYCLES' = min(CYCLES + 1,
  0xFFFF_FFFF). At each edge, MACS' = min(MACS + p, 0xFFFF_FFFF), where p,
  0 to 4, is the number of products added at that edge (0, 2 or 4: two for
  each bundle with ``mac_op`` not none) and the sum is taken on 33 bits. The limit is tested on the present value at every edge. A
  stopped counter is not a state: after a write it counts on from the
  written value.
- A reading of 0xFFFF_FFFF means at least 0xFFFF_FFFF. Each counter stops on
  its own, so MACS / CYCLES is valid only if neither reads 0xFFFF_FFFF. From
  0, CYCLES stops after 2^32 cycles, 4.37 | 21.8 s, and MACS at four products
  a cycle after 1.09 | 5.46 s (periods of section 1.1). A stop sets no STATUS
  bit: SAT0 and SAT1 report the clusters' arithmetic (8.5).
- Writes. A write loads the written 32-bit value at the edge that ends the
  cycle in which the access is performed (7.6), whether FROZEN is set or not
  and whatever CNT_EN is, and sets no ERR. The count that this edge would
  have applied is lost: for CYCLES the count of the write cycle, for MACS the
  products accumulated in the cycle before the write cycle. The cycles after
  the write cycle, and the products of the write cycle and later, count on
  from the written value.
- Reads. A read returns the value held in the cycle in which it is
  performed, before that cycle's count: CYCLES up to the cycle before, MACS
  with the products accumulated up to two cycles before. A read performed in
  cycle r after a write of W performed in cycle w returns W plus the
  counting cycles w+1 to r-1 (CYCLES), or W plus the products counted in
  cycles w to r-2 (MACS), each limited to 0xFFFF_FFFF. With CNT_EN clear it
  returns W.
- Start of a profile, with both counters counting from the same point:

  1. raise ``stall``;
  2. write MODE with CNT_EN clear;
  3. write CYCLES and MACS (0, or the start values);
  4. write MODE with CNT_EN set (a MODE write needs FROZEN, 8.3): both
     counters count from the cycle after this write;
  5. lower ``stall``.

  To stop, raise ``stall``, write MODE with CNT_EN clear, and read both
  counters. CYCLES then includes the frozen cycles from step 4 to the fall
  of ``stall_q``, and from the rise of ``stall_q`` to the write that clears
  CNT_EN. MACS holds the products of the bundles that have passed EX3; to
  count every bundle, the sequencer drains the pipeline with no-op bundles
  before raising ``stall``.
- Release probe. Read REV, ID bits 15:8 (section 8.9): it needs no access
  but the read and changes nothing. REV 0x00 stands for releases 1.0 to 1.2,
  and REV 0x40 for release 1.7's levels, which have release 1.0's or 1.1's
  function. Only there is the counter probe needed: with CNT_EN clear, read
  CYCLES (value V), write CYCLES with V XOR 0xFFFF_FFFF, and read it again:
  release 1.1's function (releases 1.1 and 1.2, ``dsp_core_asap7_fast`` of
  release 1.7) returns the written value, release 1.0's function returns V. That probe changes CYCLES, so it is made before the start of
  a profile.

8.8. Writes to ID, RF0, RF1 and unmapped addresses are ignored and do not set
ERR. Writes to CYCLES and MACS are served (8.7); release 1.0 ignored them
(section 12).

8.9. Revision. ID bits 15:8 hold REV = {base revision, metal revision}, four
bits each. The base revision counts all-layer releases from release 1.3 on;
the metal revision counts metal-only changes on that base.

========================================= ====== ==================
release                                   REV    ID (NREGS = 24)
========================================= ====== ==================
1.0, 1.1, 1.2                             0x00   0xD5C0_0018
1.3 base (levels ``dsp_core_*_r13``)      0x10   0xD5C0_1018
1.3 change (levels ``dsp_core_*_r13m``)   0x11   0xD5C0_1118
1.4 and 1.5 (levels ``dsp_core_*_lp``)    0x20   0xD5C0_2018
1.6 (levels ``dsp_core_*_lp``)            0x30   0xD5C0_3018
1.7 (levels ``dsp_core_asap7``,           0x40   0xD5C0_4018
``dsp_core_ihp``,
``dsp_core_asap7_fast``)
========================================= ====== ==================

8.10. In the low-power levels each REV bit is driven by one of a pair of tie
cells of its own, one tie-high and one tie-low, placed beside the register
port's read multiplexer (*Floorplan and clocking*, section 11.7), so that a
metal-only change sets any REV value. In release 1.7's levels REV is a
constant of the read multiplexer, with no tie pairs. REV is read only: a write to ID is ignored and sets no ERR (8.8);
neither reset changes it.

9. Requests that meet
---------------------

9.1. Where two requests can meet on one register, port or resource, the
outcome is fixed as follows.

========================= ========================= =================================
resource                  requests                  outcome
========================= ========================= =================================
R5 of a cluster           register-port read and    ``stall_q`` decides: while it is
                          cross read                high R5 belongs to the port and
                                                    no cross-read cycle starts
R5 of a cluster           own bundle and the other  no conflict: the own cluster is
                          cluster's cross read      frozen in the cross-read cycle
cross-read cycle          reads in both directions  one shared cycle
cross-read cycle          ``stall_q`` rises in the  the stall wins; the cycle runs
                          same cycle                after ``stall_q`` falls (4.6)
input buffer              bundle taken and pair     both happen at the same edge
                          leaves at one edge
SAT0, SAT1, ERR, XERR     set and write 1 to clear  the flag stays set: the set wins
                          in one cycle
XERR                      a pair with a reserved    they meet: pairs leave the
                          code leaves the buffers,  buffers while the port serves an
                          and a write 1 to clear    access. The set wins, and XERR
                          XERR, in one cycle        is set after that edge
ERR                       refused access and write  never meet: accesses are served
                          1 to clear ERR            one at a time
ERR, XERR                 refused access and        independent: each sets its own
                          reserved code             flag, and a clear of one leaves
                                                    the other
XERR                      set and retimed reset     the reset wins: 0 after that
                          at one edge               edge (10.2)
CYCLES, MACS              read and count in one     the read returns the value before
                          cycle                     that cycle's count (8.7)
CYCLES, MACS              write and count in one    the written value is loaded and
                          cycle                     that cycle's count is dropped
                                                    (8.7)
CYCLES, MACS              write and retimed reset   never meet: no access starts
                          at one edge               at an edge that samples
                                                    ``rst_n`` low (10.1)
CYCLES, MACS              read and write            never meet: accesses are served
                                                    one at a time (7.5)
MODE                      write and bundles in      refused while running (8.3);
                          flight                    while frozen, applied to each
                                                    bundle that reaches EX3 after
                                                    the write (8.4), not to one
                                                    already in EX3
FROZEN                    ``stall`` changes during  the access uses ``stall_q`` of
                          an access                 the cycle in which it is
                                                    performed; CYCLES and MACS
                                                    writes do not depend on it (8.3)
clock gates, valid bits   reset and freeze          the reset wins (10.2)
register port             access and ``rst_n``      section 10.3
register port             access and ``cfg_rst_n``  section 10.4
========================= ========================= =================================

10. Resets
----------

10.1. ``rst_n`` and ``cfg_rst_n`` are active low and arrive synchronous to
``clk`` and ``cfg_clk``. Each is retimed by one flip-flop of its clock into
an active-high internal reset, which resets every register of its domain at
the next edge. ``rst_n`` also reaches the two ready registers directly, so
that ready is already low in the first cycle of the retimed reset and no
bundle is taken at a reset edge. ``cfg_rst_n`` also stops a start at the
edge that first samples it low: at that edge the ``cfg_clk`` side of the
register port starts no access, loads no held access register (7.8) and
raises no ``cfg_ack``. Likewise ``rst_n``: at the edge that first samples it
low the ``clk`` side accepts no access. The synchronisers of the register
port have no reset: they always show the other side's present level.

10.2. ``rst_n`` alone. From the first edge at which the retimed reset is
active (the edge after the first edge at which ``rst_n`` is sampled low):

- both input buffers are empty, and every valid bit of both clusters'
  pipelines, the cross-read state and every memory request are cleared,
  whatever ``stall`` and the cross-read cycle do, because the reset enables
  every clock gate of resettable registers;
- MODE is 0x1, SAT0, SAT1, ERR, XERR (release 1.3's change), CYCLES and MACS
  are 0, and the ``clk`` side of the register port is idle;
- register-file entries and accumulators keep no defined value
  (*dsp_core specification*, section 3.3); address registers are 0;
- ``bndK_ready`` is low after every edge at which ``rst_n`` is sampled low,
  and rises at the first edge at which ``rst_n`` is sampled high. The first
  bundle after the reset can be taken at the next edge. A bundle taken before
  the reset is discarded by it;
- the pass-through and the ``cfg_clk`` side of the register port keep
  running.

10.3. ``rst_n`` and a register-port access. The ``clk`` side holds a reset
flag from the first reset edge until it has seen the port's request level low
after the reset. The flag crosses to ``cfg_clk`` through a two-flop
synchroniser. While the ``cfg_clk`` side sees it, the port starts no access,
and ends a pending one by raising ``cfg_ack`` with read data 0 and lowering
its request level. Each access that overlaps the reset therefore ends in one
of two ways, and the host always receives ``cfg_ack``:

- its acknowledge reached the ``cfg_clk`` side first: it ends normally, with
  its read data; a write that it made is cleared by the reset if the reset
  came after it;
- otherwise it ends with read data 0, and it was either not performed or
  performed before the reset and cleared by it.

An access that the port has started is never performed after the reset. A
request that it has not started when it sees the flag waits, without an
acknowledge, until the flag is gone, and is then served, so a request raised
during the reset either ends with read data 0, not performed, or is served
after the reset.

10.4. ``cfg_rst_n`` alone clears the ``cfg_clk`` side of the register port:
``cfg_ack`` is low, ``cfg_rdata`` is 0 and the request level is low. The held
access registers (we, address and all 32 write data bits, section 7.8) are
not cleared: they have no reset and change only when the port starts a new
access. The reset itself does not change the core, MODE, STATUS or the
counters. An access in progress is not acknowledged. With the minimum
length of 10.5 it is performed once, with its own address and data, or not
at all, whatever the host drives during the reset, so a counter write in
progress may still load its own value, once. After the reset the port starts
an access only after an edge at which it samples ``cfg_rst_n`` high and
``cfg_req`` low: a request raised in the cycle after that edge is served, one
raised before it waits until ``cfg_req`` has been lowered and raised again.
The port also waits until it sees the ``clk`` side's acknowledge level low.
A request held high across the reset is never served.

10.5. Minimum lengths. Let Tclk and Tcfg be the periods of ``clk`` and
``cfg_clk``. A synchroniser adds up to three cycles of its own clock when its
first stage resolves late.

- ``rst_n`` must be low for at least the smallest whole number of ``clk``
  cycles greater than 4 + 3 Tcfg / Tclk. The core itself needs two edges
  (retiming, then the gated reset edge). The larger figure makes the reset
  flag last long enough for the ``cfg_clk`` side to see it (three
  ``cfg_clk`` cycles) and for any request started before that to reach the
  ``clk`` side (three ``clk`` cycles) while the reset is still active.
- ``cfg_rst_n`` must be low for at least the smallest whole number of
  ``cfg_clk`` cycles greater than 3 + 5 Tclk / Tcfg. This covers a request
  that the ``clk`` side still sees after the reset has lowered it (three
  ``clk`` cycles), the access and acknowledge that may follow (two ``clk``
  cycles), and that acknowledge's passage to ``cfg_clk`` (three ``cfg_clk``
  cycles), so that no stale acknowledge can end the next access.

========== ============ ============== =======================
reset      clock        func           shift
========== ============ ============== =======================
rst_n      clk          34 | 16        8 | 8
cfg_rst_n  cfg_clk      4 | 5          9 | 9
========== ============ ============== =======================

10.6. Both resets together. Each must meet its own minimum length. They may
overlap in any way and end in either order. After both have ended the port
is idle, the core is empty, and the host starts with ``cfg_req`` low.

10.7. At power-up both resets are asserted together for at least their minimum
lengths with both clocks running, so that the synchronisers show the other
side's levels before the resets end.

11. Scan
--------

11.1. ``scan_en`` high selects scan shift: every clock gate passes its clock,
and every flip-flop shifts from its scan input. ``scan_en`` must be low in
functional operation.

11.2. There are sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chain 15 holds the ``cfg_clk`` flip-flops, chains 0 to 14 the ``clk``
flip-flops. The chains are stitched after placement. In the RTL
``scan_out`` is tied low and ``scan_in`` is not read.

11.3. Scan shift overwrites every register, including the synchronisers and
the pass-through stages. Both resets are applied after scan before functional
operation resumes.

12. Changes in release 1.1
--------------------------

12.1. Release 1.1 changes the register port's two performance counters and
the write data that the port reads. Each change, with the sections it
touches:

- CYCLES (0x003) and MACS (0x004) are RW. A write loads the written 32-bit
  value, whether FROZEN is set or not and whatever CNT_EN is, and sets no
  ERR. Release 1.0 ignored these writes. Sections 8.1, 8.3, 8.7, 8.8 and 9.1.
- Each counter stops at 0xFFFF_FFFF instead of wrapping:
  CYCLES' = min(CYCLES + 1, 0xFFFF_FFFF) and MACS' = min(MACS + p,
  0xFFFF_FFFF), p in 0 to 4, the sum on 33 bits. A stop is not a state and
  sets no STATUS bit. Sections 8.1 and 8.7.
- A write and a count in one cycle: the written value is loaded and that
  cycle's count is dropped. For MACS, whose products are added one cycle
  after they are accumulated, the products of the cycle before the write
  cycle are lost. Sections 8.7 and 9.1.
- A write performed in the cycle that ends at the first edge of the retimed
  ``rst_n`` loses to the reset. From release 1.6 no access starts at the edge
  that could lead to that case (10.1), so it no longer occurs.
- All 32 bits of ``cfg_wdata`` are read, and are held on ``cfg_clk`` with
  ``cfg_we`` and ``cfg_addr`` for each access. The 29 new held registers
  (bits 31:3) are in the ``cfg_clk`` scan chain, chain 15; the text of
  section 11.2 is unchanged. Sections 2.3, 7.8 and 8.2.
- The held access registers are not cleared by ``cfg_rst_n``; an access in
  progress across ``cfg_rst_n`` is performed once, with its own data, or not
  at all. Sections 7.8 and 10.4.
- The counting point of MACS products, the start procedure of a profile and
  a probe that tells release 1.1 from release 1.0 are written down. The
  counting point is the one of release 1.0. Section 8.7.

12.2. Unchanged: the ports, their widths and budgets (sections 1 and 2.1), the
LEF, the pins and the pin order of both macros; the access time bound of
section 7.6 and the reset lengths of section 10.5, since no port stage is
added; MODE, STATUS, ID and the register-file reads; the reset values.

12.3. Integrators. A top that tied ``cfg_wdata[31:3]`` off, or left them
open, under release 1.0 must drive them from the host's write data for
release 1.1. Otherwise a counter write loads the tied value, or an undefined
one from open pins, into bits 31:3.

12.4. Software. ID is unchanged, so software tells release 1.1 from release
1.0 by the probe of section 8.7. Software for release 1.0 that wrote to
0x003 or 0x004, which section 8.8 of release 1.0 allowed, now loads the
counters.

13. Changes in release 1.3
--------------------------

13.1. Release 1.3 is a new all-layer base of both macros with release 1.1's
function and the revision field REV (levels ``dsp_core_asap7_r13`` and
``dsp_core_ihp_r13``), and one metal-only change on it (levels
``dsp_core_asap7_r13m`` and ``dsp_core_ihp_r13m``). Release 1.2 (the ASAP7
speed grade) has release 1.1's function and reads REV 0x00.

13.2. The base changes ID only:

- ID bits 15:8 carry REV, 0x10 (section 8.9); they read 0 in releases 1.0 to
  1.2. Sections 8.1, 8.7 (release probe), 8.9 and 8.10.

13.3. The metal-only change (REV 0x11):

- STATUS bit 3, XERR: sticky, write 1 to clear, cleared by ``rst_n``, set
  when a pair leaves the input buffers with ``xrd_en`` set and ``xrd_port`` 6
  or 7 in either bundle; a set wins over a clear in the same cycle. Sections
  4.7, 8.1, 8.2, 8.5, 9.1 and 10.2.
- ERR keeps its meaning: a refused access (8.3) alone sets it.
- A STATUS write now reads write data bit 3, from the held access registers
  of section 7.8, as the counter writes of release 1.1 read bits 31:0.
- REV 0x11: REV bit 0 is moved from its tie-low to its tie-high by metal.

13.4. Unchanged in both: the ports, their widths and budgets (sections 1 and
2.1), the LEF outline, the pins and the pin order of both macros; the access
time bound of section 7.6 and the reset lengths of section 10.5, since no port
stage is added; MODE, CYCLES, MACS and the register-file reads; SAT0, SAT1,
ERR and FROZEN; the reset values, with XERR 0.

13.5. Software. Read REV to tell the releases apart (8.7, 8.9); REV 0x00 means
release 1.0, 1.1 or 1.2, and REV 0x40 release 1.7 with release 1.0's or 1.1's
function; only then is the counter probe of 8.7 needed.
Software written for releases 1.0 to 1.2 that compares ID with 0xD5C0_0018
must mask bits 15:8 to run on release 1.3. Software that writes 0xFFFF_FFFF to
STATUS to clear every flag also clears XERR from release 1.3's change on;
software that reads STATUS under a mask of its own sees XERR only if the mask
holds bit 3.

14. Changes in release 1.6
--------------------------

14.1. Release 1.6 lays out the low-power bases ``dsp_core_ihp_lp`` and
``dsp_core_asap7_lp`` again, with REV 0x30 (8.9), from release 1.4's RTL with
one change to the register port: the start, the held access registers and
``cfg_ack`` at the edge that first samples ``cfg_rst_n`` low, and the ``clk``
side's accept at the edge that first samples ``rst_n`` low (10.1). Sections
7.8, 8.9, 9.1, 10.1 to 10.3.

14.2. Unchanged: the ports, their widths and budgets, the LEF outline, the
pins and the pin order; the access time bound of 7.6 and the reset lengths of
10.5; the register map and every register's value outside the resets.

14.3. Release 1.7 makes the same change to the levels of releases 1.0 and
1.2 (section 15).

15. Changes in release 1.7
--------------------------

15.1. Release 1.7 lays out ``dsp_core_asap7`` and ``dsp_core_ihp`` (release
1.0's function) and ``dsp_core_asap7_fast`` (release 1.1's function at
1,105.92 MHz) again, with REV 0x40 (8.9), each from its release's RTL with
release 1.6's change to the register port (14.1): no start, held-register load
or ``cfg_ack`` at the edge that first samples ``cfg_rst_n`` low, and no
``clk``-side accept at the edge that first samples ``rst_n`` low (10.1).
Sections 8.1, 8.9, 8.10, 10.1 to 10.4.

15.2. Unchanged: the ports, their widths and budgets, the LEF outline, the
pins and the pin order; the access time bound of 7.6 and the reset lengths of
10.5; the register map and every register's value outside the resets, but ID
bits 15:8, which read 0x40 where releases 1.0 to 1.2 read 0x00.

