=========================
compass-acq specification
=========================

compass-acq finds the handover preamble in the four subarray sample streams of the
terminal's flat-panel array, refines its frequency and then tracks it. Each subarray
delivers four beams, one beam-sample every four cycles of the 140 MHz clock, so each
beam runs at 8.75 Msps (one sample every 16 cycles). The front end cannot be stalled,
and every partition must take one beam-sample every four cycles without pause.

The block is built in two levels. The partition ``subarray_corr`` serves one subarray.
It is hardened once and placed four times. The top ``compass_acq`` holds the four
copies and everything they share: the oscillator, the combiner and detector, the
capture and refinement, the tracking loop, the result stream, the register port and
the test access port. Everything runs on ``clk`` (140 MHz, 7.1428 ns), apart from the
register port and the test access port, which run at 20 MHz.

The ports, registers and records are given in the compass-acq interface. This
document gives the arithmetic, the schedules, the floorplan and clocking, and the
derivation of the main sizes and margins.

Names
=====

The names below are used by the RTL, the constraints, the flow and the sign-off limits.

=================================  ==================================================
Item                               Name
=================================  ==================================================
top module                         ``compass_acq``
partition module                   ``subarray_corr``
partition instances                ``u_subarray0`` (NW, R0), ``u_subarray1`` (SW, MX),
                                   ``u_subarray2`` (NE, MY), ``u_subarray3`` (SE, R180)
clocks (SDC name = port)           ``clk``, ``rp_clk``, ``tp_tck``
resets                             ``rst_n``, ``rp_rst_n``, ``tp_trst_n``
modes                              ``func``, ``shift``
top port prefixes                  ``fe_`` (west), ``dm_`` (east), ``rp_`` and ``tp_``
                                   (south)
sizing parameter                   ``N_LANES`` on ``subarray_corr``, legal 1 to 4
partition SRAMs                    ``u_lag_ram``, ``u_psum_ram0``, ``u_psum_ram1``
                                   (RM_IHPSG13_2P_256x32_c2_bm_bist)
top SRAMs                          ``u_capture_ram0``, ``u_capture_ram1``
                                   (RM_IHPSG13_1P_256x32_c2_bm_bist)
wrappers                           ``sram_2p_256x32``, ``sram_1p_256x32``,
                                   ``clock_gate``, ``sync_cell``, ``reset_sync``
throughput figure                  ``FIGURE beam_msps X`` from the workload run
=================================  ==================================================

Partition subarray_corr
=======================

Data path
---------

A beam-sample passes the following stages. Every partition input is registered at the
boundary and every output comes straight from a register.

=====================  ===========================  ====================================
Stage                  Unit                         Work
=====================  ===========================  ====================================
input registers        port boundary                sample, beam, valid, phasor, cfg bus
derotator              ``derotator``                sample times phasor, one 32-bit word,
                                                    on one multiplier over two cycles
lag line               ``lag_line``, ``u_lag_ram``  read x[n-L], then write x[n]
differential product   ``diff_product``             d[n] = x[n] conj(x[n-L]), shifted, on
                                                    one multiplier over four cycles
                                                    (parallel at N_LANES = 4)
tap history            ``tap_history``              the 15 d before d[n] per beam (31 at
                                                    N_LANES = 4); d[n] is tap 0
segment lanes          ``segment_lane`` x N_LANES   one segment sum per lane per cycle
partial sums           ``psum_engine``,             T_s[n] = y_s[n] + T_s+1[n-16]
                       ``u_psum_ram0/1``
coefficient store      ``coeff_store``              128 two-bit codes
warm-up                ``warmup_ctrl``              sample count per beam since restart
memory test            ``mbist_engine``             March C- on the three SRAMs
output registers       port boundary                ``corr_*``, ``in_overrun``,
                                                    ``mbist_*``
=====================  ===========================  ====================================

Arithmetic
----------

All arithmetic is two's complement and bit-exact with the reference model in
``model/``. ``sat16`` clamps to [-32768, 32767], and ``>>>`` is an
arithmetic shift right. Each beam b keeps its own sample index n, counted from 0 at the
last restart.

Derotator. The sample s and the phasor p have 12-bit I and Q. The product is rounded
to a 16-bit word per component::

    x_I = (sI*pI - sQ*pQ + 128) >>> 8
    x_Q = (sI*pQ + sQ*pI + 128) >>> 8

It cannot overflow, because no phasor component reaches -2048 (the table holds
round(2047 cos) and -round(2047 sin)). The 32-bit lag word is {x_I, x_Q}.

Lag line. For L = LAG (1 to 64), x[n-L] is read from ``u_lag_ram`` at
{beam, (wp_b - L) mod 64} and x[n] is written at {beam, wp_b}, where wp_b is n mod 64.
If n < L the read data is replaced by zero.

Differential product. With xL = x[n-L], the 33-bit products are::

    v_I = x_I*xL_I + x_Q*xL_Q
    v_Q = x_Q*xL_I - x_I*xL_Q
    d   = sat16((v + (SHIFT > 0 ? 2^(SHIFT-1) : 0)) >>> SHIFT)    per component

SHIFT is 0 to 31. A full-scale noise input and a weak preamble need different shifts,
which is why SHIFT is a register and why every saturation is reported.

Coefficients. c[k], k = 0..127, is a two-bit code. COEFF[i] bits [2j+1:2j] hold
c[16i+j]. The code rotates d by a multiple of 90 degrees::

    rot(0, d) = ( d_I,  d_Q)
    rot(1, d) = (-d_Q,  d_I)
    rot(2, d) = (-d_I, -d_Q)
    rot(3, d) = ( d_Q, -d_I)

Segments (N_LANES 1 to 3). The lanes read the last 16 d of the sample's beam, with
d[m] = 0 for m < 0 since the restart. Tap 0, d[n] itself, comes from the differential
product's output register, which holds it through every slot of its beam-sample. The
tap history holds d[n-1] to d[n-15] of each beam and takes d[n] after the last slot.
For s = 0..7::

    y_s[n] = sum over j = 0..15 of rot(c[16s+j], d[n-j])        (21 bits)
    T_8    = 0
    T_s[n] = sat16(y_s[n] + T_s+1[n-16])                        per component
    T_s[m] = 0 for m < 0

Unrolled, T_0[n] is the sum of rot(c[k], d[n-k]) over k = 0..127, so c[k] pairs with
d[n-k]. For a preamble of symbol codes pre[0..127] and lag L, the matching
coefficients are c[k] = (pre[127-k-L] - pre[127-k]) mod 4 for 127-k >= L and 0
otherwise, and the correlation peaks on the preamble's last sample. With LAG's FRAMED
bit set, the taps with k + L > 127 are left out of the sum (Framed window).

Segments (N_LANES = 4). Lanes work in pairs on 32-tap segments s = 0..3 over a
32-deep tap history::

    y_s[n] = sum over j = 0..31 of rot(c[32s+j], d[n-j])
    T_4    = 0
    T_s[n] = sat16(y_s[n] + T_s+1[n-32])

Output. ``corr_iq`` = T_0[n] with I in [31:16] and Q in [15:0]. ``corr_valid``
pulses for n >= L + 127, when the whole 128-tap window holds data written since the
restart. ``corr_clip`` is set with it when d[n] or any T_s[n] of this beam-sample
saturated.

Word widths
-----------

=====================  ===============  =============================================
Quantity               Width            Note
=====================  ===============  =============================================
sample, phasor         12 + 12          two's complement
derotated x            16 + 16          one lag word
product v              33 + 33          before the shift
d                      16 + 16          saturated
segment sum y_s        21 + 21          16 or 32 taps of 16 bits
partial sum T_s        16 + 16          saturated, one SRAM word
correlation T_0        16 + 16          ``corr_iq``
combined C             18 + 18          sum of four partitions
magnitude P            32 unsigned      ((C_I >>> 2)^2 + (C_Q >>> 2)^2)
noise floor F_b        32 + 16          unsigned, integer and fraction
NCO phase              32               phasor from [31:24]
NCO frequency          48               freq [47:24] and fraction [23:0], signed
NCO rate               24               signed
lag products R(m)      40 + 40          refinement
angle sum S            19               refinement
=====================  ===============  =============================================

Restart and warm-up
-------------------

The lag words and partial sums hold stale data after a reset, after a change of lag,
shift or coefficients, and after a memory test. Rather than clear the SRAMs, each
partition restarts every beam's sample index n on any of these events:

* reset (``rst_n``),
* an accepted cfg write to LAG, SHIFT or COEFF (a LAG write whose bits [6:0] are 0 or
  above 64 is ignored and restarts nothing),
* the end of a memory test.

A restart sets n to 0 for all four beams and clears the tap history. It also drops
every beam-sample accepted before it: none of them raises ``corr_valid`` after the
restart's cycle, and nothing that they still write is read as data of the new run. A
memory test's start drops them the same way. Until a beam has
written L lag words, its lag reads return zero. Until it has written 16 partial sums
per segment (32 at N_LANES = 4), its partial-sum reads return zero. This is the same
as starting from cleared memories, and it keeps unknown SRAM contents out of every
sum in simulation. ``corr_valid`` stays low for the first L + 127 samples of each
beam, so the longest warm-up is 191 beam-samples (3,056 cycles at four beams).

The count saturates above 191, and only its low six bits (the lag write pointer) wrap.

Overrun
-------

A sample at the partition's ports is accepted when either of these holds:

* it comes at least K cycles after the previous accepted sample, with K = 8, 4, 4 and 2
  at N_LANES = 1, 2, 3 and 4 (the schedule length of the next section),
* it is the first since a restart, including a sample in the restart's own cycle (the
  cycle in which ``cfg_we`` brings an accepted write, or the first cycle after a memory
  test), whatever its spacing.

An accepted sample takes the next index n of its beam, and the first of a run takes
n = 0. Any other sample is dropped without advancing n, and ``in_overrun`` pulses for one
cycle. Samples during a memory test are neither accepted nor counted, and pulse nothing.

Partial-sum schedule
--------------------

One beam-sample occupies K cycles of the lanes. Slot cycle c = 0..K-1 counts from the
cycle in which the sample's d enters the lanes. In each slot a lane computes one
segment, and the partial-sum engine reads T_s+1[n-16] in the slot where segment s
starts and writes T_s[n] (s >= 1) later.

``u_psum_ram0`` holds T_1 to T_3 at address {beam[1:0], s-1 [1:0], n mod 16 [3:0]}.
``u_psum_ram1`` holds T_4 to T_7 at {beam, s-4, n mod 16}. T_0 is not stored. Port A of
each two-port SRAM only reads and port B only writes. The read of T_s[n-16] and the
write of T_s[n] use one address, so every write follows the read of its address by at
least two cycles, and no cycle ever reads and writes one address.

At N_LANES = 2 (K = 4) lane 0 computes s = 3, 2, 1, 0 and lane 1 s = 7, 6, 5, 4. Segment
7 needs no read, so in slot 0 the read port of ``u_psum_ram1`` serves lane 0's read of
T_4. Each SRAM then sees at most one read and one write per cycle.

====  ==============  ==============  ================  ================
slot  lane 0          lane 1          ram0 port A read  ram1 port A read
====  ==============  ==============  ================  ================
0     s = 3           s = 7           none              T_4[n-16]
1     s = 2           s = 6           T_3[n-16]         T_7[n-16]
2     s = 1           s = 5           T_2[n-16]         T_6[n-16]
3     s = 0           s = 4           T_1[n-16]         T_5[n-16]
====  ==============  ==============  ================  ================

The schedules for every N_LANES:

========  ==  ===================================  ================  =============  ============
N_LANES   K   segments per slot c                  reads per sample  rate per beam  tap history
========  ==  ===================================  ================  =============  ============
1         8   lane 0: s = 7-c                      7                 4.375 Msps     1 + 15
2         4   lane 0: s = 3-c, lane 1: s = 7-c     7                 8.75 Msps      1 + 15
3         4   as N_LANES = 2                       7                 8.75 Msps      1 + 15
4         2   pair 0: s = 1-c, pair 1: s = 3-c     3                 17.5 Msps      1 + 31
========  ==  ===================================  ================  =============  ============

* N_LANES = 1 reads T_7 to T_1 in slots 1 to 7 and takes one beam-sample per eight
  cycles, so it cannot keep up with this front end.
* N_LANES = 3 builds the N_LANES = 2 hardware and gains no rate over it: K = 4,
  8.75 Msps per beam and the same synthesized cells (run record N_LANES 1 to 4).
  Each partial-sum SRAM has one read port (A) and one write port (B). A
  beam-sample reads T_1 to T_7 of n-16 and writes T_1 to T_7 of n, so the two SRAMs
  need at least four cycles for its seven reads and seven writes, which two lanes
  already take. Three lanes would finish the eight segments in three cycles, where
  the ports give only six reads and six writes.
* At N_LANES = 4 lanes 0 and 1 form pair 0 and lanes 2 and 3 pair 1, each on 32-tap
  segments. ``u_psum_ram0`` holds T_1 at {beam, 0, n mod 32} and ``u_psum_ram1`` holds
  T_2 and T_3 at {beam, s-2, n mod 32}. Slot 0 reads T_2[n-32] for pair 0, slot 1 reads
  T_1[n-32] and T_3[n-32].

At N_LANES = 1, 2 and 4 each lane adds 4.375 Msps per beam. The planned size is
N_LANES = 2, the smallest setting that sustains 8.75 Msps per beam.

Access cycles
-------------

Cycle 0 is the cycle in which ``in_valid`` is high at the partition pins. An access in
cycle t has its enable and address at the SRAM pins during cycle t and is taken by the
macro at the edge that ends cycle t. Read data is in the output register from cycle
t+2. These cycles hold for every N_LANES:

================================================  ===========
Event                                             Cycle
================================================  ===========
input register (sample, phasor)                   1
``in_overrun`` for a dropped sample               2
derotator's first step (high phasor bits)         2
derotated-sample register                         3
``u_lag_ram`` read x[n-L] at {beam, n-L mod 64}   3
``u_lag_ram`` write x[n] at {beam, n mod 64}      4
differential product's steps (one nibble each)    6 to 9
d[n] register (tap 0)                             10 to 9 + K
first slot (c = 0)                                10
history takes d[n] (end of the last slot)         9 + K
================================================  ===========

In general, segment s of lane group g runs in slot c = (g+1)K - 1 - s, reads T_s+1 in
cycle 10 + c and writes T_s[n] (s >= 1) in cycle 13 + c. ``corr_valid`` is high in
cycle 13 + K. Every partial-sum read comes two cycles before the write of the same
word.

N_LANES = 2 and 3 (K = 4):

=================  ===============  =====
Access             SRAM             Cycle
=================  ===============  =====
read T_4[n-16]     ``u_psum_ram1``  10
read T_3[n-16]     ``u_psum_ram0``  11
read T_7[n-16]     ``u_psum_ram1``  11
read T_2[n-16]     ``u_psum_ram0``  12
read T_6[n-16]     ``u_psum_ram1``  12
read T_1[n-16]     ``u_psum_ram0``  13
read T_5[n-16]     ``u_psum_ram1``  13
write T_3[n]       ``u_psum_ram0``  13
write T_7[n]       ``u_psum_ram1``  13
write T_2[n]       ``u_psum_ram0``  14
write T_6[n]       ``u_psum_ram1``  14
write T_1[n]       ``u_psum_ram0``  15
write T_5[n]       ``u_psum_ram1``  15
write T_4[n]       ``u_psum_ram1``  16
``corr_valid``                      17
=================  ===============  =====

N_LANES = 1 (K = 8):

=================  ===============  =====
Access             SRAM             Cycle
=================  ===============  =====
read T_7[n-16]     ``u_psum_ram1``  11
read T_6[n-16]     ``u_psum_ram1``  12
read T_5[n-16]     ``u_psum_ram1``  13
read T_4[n-16]     ``u_psum_ram1``  14
read T_3[n-16]     ``u_psum_ram0``  15
read T_2[n-16]     ``u_psum_ram0``  16
read T_1[n-16]     ``u_psum_ram0``  17
write T_7[n]       ``u_psum_ram1``  13
write T_6[n]       ``u_psum_ram1``  14
write T_5[n]       ``u_psum_ram1``  15
write T_4[n]       ``u_psum_ram1``  16
write T_3[n]       ``u_psum_ram0``  17
write T_2[n]       ``u_psum_ram0``  18
write T_1[n]       ``u_psum_ram0``  19
``corr_valid``                      21
=================  ===============  =====

N_LANES = 4 (K = 2):

=================  ===============  =====
Access             SRAM             Cycle
=================  ===============  =====
read T_2[n-32]     ``u_psum_ram1``  10
read T_1[n-32]     ``u_psum_ram0``  11
read T_3[n-32]     ``u_psum_ram1``  11
write T_1[n]       ``u_psum_ram0``  13
write T_3[n]       ``u_psum_ram1``  13
write T_2[n]       ``u_psum_ram1``  14
``corr_valid``                      15
=================  ===============  =====

Accepted beam-samples are at least K cycles apart, so the reads of one beam-sample and
those of the next never share a cycle on one port, and neither do the writes. An
address is read and then written two cycles later by one beam-sample, and it is not
touched again until the same beam's sample 16 (32 at N_LANES = 4) later.

Framed window
-------------

Release 1.2 adds a window to the correlation for framed traffic, where data fill the
time between preambles. Tap k pairs preamble symbol 127 - k with the sample L earlier,
so the L taps k = 128 - L to 127 pair the preamble's first symbols with the data before
it. No coefficient code can zero a tap, because every code is a rotation. Bit 7 of LAG,
FRAMED (reset 0), leaves these taps out.

A cfg LAG write is accepted, as before, when its bits [6:0] are 1 to 64. It then sets L
from bits [6:0] and FRAMED from bit 7. A rejected write changes neither, and bits
[31:8] are ignored. With FRAMED set, tap k contributes zero unless k + L <= 127::

    w[k]   = 1 if FRAMED = 0 or k + L <= 127, else 0
    y_s[n] = sum over j = 0..15 of w[16s+j] rot(c[16s+j], d[n-j])     (N_LANES 1 to 3)
    y_s[n] = sum over j = 0..31 of w[32s+j] rot(c[32s+j], d[n-j])     (N_LANES = 4)

The partial sums, their saturation and the warm-up are those of Arithmetic and Restart
and warm-up, so a tap whose d comes from before the restart still counts as zero. With
FRAMED clear every w[k] is 1 and the correlation is exactly that of release 1.1.

At the preamble's last sample n, tap k holds d[n-k] = x[n-k] conj(x[n-k-L]). Its first
sample is preamble symbol 127 - k. Its second is symbol 127 - k - L when k + L <= 127,
and a sample before the preamble otherwise. The window therefore keeps exactly the
128 - L lag products whose two samples both lie inside the preamble, and T_0 at the
peak is their sum, whatever data precede the preamble. The coefficients of a single
preamble (Arithmetic) match these taps, and the codes of the masked taps do not matter.
Away from the preamble T_0 is a sum of 128 - L products of data, which the frame gate
keeps away from the loop (Frame gate).

FRAMED changes only with an accepted LAG write, which restarts the warm-up and the
combiner, and every noise floor is seeded from correlations with
the window in force. ``corr_valid``, n_peak and the warm-up's length do not change.

Each lane masks its taps by their k, as its schedule assigns them (Partial-sum
schedule). In slot c, with K cycles per beam-sample:

=========  ===========================================  ==============================
N_LANES    segment in slot c                            k of the lane's tap j (0..15)
=========  ===========================================  ==============================
1, 2, 3    lane l: seg = (l+1)K - 1 - c                 16 seg + j
4          pair g (lanes 2g and 2g+1):                  32 seg + 16h + j in lane 2g+h
           seg = (g+1)K - 1 - c
=========  ===========================================  ==============================

N_LANES = 3 builds the two-lane hardware and uses its map. If tap 0 of a lane holds
k = B in a slot, the lane keeps its taps j < 128 - L - B there, none when that is 0 or
less and all 16 when it is 16 or more.

At N_LANES = 4 and L = 16 the window keeps k <= 111:

====  =========  =================  =================  =========  =================  ===================
slot  pair 0     lane 0             lane 1             pair 1     lane 2             lane 3
====  =========  =================  =================  =========  =================  ===================
0     seg 1      k 32-47, kept      k 48-63, kept      seg 3      k 96-111, kept     k 112-127, masked
1     seg 0      k 0-15, kept       k 16-31, kept      seg 2      k 64-79, kept      k 80-95, kept
====  =========  =================  =================  =========  =================  ===================

Lane 3 masks all 16 of its taps in slot 0, where it holds the straddling taps. A map
that took tap j of either lane of a pair as k = 32 seg + j would place lane 3 at
k = 96 to 111 in that slot and mask nothing, and the straddling taps would stay in the
sum. At L = 64 the boundary falls on a 32-tap edge, pair 1 is masked whole in both
slots under either map, and the two maps give the same sums. Only a lag that is not a
multiple of 32, such as 1 or 16, tells them apart. At L = 1 the window masks k = 127 alone, tap 15 of
lane 3 in slot 0.

The FRAMED flop sits with the LAG register. Each lane's 16-bit mask is computed one slot
ahead from the next slot, as the lane's coefficients are, and registered in
``psum_engine``. ``segment_lane`` ANDs it into every tap's valid, tap 0 included, whose
valid was a constant 1 in release 1.1. The mask joins neither the complex multiply of
``diff_product``, which is the partition's worst path, nor the lanes' adders.

SRAM read margin and input hold
-------------------------------

At the slow corner (1.08 V, 125 C) the two-port macro's read data leaves about 5.3 ns
after its clock at typical input slew and load. The read path then has::

    7.143 - 0.21 (uncertainty) - 5.3 x 1.05 (access, derated) = 1.37 ns

Less the capture register's setup (about 0.15 ns) and the derate on the clock paths
(about 0.1 ns), about 1.1 ns is left for the wire. Every SRAM output therefore goes
straight into a register placed at its pins, with no logic between, and arithmetic on
read data starts in the next cycle.

Every SRAM input is driven from a register. The data and bit-mask inputs need up to
1.03 ns of hold at the slow corner with fast slews, and the address up to 0.85 ns,
while a scan flop's clock-to-output is about 0.4 ns. We budget one or two
``sg13g2_dlygate4sd3_1`` (16.3 um2) per data and address input, which is about
10,000 um2 per partition. Bit-mask inputs that nothing needs are tied, so they need
no delay cells, and the DLY pins are tied to 1 as the macro requires.

Memory test
-----------

``mbist_engine`` runs March C- on the three SRAMs through their BIST ports, with
backgrounds 0x00000000 and 0xFFFFFFFF::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Writes use port B and reads port A. The macro forbids any access in the cycle before
and the cycle after its BIST enable changes. The engine therefore holds the functional
enables low from one cycle before ``BIST_EN`` rises to one cycle after it falls, issues
no BIST access in those cycles, and the wrappers assert the rule in simulation. While
the test runs, ``corr_valid`` stays low and arriving samples are ignored. The end of
the test restarts the warm-up. In the engine, ``BIST_EN`` rises two cycles after busy
and falls two cycles after the last access, and busy stays up two cycles longer. A run
makes one access per cycle, ten per word, so it takes 2,560 cycles plus six of entry
and exit. ``mbist_fail`` bits are sticky: [0] ``u_lag_ram``,
[1] ``u_psum_ram0``, [2] ``u_psum_ram1``.

Top compass_acq
===============

=================  =========================================================================
Unit               Work
=================  =========================================================================
``fe_pocket``      capture registers for the four sample buses, launch registers for
                   ``fe_bsel_*``, at the west channel mouth
``sample_fanout``  one register stage per partition in the spine, and the raw samples
                   for capture
``nco``            phase, frequency and rate in 24-bit adds with registered carries,
                   phasor table and phasor register
``phasor_fanout``  one register stage per partition, equal in all four
``combiner``       sum of the four correlations, magnitude, noise floor per beam,
                   threshold, peak search, beam select
``capture``        writes 128 samples per subarray of the selected beam into the
                   capture SRAMs
``refine``         phase-slope frequency estimate over lags 1 to 8
``track_loop``     frequency and rate loop driving ``nco``, loaded from ``refine``,
                   with the hold and the frame gate
``result_stream``  64-bit records on ``dm_*``, valid/ready slice in the spine, skid
                   buffer at the east pins
``reg_port``       rp_clk handshake into the clk register file
``tap_ctrl``       JTAG-style TAP for memory-test control and status
``mbist_ctrl``     starts the four partition engines and its own on the capture SRAMs,
                   collects done and fail for all 14 SRAMs
=================  =========================================================================

Phasor broadcast
----------------

The four partitions must see one phasor at one latency, or the beams would not add
coherently in the combiner. Equal latency comes from equal register counts, not from
equal wires. From the NCO's phasor register to the derotated-sample register there
are four cycles in every partition:

1. the top's broadcast register in ``phasor_fanout``,
2. the partition's input register,
3. the derotator's first step,
4. the derotated-sample register.

The limit is seven. Release 1.3 took five, with a second multiplier stage; the derotated
word is not used before the lag write in cycle 4, so the ports do not see the
difference. The sample takes two stages from the ``fe_`` pins to the partition
pins (``fe_pocket``, ``sample_fanout``), and the phasor takes two from the NCO's phase
register (the phasor register and ``phasor_fanout``). A sample on the ``fe_`` pins in
cycle t is therefore derotated with the phasor of the NCO phase held in cycle t, in all
four partitions.

Oscillator
----------

The oscillator must follow the Doppler of a pass. We take an S-band carrier of 2.0 GHz
and a circular orbit at h = 500 km, used down to 45 degrees elevation. With R = 6,371 km,
r = R + h = 6,871 km and v = sqrt(GM/r) = 7,617 m/s, the range rate of a pass through the
zenith is v (R/r) cos(elevation), and its change is largest at the zenith::

    Doppler at 45 degrees  = f_c/c x v (R/r) cos 45  = 6.671/m x 4,994 m/s   = +-33.3 kHz
    Doppler rate at zenith = f_c/c x v^2 R/(r h)     = 6.671/m x 107.6 m/s^2 = -718 Hz/s

The pass lasts about 127 s above 45 degrees, and reaches +-47.1 kHz at the horizon. The
range of the pass computed step by step gives the same figures (``model/test_model.py``,
test_pass_geometry). Earth rotation is neglected, because the user's 0.47 km/s at most
changes them by up to about 6 percent, and a carrier of 2.2 GHz adds 10 percent. The
68 kHz of the requirements is f_b/(2L) = 68.4 kHz at L = 64, the Doppler up to which the
lag product's angle is unambiguous, so the whole pass to the horizon fits. The loop's
error reverses beyond a residual of f_b/(4L) = +-34.2 kHz at L = 64, so the loop must not
run before the refinement has loaded it. The rate state must resolve well below 718 Hz/s
and reach well above it.

``nco`` holds a 32-bit phase, a 48-bit frequency and a 24-bit rate. The frequency is freq
(24 bits, the phase increment per cycle in 2^-24 turns) with a 24-bit fraction below it.
The phase adds {freq, fraction[23:16]} every cycle, and every 256th cycle counted from
reset (cycle 0 begins on the second clk edge after rst_n rises; a tick, cycles 255,
511 and so on) {freq, fraction} adds rate, sign-extended. The
units are::

    1 freq LSB            = 140 MHz / 2^24                        = 8.3447 Hz
    1 fraction LSB        = 8.3447 Hz / 2^24                      = 0.497 uHz
    phase increment step  = 8.3447 Hz / 2^8                       = 0.0326 Hz
    1 rate LSB            = 1 fraction LSB per 256 cycles
                          = (140 MHz)^2 / 2^56                    = 0.2720 Hz/s
    rate range            = +-2^23 LSB                            = +-2.28 MHz/s

The largest pass rate is 2,640 rate LSB. The phase add takes the top 8 fraction bits as
well, so the oscillator's own frequency moves in 0.0326 Hz steps. With the 24-bit freq
alone it would move in 8.3 Hz steps, one step every 12 ms at 718 Hz/s, and the loop would
chase that staircase instead of the ramp.

The requirements fix the update at one 24-bit add and a select per cycle, so no add is
wider than 24 bits and each carry between halves passes through a register. In terms of
the registers at the start of a cycle, each cycle does the following:

* Phase. The 8-bit low phase (phase[7:0]) adds fraction[23:16], and its carry is
  registered. The 24-bit high phase (phase[31:8]) adds freq and the carry registered in
  the cycle before. The phase therefore lags the exact sum by at most 2^-24 turn, for
  one cycle.
* Tick, first cycle. The fraction adds rate, and the carry and the sign of that rate
  are registered.
* Tick, second cycle. freq adds the registered sign, extended to 24 bits, and carry.
* Loop step, first cycle. The fraction adds fstep[23:0] and rate adds rstep, and the
  carry and fstep[47:24] are registered.
* Loop step, second cycle. freq adds the registered fstep[47:24] and carry.

The fraction is added to only in a first cycle and freq only in a second, so a loop step
and a tick never use one adder in the same cycle as long as a step never starts in a tick
cycle. A step that would start there waits one cycle. Its first cycle may fall in the
tick's second cycle, and its second cycle in the tick's first, so a step waits at most
one cycle. A tick adds the rate held at the start of its cycle, which includes a loop step
of the cycle before and excludes an NCO_RATE write of the same cycle.

A register write to NCO_FREQ, or the refinement's load, sets freq and clears the fraction
at the end of its cycle, and drops whatever that cycle would have added to the fraction
and every registered carry and high half into freq (of a tick or a loop step). An
NCO_RATE write sets rate, and a loop step's rstep in the same cycle is lost. The load also
clears rate. Reads of NCO_FREQ return freq, and the LOOP record takes freq and rate in the
cycle after the step's second cycle, so both hold the whole step. Every add wraps:
{freq, fraction} modulo 2^48 and rate modulo 2^24, so a rate pushed past +2^23 - 1 turns
negative.

The units can be checked exactly at the ports. After writes of NCO_FREQ = 0 and
NCO_RATE = 2^20, each tick adds 2^20 to the fraction, so freq rises by one LSB in the
cycle after every 16th tick and reads k from cycle 4096k + 1 counted from reset, one LSB
every 4,096 cycles. With NCO_RATE = -2^20 each tick adds the sign and, from the second on,
a carry, so freq falls by one LSB in the cycle after the first tick and then after every
16th. The model gives both sequences (``model/test_model.py``,
test_rate_of_two_to_the_twenty_steps_freq_every_4096_cycles).

The phasor is round(2047 cos(2 pi a/256)) and -round(2047 sin(2 pi a/256)) with
a = phase[31:24]. The table is generated by ``model/gen_phasor_rom.py`` and committed
with its generator as ``rtl/phasor_rom.sv``.

Combiner and detection
----------------------

The combiner follows partition 0's ``corr_valid`` and ``corr_beam``. If another
partition's ``corr_valid`` differs in that cycle, STATUS.ALIGN_ERR is set and stays set
until CLEAR. For each combined correlation::

    C = sum over k of corr_k                         (18-bit I and Q)
    P = (C_I >>> 2)^2 + (C_Q >>> 2)^2                (32-bit unsigned)

Each beam b keeps a noise floor F_b (32 integer and 16 fraction bits) and a seed count S_b
(0 to 16). The first 16 valid correlations of a beam seed the floor and can never be a
detection. After that every valid correlation moves the floor, and a hit counts as its
P capped at the threshold. In units of 2^-16, with every shift arithmetic::

    if S_b < 16:  F_b = (S_b == 0) ? P : F_b + ((P - F_b) >>> 4);  S_b += 1
    else:         T   = max(int(F_b), 1) * THRESHOLD                         (40 bits)
                  hit = P*16 > T
                  F_b = F_b + (((hit ? T/16 : P) - F_b) >>> ALPHA)

P is taken as P x 2^16 and T/16 as T x 2^12, which is exact. The compare uses the integer
part of F_b, and a floor below 1 compares as 1. The shift truncates toward minus
infinity, and the 16 fraction bits keep the steps small, so the floor follows noise
whose mean P lies below 2^ALPHA.

A hit raises its beam's floor by up to (THRESHOLD/16 - 1)/2^ALPHA of it (23% at 0xFF and
ALPHA 6). A floor far below the noise, as one seeded on silence or on weak noise, therefore
climbs to a stronger noise, and a floor above the noise falls toward it by 1/2^ALPHA of
the difference per correlation. Around a strong peak the first hit raises the floor, so
most of the weaker hits that follow it fall below.

At the reset ALPHA of 6 and THRESHOLD 0xFF a floor rises to 0.9 of its settled level on
a stronger noise within 600 correlations of its beam, counted from the first correlation
that takes a sample of the new noise. With four beams in turn at one beam-sample every
four cycles that is 9,600 clk cycles. Until then a beam of noise alone can hit, and a
rise from silence to noise of -300 to 299 typically gives one detection. A fall is
slower, because no correlation hits: it takes up to 1,100 correlations to come within
1.1 of the new level when P falls by a factor of 500 (noise of -1,000 to 999 followed by
-45 to 44).

On steady noise the floor holds (it settles at half the noise's mean P or above) from
THRESHOLD 0x18 up. A hit moves a floor whose integer part is k toward k x THRESHOLD / 16,
and the truncated step stops it up to 2^(ALPHA - 16) short of that target. The floor
therefore rises past k + 1 only when k x THRESHOLD x 2^12 >= 2^16 (k + 1) + 2^ALPHA - 1,
and k = 1 gives the tightest bound. A floor seeded on silence, or settled on noise too
weak for it, follows a stronger noise only above that bound. THRESHOLD must therefore be
at least 0x21, and at least 0x22, 0x24 and 0x28 at ALPHA 13, 14 and 15. 0x30 leaves a
margin at every ALPHA. At 0xFF the settled floor is the noise's mean P,
and at 0x40 0.93 to 0.98 of it. The figures and their definitions are in the compass-acq
noise floor threshold note.

The combiner restarts (every F_b and S_b cleared, peak search idle, hits disarmed) on
every restart of the partitions (reset, accepted LAG, SHIFT or COEFF write, end of a
memory test) and at the start of a memory test. The floor is therefore always seeded
from correlations computed with the present shift, lag and coefficients. A floor seeded
before a SHIFT change of 3 would sit 64 times too low. Correlations of samples taken
before a restart can still leave the partitions for some tens of cycles, so the
combiner drops every correlation and holds its state clear for 64 cycles after a
restart and throughout a memory test. The shortest warm-up is 128 samples of a beam,
far longer.

Peak search runs only while CTRL.SEARCH_EN is set. A hit while idle starts tracking with
best = (P, beam, n). While tracking, a hit with a larger P replaces best. Tracking ends
after 512 combined correlations (any beam) without a replacement, and gives a detection
event with the best beam, P and n_peak. n_peak is the beam's sample index of the best
correlation (16 bits), counted over the samples that the partitions accept:
n = corr_count + L + 127, where corr_count counts that beam's combined correlations since
the restart.

On a detection event:

* If capture or refinement is busy (armed, capturing, refining, or its REF record not
  yet taken by the stream), or a memory test is running, DET_IGNORED is incremented and
  nothing else happens.
* Otherwise ``fe_bsel_valid`` pulses with ``fe_bsel_beam`` = beam, a DET record is
  offered, and if CTRL.CAPTURE_EN is set the capture is armed for that beam with
  start = (n_peak + CAP_DELAY) mod 2^16.

Capture timing
--------------

The beam is known only after the preamble's last sample has passed, and holding every
beam's last 128 samples of all four subarrays would take 4 x 4 x 128 = 2,048 words
against the 512 of the two capture SRAMs. So a detection arms the capture of the same
beam's next preamble.

The capture counts the samples of each beam that the partitions accept (16-bit index n,
restarted with the partitions), so n is the index that the partitions and n_peak use. It
applies the admission rule of Overrun, with the K of the partitions' N_LANES, to
partition 0's ports, and takes the cfg bus's write strobe ``cfg_we`` as the restart and
the top's memory-test state as the test. A sample in the cycle of ``cfg_we`` is therefore
counted as n = 0 of the new run, as in the partitions, and a dropped sample is neither
counted nor written. When n of the armed beam equals start,
the capture writes that sample and the next 127 accepted samples of the beam from each
subarray. After an overrun the window therefore still starts at the accepted sample whose
index is start, and a sample dropped inside the window is skipped, so the window holds
the 128 samples that the partitions correlated.

``u_capture_ram0`` takes subarrays 0 and 1 at word address {sub[0], idx[6:0]}, and
``u_capture_ram1`` subarrays 2 and 3. A word is {8'b0, iq[23:0]}. Both subarrays of a
pair deliver in the same cycle to a single-port SRAM, so the odd subarray passes through
a holding register and is written one cycle later.

Because the correlation peaks on the preamble's last sample, a preamble repeated every
F beam-samples is captured from its first sample with::

    CAP_DELAY = F - 127

The hold of 512 combined correlations is one preamble length of four interleaved beams.
A shorter hold takes a strong preamble too early: its partial correlations cross the
threshold while it enters the window, and in the model a hold of 32 ended the search
about 90 samples before the true peak, so the capture missed the next preamble. The
detection event follows the peak by the hold (128 samples of each beam while four
beams stream) and a few pipeline cycles. CAP_DELAY must be at least 160, so that start
is still ahead when the capture is armed. A smaller value can wait a
full wrap of the 16-bit index (65,536 samples).

Refinement
----------

After the 128th sample the refinement runs on the captured words. The preamble symbol
is pre[n] = rot(code_n, (1, 0)) with code_n from PRE (0 = 1, 1 = j, 2 = -1, 3 = -j),
and the modulation is removed from each 12-bit sample::

    z_k[n] = rot((4 - code_n) mod 4, x_k[n])                       (13 bits)
    R(m)   = sum over k = 0..3, n = m..127 of z_k[n] conj(z_k[n-m]),  m = 1..8  (40 bits)
    theta_m = cordic_angle(R(m))                                   (2^16 per turn)
    S      = sum of theta_m                                        (19 bits)
    f_est  = (S*455 + 512) >>> 10                                  (24 bits, signed)

theta_m is the phase advance over m beam-samples, so the frequency per beam-sample is
S / (1 + 2 + ... + 8) = S/36 in 2^16 per turn. One beam-sample is 16 cycles, so in NCO
units::

    f_est = S/36 x 2^8/16 = 4S/9 ~ S x 455/1024

``cordic_angle(I, Q)`` pre-shifts by the least k in 0 to 18 with ``abs(I >>> k)`` and
``abs(Q >>> k)`` below 2^21 (k = 18 when none is), takes x = I >>> k and y = Q >>> k as 24-bit
values, folds x < 0 onto the right half plane (x = -x, y = -y, z = 0x8000), and runs
15 steps::

    if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A_i)
    else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A_i)
    A_i = round(atan(2^-i) x 65536 / (2 pi)),  i = 0..14

The result z is a 16-bit signed angle. When the refinement is done, a REF record is
offered, and if CTRL.LOOP_EN is set the loop loads freq = f_est and rate = 0.

The refinement reads one captured word every 8 cycles and forms one complex product a
cycle, so R(1) to R(8) take 513 x 8 = 4,104 cycles. The sequential CORDIC then takes
18 + k_m cycles for each lag. From the capture's last write to the REF record that is
4,255 + (k_1 + ... + k_8) cycles, between 4,255 and 4,399, about 266 beam-samples of
a beam. A detection in that time is counted in DET_IGNORED.

The start of a memory test aborts an armed or running capture and refinement. No REF
record is offered and the loop is not loaded, because the capture SRAMs then hold the
march pattern. A detection is accepted again after the test ends.

Tracking loop
-------------

The loop's error input is the quadrature part of the selected beam's combined
correlation, sign-corrected by its in-phase part. The differential correlation's angle
is the residual frequency times the lag, so for small errors its Q component is a
frequency discriminator. On each hit of the selected beam (``fe_bsel_beam``) with
CTRL.LOOP_EN set, unless the hold below or the frame gate (Frame gate) keeps it out::

    e     = sat16(((C_I >= 0) ? C_Q : -C_Q) >>> 2)
    fstep = (e x 2^24) >>> KF       (48 bits, added to {freq, fraction})
    rstep = (e x 2^8) >>> KR        (24 bits, added to rate)

KF and KR come from LOOP_GAIN (reset 8 and 1). A hit becomes a loop step in the cycle
after it, or two cycles after it when the next cycle is a tick (Oscillator). Every
REPORT_DIV updates (0 = never) a LOOP record is offered with the state after the update.
The update that brings the count of updates since the last record to REPORT_DIV or above
offers a record and clears the count. A REPORT_DIV write leaves the count alone, and
REPORT_DIV 0 holds it at 0.

fstep is e x 2^-KF freq LSB and rstep is e x 2^(8-KR) rate LSB, both exact for KF up to
24 and KR up to 8. Above that both shifts round down, toward minus infinity, so a positive
e smaller than one LSB adds nothing while a negative one still takes one LSB off. At KR 24
to 31 every negative e takes 0.272 Hz/s off the rate, so the rate cannot be frozen by the
gain, and a frequency-only loop needs a rate written back now and then. Both states wrap
(Oscillator). At the reset gains a full-scale e moves the rate by 1.14 MHz/s, and a third
such step in one direction wraps it.

After the refinement loads the loop, and after a write to NCO_FREQ, each correlation still
holds samples derotated at the old frequency until its window has passed. Its error is
that of the old frequency, up to full scale. So the loop holds by samples. Let n0 be the
number of samples of the selected beam accepted before the cycle of the write or load,
as the capture counts them. No update is taken from a correlation of the selected beam
whose index n (as in Combiner and detection) lies below n0 + L + 127, compared modulo
2^16. The hold holds at any sample spacing. The following rules complete it:

* A second write or load during the hold starts it again from that cycle's n0.
* A detection that selects another beam during the hold starts it again on that beam,
  with n0 its count in the cycle of the selection.
* A restart (``cfg_we`` or a memory test) ends the hold, because every correlation after
  it spans samples taken after it.
* The hold also ends once the selected beam's count is 16,384 past n0 + L + 127, so that
  the 16-bit compare cannot wrap.
* A write to NCO_RATE does not move the frequency and holds nothing.

A sample that reaches partition 0's ports in the cycle of the write or in the three
after it (at most one at N_LANES = 2) is counted from n0 on but was derotated on the old
phase ramp. It enters at most two of the 128 lag products of a window, which is
immaterial.

The loop is of type 2. Where only the peak of a preamble crosses the threshold, as in the
run below, it updates once per preamble of the selected beam, and for a preamble every F
beam-samples the update interval is T = 16F cycles. A residual df turns each lag product
by 2 pi df L / f_b, with f_b = 8.75 MHz the beam's sample rate, so the discriminator gain
is::

    Kd = N d 2 pi L / f_b     e per Hz

N is the number of taps whose lag products align with the coefficients (128 for a
preamble repeated back to back, 128 - L for a single one), and d is the magnitude of the
preamble's lag product, which grows as A^2 / 2^SHIFT for amplitude A. The gains per unit
of e are a = 8.3447 Hz x 2^-KF on the frequency and b = 0.2720 Hz/s x 2^(8-KR) on the
rate, which give::

    wn^2     = Kd b / T
    2 z wn   = Kd a / T

The reset gains are set for the tracking run below: the preamble repeated back to back
(F = 128, T = 14.63 us, 68.4 kHz updates) at L = 64 and amplitude 800 with SHIFT 18, where
each d is 156 and Kd = 128 x 156 x 4.596e-5 = 0.92 e per Hz. KF = 8 and KR = 1 give
a = 0.0326 Hz and b = 34.8 Hz/s per e, wn = 1,478 rad/s (235 Hz), z = 0.69 and a time
constant 1/(z wn) of 0.98 ms. With wn T = 0.022 the continuous figures hold. At the reset
LAG of 16 the same signal gives Kd = 0.23 e per Hz, wn = 739 rad/s (118 Hz) and z = 0.35,
too lightly damped for the requirement below. Each halving of Kd/T needs KF and KR one
lower for the same wn and z. KR can go one step below its reset value, so b can only
double. SHIFT is therefore set to hold the preamble's d near 156, and at L = 16 KF 6 and
KR 0 give wn = 1,045 rad/s and z = 0.98.

The loop and its reset gains hold for a preamble repeated back to back on the selected
beam, at THRESHOLD 0xFF and at a SHIFT at which the noise between the preambles' peaks
still gives a nonzero d, as in the run below. With FRAMED clear, framed traffic, with
data between the preambles, is outside them. The L taps that straddle the preamble's
start then pair it with the data before it, and no two-bit code can zero a tap. In the
model (F = 1,024, QPSK data at amplitude 800, L = 64, SHIFT 18, oscillator held) e at
the peak has an rms of 1,017 counts against 3.6 back to back, and the run below in that
traffic does not settle. At a lower THRESHOLD the data correlations hit as well, and
where d of the noise rounds to 0 the floor falls toward 0, and correlations far weaker
than the preamble's hit. Release 1.2 therefore serves framed traffic with FRAMED, which leaves the
straddling taps out of the sum (Framed window), and FRAME, whose gate keeps the data
correlations that still cross the threshold away from the loop (Frame gate). Framed
tracking gives the gains and the requirement for that traffic.

In that run e has 3.6 to 4.7 counts rms per preamble (about 4.5 Hz), mostly from
rounding the phasor angle and d. With no noise at all on the preamble the rounding of d
is not dithered and e reads about 12 counts at zero offset, so the run adds a little. The
rate state follows this noise by several hundred Hz/s from one preamble to the next,
while its mean over milliseconds settles on the ramp. These figures come from the model
(``model/test_model.py``, DopplerRateTracking). The tracking requirement, which the top
testbench checks and the same tests show on the model, is:

===================  ====================================================================
Item                 Requirement
===================  ====================================================================
Doppler              20 kHz - 718 Hz/s x t on beam 2, t counted from its first sample
Signal               the preamble (PRE) repeated back to back on beam 2 at amplitude 800
                     per component, each subarray at its own constant phase, plus uniform
                     noise of -4 to 3 per component (the bench's noise shifted right by
                     9); the other beams carry any noise
Settings             LAG 64, SHIFT 18, THRESHOLD 0xFF, COEFF matched to the repeated
                     preamble (the taps that straddle its start pair it with the end of
                     the previous copy), CAP_DELAY 641, LOOP_GAIN at reset, REPORT_DIV 8,
                     CTRL = 7, and CTRL = LOOP_EN alone once the DET record is out
Load                 the refinement of the captured preamble (the REF record)
Settling time        700,000 cycles from the load
Window               the next 1,200,000 cycles, at least 70 LOOP records (73 at one
                     record per 8 preambles)
Rate                 the mean rate of the window's LOOP records within +-150 Hz/s
                     (+-551 LSB) of -718 Hz/s (-2,640 LSB)
Frequency            the freq of every LOOP record of the window within +-2 LSB
                     (+-16.7 Hz) of the Doppler at its time
===================  ====================================================================

The settling time is about 5 time constants 1/(z wn), and it and both tolerances are set
from model runs. The run takes about 1.95 million cycles with the detection, capture and
refinement before the load. In 16 runs of the model's ``track_ramp`` (seeds 0 to 15, each with its
own noise and subarray phases) the window means lay within 65 Hz/s of the ramp and every
freq within 1 LSB below the Doppler.

Frame gate
----------

With FRAMED set, a correlation away from the preamble is a sum of 128 - L lag products
of data. At L = 64, THRESHOLD 0xFF (a hit is P > 15.94 F) and QPSK data of the
preamble's magnitude, P/F of such a correlation is close to exponential and exceeds
15.94 with a probability of about 1e-7. The selected beam gives 8.75 million
correlations a second, so that is about one hit a second, with a mean abs(e) near 3,170, which moves
freq by about 99 LSB at KF 5 and the rate by 221 kHz/s at KR 0. The frame gate lets
the loop take only the hit at the expected peak of each frame.

FRAME holds FRAME_LEN [15:0], the number of the beam's samples from one preamble's peak
to the next, and GATE [19:16] (compass-acq interface, Register map). The combiner gives
the loop the beam and index n of every combined correlation, hit or not. The gate keeps
two registers in ``track_loop``, ``gate_armed`` (reset 0) and ``gate_expect``, the
expected index of the next peak (16 bits, reset 0). At each clock edge the first of
these rules that applies sets them:

1. A restart (an accepted LAG, SHIFT or COEFF write, which pulses ``cfg_we``, or a
   memory test in progress, as for the hold) or a FRAME write clears ``gate_armed``.
2. A detection that selects a beam (the accepted detection that pulses
   ``fe_bsel_valid``) sets ``gate_armed`` and sets ``gate_expect`` to
   n_peak + FRAME_LEN.
3. While ``gate_armed`` is set, a combined correlation of the selected beam with index
   n is compared with the gate. With diff = n - ``gate_expect``, taken modulo 2^16 and
   read as a signed 16-bit number, the correlation is in the gate when
   -GATE <= diff <= GATE.

   * A hit in the gate sets ``gate_expect`` to n + FRAME_LEN, whether the loop takes
     it or not.
   * Any other correlation with diff > GATE adds FRAME_LEN to ``gate_expect``, because
     the gate has passed without a hit.

Every sum is taken modulo 2^16. The gate runs whether CTRL.LOOP_EN is set or not.

A hit of the selected beam is taken by the loop when CTRL.LOOP_EN is set, the hold by
samples does not hold it, and either FRAME_LEN is 0 or ``gate_armed`` is set and the
hit is in the gate. The gate is judged on its registers and on FRAME as they are in
the hit's cycle, before that cycle's edge updates them. Hits outside the gate never
reach the loop. With FRAME_LEN nonzero and the gate disarmed (after reset, a restart,
a memory test or a FRAME write, until the next detection) the loop takes no update.
With FRAME_LEN 0 the gate's registers still change but are never read, so the loop is
exactly that of release 1.1.

A hit in the gate moves the expected peak a whole frame on, so the beam's next
correlations are no longer in the gate. The loop therefore takes at most one update per
frame, the first hit in the gate. Each hit in the gate also centres the next gate on
itself, so a GATE above zero lets the gate follow a slow drift of the sample timing,
and a missed preamble moves the gate on by one frame. FRAME_LEN is meant to be below
32,768 - GATE, so that the signed compare cannot wrap. Larger values follow the rules
above and are of no use.

The gate meets the other rules of the loop as follows:

* The hold by samples (Tracking loop) is unchanged, and a hit must pass both the hold
  and the gate. A hit in the gate that the hold holds still moves ``gate_expect``.
* A detection that selects another beam arms the gate on that beam at its n_peak
  (rule 2), and a running hold starts again on that beam, as in release 1.1. A
  detection of the same beam arms the gate again at its own n_peak. A detection that
  DET_IGNORED counts selects nothing and leaves the gate as it is.
* A restart ends the hold and disarms the gate, since every index starts again from 0.
  This includes a LAG write that changes FRAMED alone.
* A memory test is a restart for as long as it runs, so the gate stays disarmed until a
  detection after the test.
* A FRAME write disarms the gate and does nothing else. It is not forwarded to the
  partitions, restarts nothing and leaves the hold alone. A detection in the cycle of a
  FRAME write or a restart leaves the gate disarmed (rule 1 comes first).

Framed tracking
---------------

In framed traffic the loop takes one update per frame, from the peak of the selected
beam's preamble, so T = 16 FRAME_LEN cycles. With FRAMED set, N = 128 - L taps align at
the peak, and the discriminator gain of Tracking loop becomes::

    Kd = N d 2 pi L / f_b,   N = 128 - L      e per Hz
    T  = 16 FRAME_LEN / 140 MHz

wn and z follow from wn^2 = Kd b / T and 2 z wn = Kd a / T as before, with
a = 8.3447 Hz x 2^-KF and b = 0.2720 Hz/s x 2^(8-KR). At FRAME_LEN 1,024 (T = 117.0 us)
and L = 64, Kd/T is 3,921 per second, a sixteenth of the back-to-back design point
(62,700 per second). The halving rule of Tracking loop would need KR -3, and KR stops
at 0, so that design point cannot be reached. The gains below keep KR at 0, which gives
the highest wn, and take the KF that brings z nearest 0.7 to 1. With d = 156
(amplitude 800, SHIFT 18) at FRAME_LEN 1,024:

====  ===  =====  ===========  ==  ==  ==========  ==========  ====  ========================
L     N    Kd     Kd/T (1/s)   KF  KR  LOOP_GAIN   wn (rad/s)  z     1/(z wn)
====  ===  =====  ===========  ==  ==  ==========  ==========  ====  ========================
16    112  0.201  1,715        5   0   0x0005      346         0.65  4.47 ms (626,000 cycles)
32    96   0.344  2,941        5   0   0x0005      453         0.85  2.61 ms (365,000 cycles)
48    80   0.430  3,676        5   0   0x0005      506         0.95  2.09 ms (292,000 cycles)
64    64   0.459  3,921        5   0   0x0005      523         0.98  1.96 ms (274,000 cycles)
====  ===  =====  ===========  ==  ==  ==========  ==========  ====  ========================

At L = 16, KF 4 would give z = 1.29, and KF 5 with KR 1 gives z = 0.92 at a wn of
244 rad/s. In the model KF 4 misses the 2 LSB frequency limit at L = 16 (worst -3 LSB),
and KF 5 with KR 0 holds it on all 16 seeds, so the table keeps KF 5 and KR 0. wn T
stays below 0.07, so the continuous figures hold. The reset gains (KF 8, KR 1) give
z = 0.17 at L = 64 in this traffic and are not meant for it. In the model the measured
Kd on framed traffic at L = 64 is 0.464 e per Hz (0.459 by the formula), and the rms of
e at the peak is 3.8 to 4.9 counts with FRAMED set against 1,040 with it clear.

Kd/T is inversely proportional to FRAME_LEN. Each halving of the frame below 1,024 needs KF
and KR one higher for the same wn and z (KF 6 and KR 1 at 512). Above 1,024 KR stays
at 0, so each doubling lowers wn by a factor of sqrt(2), and z by the same factor at
the same KF, while KF one lower doubles z. At L = 64, FRAME_LEN 2,048 keeps KF 5
(wn = 369 rad/s, z = 0.69) and 4,096 takes KF 4 (wn = 261 rad/s, z = 0.98). Kd also
grows with d, so SHIFT holds the preamble's d near 156 as in back-to-back traffic,
because KR has no step left below 0.

The framed tracking requirement, which the top testbench checks beside the
back-to-back one, is:

===================  ====================================================================
Item                 Requirement
===================  ====================================================================
Doppler              20 kHz - 718 Hz/s x t on beam 2, t counted from its first sample
Signal               the preamble (PRE) at amplitude 800 per component once every 1,024
                     samples of beam 2, random QPSK data between on the preamble's own
                     four points (magnitude 800), each subarray at its own constant
                     phase, plus the noise of the back-to-back run (-4 to 3 per
                     component); the other beams carry any noise
Settings             LAG 64 with FRAMED set (0xC0), SHIFT 18, COEFF of a single preamble,
                     FRAME_LEN 1,024 and GATE 2 (FRAME 0x0002_0400), THRESHOLD 0xFF,
                     CAP_DELAY 897, LOOP_GAIN 0x0005 (KF 5, KR 0), REPORT_DIV 1, CTRL = 7,
                     and CTRL = LOOP_EN alone once the DET record is out
Load                 the refinement of the captured preamble (the REF record)
Settling time        1,300,000 cycles from the load (about 5 time constants)
Window               the next 4,200,000 cycles, at least 70 LOOP records (256 at one
                     record per frame)
Rate                 the mean rate of the window's LOOP records within +-150 Hz/s
                     (+-551 LSB) of -718 Hz/s (-2,640 LSB)
Frequency            the freq of every LOOP record of the window within +-2 LSB
                     (+-16.7 Hz) of the Doppler at its time
===================  ====================================================================

The settling time and the window are set from model runs (``model/test_model.py`` of
the patched copy, FramedTracking, seeds 0 to 15). With one update per frame the window's
mean rate is noisy: over a window of 1.2 million cycles the 16 seeds' means spread with
a standard deviation of 148 Hz/s, and 5 to 8 seeds missed the tolerance at every
settling time from 0.9 to 2.0 million cycles. A window of 4.2 million cycles after 1.3
million of settling holds on every seed: the means lay between -619 and -826 Hz/s (the
worst 108 Hz/s from the ramp) and every freq within 2 LSB. The run therefore takes
about 5.5 million cycles with the 34,816 cycles of detection, capture and refinement,
more than the 2.5 million first estimated, and the tolerances are unchanged. At L = 16
(same gains) the requirement holds with 3.0 million cycles of settling and a 5.5
million-cycle window: the means lay between -617 and -824 Hz/s and every freq within
2 LSB. With the gate off (FRAME_LEN 0, FRAMED set) one of the 16 seeds (seed 6) meets a
data hit at index 19,710, the loop takes it and freq goes 5 LSB off, while with the gate
on the same run holds. The release 1.1 design (FRAMED clear, FRAME_LEN 0) on the same
traffic ends with a window mean of -4,684 Hz/s and freq 145 LSB off. The back-to-back
requirement (Tracking loop) still holds with FRAMED clear and FRAME_LEN 0.

FRAME_LEN must be at least 128, the length of a preamble, and more than twice GATE.
With a shorter frame two gates overlap and the loop can take two updates in one frame,
and at FRAME_LEN 1 the expected peak never moves on.

Software enables framed tracking with these writes, after reset or with CTRL at 0:

1. LAG with FRAMED set, L + 128 (0xC0 for L = 64). SHIFT, so that the preamble's d is
   near 156 (18 at amplitude 800).
2. COEFF0..7 of a single preamble, c[k] = (pre[127-k-L] - pre[127-k]) mod 4 for
   k + L <= 127 (Arithmetic), and PRE0..7 for the refinement.
3. FRAME, GATE x 2^16 + FRAME_LEN (0x0002_0400 for a frame of 1,024 samples and
   GATE 2).
4. THRESHOLD 0xFF, ALPHA, and CAP_DELAY = FRAME_LEN - 127 (Capture timing).
5. LOOP_GAIN from the table above, and REPORT_DIV.
6. CTRL = 7 (SEARCH_EN, CAPTURE_EN, LOOP_EN), then CTRL = LOOP_EN alone once the DET
   record is out.

The LAG, SHIFT and COEFF writes each restart the partitions, the combiner and the
capture's count, and the gate is disarmed until the detection. The detection arms the
gate at its n_peak, the capture takes the next preamble and the refinement loads the
loop, which from then on takes the first hit in each gate. SEARCH_EN is cleared after
the DET record because a later detection, which at this threshold can come from a data
correlation, would move the gate to its own index or select another beam.

The gate keeps the frame phase of the detection that armed it. It takes the first hit
in the gate, not the largest, and it follows a drift of the sample timing only within
GATE samples a frame. A fade longer than the drift allows, a wrong FRAME_LEN or a
first detection on a data correlation leaves it expecting peaks where none come, and
the loop then takes no update. With REPORT_DIV 1 every update gives a LOOP record, so
software that sees no LOOP record for several frames (eight, say) writes FRAME and sets
SEARCH_EN for a new detection, as below.

A FRAME write at any time disarms the gate, and so does every restart (a LAG, SHIFT or
COEFF write or a memory test). The FRAME write restarts nothing else. The oscillator
then runs on with its frequency and rate, and the loop takes no update until a detection arms the
gate again. After such a write software therefore sets SEARCH_EN again until the next
DET record, with CAPTURE_EN clear if the loop is to keep its state rather than be
loaded by a new refinement.

Result stream
-------------

Records are 64 bits (formats in the compass-acq interface, Result records). The front end cannot
stall, so the stream cannot stall the producers. Each record type has a holding
register:

* DET waits until sent. A further DET while one waits is dropped and DROP_DET is
  incremented.
* REF waits until sent. The busy rule keeps a second REF from being produced.
* LOOP is replaced by a newer one while it waits, and DROP_LOOP is incremented.

When several wait, DET goes first, then REF, then LOOP. A full valid/ready slice in
the spine and a two-entry skid buffer at the east pins carry the records out. Together
they hold four records, so while ``dm_ready`` is low four records can wait beyond the
holding registers. The
output follows AXI-stream rules, so ``dm_valid`` and ``dm_data`` hold while
``dm_ready`` is low.

Clocks, resets and modes
========================

=========  ==========  =========  =================================================
Clock      Frequency   Period     Domain
=========  ==========  =========  =================================================
clk        140 MHz     7.1428 ns  data path, registers, combiner, NCO, mbist_ctrl
rp_clk     20 MHz      50 ns      register-port side of ``reg_port``
tp_tck     20 MHz      50 ns      ``tap_ctrl``
=========  ==========  =========  =================================================

The three clocks are asynchronous to each other. Every crossing goes through
``sync_cell`` (two flops):

* the register-port handshake (rp_clk to clk and back), with address and data held
  stable while the request is up,
* the memory-test request and status between ``tp_tck`` and ``clk``, with the same
  scheme,
* each domain's reset state into the domains it talks to.

Each reset asserts asynchronously and releases synchronously in its own domain through
``reset_sync`` (two flops). The top's synchronized clk reset drives the partitions'
``rst_n``. In test mode every synchronized reset is held inactive.

A reset of one side alone must not replay or tear a transfer, and no port accepts a
transfer while the logic behind it is in reset. The rp side holds a flag ``clk_up`` in a
reset synchronizer of its own domain. The clk domain's synchronized reset clears it
asynchronously, so it falls with ``rst_n``, and it is released over two rp_clk edges
after the clk domain has left reset. Because the clear is asynchronous, even a reset
shorter than an rp_clk period, or one that comes while the TAP clock is stopped, is seen
by the other side. Because the release follows the clk domain's own, no request is
raised while the clk side is still in reset, even when ``clk`` is stopped as ``rst_n``
rises. The rp side's internal request is ``rp_req`` gated by
``clk_up``, so it is always withdrawn before it is raised again. The clk side acts only
on a request that it has seen low since its own reset ended, once per request high
phase. A transfer in flight when the clk domain is reset is therefore performed once,
after that reset. The TAP side of the memory-test handshake follows the same rules.
The outcome in each phase is tabulated in the compass-acq interface (Register port,
Reset of one domain alone).

In ``func``, ``tp_scan_en`` and ``tp_test_mode`` are 0. In ``shift``, both are 1 and all
three clocks run at 20 MHz. ``tp_tdo`` is launched on the rising edge of ``tp_tck``,
because a falling-edge launch at 25 ns cannot meet a 25 ns output budget in a 50 ns
period.

Clock tree and insertion delay
------------------------------

One tree from the ``clk`` pin clocks both levels. The pin sits on the south edge at the
west end of the spine. The partition's timing view carries its inner latency as
clock-tree arcs, and the top's tree reaches each partition's ``clk`` pin that much
earlier than its own registers, so that the registers of both levels are clocked
together. The three ``fe_bsel_*`` launch flops hang on a branch of their own, which taps
the tree above their leaf and runs north along the spine's west side and then along the
west channel to the pocket. ``fe_pocket`` keeps them apart from the capture registers
for that reason.

Port budgets count from the mean clock arrival at the level's own registers. The
constraints take the register nearest that mean as the reference of every port delay,
as sign-off requires, so the insertion delay itself is not spent from any port budget.
A tree costs a port or a hop in two ways only:

* through the offset of a register from the mean, and
* through the 5% derates, which charge 1.05 L - 0.95 L = 0.1 L on every part L of the
  two clock paths that the ends of a path do not share.

The timer credits the shared part on outputs timed against the reference register, but
not on inputs, so an input is charged 10% of the whole tree. The chip must balance its
tree to the block's insertion delay, which the block's timing views carry as clock-tree
arcs, as the top does for the partitions.

Path figures
~~~~~~~~~~~~

The delays below are those of the cells on each protected path, from the kit's slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) Liberty, with the derates, a clock slew of
0.12 ns and wire at 0.173 fF/um. Slow figures are late and fast ones early, in ns, and
the cells are named without their ``sg13g2_`` prefix.

===============================  =============================================  =====  =====
Path                             Cells and loads                                slow   fast
===============================  =============================================  =====  =====
``fe_bsel_*`` flop to its pin    sdfrbpq_1 into 61 fF (port buffer, enable      1.006  0.351
                                 mux, next scan input, 300 um), buf_4 into
                                 20 fF and 200 um
pin to pocket register, with     buf_4 driver, 200 um, buf_4, 50 um, sdfrbpq_1  0.529  0.145
setup or less hold
pin to partition port register   the same with 400 um to the register           0.639  0.145
spine register to partition pin  sdfrbpq_1 into 50 um and a port buffer         0.364  0.149
partition pin to spine           50 um, sdfrbpq_1                               0.314  0.082
register, with setup or less
hold
delay cell                       dlygate4sd3_1 into 5 fF                        0.669  0.269
===============================  =============================================  =====  =====

The placed top read 1.185 ns for the ``fe_bsel_*`` path at the slow corner and 0.355 ns
at the fast corner, with ideal clocks (run top_place_1). The larger slow figure moves
none of the results below.

Derivation
~~~~~~~~~~

B, M, P and I are insertion delays midway between early and late, as the flat timing
session reports them: B at the ``fe_bsel_*`` flops, M the mean of the top's own
registers, P at a partition's ``clk`` pin and I the partition's own tree to its mean.
T is 7.1428 ns, and the setup and hold uncertainties are 0.21 and 0.05 ns.

The ``fe_bsel_*`` outputs and sign-off bound the branch against the mean:

* Setup at the slow corner: 1.05 B + 1.006 <= 0.35 T - 0.21 + 0.95 M = 2.290 + 0.95 M.
  The branch may lag the mean by (1.284 - 0.1 M) / 1.05, about 1.0 ns at M = 2.2 ns.
* Hold at the fast corner: 0.95 B + 0.351 >= 1.05 M + 0.05, that is
  1.05 M - 0.95 B <= 0.301. The branch may lead the mean by (0.301 - 0.1 M) / 0.95,
  0.21 ns at M = 1.0 ns. The same hold allows 0.58 ns at the slow corner. The outputs
  could take delay cells for more, but these cost at the slow corner about what the
  lead gains there, so the branch keeps to the hold that its outputs have as drawn.
  The timer's credit for the path that the branch shares with the reference only
  widens this.
* Sign-off holds every register on a port path within 0.5 ns of the mean at every
  corner, the allowance beside macros, measured midway between early and late over the
  level's own registers. This binds both sides at the slow corner and the lag at the
  fast corner.

Every other boundary path is charged 0.1 L of a tree L at both corners. Once 0.1 L
passes the hold room h that the path has as drawn at the fast corner, the flow adds
delay cells, and these cost 2.49 times as much at the slow corner. The tree may grow
until they and the slow corner's own charge fill the setup room S::

    0.1 L_slow + 2.49 (0.1 L_fast - h) <= S,   L_slow = 2.2 L_fast
    L_fast <= (S + 2.49 h) / 0.469

The ratio 2.2 is that of the kit's clock buffers between the corners. Both ends of each
path are taken at the mean, which the tree aims for. The hops count the partition's
side from its own port budget, which its sign-off holds, and give the top 1.2 ns for
its wire and repeaters.

=================================  ==  ================================  =====  ======  ======
Path                               L   S at the slow corner              h      L fast  L slow
=================================  ==  ================================  =====  ======  ======
``fe_sa*`` into the pocket         M   2.290 - 0.529 = 1.761             0.095  4.26    9.37
``dm_ready`` into the skid buffer  M   4.076 - 0.529 = 3.546             0.095  8.07    17.75
skid buffer to ``dm_*``            M   4.076 - 1.006 = 3.070             0.301  8.15    17.92
spine to partition                 P   0.6 T - 0.364 - 1.2 = 2.721       0.149  6.60    14.51
partition to spine                 P   0.6 T - 1.2 - 0.314 = 2.771       0.083  6.35    13.97
partition pin to its register      I   0.4 T - 0.21 - 0.639 = 2.008      0.095  4.79    10.53
=================================  ==  ================================  =====  ======  ======

As drawn, the ``fe_sa*`` inputs and the partition's inputs need delay cells once their
tree passes 0.95 ns at the fast corner, and the partition outputs into the spine once P
passes 0.83 ns. The flow's 0.1 ns hold margin adds them on these inputs in any case.

Budgets
~~~~~~~

The clock trees must keep to these budgets:

==============================  ============  ======================  ==========================
Budget                          slow corner   fast corner             Binding path
==============================  ============  ======================  ==========================
``fe_bsel_*`` flops ahead of M  0.50 ns       (0.301 - 0.1 M) / 0.95  sign-off window (slow),
                                                                      ``fe_bsel_*`` hold (fast)
``fe_bsel_*`` flops behind M    0.50 ns       0.50 ns                 sign-off window
top's own registers             9.3 ns        4.2 ns                  ``fe_sa*`` into the pocket
main tree to the partitions'    13.9 ns       6.3 ns                  partition to spine
``clk`` pins
partition's own tree (pin to    10.5 ns       4.7 ns                  partition pin to its
register)                                                             register
==============================  ============  ======================  ==========================

The clock check holds the routed trees of both levels to this table at both corners. It
takes the latest register of each group, which is never earlier than the group's mean,
and reads the ``fe_bsel_*`` hold from the early and late arrivals as the timer gives
them, without the credit for the shared path. The flat timing session reports the
register nearest the top's own mean as M.

These budgets replace the plan's, which took the port budgets to count from the ``clk``
pin. The branch is now held to the mean on both sides instead of to 1.3 ns at the slow
corner and 0.6 ns at the fast one. At a mean of 2.2 ns the plan's 1.3 ns would put it
0.9 ns ahead, outside the sign-off window, and at the fast corner its hold allows about
0.2 ns of lead. The budgets on the trees themselves are far looser than the plan's
(2.0 and 0.9 ns for the top's registers, 1.0 and 0.45 ns for the partitions' pins and
for their own trees), because with the ports counted from the mean only the derates see
the insertion delay. Were the ports counted from the ``clk`` pin, the ``fe_bsel_*``
outputs alone would allow B <= (2.290 - 1.006) / 1.05 = 1.22 ns at the slow corner, and
with the sign-off window the top's mean could not pass 1.72 ns.

Register-to-register paths inside each level pay the same 10% on the part of the tree
that their two registers do not share. Each level's own timing closes with it, and the
budgets above do not cover it. The insertion delays reached are recorded with each run.

Test
====

Every flip-flop is a scan flip-flop, and every register bank with an enable has a
``clock_gate`` (sg13g2_slgcp_1, with its test enable from the scan enable).
Asynchronous resets are held off in test mode. A chain never mixes clock domains, so no
lock-up latches are needed and the three shift clocks stay asynchronous.

==========================  ======  ===================================
Level                       Chains  Clock
==========================  ======  ===================================
``subarray_corr`` (each)    6       clk
``compass_acq`` own         4       clk
``compass_acq`` own         1       rp_clk
``compass_acq`` own         1       tp_tck
==========================  ======  ===================================

Chains are balanced and at most about 1,000 flops long. The partition declares its
chains in its RTL and ties ``scan_out`` low, and the flow stitches them. The top maps
the 30 chains to ``tp_scan_in``/``tp_scan_out`` as given in the compass-acq interface
(Scan map).

The memory test covers all 14 SRAMs. It is started and read over the TAP and must be
shown passing in a simulation of the final netlists of both levels together.

Floorplan
=========

Partition size
--------------

The partition is square and its routed utilization (cells other than fill, decap and
tap, plus SRAMs, over the core) is 54%. At N_LANES = 2 the plan estimates 17,000 cells,
about 350,000 um2 with scan flops. The clock tree, timing repair and SRAM hold cells add
15 to 20% after synthesis, so the core is sized from 1.2 times the synthesized cell
area::

    SRAM area  = 3 x 702.83 x 136.97 um     =   288,800 um2
    core area  = (1.2 x 350,000 + 288,800) / 0.54 = 1,312,600 um2
    side P     = sqrt(1,312,600)              ~ 1,150 um

Sizing from the synthesized area alone would give P of about 1,100 um and a routed
utilization near 60%. The factor is confirmed on the first run with a built clock tree,
and the outline is set from the synthesized area at RTL freeze. The figures above are
the plan's estimates.

The partition's synthesis at N_LANES = 2 gives 25,021 cells and, after the scan swap,
457,858 um2 of cells, 31% above the plan. The first layout applied the plan's factor of
1.2 and rounded the side up to whole 30.24 um steps, which gave a 1,270.08 um core and
a routed utilization of 49.3% (run part_eco_1). The step is a whole number of sites
(0.48 um) and rows (3.78 um).

The outline is set at RTL freeze from the growth measured on that routed partition,
from 457,875 um2 of scan-swapped cells to 506,011 um2 of routed cells (clock tree,
repair and SRAM hold cells), a factor of 1.10::

    core area = (1.10 x 457,858 + 288,800) / 0.54 = 1,467,500 um2
    side P    = 1,211.4 um, nearest 30.24 um step = 1,209.60 um

The nearest step is taken, not the next one up, because one step moves the
utilization by about 2.6 points. With 3.36 um margins on the west and east the
partition is 1,216.32 um square, and the routed partition at this outline reaches
54.2% (run part_route_2).

Release 1.4 shares the multipliers of the derotator and the differential product over
the cycles between samples and takes tap 0 from the product register. The same
derivation on its synthesis (run area_layout_1, 3,454 flops, 393,090 um2 after the scan
swap) gives::

    core area = (1.10 x 393,090 + 288,800) / 0.54 = 1,335,550 um2
    side P    = 1,155.7 um, nearest 30.24 um step = 1,149.12 um (38 steps)

With the same margins the partition is 1,155.84 um square, 1,335,966 um2, and the
routed partition at this outline reaches 54.9% (436,138 um2 of cells and 288,800 um2
of SRAMs on a 1,320,477 um2 core, a growth of 1.11 from the scan-swapped synthesis).
The next step up, 39 steps, would give a 1,186.08 um die of 1,406,786 um2, and the next
step down 58% utilization. The bands keep their order and their share of the side.

Inside the partition (drawn at R0, pins east), the three SRAMs stand against the west
edge with their long side horizontal:

* ``u_psum_ram0`` at the north edge, pins down,
* the lane band (lanes, tap history, partial-sum engine),
* ``u_psum_ram1`` mirrored, pins up,
* the front band (derotator, lag line, differential product),
* ``u_lag_ram`` mirrored at the south edge, pins up.

Each SRAM faces the logic that uses it, and only the new d word of each beam-sample
crosses from the front band to the lane band. Putting the tap history on the far side
of ``u_psum_ram1`` would send sixteen taps (some 500 wires) round the macro every
cycle. The SRAMs take 703 um of the 1,150 um width, so the east 400 um is free of
macros and holds the port registers. All partition pins are on the east edge.

Die outline
-----------

::

     north: VDD/VSS taps at W/6, W/2, 5W/6
     +-----------+--------------------+-----------+
     | u_sub0 R0 |                    | u_sub2 MY |
     |     pins> |       spine        | <pins     |
     +-----------+  nco, combiner     +-----------+
     west channel   capture, refine     east channel
     fe_ pocket >   loop, registers     > dm_ pocket
     +-----------+  tap, mbist        +-----------+
     | u_sub1 MX |                    | u_sub3 R180
     |     pins> |                    | <pins     |
     +-----------+--------------------+-----------+
     south: clk, rp_, tp_, resets under the spine; taps at W/6, W/2, 5W/6

The die is a 3:2 rectangle, wide side horizontal. Two partitions are stacked in each
column with a channel of 95 Metal3 tracks (39.9 um) between them, and a margin of about
100 um on every side (27 rows north and south, 209 sites west and east) holds the core
ring and the pin access::

    H = 2P + 39.9 + 2 x 100 = 2 x 1,150 + 239.9 = 2,540 um
    W = 1.5 H                                  = 3,810 um
    spine width = W - 2P - 2 x 100             = 1,310 um

The floorplan script takes P from the partition's abstract and rounds H to whole rows
and W to whole sites. With the frozen partition of 1,216.32 um the same rule gives a
die of 4,020.00 x 2,680.02 um and a spine of about 1,380 um. Release 1.4's partition
of 1,155.84 um gives 623 core rows, a die of 3,838.56 x 2,559.06 um (9,823,105 um2)
and a spine of 1,326 um, with the same channels and margins.

The spine holds the top's own logic (planned 15,000 cells) and the two capture SRAMs
(416.64 x 118.78 um each), well below its area. The mirrored placements put every
partition pin on the edge that faces the spine, at the same distance from the spine's
centre line in all four.

Channels
--------

Partitions use Metal1 to TopMetal1, so no top route crosses a partition, and the
front-end buses reach the spine through the west channel. The horizontal layers
Metal3 and Metal5 both have a 0.42 um pitch, and the channel may be at most 40 um::

    tracks per layer = floor(40 um / 0.42 um) = 95   (channel 95 x 0.42 = 39.9 um)
    tracks in all    = 2 x 95 = 190

The channel carries 4 x (24 + 2 + 1) = 108 registered samples, 3 beam-select nets,
two clock nets (the main tree and the early branch) with their shields, and the
pocket's reset and scan nets, about 120 nets in all.
Rails with via stacks to the grid would take about a quarter of the tracks and leave
too few after the router's usual adjustments. So the pocket rows stand only at the
channel's west end, and the rest of the channel has a placement blockage, no rails and
no via stacks, and its own global-route adjustment. The ``fe_`` pins spread along the
west edge on both sides of the channel mouth. The result stream (66 nets) crosses the
east channel the same way.

Power
=====

The partition grid is Metal1 rails, Metal5 horizontal straps (which also cross the
SRAMs' Metal4 supply pins) and TopMetal1 vertical straps, which are the partition's
supply pins. Metal5 straps take at most a quarter of its tracks over the SRAMs.

VDD and VSS each enter the top at six TopMetal2 taps, three on the north edge and three
on the south, at W/6, W/2 and 5W/6 (639.76, 1,919.28 and 3,198.80 um at W = 3,838.56 um in
release 1.4, and 670, 2,010 and 3,350 um at W = 4,020 um before), from a
core ring of TopMetal2 along the north and south and TopMetal1 along the west and east.
The VSS ring lies outside the VDD ring on the same layer, so the two taps at a position
form a group VSS | VDD | VSS centred on it. The VDD tap is a TopMetal2 finger from the
inner ring through an opening in the VSS ring, and the VSS tap is split into two halves
at equal distance either side of the finger. All three pins reach the die edge, so a
straight TopMetal2 strap from beyond the outline lands on each tap without crossing the
other rail. Apart from these fingers, TopMetal2 runs only horizontally, in straps that
alternate VDD and VSS across the whole die and drop through TopVia2 onto the partitions'
TopMetal1 straps and the spine's grid.
North-south current flows on TopMetal1 where the top owns it: wide vertical straps
through the spine and the ring's west and east sides. A vertical TopMetal2 trunk is
not possible, because over a partition it would cross the other rail's horizontal
straps on the same layer.

The supply-tap check holds the top's DEF, and its LEF abstract when one is given, to
these taps. For each rail, edge and position, the rail's TopMetal2 pins that lie within
150 um of the edge and reach within 60 um of the position must exist, and together they
must be centred on the position within 0.5 um. The corridor of a straight strap as
wide as each pin, from the outline to the pin, must not overlap or come within 2.0 um
(the TopMetal2 minimum space) at its sides of a TopMetal2 shape of another net. These
are the other rail's wires, vias and pins, signal wires, blockages and the LEF's
obstructions. A pin that reaches the outline has no corridor. The LEF's TopMetal2 pins
of each rail must equal those of the DEF.

Grid of release 1.4
-------------------

The grid is drawn by the same rules on the smaller outline, and each rule still holds:

* Partition. The TopMetal1 straps keep their 75.6 um pitch, because a rail's drop
  between straps depends only on that pitch and on the current of a row, not on the
  side. The 1,149.12 um core holds 15 strap pairs (16 before). The Metal5 straps over
  the SRAMs are unchanged, since the SRAMs are.
* Top. The spine, now 1,326 um wide, keeps twenty 22 um TopMetal1 straps a rail, 66% of
  its TopMetal1 (64% before), under the layer's 70% density. The TopMetal2 pairs keep
  their 100 um pitch, about twelve a rail over each partition (thirteen before), and the
  ring keeps its 30 um.
* Current. At 1.25 times the block's 177.88 mW each rail carries 185 mA, under the
  217 mA for which the taps were sized, so the tap shapes are kept and redrawn at the
  new positions.

The routed levels drop 0.092% (partition), 0.462% (top) and 0.554% combined on VDD, and
the worst current density at 1.25 times is 21.2% of the limit on the partition's Metal1
rails and 11.9% on the W/2 VDD finger (run area_close_1, doc/ir_em.rst).

Tap geometry and sizing
-----------------------

The taps of release 1.0 sat on the inner ring, where no chip strap could reach the VDD
ones. They were redrawn as a metal-only ECO of the signed-off top
(``flow/compass_acq/taps.tcl``), which changes only supply shapes, TopVia2 and the
supply pins. At each position the VSS ring is opened over 40 um, and the VDD finger,
30 um of TopMetal2, runs from the die edge through the opening into the inner ring. The
two VSS halves, 22 um each, run from the die edge into the outer ring 5 um either side
of the finger, so VSS current enters the ring on both sides of the opening and little
of it has to cross. A TopMetal1 bridge under the opening, as tall as the ring (30 um)
and 84 um long, keeps the VSS ring whole, with a TopVia2 array of 15 x 11 cuts under
each end of the ring beside the opening. We chose the opening over a bridge under the outer ring for VDD because the
VDD current then stays on TopMetal2, whose sheet resistance is two thirds of
TopMetal1's, and a bridge would have added its length to every VDD path.

The sizes follow from the current. At 1.25 times the workload's 208 mW each rail
carries::

    1.25 x 208 mW / 1.2 V = 217 mA

We size each position's taps as if the W/2 position on one edge took half of that,
108 mA, which is more than a static analysis gives it.

==================  ==================  ================  ===========================
Shape               Current (1.25x)     Limit (70%)       Use of the limit
==================  ==================  ================  ===========================
VDD finger, 30 um   108 mA, 3.6 mA/um   11.2 mA/um        32%
VSS half, 22 um     54 mA, 2.5 mA/um    11.2 mA/um        22%
TopVia2, 165 cuts   54 mA               1,155 mA          5%
TopMetal1 bridge    54 mA on 30 um      10.5 mA/um        17%
==================  ==================  ================  ===========================

Every shape is at most 30 um wide, so none needs slits. The finger, the halves and
the opening keep 5 um of TopMetal2 between the rails, the kit's space for lines wider
than 5 um. The finger adds 35 um of 30 um TopMetal2 between its pin and the inner
ring, about 0.017 ohm, which drops under 2 mV at 108 mA. The measured
drop and current density are in the tap ECO's record (runs/taps_1.rst) and in
doc/ir_em.rst.

IR-drop split
-------------

The margin is 2% static drop per rail at 1.25 times the peak workload's power. Static
drop is linear in current, so at the workload's own power the limit is::

    2% / 1.25 = 1.6%

The drops of the two levels add. A partition is fed at its TopMetal1 pins over its
whole area and is expected to stay well under 0.2%, while the top carries all current
from two edges. We give the partition 0.5% and the top 1.1%, both at 1.0 times the
peak workload's power. The combined drop is the top's drop at the partition's pins plus
the partition's own drop.

Current density is held to 70% of the DC limit at 1.25 times that power on every strap
and via. Most current enters at the W/2 taps on the spine's axis, so each tap and its
TopVia2 array are sized for that limit. The peak workload is the testbench's workload
run: full-scale noise on all four beams at full rate in every partition, and at the top
also tracking and a refinement. The power and drop figures come from the sign-off run
and are recorded with it.

Timing
======

The corners are the PDK's slow (1.08 V, 125 C), typical and fast ones, with 5% derates.
Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in both modes. The time left
inside for a port is the period less the outside budget and the setup uncertainty.

=====================  =====================  ==========================================
Interface              Budget outside         Left inside at the slow corner
=====================  =====================  ==========================================
``fe_`` in and out     65% of 7.1428 ns       7.143 - 4.643 - 0.21 = 2.29 ns to or
                       = 4.643 ns             from the pocket registers
``dm_`` in and out     40% = 2.857 ns         7.143 - 2.857 - 0.21 = 4.07 ns to or
                                              from the skid buffer
``rp_``, ``tp_``       50% of 50 ns = 25 ns   25 - 0.21 = 24.8 ns
top to partition       registered both sides  one cycle per hop
=====================  =====================  ==========================================

The minimum input and output delay is zero on every port.

Partition port budget
---------------------

Every partition input is captured by a boundary register and every output comes from
one, and the spine registers that drive and receive them face the partition's pins.
The longest top-side path is a spine register to the far end of a pin group, about
600 um of buffered wire, with about 0.4 ns of clock-to-output and up to 0.3 ns of skew
between the top's tree and the partition's own, so about 1.3 ns with derates. The
partition's side is a pin and a buffer in front of a register placed at the pins. The
top's wires are known only after its own placement, so it gets the larger share:

=========================  ======================  ====================================
Partition ports            Budget outside          Left inside (slow corner)
=========================  ======================  ====================================
every input and output     60% = 4.286 ns          7.143 - 4.286 - 0.21 = 2.65 ns
(``func``)
every input and output     60% of 50 ns = 30 ns    19.8 ns
(``shift``)
=========================  ======================  ====================================

The minimum delay is zero. ``rst_n`` has the same budget, so the partition's reset tree
must reach every flop within 2.65 ns at the slow corner. The top itself closes on the
partition's timing model, not on this budget.

Size
====

The measured figures come from release 1.4's closing run area_close_1 at N_LANES = 2.
Placed counts leave out fill and decap cells, and areas are those of
scripts/area_by_unit.py (doc/area_units.rst).

======================  =================  ==========================================
Item                    Plan               Measured (area_close_1)
======================  =================  ==========================================
``subarray_corr``       17,000 cells       21,094 synthesized, 25,762 placed
partition cell area     350,000 um2        393,090 um2 after the scan swap,
                                           436,138 um2 routed
``compass_acq`` own     15,000 cells       21,160 synthesized, 26,915 placed
unique                  32,000 cells       42,254 synthesized, 52,677 placed
placed                  83,000 cells       129,963 (4 x 25,762 + 26,915)
SRAMs                   14                 14 (12 two-port, 2 single-port)
partition side          1,150 um           1,155.84 um die, 1,149.12 um core,
                                           54.9% routed utilization
die                     3,810 x 2,540 um   3,838.56 x 2,559.06 um
======================  =================  ==========================================

The block places 129,963 cells, 57% more than the plan's 83,000, on a die 1.5% larger
than planned. Release 1.0 placed 144,650 on a 4,020.00 x 2,680.02 um die, and release 1.3
147,094 on the same die.

The partition's synthesis is 4,094 cells (24%) over the plan. Its routed cell area,
which sets the outline, is 436,138 um2, 4% over the 420,000 um2 that the plan's factor
of 1.2 gives.
Half of the partition's cell area is its 3,454 scan flops, 1,920 of them the tap
history, which must hold the 15 words before d[n] of each of four beams. The 16 taps of
the current beam are chosen from the four beams' flops in front of the lanes, because
beams may come in any order. Release 1.4 took out the multipliers that were idle three
cycles in four and the history's copy of d[n] (the area note, Plan of release 1.4).

The top's own synthesis is 6,160 cells (41%) over the plan, 828 of them from the
oscillator's fraction and the loop's hold by samples (commit 4fabf17), and layout adds
5,755 cells to it (27%) and 4,668 to each partition (22%): clock-tree buffers, buffers
from design and timing repair and at the ports, hold buffers and delay cells, antenna
diodes, and the tie cells that repair splits for flops without a reset. The scan swap
replaces each flop with a scan flop, which adds area but no cells.

N_LANES is set within 1 to 4 to come nearest the partition's planned size while
sustaining 8.75 Msps per beam. N_LANES = 1 cannot sustain it, and N_LANES = 3 builds
the two-lane hardware (Partial-sum schedule). N_LANES = 2 is therefore the nearest
setting, although it is 24% above the planned count. Nothing was padded or cut to
reach a count.

Verification
============

Sign-off runs the testbench of each level on the RTL and repeats its runs for
coverage, for each mutant, and on the synthesized and final netlists from four starts.
We therefore hold the runs of a bench to 40 s together.

The top testbench's doppler run checks the tracking requirement (Tracking loop). Its
settling time and window alone are 1.9 million cycles, which took most of the 40 s by
themselves, so the run is not one of the sign-off bench's runs. It runs on the RTL in
the simulator as one of the project's own checks, ``make check-tracking``, in every CI
and in every ``make signoff``. The requirement is therefore not simulated on the
netlists, which sign-off compares with the RTL by its equivalence checks.

Release 1.2 is a functional ECO. Its RTL, model, bench and test-case changes are
patches that ``make`` applies to a copy, and the released sources stay as they are. On that copy ``make check-tracking`` runs both tracking requirements, the
back-to-back one with FRAMED clear and FRAME_LEN 0 and the framed one (Framed
tracking). The window has a partition bench case (``window``, at L = 1, 16, 64, 37 and
48 and with FRAMED changed in mid-traffic), run at N_LANES = 1 to 4, and the gate a top bench
case (``framed``).

160 MHz grade
=============

Release 1.5 is the 160 MHz grade of release 1.4: the same ports, registers, records and
cycles, with ``clk`` at 6.25 ns. A beam-sample still takes four cycles, so each beam
runs at 10 Msps (one sample every 16 cycles, ``FIGURE beam_msps 10.0`` in the workload
runs). Release 1.4 stays the 140 MHz grade. Every figure of this specification that
follows from the period takes the values below in this grade, and every other figure
stands.

Clocks and ports
----------------

==================================  ==================  ===================================
Item                                140 MHz grade       160 MHz grade
==================================  ==================  ===================================
``clk`` period                      7.1428 ns           6.25 ns
beam rate                           8.75 Msps           10.0 Msps
``fe_`` outside budget (65%)        4.643 ns            4.063 ns
``fe_`` left inside                 2.29 ns             6.25 - 4.063 - 0.21 = 1.98 ns
``dm_`` outside budget (40%)        2.857 ns            2.50 ns
``dm_`` left inside                 4.07 ns             6.25 - 2.50 - 0.21 = 3.54 ns
partition ports outside (60%)       4.286 ns            3.75 ns
partition ports left inside         2.65 ns             6.25 - 3.75 - 0.21 = 2.29 ns
SRAM read path for wire and skew    1.37 ns             6.25 - 0.21 - 5.25 x 1.05 = 0.53 ns
(two-port, before register setup)
``rp_clk`` in func                  50 ns               43.75 ns (seven ``clk`` periods)
``rp_``, ``tp_`` outside budget     25 ns               25 ns
reset and crossing bound            7.0 ns              6.25 ns (one ``clk`` period)
==================================  ==================  ===================================

The testbench's workload makes ``rp_clk`` from ``clk``, seven ``clk`` periods to one
``rp_clk`` period, which is 50.0 ns at 140 MHz and 43.75 ns at 160 MHz. Sign-off's
power check times no clock of the workload faster than the constraints do, so the
grade's func mode times ``rp_clk`` at 43.75 ns and keeps the register port's outside
budget at 25 ns, half of 50 ns. Both sides of the port are then held tighter than at
20 MHz. Scan shift, the register port elsewhere and the test clock stay at 20 MHz, and
``tp_tck`` runs at 50 ns in every test.

Every SRAM output enters a register at the macro's pins with nothing between, as at
140 MHz. At 160 MHz the two-port macro's read path keeps about 0.4 ns after the
register's setup, and about 0.15 ns with the slowest output and the clock derate, for
the wire and the skew between macro and register.

Oscillator units
----------------

The oscillator's units follow ``clk``::

    1 freq LSB            = 160 MHz / 2^24                        = 9.5367 Hz
    1 rate LSB            = (160 MHz)^2 / 2^56                    = 0.3553 Hz/s

The testbench and its cases are those of release 1.4 and apply the Doppler per sample,
so in this grade the tracking runs apply a ramp of -2,640 rate LSB, which is -938 Hz/s at
10 Msps, and check the window mean within +-551 LSB (+-196 Hz/s) and every frequency
within +-2 LSB (+-19.1 Hz). Release 1.4's ramp of -718 Hz/s would be -2,021 LSB here,
which the locked cases cannot apply. The loop gains of Tracking loop and Framed tracking
hold per sample and per frame, so z is unchanged, and wn and the settling times in
seconds scale with the rate (T = 16 FRAME_LEN / 160 MHz in framed traffic).

Clock budgets
-------------

The derivation of Clock tree and insertion delay at T = 6.25 ns, with the same path
figures:

=================================  ==  ================================  =====  ======  ======
Path                               L   S at the slow corner              h      L fast  L slow
=================================  ==  ================================  =====  ======  ======
``fe_sa*`` into the pocket         M   1.978 - 0.529 = 1.449             0.095  3.59    7.90
``dm_ready`` into the skid buffer  M   3.540 - 0.529 = 3.011             0.095  6.92    15.23
skid buffer to ``dm_*``            M   3.540 - 1.006 = 2.534             0.301  7.00    15.40
spine to partition                 P   0.6 T - 0.364 - 1.2 = 2.186       0.149  5.45    11.99
partition to spine                 P   0.6 T - 1.2 - 0.314 = 2.236       0.083  5.21    11.46
partition pin to its register      I   0.4 T - 0.21 - 0.639 = 1.651      0.095  4.03    8.85
=================================  ==  ================================  =====  ======  ======

==============================  ============  ======================  ==========================
Budget                          slow corner   fast corner             Binding path
==============================  ============  ======================  ==========================
``fe_bsel_*`` flops ahead of M  0.50 ns       (0.301 - 0.1 M) / 0.95  sign-off window (slow),
                                                                      ``fe_bsel_*`` hold (fast)
``fe_bsel_*`` flops behind M    0.50 ns       0.50 ns                 sign-off window
top's own registers             7.9 ns        3.5 ns                  ``fe_sa*`` into the pocket
main tree to the partitions'    11.4 ns       5.2 ns                  partition to spine
``clk`` pins
partition's own tree (pin to    8.8 ns        4.0 ns                  partition pin to its
register)                                                             register
==============================  ============  ======================  ==========================

The ``fe_bsel_*`` setup now allows the branch to lag the mean by
(0.35 T - 0.21 - 1.006 - 0.1 M) / 1.05 = 0.72 ns at M = 2.2 ns, so the sign-off window
still binds.

Size, power and supply
----------------------

Synthesis at 6.25 ns gives 406,984 um2 of cells after the scan swap. The derivation of
Partition size gives a core of (1.10 x 406,984 + 288,800) / 0.54 = 1,363,800 um2, a side
of 1,167.8 um and, as the nearest step, 39 steps (1,179.36 um core, 1,186.08 um die,
1,406,786 um2), one step more than release 1.4, which the grade's area goal allows.
The top's die follows from it as in Die outline.

The power goals are release 1.4's at 160/140 of its clock, the same energy a sample:
47.8 mW a partition and 215.8 mW the block. The supply taps, the grid and the IR-drop
split stand, and the static drop and the current density are judged at 1.25 times the
grade's own peak power.
