Release 1.4 against release 1.3 on stimulus of its own
======================================================

Release 1.4 rebuilds the partition's derotator, differential product and tap history
for area, and must keep release 1.3's function exactly at both levels. The locked
benches judge only the cycles and values that they check. So we simulate both
releases side by side on stimulus written from the specification's rules, and compare
every output port at every rising edge of each clock. ``make area-check-compare``
runs this through ``scripts/compare_releases.sh`` (the make include is
flow/area_compare.mk).

How the comparison runs
-----------------------

The two releases use the same module names. ``scripts/compare_rename.py`` therefore
copies each release's RTL into build/area/compare with a prefix on every module name
and instance (``r13_`` and ``r14_``). A copy must differ from its sources by the prefix
alone, and both copies are renamed, so an instance that the script missed cannot
elaborate. The kit's cell and SRAM models are shared.

=============  =========================  ==============================  ===================
Level          Harness                    Compared at each rising edge    Clocks
=============  =========================  ==============================  ===================
subarray_corr  part_compare_tb            the 9 outputs                   ``clk``
compass_acq    top_compare_tb             the 8 outputs, and the 9        ``clk``, ``rp_clk``
                                          outputs of each of the four     and ``tp_tck`` (the
                                          partitions inside               partitions at clk)
=============  =========================  ==============================  ===================

- Both copies take the same input nets. Inputs change on falling edges, and each
  output is read in the rising edge's active region, before either copy's registers
  take that edge.
- Values are compared four-state (``!==``), so X against a known value is a
  difference. No output is masked while its valid is low.
- The first difference stops the run and prints the cycle (or the edge of the named
  clock), the time, the port and both values. ``+all_differences`` runs on and counts
  the differing cycles of each port.
- The script checks that the ports that a harness compares are exactly the outputs
  that the RTL declares for the level, and that both releases declare the same ones.
- A case passes only with simulator status 0, a PASS line naming the case and its
  count, no FAIL or ERROR line and at least one correlation compared. A missing file,
  a compile error, a wrapper assertion or a time-out (300 s a run) fails the case.

The inputs come from ``tests/area_compare/stimulus.py`` with a seed (default 1). A
partition case is one file of a line per cycle. A top case has a line per clk cycle
(reset, the four sample buses with one valid and beam tag, ``dm_ready``), a line per
tp_tck cycle (reset, TMS, TDI), a list of rp_rst_n pulses and a list of register-port
transfers, each raised from a given rp_clk cycle on. The harness's master runs the
four-phase handshake on release 1.3's ``rp_ack``, drops the request when rp_rst_n
falls and repeats the cut transfer after the reset. Inputs that their valid does not
qualify (samples, phasors, cfg address and data, ``tp_scan_in``) carry random values.

Partition cases
---------------

Every case starts with rst_n low before the first edge and a full configuration, and
every restart is followed by accepted samples until each beam has passed its warm-up
(L + 127 samples) and given further correlations. A gap is drawn from 1 to 4K + 4
cycles nine times in ten and from there up to 80 otherwise.

===============  =======  =============================================================
Case             N_LANES  What it drives
===============  =======  =============================================================
traffic          2        six runs of 3,000 samples after a new configuration each: beam
                          tags in every order of the four (all 24 in turn), uniformly
                          random, in rotation and in runs of one beam; gaps of every
                          length; random, full-scale and small samples
offsets          2        accepted LAG, LAG with FRAMED, SHIFT and COEFF writes at every
                          offset from -20 to +6 cycles of a sample, with four samples in
                          flight (108 writes)
restart_samples  2        72 restarts, each with an earlier sample 1 to 5 cycles before
                          it or none, and samples in the restart's own cycle and 1 to 3
                          cycles after it in 12 patterns
ignored          2        400 writes of LAG 0, LAG 65 to 127 (FRAMED bit random) and
                          addresses 2 to 7, at offsets -6 to +3 of a sample, in traffic
                          with back-to-back samples and no restart
memory_test      2        12 memory tests started at -6 to +3 cycles of a sample, with
                          samples and a second start while busy, a write 300 cycles in
                          (four tests) or at -3 to 0 cycles of the end (four tests), and
                          samples 1 to 3 cycles apart from 16 cycles before the end to 16
                          after
reset            2        16 rst_n pulses of 1 to 20 cycles at -10 to +3 cycles of a
                          sample, three of them during a memory test, samples during the
                          reset, then default or new settings
shift            2        SHIFT 0 to 31 (then 0, 31 and 1) written in traffic at LAG 1, on
                          full-scale samples, with coefficient words of equal codes so that
                          d and the partial sums saturate
lanes1, lanes3,  1, 3, 4  1,500 samples at random gaps and beams, 19 restarts at -14 to
lanes4                    +4 cycles of a sample with a sample 0 to 3 cycles after each, a
                          memory test with samples around its end, and a reset
===============  =======  =============================================================

Phasors are those of the oscillator's table (amplitude 2047) four times in five and
random components within +-2047 otherwise. No phasor component is -2048, because the
specification's derotator relies on that (Arithmetic).

Top cases
---------

Each top case resets all three domains before the first edge, reads IDCODE over the
TAP and writes a full setting: search, capture and loop enabled, coefficients and PRE
codes that match a 128-symbol preamble at the chosen lag, repeated every 256, 320 or
400 samples on one beam at amplitude 1200 with noise, and small random samples
elsewhere. ``dm_ready`` is low in one cycle in ten. rp_clk runs at 49.7 to 51.1 ns and
tp_tck at 48.9 to 50.6 ns, each from a random phase.

===============  ==============================================================================
Case             What it drives
===============  ==============================================================================
top_traffic      six phases of 14,000 cycles with beam tags in every order, at random, in runs
                 and in rotation, and gaps of 1 to 20 now and then; in each, six writes of CTRL,
                 THRESHOLD, ALPHA, CAP_DELAY, LOOP_GAIN, REPORT_DIV, PRE, NCO_FREQ, NCO_RATE,
                 FRAME or CLEAR, six ignored writes (LAG 0 or above 64, read-only and unlisted
                 addresses), eight reads of all registers in turn, and a TAP scan; a LAG,
                 FRAMED, SHIFT or COEFF write in three phases
top_restarts     24 restarting writes, each landing in a 600-cycle burst of samples at 40%
                 density, which breaks the spacing so that restarts meet samples in and next
                 to their cycle (3,181 overruns in partition 0), with ignored writes among them
top_resets       three rst_n pulses (1 to 90 cycles), three rp_rst_n pulses (1 to 5 rp_clk
                 cycles) near transfers and three tp_trst_n pulses inside a MBIST_STATUS scan,
                 each alone, with writes and reads around them
top_memory_test  five memory tests over the TAP in traffic, with status polls, a restarting
                 write, a setting write and a STATUS read during each, a second start during
                 the second, tp_trst_n during the third, rst_n during the fourth and rp_rst_n
                 during the fifth
top_framed       FRAMED set, cleared and set again by LAG writes, FRAME with FRAME_LEN equal to
                 the preamble period and GATE 1 to 15, and NCO_RATE writes while the loop runs
===============  ==============================================================================

Run area_compare_1
------------------

``make -f Makefile -f flow/area_compare.mk area-check-compare`` at commit 136b5ef,
seed 1, one run at a time on four threads.

===============  =========  ============  =======  =========  =============
Case             Cycles     Correlations  Clipped  Overruns   Test cycles
===============  =========  ============  =======  =========  =============
traffic          311,544    20,478        17,164   2,314      0
offsets          361,730    4,176         1,951    0          0
restart_samples  245,652    2,199         760      120        0
ignored          38,842     3,557         0        199        0
memory_test      72,411     737           642      1,980      30,792
reset            69,946     744           640      40         7,698
shift            104,402    1,412         812      17         0
lanes1           170,512    2,040         534      423        2,566
lanes3           102,678    2,331         291      323        2,566
lanes4           66,602     2,215         2,068    153        2,566
===============  =========  ============  =======  =========  =============

===============  ======  ======  ======  ============  ===  ===  ====  =========
Case             clk     rp_clk  tp_tck  Correlations  DET  REF  LOOP  Transfers
===============  ======  ======  ======  ============  ===  ===  ====  =========
top_traffic      94,078  13,357  13,438  16,187        2    1    4     156
top_restarts     80,133  11,515  11,310  6,075         1    0    325   63
top_resets       70,085  9,951   10,010  11,190        4    3    524   137
top_memory_test  61,086  8,725   8,725   6,192         4    0    232   73
top_framed       76,075  10,802  10,866  13,098        7    6    2     68
===============  ======  ======  ======  ============  ===  ===  ====  =========

The top's correlations are those of partition 0, and records are counted where
``dm_valid`` and ``dm_ready`` are both high.

::

    COMPARE PASS release 1.3 against release 1.4, seed 1: 10 partition cases, 1544319 cycles;
    5 top cases, 381457 clk, 54350 rp_clk and 54349 tp_tck edges compared (87 s)

The target took 2 min 14 s, of which the rebuild of the three source copies took
about 45 s. Seeds 2 and 3 (``AREA_COMPARE_SEED``) also passed at this commit:

====  ================  ===================================  ========
Seed  Partition cycles  Top edges (clk, rp_clk, tp_tck)      Result
====  ================  ===================================  ========
1     1,544,319         381,457, 54,350, 54,349              PASS
2     1,540,804         381,432, 54,627, 54,382              PASS
3     1,582,873         381,436, 54,130, 54,548              PASS
====  ================  ===================================  ========

Bad input
---------

``make -f Makefile -f flow/area_compare.mk area-check-compare-mutant`` runs the
unchanged comparison, then the same cases against a copy of the 1.4 sources with one
edit in the derotator: the operand select ``in_valid ? sample : kept`` becomes
``(in_valid & ~second) ? sample : kept``. An earlier sample still in its second step
then keeps the shared multiplier when a new sample is accepted in the next cycle,
which happens only when a restart takes a sample one cycle after an accepted one. The
target fails unless the mutant fails exactly the cases it names.

::

    PART-COMPARE FAIL restart_samples: first difference at cycle 55970 (399742.311 ns), port corr_iq: 1.3 7fff7fff, 1.4 80018001
    PART-COMPARE FAIL memory_test: first difference at cycle 69616 (497202.043 ns), port corr_iq: 1.3 7fff02d5, 1.4 7fff8000
    TOP-COMPARE FAIL top_restarts: first difference at clk edge 34649 (247467.729 ns), port u_subarray0.corr_iq: 1.3 0000000000000010, 1.4 000000000012fff5
    COMPARE FAIL release 1.3 against mutant derotator_priority of release 1.4, seed 1: 3 of 15 cases differ or did not run: restart_samples memory_test top_restarts (92 s)
    MUTANT CAUGHT derotator_priority by exactly: memory_test restart_samples top_restarts

restart_samples is the case written for this rule. memory_test catches it through
its writes at -3 to 0 cycles of a test's end, where the end's restart and the write's
restart are one cycle apart and both take a sample. The unchanged copy passed in the
same target, which took 3 min 31 s.

The second suggested change, letting the tap history take d[n] of a beam-sample that
a flush dropped (``tap_shift_flush``, dropping ``& ~flush`` from ``tap_shift`` in the
partial-sum engine), survives every case at seed 1. We take it for an equivalent
mutant. Every flush (a restart, a memory test or its start request) is followed by a
restart before the next accepted sample, so the extra word lands in the beam's history
behind every word of the new run, where the warm-up masks it. ``--mutant
tap_shift_flush --expect restart_samples`` ends in MUTANT NOT CAUGHT AS EXPECTED and
status 1, which also shows that the mutant target fails when its mutant passes.

Not covered and found
---------------------

- No difference between release 1.3 and release 1.4 was found in function mode.
- With ``test_mode`` high and ``scan_en`` low every clock gate is open, and release
  1.3 itself then no longer gives its functional outputs. Against a copy of 1.3 in
  function mode (a harness copy with that side's ``test_mode`` tied low, not
  committed) it first differs at cycle 1,316 on ``corr_iq``, and ``corr_valid`` stays
  equal. The releases also differ from each other in that mode: first at cycle 32 on
  ``corr_beam``, at cycle 338 on ``corr_iq`` (1.3 00000000, 1.4 xxxxxxxx) and at cycle
  4,018 on ``corr_valid`` (1.3 0, 1.4 1), which differs in 82 of 98,913 cycles, so
  release 1.4 in that mode also emits correlations in other cycles. The specification
  defines no function with ``test_mode`` high outside scan, so the case
  (``test_mode``) is kept outside the suite and runs with ``--cases test_mode``. Scan shift is not compared, because the chains are stitched
  by the flow and the RTL ties ``scan_out`` low.
- At the top the mutant's difference reaches only the partitions' outputs. With
  ``+all_differences`` no top port differed in top_restarts, because correlations
  reach the ports only through the peak's P in a DET record and through counters
  (a run by hand with that plusarg). A
  top comparison without the inner partition outputs would have missed it.
- The top runs N_LANES = 2 only, as it is hardened. The partition runs 1 to 4.
- The four sample buses are always in lockstep with one beam tag, as the interface
  requires, so STATUS.ALIGN_ERR never sets. No phasor component is -2048.
- The SRAM models never fail, so ``mbist_fail`` stays 0 and no fault path is compared.
- The top's detections are few (1 to 7 DET records a case), so the capture and
  refinement see few windows.
- ``corr_beam`` and ``corr_iq`` are unknown in both releases for 30 to 36 cycles at
  the start of each partition case, until the first beam-sample reaches them. Those
  cycles compare X with X.
- Outputs are compared at rising edges only. A difference that comes and goes between
  two edges (an asynchronous reset's effect, say) is judged at the next edge.
- The make target runs seed 1 only. Other seeds are run by hand, as above.
