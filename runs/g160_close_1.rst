Closing run of release 1.5
==========================

Run g160_close_1 is ``make signoff`` from a clean clone of commit cbdb927 with an empty
HOME and an empty build folder. ``make signoff`` built the sources of releases 1.2 to
1.5, laid out both levels anew from the 1.5 sources with the grade's constraints
(``make g160``), ran the whole sign-off of the partition and then of the top, which
reads the partition's report, and every own check of release 1.5 (``make
g160-own-checks``), in 2,338 s (39 minutes) on 15 cores, with a rebuild of release 1.4 sharing
the machine for part of it.

Three earlier closing runs did not stand:

* From commit 62889f1, the clone stood outside the project's folder, so sign-off's lock
  check had nothing to compare and reported N/A; the run was stopped and started again
  inside it.
* The second, from the same commit, was stopped when the grade's bound on the resets
  and clock crossings was derived from the period (commit dbb9b49), which called for a
  new top (runs/g160_layout_1.rst, attempts b2 to b6).
* From commit 481b4b4 the partition passed, and the top failed gatesim from one random
  start (seed 2): ``sram_2p_256x32.sv:88: Assertion failed in
  compass_acq_tb.dut.u_u_subarray0.u_lag_ram.no_collision`` at 16 ns, long before the
  bench's reset at 170 ns. A random reset synchronizer at the top pulls the partitions'
  ``rst_n`` low for a cycle or two on its own, which armed the wrapper's checks while
  the lag line still held random state. Commit cbdb927 arms them only once ``rst_n``
  has been low at four clock edges. The checks are not synthesized, and both levels'
  netlists and layouts stayed the same.

The layouts repeat exactly at the flow's fixed thread count. The development build and
g160_close_1 gave the same files (SHA-256, first 16 digits)::

    g160/flow_part/synth/synth.v      5e0e7471ccbb8b5d
    g160/flow_part/6_final.def        906b3a4219c99b91
    g160/flow_part/6_final.gds        e1a3b60a6174946d
    g160/flow_part/6_final.v          c1af4624b9d65f05
    g160/flow_top/synth/synth.v       6913e84e152af25d
    g160/flow_taps/10_taps.def        eeb94f66a7c1f65f
    g160/flow_taps/10_taps.gds        e8f104925a79a695

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
g160_close_1 partition     SIGNOFF PASS, 30 checks, record, throughput, power and area
                           goals included
g160_close_1 top           SIGNOFF PASS, 31 checks, record, levels, throughput, power
                           and area goals included
g160_close_1 own checks    G160-OWN-CHECKS PASS
=========================  ===========================================================

::

    figures: bench_beam_msps=10 synth_cells=22254 die_area_um2=1.4068e+06 core_area_um2=1.3909e+06
             cell_area_um2=4.4886e+05 wire_length_um=1.3298e+06 power_mw=47.106 period_ns=6.25
             setup_slack_ns=0.17196 hold_slack_ns=0.087604
    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=10 synth_cells=21563 die_area_um2=1.0293e+07 core_area_um2=9.0062e+06
             cell_area_um2=5.1197e+05 wire_length_um=2.6716e+06 power_mw=204.25 period_ns=6.25
             setup_slack_ns=0.14864 hold_slack_ns=0.077494 max_delays_ns=6.25
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults
    GRADE-DESIGN PASS build/g160/design.json equals build/g160/base_design.json but for clk at 6.25 ns
    GRADE-DESIGN-TEST PASS the exact copies pass and each of 3 bad copies fails
    SCAN-SHIFT PASS partition: 6 chains of 575 to 576 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1128 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.148 u_refine.operand_b_q[1]$_DFF_P_ -> u_refine.qq_low[19]$_DFF_P_
    FLAT fast func all hold 0.060 tp_scan_in[26] -> u_reg_file.g_word[11].word_value[26]$_DFF_PP0_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func (clk 6.25 ns) and shift
    CLOCK-BUDGET PASS every tree within its budgets of clk at 6.25 ns at both corners
    drop VDD: ... combined 0.630% of 1.20 V, limit 1.6%
    drop VSS: ... combined 0.608% of 1.20 V, limit 1.6%
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY
             at 1.25x on every strap and via
    ok   utilization 0.530, cells 448861 um2 and SRAMs 288800 um2, 50308 fill, decap and tap cells left out
    ok   worst SRAM input u_lag_ram.u_macro/B_DIN[27] at 0.115 ns
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    SUPPLY-TAPS PASS 12 taps
    SLITS PASS: 0 shapes need slits
    PHASOR DEPTH PASS: 96 paths with 2 registers
    FLOORPLAN PASS
    PIN-ORDER PASS 323 pins on their edges in the listed order
    TRACKING PASS doppler
    TRACKING PASS framed_tracking
    PORT-TRACE PASS subarray_corr: 9 runs, 169942 cycles compared
    PORT-TRACE PASS compass_acq: 12 runs, 1386257 cycles compared
    COMPARE PASS release 1.4 against release 1.5, seed 1, clk 6.25 ns: 10 partition cases, 1544319
             cycles; 5 top cases, 381457 clk, 47562 rp_clk and 47560 tp_tck edges compared
    MUTANT CAUGHT derotator_priority by exactly: memory_test restart_samples top_restarts
    G160-OWN-CHECKS PASS

The port traces and the release comparison allow no offset: no port cycle moved.
Coverage is 99.5% of lines and 98.9% of branches in the partition and 99.3% and 97.0% at
the top. The mutant draws caught 28 of 30 and 15 of 20 in the partition and 26 of 30 and
17 of 20 at the top, whose first count is at the bar, with release 1.4's survivors. The
tracking runs at 6.25 ns apply the bench's ramp, -937.8 Hz/s at 10 Msps (-2,640 rate
LSB), and gave window means of -918.2 Hz/s (73 records, worst freq miss 1.06 LSB) and
-987.7 Hz/s framed (256 records, 1.17 LSB); release 1.4's -718 Hz/s cannot be applied by
the locked cases and stays pending (doc/g160_tracking.rst).

Other releases in this release
------------------------------

* r14_check_1 and r14_check_2: ``make signoff-1.4`` from clean clones of commits
  25ca987 and 481b4b4 (the second after the last change to the flow scripts that both
  grades share) with an empty HOME rebuilt release 1.4 from committed files and gave
  SIGNOFF PASS for both of its levels, record included, AREA-OWN-CHECKS PASS and LANES
  PASS, in 3,283 s and 2,250 s. Both gave layouts equal to area_close_1's byte for byte
  (area/flow_part/6_final.def fa8511704f15ed8f, area/flow_taps/10_taps.gds
  c02674f6d16a7e7a). The first clone stood outside the project's folder, so its lock
  check reported N/A; the second ran inside it and passed the lock.
* r11_check_1: ``make signoff-1.1``, which had not run under that name before, from a
  clean clone of 25ca987 with an empty HOME: SIGNOFF PASS for the 1.0 partition, the 1.0
  top and the tap ECO top, record included, and OWN-CHECKS PASS, in 3,949 s. Its clone
  stood outside the project's folder, so the lock check reported N/A. Release 1.1's
  closing run close_2 kept no hashes of its files, so its layouts are compared through
  the record check's figures only.
* ``make signoff-1.3`` last ran in release 1.4 (r13_check_2, commit 3d39b42) and ``make
  signoff-1.2`` in release 1.3 (r12_check_1, commit 6c05cdd); neither ran in this release.
