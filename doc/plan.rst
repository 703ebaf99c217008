.. ===========================================================================
.. plan.rst: specification of the Onehunga-PUSCH receiver block
.. ===========================================================================

======================================
Onehunga-PUSCH receiver specification
======================================

1. Design
=========

Onehunga-PUSCH (``pusch``) is an iterative NB-IoT PUSCH receiver for one
12-subcarrier uplink with two receive antennas. It stores a window of up to
24 slots of received resource elements, estimates the channel and the
frequency offset, combines and despreads the data, and runs a turbo decoder.
If the CRC fails, it re-encodes the decoded block and uses it as the
reference for a second and a third estimate. The block is hardened once in
IHP SG13G2 and placed twice on the chip. Ports and registers are specified in
``interface.rst``. This document gives the processing exactly, down to the
bit, so that the reference model in ``model/`` and the RTL compute the same
numbers.

The element lane count L sets size and speed. L is 2, the value nearest the
planned size with at least 10% latency margin (``runs/lanes.rst``).

2. Clocks, resets and modes
===========================

The block has two clocks, listed below.

============ ========= ================== ====================================
Clock        Period    Domain             Contents
============ ========= ================== ====================================
``clk``      8.138 ns  core               Everything but the port front end
``clk_reg``  20 ns     register port      Front end of the register port
============ ========= ================== ====================================

The clocks are asynchronous. Each has a reset, asserted asynchronously and
released through a two-stage synchronizer, that clears its own domain only.
The register file and the core side of the register port crossing are the
exception. They take copies of the two resets that are asserted as well as
released on a ``clk`` edge, so that no asynchronous clear reaches a flip-flop
of the other reset, or one that is not reset, through logic within a cycle.
``test_mode`` bypasses every synchronizer. The functional mode ``func`` holds
``test_mode`` and ``scan_en`` at 0. The scan shift mode ``shift`` holds both at
1 and runs every clock at 25 MHz.

Control and state flip-flops are reset. Sample, pipeline, metric and hold
registers are not, where a load in the current window always comes before
their use, and the RTL gives the reason beside each of them.

3. Window
=========

3.1 Sizes
---------

A window carries S slots (1 to 24) of 7 SC-FDMA symbols by 12 subcarriers
from two antennas. Element beat b holds subcarrier k = b mod 12 of symbol
t = b div 12. Symbol 3 of each slot is the DMRS, and the other six carry
data. Data symbol d (d = 0 to 6S - 1) is symbol

    t(d) = 7 (d div 6) + (0, 1, 2, 4, 5, 6)[d mod 6].

The block size K (40 to 1,024, a QPP size) includes the 24 CRC bits. The
codeword is the rate-1/3 turbo code of K bits with 12 tail bits, so
E = 3K + 12 coded bits. A repetition fills Nsr = K/8 + 1 data symbols, which
always leaves 12 spare bit positions at the end of its last symbol. The
window holds R = floor(6S / Nsr) whole repetitions, and the used data symbols
are d < U = R Nsr.

Repetition r (r = 0 to R - 1) occupies data symbols r Nsr to r Nsr + Nsr - 1,
and its symbol q carries coded bit positions 24q to 24q + 23. Position p in
0 to E - 1 is coded bit p, and positions E to 24 Nsr - 1 repeat coded bits
p - E. A group is G consecutive repetitions, so there are NG = ceil(R / G)
groups, and group g holds repetitions gG to min(gG + G, R) - 1.

3.2 Used symbols
----------------

The DMRS symbol of slot s belongs to the group of data symbol 6s + 3, and is
used if 6s + 3 < U. The used symbols are then exactly t = 0 to T - 1, with
T = t(U - 1) + 1. Everything from symbol T on, DMRS included, is ignored by
both sweeps and may hold any data.

For K = 1,024 and S = 24, Nsr = 129, R = 1, U = 129 and T = 150, so 18 of
the 168 symbols are ignored.

3.3 Coding
----------

The block c(0) to c(K - 1) is K - 24 information bits followed by the 24
parity bits of CRC-24A (3GPP TS 36.212, section 5.1.1), highest order first.
A block passes when the remainder of c(0) to c(K - 1), divided by
gCRC24A(D) with c(0) first, is 0.

Both constituent encoders have 8 states. State (r0, r1, r2) is the number
4 r0 + 2 r1 + r2, with r0 the newest bit. Input u gives

    a = u xor r1 xor r2,  z = a xor r0 xor r2,  next state (a, r0, r1).

Encoder 1 takes u(i) = c(i) and gives z1(i). Encoder 2 takes u(i) = c(pi(i))
and gives z2(i), with the QPP interleaver pi(i) = (f1 i + f2 i^2) mod K, and
f1 and f2 from 3GPP TS 36.212, Table 5.1.3-3. After K steps each encoder is
driven to state 0 by three tail steps with u = r1 xor r2, giving x(K + m) and
z(K + m) for encoder 1 and x'(K + m) and z'(K + m) for encoder 2, m = 0 to 2.

Coded bit 3i, 3i + 1 and 3i + 2 are c(i), z1(i) and z2(i), for i < K. The
12 tail bits follow in the order x(K), z(K), x(K+1), z(K+1), x(K+2), z(K+2),
x'(K), z'(K), x'(K+1), z'(K+1), x'(K+2), z'(K+2).

Each data symbol carries 12 QPSK symbols, symbol n taking positions 24q + 2n
(I) and 24q + 2n + 1 (Q), with bit 0 sent as +1. The 12 QPSK symbols are
spread by a 12-point DFT onto the 12 subcarriers (SC-FDMA).

4. Arithmetic and tables
========================

4.1 Operators
-------------

All values are integers in two's complement. ``>>`` is an arithmetic shift,
so it rounds towards minus infinity. Complex values have their real and
imaginary parts treated alike.

=================== =======================================================
Operator            Definition
=================== =======================================================
rnd(x, s)           (x + 2^(s-1)) >> s for s > 0, and x for s = 0
clamp(x, lo, hi)    min(max(x, lo), hi)
sat(x, n)           clamp(x, -(2^(n-1)), 2^(n-1) - 1)
bitlen(m)           number of bits of m >= 0 (bitlen(0) = 0)
conj(a + jb)        a - jb
=================== =======================================================

4.2 DMRS table
--------------

DMRS phase m (0 to 23, in units of pi/12) maps to the value
(C[m], S[m]) of 127 exp(j pi m / 12), rounded half away from zero. Over one
quadrant, m = 0 to 6 gives C = 127, 123, 110, 90, 64, 33, 0, and the rest
follows by symmetry (S[m] = C[m - 6 mod 24], C[m + 12] = -C[m]). The DMRS of
subcarrier k is the value for

    m(k) = (3 (2 code(k) - 3) + 2 n k) mod 24,

with code(k) from DMRS_PHASE and n from DMRS_SHIFT.

4.3 Rotation table
------------------

Q[j] = round(255 cos(2 pi j / 1024)) for j = 0 to 256 (no value lies on a
half). For index i (0 to 1023) the table gives COS[i] and SIN[i] by
quadrant symmetry from Q, so COS[i] = Q[i] for i <= 256,
COS[i] = -Q[512 - i] for 256 < i <= 512, COS[i] = COS[1024 - i] above 512,
and SIN[i] = COS[(i - 256) mod 1024].

4.4 Angle
---------

angle(x, y) returns the phase of x + jy as a signed 16-bit value, 65,536 to
a turn, by this CORDIC:

1. If x = y = 0, the result is 0.
2. With b = bitlen(max(|x|, |y|)), shift both right by b - 20 if b > 20,
   or left by 20 - b if b < 20, so that small sums keep their precision.
3. If x < 0, negate both and start from a = 32768, else from a = 0.
4. For i = 0 to 13: if y >= 0, then x, y, a = x + (y >> i), y - (x >> i),
   a + A[i], else x, y, a = x - (y >> i), y + (x >> i), a - A[i], using the
   values of x and y from before the step.
5. The result is a taken modulo 65,536 into -32,768 to 32,767.

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

4.5 DFT
-------

DFT12(x, inverse) maps 12 complex inputs to 12 outputs by the prime-factor
algorithm (3 x 4) with no twiddle factors between the stages:

1. For n1 = 0 to 2, a 4-point transform of x[(4 n1 + 3 n2) mod 12],
   n2 = 0 to 3, gives b[n1][k2].
2. For k2 = 0 to 3, a 3-point transform of b[0][k2], b[1][k2], b[2][k2]
   gives c[k1], which is output y[(4 k1 + 9 k2) mod 12].

The 4-point transform of a0 to a3 is exact: s0 = a0 + a2, d0 = a0 - a2,
s1 = a1 + a3, d1 = a1 - a3, y0 = s0 + s1, y2 = s0 - s1, and
y1 = d0 - j d1, y3 = d0 + j d1 (forward) or y1 = d0 + j d1, y3 = d0 - j d1
(inverse). The 3-point transform of a0 to a2 is s = a1 + a2, d = a1 - a2,
y0 = a0 + s, t = a0 - (s >> 1), m = (887 d + 512) >> 10, and y1 = t - j m,
y2 = t + j m (forward) or y1 = t + j m, y2 = t - j m (inverse). Here
j (a + jb) = -b + ja, and 887/1024 stands for sin(2 pi / 3).

No scaling is applied. Inputs of 12 bits give outputs within 16 bits.

5. Estimation and combining
===========================

5.1 Estimation sweep
--------------------

y[a][t][k] is the element of antenna a (0 or 1), symbol t, subcarrier k.
ref[t][k] is the reference: the DMRS of section 4.2 on a DMRS symbol, and on
data symbol d the soft reference REF[12 (d mod Nsr) + k] that the re-encoder
wrote (section 7). The first pass sweeps the used DMRS symbols, a
decoder-aided pass every used symbol, in increasing t. For each swept symbol
and antenna

    z[a][t] = sat(rnd(sum over k of y[a][t][k] conj(ref[t][k]), 8), 16).

Over the swept symbols, with g(t) the group of symbol t:

- tf[g] and tl[g] are the first and last swept symbol of group g.
- D is the sum over a and over each swept symbol t after the first of
  z[a][t] conj(z[a][t']), where t' is the swept symbol before t, taken only
  where t' and t belong to the same group, since the channel may change
  between groups. Where no group holds two swept symbols (on the first pass
  with one DMRS symbol in every group), D takes every pair instead, so that
  the offset is still estimated.

The values z[a][t] are kept in the LLR memories, which are idle during the
estimation, for the group sums of section 5.2. Their layout there is the
estimator's own.

5.2 Offset and weights
----------------------

theta = angle(Re D, Im D). The first pass takes the phase step per symbol as
delta = (9362 theta + 32768) >> 16, since its DMRS symbols lie 7 apart. A
decoder-aided pass takes delta = theta. delta is the OFFSET of the status
word.

The group sums are then formed from the stored z[a][t], each turned back to
the centre of its group, so that a large offset does not cancel the sum.
For swept symbol t of group g

    phi = ((delta (2t - tf[g] - tl[g])) >> 1) mod 65536
    i   = ((phi + 32) >> 6) mod 1024
    S[g][a] = sum over the symbols t of g of rnd(z[a][t] (COS[i] - j SIN[i]), 8).

With M the largest of |Re S[g][a]| and |Im S[g][a]| over all groups and both
antennas, and sh = max(0, bitlen(M) - 8), the weights are

    W[g][a] = clamp(rnd(S[g][a], sh), -255, 255).

5.3 Combining sweep
-------------------

For each codeword symbol q = 0 to Nsr - 1 in turn, the combiner visits
repetitions r = 0 to R - 1, with data symbol d = r Nsr + q, symbol t = t(d)
and group g = r div G. With phi and i as in section 5.2, the coefficient is

    c[a] = clamp(rnd(conj(W[g][a]) (COS[i] - j SIN[i]), 8), -511, 511).

The lanes form y[a][t][k] c[a], and the combiner sums them exactly over both
antennas and all repetitions into acc[k]. Then

    Y[k] = clamp(rnd(acc[k], LLR_SHIFT), -2048, 2047)
    v    = DFT12(Y, inverse)

and QPSK symbol n gives the LLRs of positions 24q + 2n and 24q + 2n + 1:

    clamp(rnd(Re v[n], 4), -31, 31),  clamp(rnd(Im v[n], 4), -31, 31).

A positive LLR favours bit 0. Positions below 3K go to the LLR store as
systematic, parity 1 and parity 2 values of step p div 3. Positions 3K to
3K + 11 go to the 12 tail registers. The 12 spare positions are dropped.
Every codeword symbol gives exactly 8 whole steps, so each step's word is
written once.

6. Turbo decoder
================

6.1 Half-iterations
-------------------

The decoder runs 8 half-iterations h = 0 to 7, natural when h is even
(encoder 1) and interleaved when h is odd (encoder 2). Two extrinsic memories
alternate. Half-iteration h reads the values that h - 1 wrote and writes to
memory h mod 2. For step k the inputs are as follows.

============= ============================================= ===================
Half          Systematic input Ls(k)                        Parity Lp(k)
============= ============================================= ===================
natural       Lsys(k) + Ea(k), with Ea(k) = 0 when h = 0    Lpar1(k)
interleaved   V(pi(k)), the value that h - 1 wrote at pi(k) Lpar2(k)
============= ============================================= ===================

Ea(k) is the value that h - 1 wrote at address k. In an interleaved half
step k refers to bit c(pi(k)).

6.2 Recursions
--------------

With (z, s') the output and next state of state s on input u, the branch
metric is

    gamma(k, s, u) = (Ls(k) if u = 0, else 0) + (Lp(k) if z = 0, else 0).

Forward: alpha[0][0] = 0, alpha[0][s] = -512 for s > 0, and alpha[k+1][s'] is
the maximum of alpha[k][s] + gamma(k, s, u) over the branches into s'. The
forward unit stores, for every step k < K, the distances

    da[k][s] = min(127, max over s'' of alpha[k][s''] - alpha[k][s]).

Backward: beta[k][s] is the maximum over u of beta[k+1][s'] + gamma(k, s, u).
The code is processed in windows of 128 steps, window w holding steps 128w
to min(128w + 128, K) - 1. The backward recursion of each window starts from:

- the last window: beta[K][s], the sum of gamma over the three tail steps
  from state s (each state reaches 0 in exactly three tail steps), with
  Ls and Lp taken from that encoder's tail LLRs;
- another window w, in half-iterations 0 and 1: beta[128w + 128][s] = 0 for
  every s;
- another window w, from half-iteration 2 on: beta[128w + 128][s] =
  -db[w + 1][s], the boundary distances that half-iteration h - 2 stored.

When the backward recursion of window w > 0 reaches beta[128w], the boundary
distances db[w][s] = min(127, max over s'' of beta[128w][s''] -
beta[128w][s]) are stored for half-iteration h + 2.

6.3 Outputs
-----------

For step k, with ap[s] = -da[k][s],

    Lam(u) = max over s of ap[s] + (Lp(k) if z = 0, else 0) + beta[k+1][s']

where (z, s') follow from s and u, and the extrinsic value is
Le(k) = Lam(0) - Lam(1). It is scaled as

    e(k) = clamp(rnd(Le(k) (EXT_SCALE + 1), 3), -127, 127).

A natural half writes clamp(Lsys(k) + e(k), -127, 127) at address k. An
interleaved half before the last writes e(k) at address pi(k). The last half
(h = 7) writes the decision byte of app(k) = Ls(k) + Le(k) at address pi(k):
bit 7 is 1 when app(k) < 0, and bits 6:0 are min(|app(k)|, 127).

The state metrics use 12-bit modulo arithmetic, which gives the results of
exact arithmetic because no two metrics of one step differ by 2,048 or more.

6.4 Read-out
------------

The read-out takes the decision bits c(0) to c(K - 1) from the memory that
h = 7 wrote, in natural order, two per cycle, and checks the CRC. It copies
each word to the other extrinsic memory, so that the re-encoder can read the
decisions in natural order from one memory and interleaved from the other.
When it feeds the output, the first K - 24 bits go to the output packet.

7. Re-encoder
=============

The re-encoder takes the decision c(i) and reliability rho(i) (bits 6:0 of
the decision byte) of every step, runs both encoders and forms the soft value
of every coded bit: v(p) = m(p) for a 0 and -m(p) for a 1, with
m(3i) = m(3i + 1) = min(rho(i), 31), m(3i + 2) = min(rho(pi(i)), 31),
m = 31 for the 12 tail bits, and the spare positions repeating positions
p - E. For each codeword symbol q = 0 to Nsr - 1, with QPSK symbols
d[n] = v(24q + 2n) + j v(24q + 2n + 1),

    X = DFT12(d, forward),  REF[12q + k] = rnd(X[k], 2).

Every REF lies within 8 bits.

8. Passes
=========

8.1 Order
---------

A window runs up to three passes, each made of the phases below.

===== ============== ======================================================
Step  Phase          Action
===== ============== ======================================================
1     EST            Estimation sweep, then offset and weights
2     COMB           Combining sweep, LLRs into the LLR store
3     DEC            Eight half-iterations
4     READ           Read-out with CRC and decision copy; on the third pass
                     it also feeds the output
5     SEND or REENC  If the CRC passed, if the window's copy of PASS_CAP
                     is 1 (section 8.3), or if this was the third pass, the
                     status word follows (after a second read-out that
                     feeds the output, when the pass was not the third).
                     Otherwise the re-encoder writes the references and the
                     next pass starts.
===== ============== ======================================================

The status word reports the CRC result of the last read-out, the passes run
and the offset of the last pass.

8.2 Settings
------------

The window uses the shadow copies of DMRS_PHASE, DMRS_SHIFT, LLR_SHIFT,
EXT_SCALE and CONTROL.PASS_CAP taken when its descriptor was accepted.
Section 5.3 of ``interface.rst`` states which writes a window uses, as seen
at the ports.

8.3 Pass cap
------------

When the window's copy of PASS_CAP is 1, the window runs the first pass
only. After step 4 of pass 1 it takes the exit of a passing CRC, whatever the
CRC says. A second read-out feeds the output, and the transport block words
and the status word follow. The re-encoder and the decoder-aided passes do
not run.
A window whose CRC passes on pass 1 gives the same output with the same
timing, capped or not. A window with a packet error runs no pass and sends
its lone status word as before. The cap is added to the final database as a
metal-only change, and before that change CONTROL bit 1 reads as 0 and
ignores writes.

The status word of a capped window carries the values below.

========== ==============================================================
Field      Value
========== ==============================================================
CRC_OK     CRC result of the pass-1 read-out, which the second read-out
           repeats on the same decisions
PASSES     1
ERROR      0
OFFSET     delta of pass 1 (section 5.2)
SEQUENCE   As for every status word
========== ==============================================================

The latency of a capped window runs from the handshake of its last element
to the handshake of its status word, with ``out_tready`` held high. The
following table sums the phase counts of the cycle model
(``model/cycles.py``) for the longest window (S = 24, K = 1,024, G = 1) at
L = 2.

============================================ ========
Phase                                        Cycles
============================================ ========
Last element to the first sweep read                4
EST, first pass                                   747
COMB                                              801
DEC                                             9,296
READ with CRC and decision copy                   520
Second read-out, feeding the output               520
Status word                                         4
Total                                          11,892
============================================ ========

A capped window must send its status word within 12,500 cycles. The margin
over the model covers the overheads that the model leaves out, which came to
247 cycles over the three passes of the workload in run R2 (40,075 measured
against 39,828 modelled). The bound is about a quarter of the 48,000-cycle
limit, which holds for every window, capped or not.

9. Units
========

9.1 Unit list
-------------

The units are listed from west to east.

================= ============================================================
Unit              Function
================= ============================================================
``ingress``       Descriptor check, beat counting, sample writes
``sample_store``  Four sample bank wrappers, L-wide read port
``lane``          One complex multiplier per antenna, two stages (x L)
``estimator``     Sweep control, correlations, angle, offset, weights
``combiner``      Coefficients, sums, DFT control, LLRs, LLR writes
``dft12``         Prime-factor DFT, shared by combiner and re-encoder
``llr_store``     Two LLR bank wrappers and 12 tail registers
``turbo_decoder`` SISO, QPP addresses, extrinsic, metric and boundary
                  stores, read-out and CRC
``reencoder``     Encoders, soft mapping, reference bank wrappers
``egress``        Transport block words and status word
``sequencer``     Passes, phases, clock gate enables, BIST arbitration
``registers``     Register file and shadow settings (``clk``)
``register_port`` ``clk_reg`` front end and the request/acknowledge crossing
``mbist``         March C- controller for the twelve memories
================= ============================================================

9.2 Memories
------------

Every macro sits behind a wrapper that registers all its inputs and captures
its read data in a register, so a read returns its data three cycles after
the request. The wrapper ties the delay pins to 1, feeds the BIST clock from
the functional clock, and holds one comparator for the self-test. The word
formats are below.

============== ================ ============================================
Memory         Word address     Word
============== ================ ============================================
sample0..3     b div 4 (bank    [47:0] element beat b, [63:48] 0
               b mod 4)
llr0, llr1     i div 2 (macro   [7:0] Lsys, [15:8] Lpar1, [23:16] Lpar2 of
               i mod 2)         step i, each sign-extended, [31:24] 0;
                                during EST, the estimator's z values
extrinsic0, 1  i div 2          [7:0] step 2w, [15:8] step 2w + 1 (written
                                with the bit mask)
metric0        k mod 256        [31:0] of the metric word of step k
metric1        k mod 256        [63:32] of the metric word of step k
reference0, 1  w div 2 (macro   [15:0] REF[2w], [31:16] REF[2w + 1], each
               w mod 2)         [7:0] real and [15:8] imaginary
============== ================ ============================================

The metric word holds da[k][s] in bits 7s + 6 to 7s for s = 0 to 7 and the
8-bit a priori value that the forward unit read (Ea(k) in a natural half,
V(pi(k)) in an interleaved one) in bits 63:56.

10. Floorplan and clocking
==========================

10.1 Outline
------------

The core is twice as wide as it is tall and sized for 52% utilization at the
first floorplan, with flip-flops counted as their scan twins. Its width
follows from that area, since the north macro row alone (2,682 um) would
leave a core of only 1.6 to 1. The outline was fixed at RTL freeze (section
10.6) and is given to the flow as ``PUSCH_CORE_SIZE``. The table below gives
the frozen outline.

============== ======================= ============
Item           Size (um)               Area (mm2)
============== ======================= ============
Core           2,970.24 x 1,485.54     4.412
Die            3,000.96 x 1,515.78     4.549
============== ======================= ============

10.2 Macros and pins
--------------------

The macros form a north row (``sample0``, ``sample1``, ``reference0``,
``reference1``, orientation R0) and a south row (``sample2``, ``sample3``,
``llr0``, ``llr1``, MX), so every pin edge faces the logic band between them.
The decoder's four macros form an island in the east of the band, with the
metric banks west of the extrinsic banks and the SISO channel between the
upper (R0) and lower (MX) pairs. Each macro keeps a 20 um halo, macros are at
least 40 um apart, and narrower gaps carry placement blockages. The input
stream pins are on the west edge, the output stream pins on the east edge,
and the register port, clocks, resets and test pins on the north edge.

10.3 Power grid
---------------

Metal1 rails are strapped by Metal5 (horizontal) and TopMetal1 (vertical)
over the whole core, with Metal5 straps crossing each macro's Metal4 supply
pins. Each rail has five TopMetal1 pins, three on the north edge near one
sixth, one half and five sixths of the width and two on the south edge near
one quarter and three quarters. Sign-off feeds the grid at those ten points
alone. TopMetal2 is left to the chip.

10.4 Clock trees
----------------

``clk`` reaches its registers through a trunk that ``flow/clock_pre.tcl``
builds ahead of the tree builder. The trunk is an H-tree from the clock pin
on the north edge to 32 taps over the register band, with an
``sg13g2_buf_16`` at every node and equal branches at every level. Each
group of registers hangs on its nearest tap through one cell, which is its
clock gate, a clone of the gate or a matching buffer. The tree builder makes
only the local trees below those cells, and ``flow/clock.tcl`` then gives
every local path the same number of levels. Every register of ``clk`` is
therefore the same number of trunk levels and cells below the pin.
``clk_reg`` clocks about 80 registers beside the north pins and gets a small
tree of its own from the builder.

10.4.1 Tap grid
~~~~~~~~~~~~~~~

The registers lie in the band between the south and north macro rows, from
y = 229.5 um to 1,286.3 um. The taps form a grid of 8 columns and 4 rows over
that band, so that each tap cell is nearly square and its 309 registers on
average fit a local tree of three buffer levels with leaves of eight. Sixteen
taps would double the span of every local tree, and 64 would add a trunk
level of 0.13 ns at the slow corner to save at most one local level. The
grid is given in the following table, with the groups that R6's placement
gives.

========================= ==================================================
Item                      Value
========================= ==================================================
Band                      2,970.2 x 1,056.8 um
Taps                      8 x 4, at a pitch of 371.3 x 264.2 um
Registers on ``clk``      9,886, of which 192 are spare flip-flops
Registers per tap         309 on average
Groups                    106 of 6 to 235 registers on the 32 taps
Groups per tap            1 to 6
========================= ==================================================

A group holds the registers of one clock gate, or the ungated registers, that
are nearest the same tap. A group of fewer than 8 registers, one leaf, joins
its gate's group on a neighbouring tap where there is one. A group of more
than 256 registers (four leaves of eight on each of eight branches), or one
that spans more than one and a half tap pitches, is split by location, since
the tree builder gives either a level more.

10.4.2 Trunk
~~~~~~~~~~~~

The feed buffer stands beside the clock pin at (1,839.4, 1,495.7) um and
drives 737.8 um south through the pin gap and 338.9 um west to the root at the
centre of the band, (1,500.5, 757.9) um. From the root each level halves the
sub-regions across their longer side, as the following table shows. Every tap
is 2,772.5 um of wire and seven buffers from the pin.

=========== ======= ========================================= =========
Level       Nodes   Branches                                  Along
=========== ======= ========================================= =========
Feed        1       1,076.7 um                                y, then x
Root        1       2 x 742.6 um                              x
1           2       2 x 371.3 um                              x
2           4       2 x 264.2 um                              y
3           8       2 x 185.6 um                              x
4           16      2 x 132.1 um                              y
Taps        32      82 um to a group on average, 272 um most
=========== ======= ========================================= =========

An ``sg13g2_buf_16`` takes about 0.13 ns at the slow corner and 0.31 ns more
per pF of load, so a buffer at each branch point costs less than repeaters on
a fixed pitch. The longest runs, the feed and the root's two branches, end
with slews of about 0.16 and 0.19 ns at the slow corner, far inside the
library's limit of 2.5 ns. A repeater halfway along the first level would
bring its slew to 0.10 ns at a cost of 0.10 ns on every path, so there is
none. The feed carries the root and the six macro buffers of section 10.4.4,
seven loads against the fanout limit of 8.

The trunk nets take the default wire rule on Metal2 to Metal5, the layers of
every clock net. On trial T2 they carried a rule of twice the width and twice
the spacing. Detailed routing connected them, but the repair stage's
incremental rerouting, which reroutes neighbouring nets as well as the
changed ones, rewired 65 of the 70 trunk nets and left 38 of them open, with
73 Min_Area markers on the same nets and on no other (``runs/t2.rst``). No
way to keep the router off those nets was found, so the rule was dropped.
At the default width a trunk branch of 742.6 um adds about 0.02 ns of wire
delay at the slow corner over the double width, the same on every branch of
a level, so the skew of the derivation does not change. The estimates below
use the fitted clock RC of ``flow/wire_rc.tcl``, which is that of the default
width. The values are given in the following table.

=========== ================ ====================== ======================
Direction   Resistance       Capacitance, slow      Capacitance, fast
=========== ================ ====================== ======================
x           0.865 ohm/um     0.208 fF/um            0.163 fF/um
y           0.859 ohm/um     0.136 fF/um            0.107 fF/um
=========== ================ ====================== ======================

10.4.3 Groups and local trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group hangs on its tap through one cell at its centre. A gate's largest
group takes the gate itself and each other group a clone with the same enable
and test enable. A group of ungated registers takes an ``sg13g2_buf_1``,
which matches the gate's output stage: at 19 fF it is 38 ps faster than
``sg13g2_slgcp_1`` at the slow corner and 17 ps faster at the fast corner,
with the same output slew. Spare flip-flops count as ungated registers of
their tap.

The tree builder then runs with ``-clk_nets`` on the group nets of two or
more registers and ``clk_reg`` alone. Without the list it would buffer the
trunk again, and with it a net behind a gate gets a tree only when listed.
The list goes in ``CTS_ARGS``, which replaces ``CTS_CLUSTER_SIZE`` and
``CTS_BUF_DISTANCE``, so the script also gives the leaf size of 8 that the
library's fanout limit sets and the buffer distance of 250 um.

The builder's local trees come out two to four cells deep with the size and
shape of their groups. ``flow/clock.tcl`` first splits every clock net with
more than eight loads, and gives a flip-flop more than 300 um from its driver
a buffer of its own on the nearest tree net above with room for it. It then
brings every path from a tap to a register to the depth of the deepest by
an ``sg13g2_buf_4`` beside each load at the top of a part of the tree whose
depth is uniform. At that single load an ``sg13g2_buf_4`` takes about as long
as a level of the builder's ``sg13g2_buf_16`` (0.13 to 0.15 ns slow, 0.06 to
0.07 ns fast). On R6's placement every register then sits four cells below
its tap, its group's cell and three buffers, after 58 such buffers.

10.4.4 Macro branches
~~~~~~~~~~~~~~~~~~~~~

Each macro's clock pins leave the register tree and get a clone of their gate
beside them, or an ``sg13g2_buf_1`` for an ungated macro. The clone's clock
leaves the feed, above the root, at the point of the feed's path nearest the
macro. Macros that leave at one point towards one side and one row share a
buffer, six in all, an ``sg13g2_buf_16`` where its farther macro is 800 um or
more away and an ``sg13g2_buf_8`` otherwise (every one is an
``sg13g2_buf_16`` here). The feed is common to every register, so these loads
delay the whole tree by about 0.06 ns at the slow corner but do not skew it.
Branches from the ends of the root's branches, one level lower, would leave
``llr1`` and ``reference1``, 1,036 um away, with 0.34 ns of lead at the fast
corner.

The leads in the following table are those of section 10.4.5 against a
register with a three-level local tree.

============== ========== =========== ===========
Macro          Feed (um)  Lead, slow  Lead, fast
============== ========== =========== ===========
sample0        1,418      1.24 ns     0.53 ns
sample1        594        1.31 ns     0.58 ns
sample2        1,608      1.13 ns     0.44 ns
sample3        783        1.20 ns     0.49 ns
reference0     454        1.41 ns     0.65 ns
reference1     911        1.39 ns     0.63 ns
llr0           983        1.23 ns     0.51 ns
llr1           1,440      1.20 ns     0.49 ns
metric0        358        1.34 ns     0.60 ns
metric1        482        1.31 ns     0.57 ns
extrinsic0     861        1.36 ns     0.59 ns
extrinsic1     985        1.32 ns     0.56 ns
============== ========== =========== ===========

10.4.5 Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage's delay is the Liberty delay of its cell at its input slew and its
whole load of wire and pins, plus the wire's 50% delay of
R (0.38 C\ :sub:`wire` + 0.69 C\ :sub:`pin`) to the next cell. The following
table follows a register of a gated group 200 um from its tap, with a second
group on the tap and a three-level local tree. The port driver is the
``sg13g2_buf_4`` of the constraints.

=========================== ========== ========== ========== ========== ==========
Stage                       Load,      Cell,      Wire,      Arrival,   Arrival,
                            slow (pF)  slow (ns)  slow (ns)  slow (ns)  fast (ns)
=========================== ========== ========== ========== ========== ==========
Port driver                 0.017      0.177      0.000      0.177      0.096
Feed, with 6 macro buffers  0.282      0.191      0.104      0.472      0.273
Root                        0.340      0.260      0.045      0.777      0.422
Level 1                     0.186      0.213      0.013      1.003      0.517
Level 2                     0.104      0.159      0.006      1.168      0.584
Level 3                     0.109      0.142      0.004      1.314      0.644
Level 4                     0.068      0.129      0.002      1.445      0.699
Tap                         0.051      0.115      0.001      1.562      0.747
Gate                        0.019      0.212      0.000      1.773      0.841
Local root                  0.158      0.193      0.001      1.967      0.920
Local middle                0.153      0.167      0.000      2.135      0.989
Leaf                        0.034      0.129      0.000      2.264      1.041
=========================== ========== ========== ========== ========== ==========

The register skew then comes from the parts below the taps, given in the
following table. The first line is what the equal levels of section 10.4.3
remove.

================================================== ========== ==========
Cause                                              Slow (ns)  Fast (ns)
================================================== ========== ==========
Local tree of two or of three levels, if uneven    0.16       0.07
Tap net of 0 to 500 um with one to six loads       0.06       0.02
``sg13g2_buf_1`` in place of the gate              0.04       0.02
Spread inside one local tree (R6's compact groups) 0.03       0.02
Sum with equal levels                              0.13       0.06
================================================== ========== ==========

Register arrivals should therefore fall between about 2.16 and 2.30 ns at the
slow corner and between 1.00 and 1.05 ns at the fast corner. The latest
arrival enters timing only through the 5% derate on the clock paths below the
point where two registers' paths part, which is at worst the root's output at
0.73 ns. Each 0.1 ns above the target of 2.20 ns would therefore take 0.01 ns
of each register stage's setup margin, and as much of its hold margin.

The tree was built on R6's placement and measured at the clock stage and
after detailed routing, as the following table shows. At the clock stage
``scripts/clock_report.py`` reads placement estimates with the platform's
clock RC (2.49 ohm/um, three times the fitted value), which overstates the
long trunk wires. The routed figures come from the kit's extraction rules
with the scaling of section 10.5.

=============================== ========= ============ =========
Figure                          Derived   Clock stage  Routed
=============================== ========= ============ =========
Register skew, slow             0.13 ns   0.228 ns     0.249 ns
Register skew, fast             0.06 ns   0.167 ns     0.134 ns
Latest register, slow           2.30 ns   2.231 ns     2.151 ns
Latest register, fast           1.05 ns   1.206 ns     1.041 ns
Smallest macro lead, slow       1.13 ns   0.978 ns     1.030 ns
Smallest macro lead, fast       0.44 ns   0.374 ns     0.418 ns
Clock-pin slew, slow                                   0.075 ns
Clock-pin slew, typical                                0.051 ns
=============================== ========= ============ =========

The model's lumped loads make each stage 0.01 to 0.03 ns slower than the
timer finds it, so the arrivals came out earlier than derived. The skew came
out larger because of two causes that the model leaves out. The trunk's
branches near the decoder island route around its macros, which spreads the
tap arrivals by 0.10 ns after routing, and the builder's levels take 0.10 to
0.22 ns each, so that local trees of equal depth still differ by up to
0.17 ns at the slow corner.

Run R7 built the tree on its own placement and routed it with the trunk on
the default rule (``runs/r7.rst``, section 6). Its figures, from
sign-off's extraction, are compared with the derivation below.

=============================== ========= ========= =========
Figure                          Target    Derived   R7
=============================== ========= ========= =========
Register skew, slow             0.35 ns   0.13 ns   0.481 ns
Register skew, fast             0.20 ns   0.06 ns   0.235 ns
Latest register, slow           2.20 ns   2.30 ns   2.469 ns
Latest register, fast           1.20 ns   1.05 ns   1.167 ns
Smallest macro lead, slow       0.80 ns   1.13 ns   1.007 ns
Smallest macro lead, fast       0.35 ns   0.44 ns   0.414 ns
=============================== ========= ========= =========

The tap buffers' outputs arrive at 1.407 to 1.444 ns in the west half of
the trunk and at 1.509 to 1.674 ns in the east half at the slow corner, so
the trunk alone spreads 0.27 ns, which the derivation does not hold. The
two halves leave the root together, and the east half falls behind at each
level below it, where its branches route around the decoder's macro island
(``clock_trunk_2_3`` holds 1,208 um of wire, its mirror 538 um). Below the
taps the groups take 0.66 to 0.78 ns, except the 261 registers of
``decoder_gate.gate`` at 0.84 to 0.86 ns, which are the latest of the
design. A trunk matched to the detours, with its east nodes and branches
placed clear of the island, is left for a further attempt. The sizing step
below makes up for part of them on the global routes.

From the tree step on, the tree's cells keep their places. Each
legalization after it, for the SRAM diodes before global routing, in
``repair_antennas`` on the global routes and in the repair stage's
placements, sees every placed cell on a clock net as ``LOCKED``
(``flow/clock_hold.tcl``). The tree's wires are routed with every other
net, so its arrivals still move with the routing of the whole block.

A step between the tree and the repair on global-route parasitics
(``flow/clock_size.tcl``) then sizes the tree below the trunk on the global
routes (``flow/clock_balance.tcl``). The global routes hold the trunk's detours,
which placement estimates miss. Each step takes the latest register of
``clk`` and tries ``sg13g2_buf_4`` to ``sg13g2_buf_16`` for every buffer
on its path up to and including its tap buffer. The size that most lowers
that register's arrival is kept, provided that no register under the tap
becomes later than the tap's latest or earlier than the clock's earliest.
The earliest register is then raised in the same way. No size may take a
clock pin beside the cell past 0.15 ns of slew at the slow corner, or past
the slew that it had. Smaller first buffers shorten the decoder's and
re-encoder's late branches, and smaller tap buffers delay the earliest
taps. The routed figures are given in ``runs/r11.rst``.

10.4.6 Targets
~~~~~~~~~~~~~~

The targets below are held by ``scripts/clock_report.py`` on the final layout
at both corners, with arrivals from the extracted parasitics and without
derate. The lead covers most of the macros' input hold time less the wrapper
registers' clock-to-output time, and it also widens the read margin. Hold
buffers cover any input that the lead leaves short.

======== ============== ================ ============= ================
Corner   Register skew  Insertion delay  Macro lead    Macro hold less
                                                       clock-to-output
======== ============== ================ ============= ================
Slow     0.35 ns        2.20 ns          0.80 ns       1.11 - 0.35 ns
Fast     0.20 ns        1.20 ns          0.35 ns       0.60 - 0.15 ns
======== ============== ================ ============= ================

The register skew is the spread of the arrivals at every register of one
clock, and the insertion delay is the latest of them. The constraints set no
slew limit on clock paths, so clock-pin slew is held to the Liberty limits
that sign-off checks.

10.5 Repair before and after routing, and metal fill
----------------------------------------------------

Every estimate before extraction uses wire RC fitted to the extraction of a
routed run (``flow/wire_rc.tcl``, from ``scripts/fit_wire_rc.py``). The
platform's values read the global-route estimate 0.26 ns optimistic on
average, and the fitted ones 0.25 ns pessimistic (``runs/rc_calibration.rst``).
Placement estimates stay optimistic by up to 2 ns on nets that detour around
the macros, so no margin at placement can cover them.

Timing is therefore repaired three times. After the clock tree the repair
runs on placement estimates with a hold margin of 0.08 ns. On a global route
(``flow/grt_repair.tcl``) slew, capacitance, setup with a margin of 0.25 ns
and hold with a margin of 0.10 ns are repaired again, and the repaired
placement is routed afresh. After detailed routing the repair stage
(``flow/eco.tcl``) reads the routed database and the parasitics that a
second process extracted from it with the kit's nominal rules, and times it
with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the
fast corner, as sign-off does. It fixes setup and hold on those
parasitics, each with a margin of 0.10 ns, then slew, capacitance and
fanout with a margin of 20% on placement estimates, because after routing
``repair_design`` judges nets by wire load models and never sees an
extracted wire (trial R5b in ``runs/r5.rst``). Nets that detour around the
macros are longer than their placement estimate, so the stage then routes,
extracts again in a second process, and buffers every pin that comes within
10% of its slew or capacitance limit on the extracted wires. A macro input
gets an ``sg13g2_buf_4`` beside it for that pin alone, and any other net an
``sg13g2_buf_8`` beside its driver, which then drives the routed wire. This
is done at most twice, and the final stage then renames any net that
shares an instance's name (``flow/names.tcl``), because ``insert_buffer``
numbers both from one counter. Only
the nets whose pins changed, or whose cells were added, moved or resized,
lose their wires. The incremental global route gives them guides, diodes
are added where their antenna ratio needs it, and the detailed router routes
them while every other wire stays.

Extraction is kept out of the routing session because it rewrites the
wires that it reads. It leaves turns onto extended points (2,012 wires on
run R4's database), which the router's reader takes as non-orthogonal, and
a local route after an extraction in the same session ended its first pass
with 607,718 violations (trial R4b). Until this was found, the stage routed
every signal net again from its guides. On run R4 that full reroute moved
the worst setup slack from +0.30 to +0.04 ns and the worst hold slack from
+0.03 to -0.04 ns, and it left 4 slew and 4 capacitance pins over their
limits.

Setup repair can string small ``rebuffer`` cells in series on a path and
then fail on it. On trial T1 nine ``sg13g2_buf_1`` in a row added 1.1 ns to
one path. After each setup repair (after the tree, on the global route and
after routing) any chain of three or more such cells of size 1 or 2, each
driving only the next, is removed, and the repair runs once more
(``flow/rebuffer_chains.tcl``).

10.5.1 Metal fill
~~~~~~~~~~~~~~~~~

Metal fill is added to the stream on the filler datatypes of Metal2 to
Metal5 and TopMetal1 (``scripts/metal_fill.py``). Sign-off extracts the
database, and its extraction leaves out fill that the database holds
(``runs/fill_timing.rst``), so the fill stays out of the database and its
timing is checked by ``scripts/fill_timing.py`` (section 10.5.2).

The fill is drawn to a target two points above each rule minimum, as the
following table gives, and not to the most that the rules allow. The chip's
own density windows fall at any offset over the block, and on run R6 the
worst of them was 0.7 points below the worst window on the block's grid.

============= ============= ============ =============== ===============
Layer         Rule, global  Target       Rule, window    Target, window
============= ============= ============ =============== ===============
Metal2-Metal5 35%           37%          25% (800 um)    27%
TopMetal1     25%           27%          none            none
============= ============= ============ =============== ===============

Each 100 um tile is filled in passes of falling space to drawn metal
(3.0, 2.0, 1.5, 1.0 and 0.6 um on Metal2 and Metal3, down to 1.0 um on
Metal4 and Metal5), and a tile takes the next pass only while it is short
of its level. The sites closest to the wires are therefore used only where
the density needs them. Because the macros hold almost no fill sites, the
tiles with room sit at 54 to 56% on Metal2 and Metal3 and about 41% on
Metal4 and Metal5.

Fill over or under a wire adds more capacitance than fill beside it. The
kit's extraction rules give no lateral coupling beyond 0.42 um and count
the fill above and below as ground. The fill therefore keeps clear of the
wires of timing-critical nets, 2 um on their own layer and 1 um on the
layers above and below (``scripts/keep_away.py``). Those nets are the ones
on a path with less than 0.5 ns of setup slack at the slow corner, and the
clock nets of paths with less than 0.15 ns of hold slack at the fast corner.
Fill beside a data net of a hold path only delays it, which helps hold, so
those nets are not kept clear. On run R6's layout this kept 1,222 nets
(1,019 of them clock nets, 207 mm of wire) clear, and cut the fill's cost
on the worst setup path from 0.286 to 0.075 ns.

On run R7 the fill reached 37.0% global on Metal2 to Metal5, two points
above the rule, with worst windows of 28.7, 28.1, 30.2 and 33.5% (3.7, 3.1,
5.2 and 8.5 points above it), and kept clear of 918 nets, 815 of them clock
nets (``runs/r7.rst``, section 5). Its stream held two Metal4 rectangles of
one site 0.41 um apart (M4Fil.b), because a site cut back from the drawn
metal can leave several rectangles. The boxes of each pass are now kept
apart by the fill space, and the script stops on any pair of boxes closer
than that.

Repair at the slow corner counts the fill as capacitance per micron of
routed wire on each layer (``flow/fill_allowance.tcl``), fitted over every
signal net of run R6 with this fill taken as grounded: 0.0050, 0.0189,
0.0162 and 0.0067 fF/um on Metal2 to Metal5 at the nominal extraction.
The placement and global-route estimates (``flow/wire_rc.tcl``) carry it,
so the repair after the tree and on the global route sees it. Hold at the
fast corner is repaired without it. The repair after routing times the
extracted wires without it, with its setup margin of 0.10 ns. With the
allowance added to those wires too, the repair on trial T2 stopped on a net
that it could not estimate from the global route (RSZ-0074), so that was
taken out again. TopMetal2 stays empty.

10.5.2 Timing with the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/fill_timing.py`` reads the fill of the final stream, adds it to
the database in memory as the wires of one grounded net, extracts with the
sign-off rules and cut resistances, and times every endpoint in both modes,
setup and hold at the slow and fast corners, with the sign-off constraints.
It fails on any negative slack with the fill. Grounded fill is an upper
bound on the added capacitance, since real fill floats. A floating model
was tried and not built, because the extraction rules give no coupling
between a wire and fill 0.6 um or more away, so there is nothing for charge
conservation to share out. On run R7 the fill took 0.016 ns from the worst
setup path (+0.049 to +0.032 ns, ``func``, slow corner) and gave hold
0.004 ns (+0.075 to +0.079 ns, fast corner).

10.5.3 Antennas
~~~~~~~~~~~~~~~

The antenna rule holds the metal connected to a gate, summed over the
layers made so far, to 200 times the gate area. A diode or a driver's
diffusion discharges the gate only once the metal that joins it to the gate
exists, so it counts only from that layer up. The router's
``repair_antennas`` and sign-off's antenna check judge an SRAM pin by the
areas in its LEF, not by the wiring and gates that its GDS holds behind the
pin, and the kit's KLayout antenna deck counts a diode however high the
metal that joins it. The design therefore takes two measures.

- Every SRAM input gets an ``sg13g2_antennanp`` of its own on the first row
  past the halo in front of the pin, and so does every standard-cell input
  on the net of an SRAM pin (``flow/macro_diodes.tcl``). On an SRAM
  output's net the driver joins only at the SRAM's pin. On an SRAM input's
  net the SRAM's own wire adds to the metal of every other gate on the net
  wherever the SRAM's diode joins through a higher layer. The diodes are
  placed before global routing by ``detailed_placement -incremental``. Each
  diode names its pin in a database property. After the timing repair on
  extracted parasitics, and after each round of electrical buffering, a
  diode moves onto its pin's net where a new buffer put the pin on a new
  net, and a pin left without one gets a new diode
  (``flow/diode_moves.tcl``). The resizer counts a diode toward its
  driver's fanout limit of eight, which sign-off applies without diodes, so
  the nets that only their diodes take over the limit are kept from
  ``repair_design``.
- Other nets are repaired by ``repair_antennas`` with a margin of 20% after
  global routing, and again after each reroute of the repair stage. On a
  routed database ``repair_antennas`` takes no margin, and the stream's
  cumulative ratios stand up to about 0.5% above the router's own (200.8
  against 199.9 on one gate of run R10). The last rounds of the repair
  stage therefore lower each routing layer's cumulative limit by 10% for
  the repair alone and restore it before any check.
- ``scripts/antenna_strict.py`` runs the kit's antenna deck on each final
  GDS in a stricter form. It judges every net by the limit without a diode,
  and it counts a layer only while no diode larger than 0.16 um2 is joined
  to the gate through that layer and the ones below. It fails on any
  marker. ``make antenna-selftest`` checks it on three small layouts. An
  inverter whose input carries 100 um2 of Metal4 fails (ratio 415.6), and
  passes with a diode joined on Metal2. With the diode joined only through
  Metal5 it fails, where the kit's deck finds nothing.

10.6 RTL freeze
---------------

The RTL was frozen at commit 7316bdc. The frozen outline of section 10.1 is
the one that 52% utilization gave for that RTL. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, and
coverage runs in CI.

One change followed. The sign-off ``rtl`` check of run R2 found 399 RTL
registers that synthesis removes, which left their fan-out unpaired. Most
hold a constant after their first load: the SRAM wrappers' write-mask copies
``bm_q`` (every instance ties the mask to all ones), ``ingress.last_beat[1:0]``
(84 S - 1 always ends in binary 11) and the lanes' ``part_sum`` bit
``high[14]`` (the top column holds only a bias bit and takes no carry). The
other two are never read: the estimator's copied ``joined_first`` flags,
which never change without another flag changing too, and
``partial_low_q[0]`` of the decoder's output unit, which only reaches a bit
that the rounding drops. Registers that never change or are never read serve
no function, so they were removed. The bench, coverage and mutants passed
again, and the outline stayed as frozen.

A second change followed run R6. Timed on its final layout with the metal
fill taken as grounded (slow corner, ``func``), two groups of endpoints fell
below zero, and both paths were cut where they start. The output path ran
from ``out_tready``, with its 3.3 ns input budget and a hold delay cell,
through about ten size-1 cells to ``out_tdata``. Its worst endpoint
(``out_tdata[24]``) had +0.053 ns before the fill and lost 0.140 ns with it.
The sweep path ran from the reference position select, through the reference
read data from the north-east macros and the 10-bit negation of the
conjugate, to the lane coefficients, in about 16 cell levels and 6.7 ns. Its
worst endpoint (``est_lane_c[19]``) had +0.187 ns and lost 0.287 ns. The
registers that changed are listed below.

================================ ========= ====== =============================
Register                         Unit      Path   Change
================================ ========= ====== =============================
``skid_valid``                   egress    output New. Marks a word in the skid
                                                  register, and the word
                                                  assembly waits on it instead
                                                  of on ``out_tready``
``skid_data``, ``skid_last``     egress    output New. Loaded with every word
                                                  that the assembly sends
``out_tvalid``, ``out_tlast``    egress    output Loaded from the skid register
                                                  while it holds a word
``out_tdata``                    egress    output As above, so ``out_tready``
                                                  reaches only its enable
``g_coefficient[l].reference_q`` estimator sweep  New. The selected reference,
                                                  or the DMRS value, of lane l,
                                                  registered before its
                                                  conjugate is formed
``est_lane_c``                   estimator sweep  Formed from ``reference_q``
``read_valid``                   estimator sweep  One stage longer, as are
                                                  ``read_first_chunk``,
                                                  ``read_last_chunk`` and
                                                  ``read_last_symbol``, so the
                                                  sweep tags meet the samples
``read_beat``, ``est_smp_rd_en`` estimator sweep  Sample request and
                                                  ``est_smp_rd_beat`` one cycle
                                                  later, so the samples meet
                                                  ``reference_q``
================================ ========= ====== =============================

The output stream is unchanged at its ports while ``out_tready`` stays high.
Under back-pressure the block holds one more word, and the order and content
of the words stay as before. Each estimation sweep takes one cycle more, so
the workload's status word leaves 40,078 cycles after its last element (3 more
than before, and 16% under the limit), and a decoder-aided pass takes 14,309
cycles. The LLR and tail write data of the combiner (``llr_wr_data[38]`` at
+0.387 ns and ``tail_wr_data[1]`` at +0.517 ns, 0.297 and 0.361 ns less with
the fill) stay positive and were not changed. The bench, coverage and mutants
passed again on the changed RTL.

A third change made the register port and the self-test start hold their
rules of ``interface.rst``, sections 5.4, 6.1 and 6.2, at any timing of a
reset. A start refused because the RESET status word waited closed the input
stream for two cycles. Asynchronous clears reached unreset and other-reset
flip-flops through ``acc_valid``, ``core_ready`` and the read multiplexer, and
two flip-flops sampled the port reset level apart, so an access could be torn
or performed twice. The registers that changed are listed below.

================================ ============= ==============================
Register                         Unit          Change and reason
================================ ============= ==============================
``bist_request``                 sequencer     Set only for a start that can
                                               be granted, so the input
                                               stream stays open for one that
                                               meets a waiting RESET word
``bist_refuse``                  sequencer     Also set in the cycle after a
                                               write that meets the RESET
                                               word, judged at the write
                                               because the word can leave at
                                               the end of that cycle
``port_core_reset`` stages       top           No asynchronous clear, so the
                                               port reset reaches
                                               ``request_sync`` and ``xack``
                                               on a ``clk`` edge
``register_reset`` stages        top           New. The core reset for the
                                               register file and
                                               ``core_ready``, asserted and
                                               released on a ``clk`` edge
``core_ready``                   register_port Reset by the ``register_reset``
                                               copy, so ``acc_valid`` and the
                                               enable of ``xack`` change only
                                               on ``clk`` edges
Settings, ``bist_refused``,      registers     Reset by the same copy, so the
counters, ``last_status``                      read that loads ``xrdata`` never
                                               meets their clear
``status_beat``                  registers     New. The handshake of a status
                                               word, the counters' enable in
                                               place of egress's
                                               ``status_ready``
``status_copy``                  registers     New, not reset. ``out_tdata``
                                               in every cycle, read for
                                               ``LAST_STATUS`` only in the
                                               cycle after the handshake
``core_status``                  registers     New, not reset. BUSY, BIST_RUN,
                                               BIST_DONE and BIST_FAIL in
                                               every cycle, so that a read
                                               of STATUS takes flip-flops
                                               that change only on edges
``reset_sample`` stages          register_port New, not reset. The port reset
                                               level, sampled once
``request_delay``                register_port New, not reset. ``reg_req``
                                               two cycles late, to meet the
                                               sampled level
``reset_seen``, ``req_dropped``  register_port Take the sampled level and the
                                               delayed request instead of the
                                               reset itself
================================ ============= ==============================

The assertion ``table_mirror`` of the estimator is checked in the two cycles
whose lookups the turn uses, and no longer in the cycle in which the pair
that it compares is loaded. The stream ports, the latency figures and the
outline are unchanged. COUNT and LAST_STATUS still change one cycle after the
status word's handshake, and STATUS shows the core's flags one cycle after
they change. The bench, coverage and mutants passed again on the changed RTL,
the bench's self-test run now also writes a start while the RESET word
waits, and ``make random-start`` runs the bench from random power-up states
with the design's assertions on.

11. Limitations
===============

LTE sub-block interleaving, rate matching and scrambling are not part of the
block. The coded bits are sent in the mother-code order of section 3.3, and
the tail bits in the block's own order.
