Directed benches of the top
===========================

Two directed testbenches judge the top at its ports for two faults that the top
testbench did not reach. Both run on a release's source tree through
``scripts/directed_tests.sh OUT_DIR SRC_TREE [CLK_NS]`` or ``make check-directed``
(flow/directed.mk), three seeds each, and CI runs them after the top's function check.

- ``clk_stop_reset_tb`` stops clk, pulses rst_n for 1 to 4 rp_clk cycles with clk still
  stopped, and 6 to 30 rp_clk cycles after the release raises a read of THRESHOLD
  (written to 0x22 before) or, through the TAP, an MBIST_START run request. clk starts
  again 20 to 60 rp_clk cycles (the read) or 1 to 3 us (the run) later. The read must be
  acknowledged once within 60 rp_clk cycles with THRESHOLD's reset value 0x40, never
  while clk is stopped, and later transfers must work. The run must be seen busy and
  then done once, with MBIST_STATUS 0x0001, and a later MBIST_START must be served too.
  Each seed draws 12 read trials and 6 run trials from these ranges (compass-acq
  interface, Register port and Memory-test handshake, and the integration notes,
  Resets).
- ``noise_floor_tb`` sets LAG 0xC0, SHIFT 18, the coefficients of one random preamble,
  THRESHOLD 0xFF, ALPHA 6 and CTRL = SEARCH_EN, and sends uniform noise of -45 to 44
  per component on every subarray and beam, one beam-sample every four cycles, for
  40,000 clk cycles. After a reset it repeats this with -100 to 99. Neither level may
  give an fe_bsel_valid pulse or a DET record, and CORR_COUNT0..3 must follow the
  samples sent, so the run cannot pass on a design that makes no correlations. A clean
  preamble of amplitude 800 on beam 2 must then give a DET record of beam 2 whose
  n_peak is the preamble's last sample.

Runs
----

All runs were made at 7cb8a2b with clk at the release's period, rp_clk and tp_tck at
50 ns. The tree before the mend is the 160 MHz release without the fix of 41492e6,
and the mended trees carry it.

=========================================  ========  ====================  ===========
Tree                                       clk (ns)  Result                Wall time
=========================================  ========  ====================  ===========
160 MHz before the mend                    6.25      FAIL, 6 of 6 runs     9 s
160 MHz mended (cached copy)               6.25      PASS, 6 runs          9 s
build/g160/src (``make check-directed``)   6.25      PASS, 6 runs          14 s
140 MHz before the mend                    7.1428    FAIL, 6 of 6 runs     10 s
build/area/src (``make area-src``)         7.1428    PASS, 6 runs          9 s
=========================================  ========  ====================  ===========

One run of ``clk_stop_reset_tb`` takes about 1 s and one of ``noise_floor_tb`` 2 to
3 s, compile included. ``make check-directed`` took 46 s when it had to build the
sources first, and 14 s with them built.

Before the mend every read and every run request of every trial was lost::

    rp trial 0: clk stopped, rst_n low 4 rp_clk cycles, read raised 16 cycles after the release, clk started 20 cycles later: no rp_ack within 60 rp_clk cycles
    clk_stop_reset: register port served 0 of 12 reads, rp_ack -1 to -1 rp_clk cycles after clk started
    mbist trial 0: clk stopped, rst_n low 3 rp_clk cycles, MBIST_START 7 cycles after the release, clk started 1931 ns later: MBIST_STATUS 0x0000 6131 clk cycles after clk started
    clk_stop_reset: memory test served 0 of 6 requests, runs -1 to -1 clk cycles from busy to done
    DIRECTED FAIL clk_stop_reset seed 1 (20 errors)

and noise alone fired the detector 8 to 11 times in 40,000 cycles::

    noise -45 to 44: 40000 clk cycles, 2527 beam-samples per beam, 9306 combined correlations, 11 fe_bsel_valid pulses, 11 DET records
    noise -100 to 99: 40000 clk cycles, 2527 beam-samples per beam, 9306 combined correlations, 10 fe_bsel_valid pulses, 10 DET records
    DIRECTED FAIL noise_floor seed 1 (4 errors)

After the mend::

    clk_stop_reset: register port served 12 of 12 reads, rp_ack 7 to 8 rp_clk cycles after clk started
    clk_stop_reset: memory test served 6 of 6 requests, runs 2520 to 2520 clk cycles from busy to done
    DIRECTED PASS clk_stop_reset seed 1
    noise -45 to 44: 40000 clk cycles, 2527 beam-samples per beam, 9306 combined correlations, 0 fe_bsel_valid pulses, 0 DET records
    noise -100 to 99: 40000 clk cycles, 2527 beam-samples per beam, 9306 combined correlations, 0 fe_bsel_valid pulses, 0 DET records
    preamble on beam 2, last sample 2668: DET beam 2 P 0x05f10000 n_peak 2668
    DIRECTED PASS noise_floor seed 1

Figures
-------

================================================  ===================  ===================
Figure (160 MHz tree, three seeds)                Before the mend      Mended
================================================  ===================  ===================
reads acknowledged after clk starts               0 of 36              36 of 36
rp_ack after clk starts (rp_clk cycles)           none within 60       7 to 8
runs after clk starts                             0 of 18              18 of 18
busy seen, done seen (clk cycles after start)     0x0000 at 6,124      244 to 252, 2,764
                                                  to 6,131             to 2,772
detections, noise -45 to 44, 40,000 cycles        11, 11, 11           0, 0, 0
detections, noise -100 to 99, 40,000 cycles       10, 8, 9             0, 0, 0
combined correlations per level (CORR_COUNT)      9,306                9,306
preamble on beam 2                                found (seeds 1, 2)   found, P 99,680,256
================================================  ===================  ===================

On the 140 MHz tree the figures are the same, apart from 9,298 correlations per level,
detections of 10, 11, 11 and 10, 8, 9 before the mend, and done 2,860 to 2,867 cycles
after clk starts. Busy and done are read by polling MBIST_STATUS, one poll every
21 tp_tck cycles (147 to 168 clk cycles), so the run's 2,566 cycles show as 2,520 or
2,646 from the first busy poll to the first done poll. A run requested with clk
running gives the same figures, and the benches bound a trial's busy span by 1.5 times
that reference, so two runs back to back would fail.

A longer run of seed 1 with 200,000 cycles per level (``+noise_cycles=200000``, 9 s)
gave 63 and 51 detections before the mend, one every 3,200 to 3,900 cycles, and 0
and 0 after it.

Notes
-----

- The 160 MHz tree's own design.json keeps clk at 7.1428 ns, the period of the release
  it was copied from. The grade's 6.25 ns is only in build/g160/design.json beside it,
  so the script reads the period from that file, or from the command line for a tree
  without one, and prints where it came from.
- Before the mend, seed 3's first DET after the preamble started was a noise detection
  (P 305), so that run also failed its preamble check. Both checks judge the same fault.
- The script was seen to fail on a missing tree, a missing RTL file, an RTL file with
  a syntax error and a 1 s time-out.
- The positive control gave exactly one DET for the preamble in every mended run, but
  the bench requires only that the first DET is the preamble's peak. A later
  correlation that still holds part of the preamble could hit once the search has
  ended, and that is not a fault.
- Not checked: a write raised while clk is stopped (the read is the case that hung), a
  request raised in the first two rp_clk cycles after the release, and gate-level
  netlists.
