SSB beam analyzer specification
===============================

The SSB beam analyzer (``ssba``) measures each SS/PBCH block (SSB) that the
FFT engine delivers. It keeps the 398 PSS, SSS and PBCH DMRS resource
elements (REs) of the block, finds the DMRS index, fits gain, timing and
frequency against a regenerated reference and sends one 256-bit record per
SSB with the power and the EVM numerator and denominator. The block is one
flat hard macro in ASAP7 with one clock ``clk`` at 941 ps (1.0625 GHz) and
eight ``fakeram_256x64`` macros. The chip carries two copies, one per receive
path.

The measurement follows the controlled sine-wave fitting method of "A
Low-Cost Output Response Analyzer for the Built-in-Self-Test Sigma-Delta
Modulator Based on the Controlled Sine Wave Fitting Method" (Sections II and
III): one pass fits the gain against an ideal reference, and the next pass
accumulates the residual power through the same accumulators. The host takes
the ratio. The sequences follow 3GPP TS 38.211 (Section 7.4.2 for PSS and
SSS, Section 7.4.1.4.1 for the PBCH DMRS, Section 7.4.3 for the SS/PBCH block
layout and Section 5.2.1 for the Gold sequence).

Ports, the configuration beat, the record and the behaviour at every
conflict are in the "SSB beam analyzer interface" document. This
document covers the measurement, the units, the pipeline and the physical
plan. The NumPy model in ``model/`` is the bit-exact reference for every
number below.

Data flow
---------

Data flows west to east:

1. ``ssba_ingest`` takes the RE stream, decodes configuration beats, keeps
   the 398 REs of an SSB, packs them two to a word and writes them into the
   slot's two banks.
2. ``ssba_store`` holds eight ``ssba_sram`` wrappers (one ``fakeram_256x64``
   each), the write port and one read port.
3. ``ssba_seq`` runs the passes over a filled slot, issues the read addresses
   with their per-word tags, computes the gain, and drives the shared
   ``ssba_cordic`` for the timing and frequency corrections.
4. ``ssba_refgen`` rebuilds the PSS, SSS and DMRS reference, four REs every
   second cycle, and all eight DMRS hypotheses in the search pass.
5. Two ``ssba_lane`` instances derotate one RE each per cycle with a phasor
   from ``ssba_phasor``, remove the reference and accumulate.
6. ``ssba_search`` scores the eight DMRS hypotheses at once.
7. ``ssba_report`` takes the finished sums into its record buffer and sends
   the record as four 64-bit beats.

``ssba_clock_gate`` wraps the ICG cell, and ``ssba_reset`` is the registered
reset fan-out.

Sizing parameter
----------------

``LANES`` is the number of lanes, and it is 2. Each cycle the store reads one
64-bit word, two REs, one for each lane. Four lanes would take two reads a
cycle (the even and the odd bank of a slot) and six a third read, which two
banks a slot cannot give, so the store limits the range that the
requirements accept (two to six) to two to four.

Trial synthesis at four lanes counted 96,434 cells against the planned
50,000 (each lane 13,500 to 17,400 cells). At two lanes it counts 62,823
cells, the nearest to the plan, so the planned size is corrected to about
63,000 cells. Both remaining lanes carry the cross-symbol products and their
partner registers (about 17,700 cells each). The throughput goal scales
inversely with the lane count and is at most 2,000 cycles per SSB at two
lanes. The cell tables per unit at both lane counts are in
``runs/trial_synthesis.rst``.

The RTL supports ``LANES`` = 2 only, and elaboration stops at any other
value. A four-lane derivative would start from the earlier read order: both
banks of a slot read in one cycle, lanes 0 and 1 on the even word and lanes 2
and 3 on the odd word, each slope partner one cycle back, and the cross
partner in lane 0 or 1 taken from lane 2 or 3 in the same cycle.

Resource elements and memories
------------------------------

An SSB arrives as 240 data beats after its configuration beat: four OFDM
symbols (l = 0 to 3) of 240 subcarriers (k = 0 to 239), symbol-major and
subcarrier ascending. Beat b carries subcarriers 4(b mod 60) to
4(b mod 60) + 3 of symbol floor(b/60). The kept REs are:

======  =================================  =====
symbol  signal and subcarriers             REs
======  =================================  =====
0       PSS, k = 56 to 182                 127
1       DMRS, k = v + 4j, j = 0 to 59      60
2       SSS, k = 56 to 182                 127
2       DMRS, k = v + 4j, j = 0 to 11      12
2       DMRS, k = 192 + v + 4j, j = 0..11  12
3       DMRS, k = v + 4j, j = 0 to 59      60
======  =================================  =====

Here v = N_ID mod 4 (TS 38.211, Section 7.4.3.1). Every RE is Q1.15: I in the
low half of its 32-bit field, Q in the high half.

Slot s (0 to 3) owns bank 2s (even) and bank 2s+1 (odd), so ingest into one
slot and passes over another never meet on a bank. Each bank word holds two
REs: the lower subcarrier in bits [31:0], the next in bits [63:32]. Each bank
uses words 0 to 99:

=======  =================================  ==============================
words    even bank                          odd bank
=======  =================================  ==============================
0..63    PSS, RE n = k - 56 in word n/2     SSS, same placement
64..93   DMRS symbol 1, j in word 64+j/2    DMRS symbol 3, same placement
94..99   DMRS symbol 2 lower, j in 94+j/2   DMRS symbol 2 upper, same
=======  =================================  ==============================

Word 63 holds n = 126 in its low half and a pad RE (written as zero) in its
high half. Word i of the even bank and word i of the odd bank hold the same
subcarriers two symbols apart for i = 0 to 93 (PSS with SSS, symbol-1 DMRS
with symbol-3 DMRS). Words 94 to 99 pair the lower and upper DMRS of symbol 2,
which lie in one symbol 192 subcarriers apart, so they are left out of the
cross-symbol sum. Adjacent REs in a word are one subcarrier apart for PSS and
SSS and four apart for DMRS.

The ``fakeram_256x64`` is single-port, 256 x 64, with read data 218 ps after
the clock edge. Its Liberty is typical-only, so its arcs carry a 10% derate in
every mode. The platform's simulation model ORs each write into the old word
and starts unknown, so every simulation and sign-off use the project's own
behavioural model, ``tb/fakeram_256x64_model.sv`` (plain write, registered
read data, and read data held when the macro is not enabled).

Ingest rate
-----------

Across k = 56 to 183 of symbols 0 and 2 (beats 14 to 45 and 134 to 165) every
beat carries four REs of one signal: two words for one single-port bank.
``re_tready`` is therefore low in the cycle after each accepted beat of those
spans, and one beat is taken every second cycle there. The pattern follows
from the beat count, so ``re_tready`` stays a register output. At full input
rate an SSB takes 241 + 64 = 305 cycles to ingest, configuration beat
included.

Reference sequences
-------------------

All sequences are those of TS 38.211, the PSS and SSS of Section 7.4.2 and
the PBCH DMRS of Section 7.4.1.4.1, with N_ID = 3 N_ID1 + N_ID2:

* PSS: d(n) = 1 - 2x(m), m = (n + 43 N_ID2) mod 127, x(i+7) = (x(i+4) + x(i))
  mod 2, x(6..0) = 1110110.
* SSS: d(n) = (1 - 2x0((n + m0) mod 127)) (1 - 2x1((n + m1) mod 127)), m0 =
  15 floor(N_ID1/112) + 5 N_ID2, m1 = N_ID1 mod 112, x0(i+7) = (x0(i+4) +
  x0(i)) mod 2, x1(i+7) = (x1(i+1) + x1(i)) mod 2, x0(0..6) = x1(0..6) =
  1000000.
* DMRS of hypothesis h (0 to 7): r(m) = ((1 - 2c(2m)) + j(1 - 2c(2m+1)))/sqrt(2),
  m = 0 to 143, with c the length-31 Gold sequence of TS 38.211, Section 5.2.1
  (N_C = 1600), c_init = 2^11 (h+1)(floor(N_ID/4)+1) + 2^6 (h+1) + (N_ID mod
  4). m runs over symbol 1 (0 to 59), symbol 2 lower (60 to 71), symbol 2 upper
  (72 to 83) and symbol 3 (84 to 143). The hypothesis is the 3-bit index
  i_SSB of the 8-beam case, so all eight values are searched.

The reference value r of an RE is a complex Q1.15 pair:

=========  =====================  =====================
RE         I                      Q
=========  =====================  =====================
PSS, SSS   +23170 for d = +1,     0
           -23170 for d = -1
DMRS       +16384 if c(2m) = 0,   +16384 if c(2m+1) = 0,
           else -16384            else -16384
pad        0                      0
=========  =====================  =====================

Both kinds have \|r\|^2 close to 0.5 (23170^2 and 2 x 16384^2 differ by 4 parts
in 10^5), so one gain serves all REs. One gain for all 398 REs assumes equal
PSS, SSS and DMRS energy per RE: a boosted PSS (allowed by 3GPP TS 38.213,
Section 4.1) raises the reported EVM. This is a known limitation.

The reference generator steps each sequence with its own shift register.
PSS and SSS registers are loaded from 7-bit windows of the base sequences at
m, m0 and m1 and advance two steps a word. The DMRS x2 register of the Gold
sequence is loaded through fixed GF(2) matrices that advance c_init by 1600,
1744 and 1768 steps (c index 0, 144 and 168), and x1 from the matching
constant states. The even stream then runs from c(0) for symbol 1 and the
lower half of symbol 2; the odd stream runs from c(168) for symbol 3 and is
reloaded at c(144) for the upper half of symbol 2. Each advances four steps a
word pair. The registers hold the four REs of an even and odd word pair: the
even read takes the pair's even half and the odd read the odd half, and the
registers step, or reload at the end of the PSS and SSS words (word 63) and
of the DMRS words (word 99), only after the odd read. A reload after the even
read of word 63 would give SSS n = 126 the bits of n = 0. The matrices, windows and states are constants in
``rtl/ssba_tables_pkg.sv``, which ``model/gen_tables.py`` writes.

Number formats
--------------

All arithmetic is two's complement. ``rnd(x, s)`` is round half up by s bits,
``(x + 2^(s-1)) >>> s``, where ``>>>`` is the arithmetic shift (floor).

=====================  ======  =============  ===============================
quantity               bits    LSB            definition
=====================  ======  =============  ===============================
RE y                   16+16   2^-15          Q1.15 input
phase phi              24      2^-24 turn     tau k + nu l mod 2^24
phasor (c, s)          16+16   2^-15          quarter-wave table
derotated z            18+18   2^-16          rnd(y conj(P), 14)
removed m              18+18   2^-16          rnd(z conj(r), 15)
scaled reference q     18+18   2^-16          rnd(g r, 15)
residual e             19+19   2^-16          z - q
gain g                 18+18   2^-16          see Gain
sums                   48      product LSB    wrap at 48 bits
tau, nu                24      2^-24 turn     per subcarrier, per symbol
=====================  ======  =============  ===============================

First-level products (RE times phasor, and the reference products z conj(r)
and g r) are rounded half up to 18 bits. Second-level products (slope and
cross products, squares) enter the 48-bit sums at full width: rounding them
to 18 bits would turn any residual below about 9% EVM at -24 dBFS into zero.
The largest residual sum, 398 REs of \|e\|^2 up to 2^35, stays below 2^43.6.

Phasor
------

The phase phi of an RE is (tau k + nu l) mod 2^24 with the k and l of that RE.
Its top 12 bits select the phasor: quadrant a = phi[23:22] and index i =
phi[21:12]. The table is half-step, T(i) = round(32767 sin((i + 1/2) pi/2048))
for i = 0 to 1023, so no entry is +1.0 and phase 0 gives a full-size phasor
(T(1023) = 32767, T(0) = 25). With u = T(i) and w = T(1023 - i):

========  ===  ===
quadrant  c    s
========  ===  ===
0         w    u
1         -u   w
2         -w   -u
3         u    -w
========  ===  ===

The derotated RE is z = rnd(y conj(P), 14) with P = c + js:
z_I = rnd(y_I c + y_Q s, 14), z_Q = rnd(y_Q c - y_I s, 14). The half step
rotates every RE by the same 0.044 degrees, which the complex gain absorbs.

Passes
------

A pass reads words w = w0 to w1 of both banks of one slot, one word a cycle
with no gap, alternating between the banks: even word w0, odd word w0, even
word w0 + 1, and so on. Each bank is therefore read every second cycle. Lane 0
takes a word's low RE and lane 1 its high RE. Every word goes down the lanes
with a pass tag (one bit, toggled every pass), its kind, its word index and
its bank. Each RE's k and l are derived from w and v:

=======  ==============================  ========================  =========
w        even word                       odd word                  spacing d
=======  ==============================  ========================  =========
0..63    k = 56 + 2w, +1; l = 0          k as even; l = 2          1
64..93   k = v + 8(w-64), +4; l = 1      k as even; l = 3          4
94..99   k = v + 8(w-94), +4; l = 2      k = 192 + even k; l = 2   4
=======  ==============================  ========================  =========

The segment starts are w = 0, 64 and 94. The pass kinds are:

* fit: for every RE, m = rnd(z conj(r), 15). The correlation C = sum of m.
  The slope products are m_b conj(m_a) for every pair of consecutive REs of
  one bank stream and one segment, inside a word (high RE times conjugate low
  RE) and across words (low RE of word w times conjugate high RE of word
  w-1, except at a segment start). They go to S1 where d = 1 and to S4 where
  d = 4. The cross product is m_odd conj(m_even) for the two REs of one half
  of a word pair, for w = 0 to 93 only, and goes to X. A pad RE has r = 0, so
  m = 0 and its products vanish.
* residual: q = rnd(g r, 15), e = z - q. E = sum of \|e\|^2 and P = sum of
  \|q\|^2.
* search: for every hypothesis h, C_h = sum of z conj(r_h / 16384) over the
  DMRS words 64 to 99. r_h / 16384 is (plus or minus 1) + j(plus or minus 1),
  so the products are exact sums of z's components.

Every sum is over the REs of both lanes and wraps at 48 bits, so its value
does not depend on which lane adds which RE, and every record is the same as
the four-lane design gave, bit for bit. Each lane keeps its partners in
registers at fixed delays: a cross pair (even word w, odd word w) lies one
cycle apart in the same lane, and the across-word slope partner of the low
RE (high RE of word w - 1 of the same bank) is lane 1's value two cycles
earlier. The cross product is taken on the odd read.

Measurement schedule
--------------------

The configured iteration count N runs 1 to 4 (0 is taken as 1, above 4 as
4). With tau_1 = nu_1 = 0:

1. Iteration 1, fit pass over words 0 to 63 (PSS and SSS), then the gain g_1
   once the pass has drained, then the residual pass over words 0 to 63.
   The CORDIC turns iteration 1's sums into tau_2 and nu_2 during that
   residual pass.
2. The search pass over words 64 to 99 with tau_2 and nu_2. Once it has
   drained, the largest score gives the DMRS index.
3. Iterations i = 2 to N: fit pass over words 0 to 99 with the chosen
   hypothesis, drain, gain g_i, residual pass over words 0 to 99. The CORDIC
   gives tau_(i+1) and nu_(i+1) during the residual pass, and fit pass i+1
   follows residual pass i with no gap, because only the gain waits for a
   drain.

The DMRS index can only be searched once timing is roughly corrected: a
coherent sum over 240 subcarriers cancels itself at a timing offset near 1/240
of a symbol (about 140 ns at 30 kHz), and the wrong hypothesis then wins. So
iteration 1 fits PSS and SSS alone.

The record carries E and P of residual pass N, the gain g_N, the index, and
tau_(N+1) and nu_(N+1), the estimate after the last fit pass. With N = 1 the
EVM covers PSS and SSS only.

Record number
-------------

As of release 1.1, bits [63:48] of the record's beat 3 carry a 16-bit record
number, where release 1.0 sent zeros. The number is 0 in the first record
after reset and one more in each later record, wrapping from 65,535 to 0, so
the host can find a record that was lost or repeated between the block and
memory. The counter ``u_report.record_number`` advances on the transfer of a
record's last beat (``res_tvalid``, ``res_tready`` and ``res_tlast`` high). A
reset clears it, and a record cut off by reset does not count.

The port register clears ``res_tvalid`` at edge 2 of a reset, and the report
unit's reset leaf clears the counter from edge 3 on, so a last beat can be
taken at edge 1 or 2 but never at an edge that clears the counter. A record
whose last beat is taken at edge 2 or earlier is therefore whole and carries
its own number, and the first record after every reset carries 0. The
outcome for each edge is tabled in the "SSB beam analyzer interface"
document, section "Reset". It does not depend on whether the reset or the
advance has priority in the counter.

The counter runs on the ungated clock ``clk`` and is reset by the report
unit's reset leaf. It must not sit behind the record gate, because that gate
gives an edge only at reset or a record take, which in a plain workload comes
long after the last beat's transfer.

Gain
----

The gain is the correlation sum times the fixed reciprocal of the reference
energy, rounded half to even:

* C is saturated to 27 bits, [-2^26, 2^26 - 1], for each component.
* g = rhe(C R / 2^24), with R = 132104 (round(2^25/254)) after a fit pass
  over words 0 to 63 and R = 84308 (round(2^25/398)) after one over words 0
  to 99. rhe rounds half to even.
* g is saturated to 18 bits, [-2^17, 2^17 - 1], per component.

The reported power is \|g\|^2 = g_I^2 + g_Q^2 (36 bits, LSB 2^-32). The mean
received RE power is 0.5 \|g\|^2, since \|r\|^2 is 0.5.

Timing and frequency
--------------------

One CORDIC vectors each of S1, S4 and X into an angle, in 24-bit turn units,
exactly as follows for a sum (x, y):

1. Normalize. b is the bit length of (\|x\| OR \|y\|) (\|-2^47\| is taken as 2^47).
   If b = 0 the angle is 0. If b > 30, both are shifted right arithmetically
   by b - 30, else left by 30 - b.
2. If x < 0, (x, y) becomes (-x, -y) and the angle starts at 2^23, else at 0.
3. For i = 0 to 19, with 34-bit x and y: if y >= 0, (x, y) becomes
   (x + (y >>> i), y - (x >>> i)) and the angle adds A_i, else (x - (y >>>
   i), y + (x >>> i)) and the angle subtracts A_i, with A_i = round(atan(2^-i)
   2^24 / 2 pi) = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718,
   20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
4. The angle wraps to 24 bits and is read as signed.

With a1, a4 and aX the angles of S1, S4 and X:

* after a fit pass over words 0 to 63, dtau = a1;
* after a fit pass over words 0 to 99, dtau = (4 a1 + 3 a4 + 8) >>> 4, the
  spacing-1 estimate weighted 1/4 and the spacing-4 estimate (a4/4) weighted
  3/4, close to the inverse of their variances;
* dnu = (aX + 1) >>> 1, since the cross pairs lie two symbols apart;
* tau and nu add dtau and dnu and wrap at 24 bits.

The two slopes are kept apart: pooled, 126 pairs at spacing 1 and 72 at
spacing 4 gave 2.09 times the slope and the loop diverged. Pairs across word
boundaries double the spacing-1 pairs and let the inner noise terms cancel
along each segment, so the slope noise, and the EVM that it adds after
derotation, fall well below those of pairs inside words alone.

DMRS search
-----------

After the search pass, each hypothesis gets the score s_h = (C_hI >>> 8)^2 +
(C_hQ >>> 8)^2, with each shifted component saturated to 18 bits. The index
is the h with the largest score, the lowest h on a tie. The scores are formed
one hypothesis a cycle with one pair of multipliers.

Throughput
----------

Per SSB at two lanes, with about 19 cycles of drain, sum and gain between a
fit and a residual pass (reads per pass in parentheses):

======================================================  ====================
step                                                    cycles
======================================================  ====================
set-up of the reference generator                       6
iteration 1: fit (128), drain and gain, residual (128)  275
search (72), drain and scoring                          92
iterations 2 to N: fit (200), drain, residual (200)     419 each
final drain and record hand-over                        17; 4 at N = 1
total at N = 1, 2, 3 and 4                              377, 809, 1,228, 1,647
======================================================  ====================

At N = 1 the search is the last pass, and its drain ends with the record
taken, so only the 4 cycles of the hand-over follow it.

The CORDIC's 75 cycles for iteration 1 hide inside the 128-cycle residual
pass. The bench's workload run also fails when the period exceeds this
schedule, since a late turnaround can leave every record right and the goal
met.

The next SSB's passes start once the report unit has taken the previous
record, so the steady-state period is the above total while ingest keeps
up (305 cycles). The goal is at most 2,000 cycles per SSB at two lanes,
measured by the bench's workload run as ``FIGURE ssb_cycles
N``: the mean cycles between consecutive record starts over the steady part
of a sustained run at N = 4.

Pipeline
--------

Stages are counted in clock edges from the address register (A0) to the
accumulator update. The lane budget is at most ten.

=====  ================================================================
stage  action
=====  ================================================================
A0     address register with the word's tags (``ssba_seq``)
A1     SRAM captures the address; lane phase register phi = tau k + nu l
A2     read register behind the 8:1 bank mux (in each lane, beside its
       multipliers); phasor register
A3     four 16x16 partial products of y conj(P)
A4     z, rounded to 18 bits
A5     four partial products of z conj(r) (fit) or g r (residual)
A6     m or q, rounded to 18 bits
A7     operands: m and its slope and cross partners (fit), e = z - q and
       q (residual)
A8     four 18x18 (19x19) second-level partial products
A9     accumulate
=====  ================================================================

The search unit takes z from every lane at A4 and accumulates at A7. The
per-pass constants (tau, nu, g and the pass kind) are held in each lane in two
copies selected by the pass tag, so back-to-back passes and SSBs never mix,
and no broadcast net spans the block in one cycle. The sequencer writes the
copy of the next pass while the current one is in flight. No multicycle or
false path is used inside ``clk``.

Each 48-bit accumulator adds every cycle that its clock runs: the product
when valid, else zero. It restarts with the first valid product of a pass and
holds the finished sum in the cycle after the pass's last valid product,
when the sequencer takes it.

Clock, reset and test
---------------------

There is one clock, ``clk``, at 941 ps. Its tree reaches every flop and the
clock pin of every SRAM, which join the register tree rather than a separate
macro tree. Insertion delay is at most 350 ps at SS (so the chip can balance
the block against the FFT engine and the DMA), with a skew target of 40 ps,
and registers on port paths lie within 30 ps of the mean arrival. Clock
buffers and gates are SLVT: an LVT tree measured about 300 ps at this size
before the ICG level, leaving too little margin. Clock nets carry a
double-spacing rule on M5 to M7. The kit's M5 to M7 allow no double width
(their wire widths step from 24 to 120 nm and from 32 to 160 nm), so the rule
widens the spacing alone.

The router gives its clock layer range only to clock nets that reach no
register or macro clock pin, and it tells those pins from the timing views.
The route stage therefore makes its global routes in sessions that load no
timing views, where every clock net, leaves included, keeps to M5 to M7 and
reaches the pins below by via stacks; the timing repair in between reads
those routes as guides. ``make clock-layers`` (``scripts/clock_layers.py``)
reports the clock wiring by layer on the final DEF, and each layout's
figures are in its run record.

Clock gates are ``ssba_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``,
with the test enable on ``scan_en``: one for each lane's datapath, one for the
search correlators, one for the CORDIC and gain unit, and one for the record
register. A synchronous reset cannot clear registers behind a closed gate, so
every gate's enable is ORed with its reset leaf.

``rst_n`` is active low and synchronous. It is registered at the port and
fanned out through one more register level (``ssba_reset``), so a unit's reset
leaf is asserted two edges after ``rst_n`` is first sampled low. Only control
state is reset (valid bits, tags, counters, state machines, slot states);
datapath registers and the SRAMs are not. The minimum reset length is 4
cycles of ``rst_n`` low:

* edge 1 samples ``rst_n`` low into the port register, which clears
  ``re_tready`` and ``res_tvalid`` at edge 2;
* edge 2 asserts the reset leaves, which open every clock gate (the ICG latch
  passes its enable while the clock is low);
* edge 3 clears every control register, gated ones included;
* edge 4 is margin for the reset-leaf fan-out.

No pipeline needs flushing, since every valid bit is reset directly.
``re_tready`` is low from edge 2 until the second edge after ``rst_n`` is
first sampled high, and ``res_tvalid`` from edge 2 until the first record
after the reset, so a beat can still be taken at edges 1 and 2 (the interface
document, section "Reset"). Reset ends the SSB being ingested and any being
measured: their data are lost, every slot is free, and a record half sent is
cut off (the result DMA is reset with the block).

Full scan replaces every flop by a scan flop (ASAP7 scan flops have no
asynchronous reset, one reason the reset is synchronous). Eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by placement and balanced,
and ``scan_en`` is buffered as a tree. In the RTL the scan outputs are tied
low until the chains are stitched. Mode ``func`` holds ``scan_en`` at 0 at 941
ps. Mode ``shift`` holds it at 1 at 5.0 ns. Capture uses the functional
constraints. The flow's own constraints leave ``scan_en`` free, so the flow
times and repairs hold on functional and shift paths together: the timer
passes no edge through an ICG whose test enable is held at 1. Only sign-off's
modes add the case analysis.

RTL freeze
----------

The RTL was first frozen at commit c739c38, at four lanes, after the first
full pass to GDS. The change to two lanes after trial synthesis (the design
review's findings T1 to T3) reopened it, and the RTL is frozen a second time
at commit 23db365. At the 54% starting utilization the die is 195.426 x
140.400 um (die_area_um2 = 27,438) and the core 191.106 x 136.080 um
(route-5, ``runs/lanes2_signoff.rst``). The die area is held to a goal of at
most 27,500 um2, which sign-off's ``goals`` check judges. Later RTL changes
need a reason from a report, a review finding or a failing test, named in
the commit. Release 1.0 is this RTL with the flow of route-5.

1.2 GHz speed grade
-------------------

The grade ``ssba_fast`` (release 2.0) is release 1.1's design, cycle for
cycle, for a derivative chip whose FFT engine, result DMA and both analyzer
copies run at 1.2 GHz. The RTL is release 1.0's with the record-number patch.
Ports, pipeline, pass schedule (1,647 cycles per SSB at N = 4), SRAMs, modes,
clock gates and the eight scan chains stay as above. Only the implementation
changes, and the block drops into release 1.0's place on the chip, with the
same die (195.426 x 140.400 um), core (191.106 x 136.080 um), pin positions
and pin order.

=================================  ==============  ==============
item                               release 1.1     grade
=================================  ==============  ==============
``func`` period                    941 ps          833 ps
setup and hold uncertainty         28 ps, 8 ps     28 ps, 8 ps
``re_*`` input delay               380 ps          347 ps
``re_tready`` output delay         420 ps          382 ps
``res_*``, ``rst_n``, scan ports   470 ps          426 ps
``shift``                          5.0 ns, 40%     unchanged
SRAM power for IR drop             1.2 mW each     1.36 mW each
=================================  ==============  ==============

Jitter and margin do not shrink with the period, so the uncertainty stays.
Each outside budget D holds a part F that does not shrink either: the
neighbour's clock-to-output at SS (about 50 ps), the skew between two
balanced trees of up to 350 ps under 5% OCV (about 30 ps) and the top-level
wire between adjacent blocks (about 10 ps), so F = 90 ps. The rest scales
with the period:

    D' = F + (D - F) x 833/941

which gives 346.7, 382.1 and 426.4 ps, taken as 347, 382 and 426 ps. The
block's own share of a port path therefore shrinks by more than the period:
the ``res_tready`` path to the result register gets 833 - 426 - 28 = 379 ps,
against 443 ps at 941 ps. The integration notes state F, so the chip can
replace these figures with its own.

Insertion delay (at most 350 ps at SS), the port-register window (30 ps),
the skew target, the routing layers (signals on M2 to M7, the clock on M5 to
M7 with its spacing rule), IR drop (1.5% per rail), the Vt limits and the die
area goal are those of release 1.0.

* The floorplan takes release 1.0's die, core, SRAM row and pins as given.
  The starting utilization follows from the synthesized area and is
  reported, not targeted, and every placement window must stay at or under
  65% after scan and repair.
* Scan chains are stitched again from the new placement: eight chains on
  the same ports.
* The Vt plan is the main lever. SLVT may take up to 32% of the cells
  (release 1.0 used 9% before its leakage recovery), and LVT is free down to
  the RVT floor of 35%. Synthesis and repair choose among all three Vt at
  SS, and the leakage recovery then moves cells with slack at both corners
  back toward RVT, last, as in release 1.0. Clock buffers and gates stay
  SLVT.
* No RTL change and no multicycle or false path is planned. The lane uses
  all ten stages (A0 to A9 above), and the bench holds the pass schedule.

SRAM clock gating (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 of the grade stops each SRAM bank's clock in the cycles that
the bank is not used. The SRAM's Liberty view charges 1.345 pJ on every
clock edge whatever ``ce_in`` is, so the eight ungated banks cost 25.8 mW
of release 2.0's 64.5 mW at 1.2 GHz. A bank is enabled in 1,528 read and
200 write cycles of each SSB's 8 x 1,647 bank-cycles (13.1%). The workload
power at TT must be at most 48.0 mW, an estimate that rests on the SRAM's
view. A real SRAM disabled by its chip enable may already save part of its
clock energy internally.

The RTL is release 1.0's with the record-number patch and then the SRAM
clock-gate patch (``eco/sram_clock_gate_rtl.patch``). The patch puts one
``ssba_clock_gate`` (``g_bank[n].u_clock_gate``) in front of each bank:

================  ==========================================================
gate pin          connection
================  ==========================================================
``clk``           ``clk``
``enable``        the bank's enable, ``bank_write || bank_read``, which also
                  drives the SRAM's ``ce_in``
``test_enable``   ``scan_en``, as on every other gate of the block
``gated_clk``     the SRAM's ``clk``
================  ==========================================================

Ports, the pass schedule and every port's cycle behaviour stay as in release
2.0. A disabled bank keeps its read data on ``rd_out``, and the bank mux
selects a bank only in the cycle after that bank was read, so the data
that the lanes register at A2 do not change. The release 1.1 bench runs
unedited on this RTL.

* Shift. ``scan_en`` opens every bank's gate, so the SRAMs see the clock as
  in release 2.0. Their enables then follow the shifting registers, and the
  contents after a shift are undefined, as before.
* Reset. The bank enables come from ingest's and the sequencer's control
  registers, which reset clears, so every bank's clock stops from the third
  edge of a reset until the first write. Reset does not clear the contents.
* Clock tree. The tree stage drives each SRAM clock pin from a BUFx12f at
  the foot of the SRAM's channel. The buffer takes its input from the net
  that the pin was on, which is now the gate's output, and the gate is
  placed beside the buffer. The gate then drives about 2 fF, and the
  buffer drives the 42 um channel up to the pin. The tree balances the
  gate's clock pin with the registers, and the SRAM pin follows it by the
  gate and the buffer. Insertion stays at most 350 ps to every flop and
  SRAM pin, and the port-register window of 30 ps applies to port
  registers alone.
* Enable timing. The enable path runs from ingest's write bank and the
  sequencer's read slot through the bank decode to the gate's ``ENA``. Its
  budget counts from the gate's clock pin: the period less the setup
  uncertainty (28 ps), the gate's enable setup and OCV on the gate's clock.
  No multicycle or false path is used.

Derivative with 128-word SRAMs (release 3.0)
--------------------------------------------

The derivative ``ssba_compact`` is release 2.1's function for a chip that
places two analyzers and wants the smallest block. The store uses words 0
to 99 of each bank (slot s owns banks 2s and 2s+1, and each holds the
slot's 100 words), so 1,248 of the 2,048 words were never written. The
kit's ``fakeram7_128x64`` holds the 100 words with 28 to spare in half the
height. The RTL is release 1.0's with the record-number patch, the SRAM
clock-gate patch and then ``compact/sram128_rtl.patch``, which makes
``ssba_sram`` instantiate the new macro with address bits [6:0]. Ports,
pipeline, pass schedule (1,647 cycles per SSB at N = 4), modes, clock gates
and the eight scan chains are those of release 2.1, cycle for cycle.

===================  ======================  ======================
item                 ``fakeram_256x64``      ``fakeram7_128x64``
===================  ======================  ======================
words x bits         256 x 64                128 x 64
outline              16.72 x 42.0 um         16.72 x 21.6 um
address              ``addr_in[7:0]``        ``addr_in[6:0]``
signal pins          139 on M4, west edge,   138 on M4, west edge,
                     0.288 um pitch          0.144 um pitch
===================  ======================  ======================

The two Liberty views hold the same access time, setup and hold, pin
capacitance, energy per edge and leakage. Both are typical only, so the
new macro's arcs keep the 10% derate.

The store's word address never exceeds 99, because every read and write
address counts within one slot's 100 words, and the wrapper's bit 7 is a
constant zero. The project's behavioural model of the macro
(``compact/fakeram7_128x64_model.sv``) writes plainly, registers its read
data and reports every enabled access at word 100 or above as an error, so
every RTL and netlist run checks the range that the store relies on. The
check leaves out the first three edges of the macro's clock, while reset
reaches the store's enable registers, and is off in the project's scan
shift simulation, where the scanned state drives the enables.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows from the derivative's own synthesized netlist at 941 ps
(8,488 um2 of standard cells, 62,928 cells) and the SRAMs' 2,889 um2 at
release 1.0's 54% starting utilization and 1.4:1, with release 1.0's core
margin (run compact-trial):

================  ===========================
core              171.720 x 123.120 um
die               176.040 x 127.440 um
die area          22,434.5 um2 (goal 22,900)
utilization       53.81%
aspect            1.395
================  ===========================

The plan of release 1.0 stands: one SRAM row flush with the north core
edge, four pairs with bank 2s mirrored and bank 2s+1 unrotated facing a
shared channel free of standard cells, slot 0 westmost, ``re_*`` on the
west edge, ``res_*`` on the east edge and scan on the south edge in release
1.0's order. Each channel carries 274 signal nets and two SRAM clocks in
21.6 um of height. A global route on the trial placement left no overflow
on any layer with 8 um channels, so the channels keep release 1.0's width
(8.046 um in whole sites) and the row is 165.94 um long. The densest 10 um
placement window is 61.9% as the placement stage counts it, with its tap
cells, and 60.5% in the floorplan check, which leaves them out, under the
65% limit. The pins are at new positions, so the block is not a drop-in
for release 1.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macro charges the same energy per clock edge as the 256-word one, and
one gate per bank runs its clock in 13.1% of cycles as in release 2.1.
The workload power at TT must be at most 40.0 mW, an estimate on the SRAM's
view; the plan estimated about 37 mW. Sign-off's ``power`` gives
35.43 mW on the bench's workload at TT, 13.41 mW of it the SRAMs, 3.41 mW
the clock and 1.10 mW leakage (run compact-1). The supply mesh keeps
release 1.0's pitch and layers, laid out anew for the outline (16 VDD and
16 VSS straps on M9 at 10.8 um), with the SRAMs' M4 supply pins joined to
it. The static IR drop, with each SRAM at its Liberty power plus 1.2 mW and
ideal supplies on the M9 pins, is 0.86% on VDD and 0.77% on VSS against
the 1.5% per rail (sign-off ``ir``, run compact-1). Both figures rest on
the SRAM's typical-only view and are estimates.

Figures of run compact-1
~~~~~~~~~~~~~~~~~~~~~~~~

Setup slack at SS +15.3 ps and hold slack at FF +9.8 ps on the extracted
parasitics, 28 ps and 8 ps uncertainty and 5% OCV; insertion at SS 180.2
to 203.6 ps to every flop and SRAM clock pin; port registers within 9.6 ps
of the mean arrival; SLVT 6.5% and RVT 73.5% after the leakage recovery,
which takes the standard cells' leakage at TT 25 C from 88.2 to 61.6 uW;
1,647 cycles per SSB. The run record is ``runs/compact_signoff.rst``.
