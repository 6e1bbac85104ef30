dsp_core specification
======================

``dsp_core`` is a dual-cluster VLIW DSP execution core. It takes one decoded
four-slot bundle per cluster and cycle from a sequencer, executes it in two
identical clusters (``u_cl0``, ``u_cl1``) that run in lockstep, and drives one
data-memory port per cluster. A 128-bit sample bus passes through the block
in two register stages, and a register port on its own clock holds the mode
and status registers and reads the register files while the core is stalled.
The same RTL is hardened on ASAP7 at 983.04 MHz and on IHP SG13G2 at
196.608 MHz.

Figures are given as ASAP7 | IHP.

1. Parameters
-------------

1.1. ``NREGS`` is the number of register-file entries per cluster. It is a
localparam of the package ``dsp_pkg`` and is set once for both kits. It is
24.

1.2. ``RB`` = ceil(log2(NREGS)) is the width of a register index. The bundle
width is ``BW`` = 61 + 9 x RB: 106 bits at NREGS = 24 (RB = 5), and 97 bits
at RB = 4, for which section 2 gives the bit positions.

1.3. NREGS was set by the rule of the architecture plan (section 4, sizing):
trial synthesis at 12, 16, 20 and 24 on both kits, with scan flops and clock
gates, and the value whose logic-cell counts lie nearest the planned 46,000 |
34,000 cells (smallest maximum of the two relative errors). Logic cells
exclude buffers, inverters used as buffers and ties. Run: ``make
synth-sizing NREGS_VALUES="12 16 20 24"`` on the RTL of commit 9345ef1.

====== ============== ============== ==============
NREGS  ASAP7          IHP            larger error
====== ============== ============== ==============
12     23,260         32,716         49.4%
16     25,045         35,488         45.6%
20     26,557         38,227         42.3%
24     28,206         40,786         38.7%
====== ============== ============== ==============

1.4. No allowed value comes near the ASAP7 plan: the ASAP7 netlist maps to
far fewer, larger cells than the plan assumed. The planned size is
therefore corrected to about 28,000 | 41,000 logic cells at NREGS = 24.
Nothing was added or removed to approach the old figures.

1.5. The figures of 1.3 and 1.4 are for the release 1.0 RTL. Release 1.1
(section 6.2) adds 29 held write-data registers on ``cfg_clk`` and the
counters' write and stop logic. No run of the synthesis of 1.3 on the
release 1.1 RTL is recorded, so no cell count is given for it here.

2. Bundle format
----------------

2.1. A bundle is ``dsp_pkg::bundle_t``. Fields are listed from the most
significant bit down. Bit positions are given for RB = 4.

=========== ======== ======= ==========================================
field       width    bits    meaning
=========== ======== ======= ==========================================
xrd_en      1        96      the bundle makes a cross-cluster read
xrd_port    3        95:93   read port (R0 to R5) whose source is read
                             from the other cluster
lsu_en      1        92      LSU slot active
lsu_op      3        91:89   load/store operation (section 5.6)
lsu_areg    2        88:87   address register
lsu_inc     8        86:79   signed post-increment in bytes
lsu_reg     RB       78:75   load destination, or store / SET source (R5)
shf_en      1        74      shifter slot active
shf_op      2        73:72   shifter operation (section 5.4)
shf_src_acc 1        71      source is accumulator ``shf_src[1:0]``
shf_src     RB       70:67   source register (R4) or accumulator
shf_dst_acc 1        66      destination is accumulator ``shf_dst[1:0]``
shf_dst     RB       65:62   destination register or accumulator
shf_amt     6        61:56   shift amount, 0 to 63
mac_op      2        55:54   MAC operation (section 5.2); 0 is none
mac_cross   1        53      cross products (section 5.2)
mac_acc0    2        52:51   accumulator of product 0
mac_acc1    2        50:49   accumulator of product 1
mac_ext     1        48      extract both accumulators to ``mac_dst``
                             (section 5.3)
mac_dst     RB       47:44   extract destination (W2)
mac_a       RB       43:40   multiplicand register (R2)
mac_b       RB       39:36   multiplier register (R3)
alu_en      1        35      ALU slot active
alu_op      4        34:31   ALU operation (section 5.1)
alu_dual    1        30      two 16-bit lanes
alu_sat     1        29      saturating arithmetic
alu_imm_en  1        28      operand b is the immediate
alu_dst     RB       27:24   destination (W0)
alu_a       RB       23:20   operand a register (R0)
alu_b       RB       19:16   operand b register (R1)
alu_imm     16       15:0    immediate
=========== ======== ======= ==========================================

2.2. A slot that is not active writes nothing and requests nothing. A bundle
with every slot inactive is a no-op bundle. The sequencer sends a no-op bundle
to an idle cluster, so that the clusters stay paired (section 4.1). The MAC
slot is active when ``mac_op`` is not none or ``mac_ext`` is set.

2.3. ``lsu_inc`` and ``alu_imm`` are two's complement. Every other field is
unsigned. ``shf_src`` and ``shf_dst`` name an accumulator by their two low
bits when ``shf_src_acc`` or ``shf_dst_acc`` is set.

2.4. A port counts as read only in the cases below. The value of a port that
is not read is never used, and its field is free.

==== ============ ============================================================
port field        read when
==== ============ ============================================================
R0   ``alu_a``    ``alu_en``, every ALU operation except MOV
R1   ``alu_b``    ``alu_en`` and not ``alu_imm_en``, every ALU operation
                  except ABS and NEG
R2   ``mac_a``    ``mac_op`` is not none
R3   ``mac_b``    ``mac_op`` is not none
R4   ``shf_src``  ``shf_en`` and not ``shf_src_acc``
R5   ``lsu_reg``  ``lsu_en`` and ``lsu_op`` is SW, SH, SETA, SETB or SETL
==== ============ ============================================================

2.5. The write ports are W0 ``alu_dst`` when ``alu_en``, W1 ``shf_dst`` when
``shf_en`` and not ``shf_dst_acc``, W2 ``mac_dst`` when ``mac_ext``, and W3
``lsu_reg`` for LW, LH and LHU.

3. Pipeline and latencies
-------------------------

3.1. Stages, counted from the cycle c0 in which the bundle is taken on
``bndK_valid`` and ``bndK_ready``. Register edge En ends cycle c(n-1).

===== ========================================================================
cycle work
===== ========================================================================
c0    handshake; the bundle is written into a two-entry input buffer
c1    RR: the pair at the heads of both buffers reads its six ports, early
      bypass, operand registers at E2
c2    EX1: late bypass; ALU result at E3 (loop L1); MAC partial products;
      shifter result at E3, accumulator source read in this cycle; LSU
      address, post-increment and request at E3
c3    EX2: W0 and W1 write at E4; MAC products at E4; memory request on the
      pins for exactly this cycle
c4    EX3: MAC accumulate and saturate at E5 (loop L2); shifter accumulator
      write at E5
c5    EX4: MAC extract, W2 writes at E6; memory read data on the pins, taken
      at E6
c6    WB: load align and extend, W3 writes at E7
===== ========================================================================

3.2. Exposed latency is the number of bundles later that first sees a
result. Bundles are numbered in the order in which they enter RR.

====================================== ========
result                                 latency
====================================== ========
ALU, shifter to a register             1
shifter to an accumulator, read by MAC 1
MAC accumulate, read by the next MAC   1
accumulator, read by the shifter       3
MAC extract (W2)                       5
load (W3)                              5
address register (SETA, SETB, SETL,
post-increment)                        1
====================================== ========

3.3. A bundle that reads a register earlier than the latency allows gets the
value that the register held before that write. Precisely, every register
write has a bundle from which it is seen (the writer's number plus the
latency) and a landing bundle, before whose RR it is in the register file:
ALU and shifter n+3, MAC extract n+5, load n+6. A read by bundle m returns,
among the writes seen by m, the one with the latest landing; writes with the
same landing resolve so that the youngest bundle wins, and within one bundle
W0 wins over W1. A register never written since reset is undefined. Bypass is
full: every result held in a result register before its write is forwarded
from the bundle that its latency allows; W2 is written from the extract logic
at E6 and needs none.

========== ========= ======== ============ ==================================
port       write     seen     landing      seen by a cross read (4.4)
           edge      from     bundle
========== ========= ======== ============ ==================================
W0, W1     E4        n+1      n+3          n+3
W2         E6        n+5      n+5          n+5
W3         E7        n+5      n+6          n+6
========== ========= ======== ============ ==================================

3.4. Writes still pending when the bundle stream stops land in landing order
with the same resolution. Once the pipeline is empty, each register holds the
write with the latest landing.

3.5. Section 3.3 holds when bundles reach RR back to back or are separated
only by freezes (section 4). A gap in the bundle stream (no pair at the
buffer heads) lets older results land earlier in bundle terms, so a program
that reads or writes within the exposed latency of an older write gets
results that depend on the gaps. Such a program is illegal unless the
sequencer delivers it back to back. A program is **timing-safe** when the
following hold for every bundle m and every older bundle n < m.

a) If n writes a register, m reads it in its own cluster only when m - n is
   at least the latency of that write (1 for W0 and W1, 5 for W2 and W3).

b) If n writes a register, m writes it only under the same condition.

c) If n writes a register, a cross read of m from n's cluster names it only
   when the write has landed, that is when m - n is at least 3 for W0 and
   W1, 5 for W2 and 6 for W3.

d) If n writes an accumulator (by MAC or shifter), the shifter of m reads it
   only when m - n is at least 3.

MAC reads of accumulators, accumulator writes and address registers are in
bundle order for every bundle timing, and need no rule. A timing-safe
program gives the same results for every bundle timing, and these are the
results of section 3.3. The reference model checks the rule and rejects a
program that breaks it, unless it is told that the bundles run back to back.

3.6. Accumulators are written in bundle order: the MAC of bundle n at E5 of
n, the shifter's accumulator write of bundle n also at E5 of n (the
shifter's result is carried two stages to line up), never earlier. Where
both write one accumulator in one bundle, the shifter's value is kept. A MAC
extract reads the accumulators after its own bundle's writes and before any
younger bundle's, so a younger shifter write never changes an older bundle's
extract. A MAC reads the accumulator after every older bundle's writes. The
shifter of bundle m reads the accumulator in its EX1 cycle, which back to
back holds the writes of bundles up to m-3.

3.7. The cycle in which a bundle's MAC extract is in the register file is
E6, six cycles after c0, and seven when the bundle makes its own cross read.
A global stall adds its own cycles.

3.8. Illegal programs. The result of a bundle is not defined, and the
reference model rejects the program, in the following cases. The bundle

a) makes a dual MAC (``mac_op`` not none) with ``mac_acc0`` equal to
   ``mac_acc1``. This encoding is reserved, and the RTL keeps p1's result.
   A dual MAC must name two different accumulators.

b) reads a register or an accumulator that has not been written since
   reset.

c) makes a cross read (``xrd_en``) that names a port it does not read
   (section 2.4).

d) names a register index of NREGS or more in a port that is read or
   written.

e) makes a load or store with ``|inc|`` greater than the non-zero length of
   its address register.

f) loads a half of a data-memory word that no store and no initial memory
   content has defined.

4. Freeze, stall and cross-cluster read
---------------------------------------

4.1. Pairing. A pair of bundles leaves the input buffers for RR only when the
heads of both buffers are valid and the core is not frozen. Each
``bndK_ready`` is a register that follows its own buffer's occupancy: it is
low while the buffer holds two bundles, or will hold two after the current
transfer, and during reset.

4.2. Freeze. ``stall`` is registered once (``stall_q``). While ``stall_q`` is
high, or during the cross-read cycle, every pipeline register and every
register-file and accumulator write holds, with three exceptions: the input
buffers keep accepting; the memory request registers load an idle request,
so each access is issued exactly once; the load-return path takes every read
already issued and writes it in its own bundle's WB slot. A freeze never
changes latencies counted in bundles.

4.3. Reset overrides freeze. While the retimed reset is active, every
resettable register is clocked, whatever ``stall`` does.

4.4. Cross-cluster read. A bundle may name one source in the other cluster
(``xrd_en``, ``xrd_port``). The register index is the one in that port's
field. When the pair with a cross read is in RR and ``stall_q`` is low, both
clusters freeze for one cycle; the other cluster's R5 reads the named
register and the value is registered in ``xrd_q`` at the boundary between the
clusters. RR then repeats with ``xrd_q`` in place of that source. Cross reads
in both directions share the one cycle. The value is the other cluster's
register file as written before the pair's RR, with no bypass: it sees the
other cluster's ALU and shifter writes three bundles older, MAC extracts
five and loads six.

4.5. While ``stall_q`` is high no cross-read cycle runs and R5 of both
clusters belongs to the register port.

5. Operations
-------------

Registers and memory words are 32 bits, accumulators 40 bits, all two's
complement where signed. A saturation sets the sticky flag of its cluster in
STATUS (SAT0 for cluster 0, SAT1 for cluster 1). A flag is set only when a
result is clipped: a result that equals a limit exactly sets nothing.

5.1. ALU. Operand a is R0. Operand b is R1, or with ``alu_imm_en`` the
immediate: sign-extended to 32 bits, or with ``alu_dual`` the same 16 bits in
both lanes. With ``alu_dual`` every operation except PACK works on two
independent 16-bit lanes, bits 15:0 and 31:16, with no carry between them;
otherwise on 32 bits. With ``alu_sat``, ADD, SUB, RSUB, ABS and NEG clip each
lane's exact result to its signed range, -2^(w-1) to 2^(w-1)-1 for a lane of
w bits, and set the flag if either lane is clipped; without it they keep the
low w bits. ``alu_sat`` has no effect on the other operations.

======= ===== ================================================================
op      code  result per lane
======= ===== ================================================================
ADD     0     a + b
SUB     1     a - b
AND     2     a & b
OR      3     a | b
XOR     4     a ^ b
ANDN    5     a & ~b
MIN     6     signed minimum
MAX     7     signed maximum
CMPEQ   8     1 if a = b, else 0
CMPLT   9     1 if a < b signed, else 0
CMPLTU  10    1 if a < b unsigned, else 0
ABS     11    absolute value of a signed; b is not read
NEG     12    0 - a; b is not read
MOV     13    b; a is not read
PACK    14    {b[15:0], a[15:0]}, in both modes
RSUB    15    b - a
======= ===== ================================================================

Compare results are 1 or 0 in each lane, so a dual compare that holds in both
lanes gives 0x0001_0001. ABS and NEG of the most negative value give that
value when they wrap, and the largest positive value with a flag when they
saturate.

5.2. MAC. R2 (a) and R3 (b) each hold two Q15 halves, lo = bits 15:0 and
hi = bits 31:16, signed. Products:

=========== ================= =================
            p0                p1
=========== ================= =================
straight    a.lo x b.lo       a.hi x b.hi
cross       a.lo x b.hi       a.hi x b.lo
=========== ================= =================

Each product is registered as a signed Q30 value in 32 bits, then, with
MODE.FRAC set, shifted left one place to Q31, and sign-extended to 40 bits;
with MODE.FRAC clear it is sign-extended without the shift. -1 x -1 therefore
gives +1.0 = 0x00_8000_0000 (0x00_4000_0000 with FRAC clear), and products
never saturate. p0 goes to ``mac_acc0`` and p1 to ``mac_acc1``, which must
differ (section 3.8).

======= ===== ================================================================
op      code  accumulator
======= ===== ================================================================
none    0     unchanged; R2 and R3 are not read
MPY     1     p
MAC     2     acc + p, clipped to -2^39 to 2^39-1
MSU     3     acc - p, clipped to -2^39 to 2^39-1
======= ===== ================================================================

A MAC or MSU that clips sets the flag, also when the shifter's write to the
same accumulator in the same bundle replaces the result (section 3.6).
Each bundle with ``mac_op`` not none adds 2 to MACS when MODE.CNT_EN is set
in the cycle in which it accumulates (EX3, not frozen); the two are added one
cycle later. From release 1.1,
MACS stops at 0xFFFF_FFFF instead of wrapping, and a register-port write
loads it (*dsp_core interface*, section 8.7).

5.3. Extract. With ``mac_ext`` the bundle writes
``{ext(acc[mac_acc1]), ext(acc[mac_acc0])}`` to ``mac_dst``, reading the
accumulators after its own bundle's writes. ``mac_acc0`` may equal
``mac_acc1`` when ``mac_op`` is none. ext(x) is x / 2^16 rounded to the
nearest integer, ties to the even integer, then clipped to -32768 to 32767
(setting the flag), and kept as 16 bits. Writing x = q x 2^16 + r with
0 <= r < 2^16, the rounded value is q for r < 0x8000, q + 1 for r > 0x8000,
and for r = 0x8000 whichever of q and q + 1 is even. Examples:

================= ======== ====
accumulator       ext      flag
================= ======== ====
0x00_0001_8000    0x0002   no
0x00_0002_8000    0x0002   no
0xFF_FFFE_8000    0xFFFE   no
0xFF_FFFD_8000    0xFFFE   no
0x00_7FFF_8000    0x7FFF   yes
0x00_8000_0000    0x7FFF   yes
0xFF_7FFF_8000    0x8000   no
0xFF_7FFE_8000    0x8000   yes
================= ======== ====

5.4. Shifter. The source x is accumulator ``shf_src[1:0]`` (40 bits), or R4
sign-extended to 40 bits, or for LSR R4 zero-extended to 40 bits. n is
``shf_amt``, 0 to 63. The shifter sets no flag.

======= ===== =============================================================
op      code  result (40 bits)
======= ===== =============================================================
LSL     0     x shifted left n places, low 40 bits kept; 0 for n >= 40
ASR     1     x shifted right n places with sign; all sign bits for n >= 40
LSR     2     x shifted right n places with zeros; 0 for n >= 40
NORM    3     number of bits below bit 39 equal to bit 39, before the first
              that differs (0 to 39); 39 for 0 and for -1; n is ignored
======= ===== =============================================================

The result goes to accumulator ``shf_dst[1:0]`` whole, or to register
``shf_dst`` as its low 32 bits. NORM counts on the 40-bit source, so a
register source counts the eight extended bits as well: NORM of register
value 1 is 38, of 0x4000_0000 and of 0x8000_0000 it is 8. For an
accumulator 2^k (k < 39) it is 38 - k, and for -2^k it is 39 - k.

5.5. Address registers. Each cluster has four address registers, each with
an address, a base and a length (32 bits each, in bytes; length 0 means no
modulo), all reset to 0. SETA, SETB and SETL load the address, base or length
of register ``lsu_areg`` from R5; they make no memory request, no
post-increment, and ignore ``lsu_inc``. A load or store uses the address as
its byte address EA and then replaces it by next:

.. code-block:: text

   t = EA + inc                  (inc sign-extended; no wrap, 34 bits)
   if length != 0 and t >= base + length:   t = t - length
   elif length != 0 and t < base:           t = t + length
   next = t mod 2^32

base + length is formed in 33 bits, so a buffer based at 0 wraps downwards
to its top. A load or store with ``|inc|`` greater than a non-zero length is
illegal (section 3.8). An address outside the buffer is corrected at most
once.

5.6. Load/store.

====== ===== ==============================================================
op     code  action
====== ===== ==============================================================
LW     0     load word at EA[31:2]
LH     1     load half EA[1] of the word, sign-extended
LHU    2     load half EA[1] of the word, zero-extended
SW     3     store R5
SH     4     store R5[15:0] to half EA[1] of the word
SETA   5     address = R5
SETB   6     base = R5
SETL   7     length = R5
====== ===== ==============================================================

Half 0 is bits 15:0 of the word and half 1 bits 31:16. EA[1:0] of a word
access and EA[0] of a half access are ignored. ``memK_addr`` is
{EA[31:2], 2'b00}. ``memK_be`` is 1111 for words, 0011 for half 0 and 1100
for half 1, for loads and stores alike. ``memK_wdata`` is R5 for SW, R5[15:0]
in both halves for SH, and 0 for loads. Read data is valid on
``memK_rdata`` exactly two cycles after the request cycle.

5.7. Each cluster issues at most one request per cycle, in bundle order, so a
load reads every store of an older bundle of its own cluster. The two
clusters' memories are separate.

6. Register port
----------------

6.1. The register port's protocol and register map are given in the
*dsp_core interface* document.

6.2. Release 1.1 changes the performance counters CYCLES and MACS: both are
read and write, a write loads the written 32-bit value, and each counter
stops at 0xFFFF_FFFF instead of wrapping. The port therefore reads all 32
bits of ``cfg_wdata``, held on ``cfg_clk``; release 1.0 read bits 2:0 only.
MODE, STATUS, ID and the register-file reads are unchanged. The changes are
listed in section 12 of the *dsp_core interface*.
