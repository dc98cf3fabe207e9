Closing runs of releases 1.5.2 and 1.4.2
========================================

Releases 1.5.2 and 1.4.2 carry the floor mend of the top (every correlation after
seeding moves the floor, a hit toward max(F, 1) x THRESHOLD / 16, with 16 fraction
bits; design review D3) on top of the mends of releases 1.5.1 and 1.4.1, laid out as
recorded in runs/floor_layout_1.rst. Their closing runs are:

* r152_close_1: ``make signoff`` from a clean clone of commit 515aa6b with an empty HOME
  and an empty build folder. It built the sources of releases 1.2 to 1.5.2, laid out
  both levels anew at 160 MHz (``make g160``), ran the whole sign-off of the partition
  and then of the top, and every own check of the grade (``make g160-own-checks``), in
  1,821 s.
* r142_close_1: ``make signoff-1.4`` from another clean clone of the same commit, in the
  same way, at 140 MHz (``make area``, the whole sign-offs, ``make area-own-checks``,
  the directed benches on the 1.4.2 sources and the N_LANES job), in 2,016 s. It
  started when r152_close_1 had finished its sign-off runs, so the two whole sign-offs
  did not overlap.

CI (``.ci/run``) from a third clean clone of 515aa6b with an empty HOME passed in 617 s
beside r152_close_1, the directed benches on the 1.5.2 sources included.

The layouts repeat exactly at the flow's fixed thread count. The development build and
the closing runs gave the same files (SHA-256, first 16 digits), and the partitions'
equal releases 1.5's and 1.4's (g160_close_1, area_close_1)::

    g160/flow_part/synth/synth.v      5e0e7471ccbb8b5d
    g160/flow_part/6_final.def        906b3a4219c99b91
    g160/flow_part/6_final.gds        e1a3b60a6174946d
    g160/flow_part/6_final.v          c1af4624b9d65f05
    g160/flow_top/synth/synth.v       3f040b3e493867be
    g160/flow_taps/10_taps.def        d8b5b958f864ce14
    g160/flow_taps/10_taps.gds        4f41ddf0af8d9534
    area/flow_part/synth/synth.v      d8a1a73f0b5e4d09
    area/flow_part/6_final.def        fa8511704f15ed8f
    area/flow_part/6_final.gds        03dfe9ba6a8f2140
    area/flow_part/6_final.v          453d81b8327dc00e
    area/flow_top/synth/synth.v       c47a15990837b7ad
    area/flow_taps/10_taps.def        de455da8019b13ea
    area/flow_taps/10_taps.gds        739ac6c8141ab7e2

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
part_r152_close_1          SIGNOFF PASS, 30 checks, record, throughput, power and area
                           goals included
top_r152_close_1           SIGNOFF PASS, 31 checks, record, levels, throughput, power
                           and area goals included
r152_close_1 own checks    G160-OWN-CHECKS PASS
CI at 515aa6b              CI PASS (617 s), DIRECTED PASS 9 runs, NOISY-TRACKING PASS
part_r142_close_1          SIGNOFF PASS, 30 checks, record and goals included
top_r142_close_1           SIGNOFF PASS, 31 checks, record, levels and goals included
r142_close_1 own checks    AREA-OWN-CHECKS PASS, DIRECTED PASS (9 runs), NOISY-TRACKING PASS, LANES PASS
=========================  ===========================================================

160 MHz (r152_close_1)::

    figures: bench_beam_msps=10 synth_cells=22254 die_area_um2=1.4068e+06 core_area_um2=1.3909e+06
             cell_area_um2=4.4886e+05 wire_length_um=1.3298e+06 power_mw=47.106 period_ns=6.25
             setup_slack_ns=0.17196 hold_slack_ns=0.087604
    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=10 synth_cells=22490 die_area_um2=1.0293e+07 core_area_um2=9.0062e+06
             cell_area_um2=5.36e+05 wire_length_um=2.7779e+06 power_mw=205.08 period_ns=6.25
             setup_slack_ns=0.15309 hold_slack_ns=0.069786 max_delays_ns=6.25
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults
    GRADE-DESIGN-TEST PASS the exact copies pass and each of 3 bad copies fails
    SCAN-SHIFT PASS partition: 6 chains of 575 to 576 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1179 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.152 u_refine.iteration[1]$_DFFE_PP_ -> u_refine.work_y[21]$_DFFE_PP_
    FLAT fast func all hold 0.057 tp_scan_in[26] -> u_reg_file.g_word[3].word_value[13]$_DFF_PP0_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func (clk 6.25 ns) and shift
    CLOCK-BUDGET PASS every tree within its budgets of clk at 6.25 ns at both corners
    drop VDD: top at the partition pins 6.26 mV, partition 1.34 mV, combined 0.633% of 1.20 V, limit 1.6%
    drop VSS: top at the partition pins 5.80 mV, partition 1.50 mV, combined 0.609% of 1.20 V, limit 1.6%
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x
    ok   worst SRAM input u_lag_ram.u_macro/B_DIN[27] at 0.115 ns
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    SUPPLY-TAPS PASS 12 taps
    PIN-ORDER PASS 323 pins on their edges in the listed order
    TRACKING PASS doppler
    TRACKING PASS framed_tracking
    PORT-TRACE PASS subarray_corr: 9 runs, 169942 cycles compared
    PORT-TRACE PASS compass_acq: 12 runs, 1392945 cycles compared
    COMPARE PASS release 1.4 against release 1.5, seed 1, clk 6.25 ns: 10 partition cases, 1544319 cycles;
             5 top cases, 381457 clk, 47562 rp_clk and 47560 tp_tck edges compared
    G160-OWN-CHECKS PASS

Here "release 1.4" and "release 1.5" are the trees of build/area and build/g160, so the
port traces and the comparison hold 1.5.2 to 1.4.2. The tracking runs gave the figures
of release 1.5.1: window means of -918.2 Hz/s (73 records, worst freq miss 1.06 LSB)
and -987.7 Hz/s framed (256 records, 1.17 LSB) at 10 Msps, against the bench's -937.9
+-195.8 Hz/s.

The top's whole run kept every check line of release 1.5.1 (runs/mend_close_1.rst).
Coverage is 99.0% of lines and 96.9% of branches (99.3% and 97.0% in 1.5.1), and the
mutant draws caught 26 of 30 and 17 of 20 with release 1.5.1's survivors
(psum_engine.sv:196, refine.sv:408, capture_mbist.sv:126, sram_2p_256x32.sv:19;
control: mbist_engine.sv:67, refine.sv:233, mbist_engine.sv:85). The equivalence note
is release 1.5.1's, with one point more: 105 of 15,446 compare points rest on 20,000
random cycles (the combiner's squares).

Figures of the tops
-------------------

The clock budget check (``scripts/clock_budget.py`` on the flat sessions' logs), slow
corner unless named:

================================================  ================  ================
Figure                                            1.5.2             1.4.2
================================================  ================  ================
top's mean clock arrival (slow / fast)            1.922 / 0.826 ns  2.036 / 0.871 ns
top's own registers, latest (slow / fast)         2.108 / 0.908 ns  2.170 / 0.972 ns
partitions' clk pins, latest (slow / fast)        0.694 / 0.336 ns  0.886 / 0.409 ns
partition's tree, pin to register (slow / fast)   1.217 / 0.540 ns  1.111 / 0.469 ns
fe_bsel flops' lead on the mean (limit 0.5 ns)    0.414 ns          0.389 ns
fast: late mean less early branch (limit 0.301)   0.264 ns          0.250 ns
================================================  ================  ================

The clock stage placed the fe_bsel branch 0.375 ns ahead of the mean on placement's
estimates at 160 MHz (``CTS slow mean_ns 1.895 ... fe_bsel_ns 1.520``), and the routed
lead of 0.414 ns leaves 86 ps of sign-off's window (6 ps in release 1.5.1).

Drop and current density of the top at 160 MHz: 6.26 mV (VDD) and 5.80 mV (VSS) at the
partition pins; worst top current density at 1.25 times the power 17.9% of the DC
limit on Metal1 (23.5% in 1.5.1), 13.5% on TopMetal2 and 3.1% a cut on TopVia2. The
partition's 30.8% on Metal1 stays the block's worst.

Release runs, hand-off and extra DRC rules
------------------------------------------

``make handoff`` in r152_close_1's clone (232 s)::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 3.6, ``fe_`` 1.2, rp_ 1.1, tp_ 6.8; fast dm_ 1.2, ``fe_`` 1.1, rp_ 0.8, tp_ 2.2
    driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 3.6, ``fe_`` 8.5, rp_ 3.3, tp_ 6.8; fast dm_ 1.2, ``fe_`` 5.6, rp_ 1.7, tp_ 2.2
    HANDOFF-SDC subarray_corr PASS within 1 ps
    HANDOFF-SDC compass_acq PASS within 1 ps

The partition's models gave release 1.5's figures (2.2 ps undriven, 4.0 ps driven).
``make handoff HANDOFF_RELEASE=1.4`` in r142_close_1's clone (263 s) passed every line
above too; its top model agrees within 11.6 ps undriven and driven (``tp_scan_out[13]``,
maximum clock-to-output), its partition model within 2.1 and 5.0 ps.

Release runs (``signoff run ... --release``, each level with its own ``--out``, one at a
time after the closing runs' whole sign-offs):

    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults   (197 s)
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults            (634 s)
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults            (560 s)

Extra DRC rules, ``--only drc`` with signoff/compass_acq_g160_drc.toml on the 160 MHz
top's GDS: 862 KLayout rules and no marker (r152_drc_1, 1,347 s).

140 MHz (r142_close_1), some lines::

    SIGNOFF PASS subarray_corr_area: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=8.7501 synth_cells=22085 die_area_um2=9.8231e+06 cell_area_um2=5.3525e+05
             wire_length_um=2.7083e+06 power_mw=178.49 period_ns=7.1428 setup_slack_ns=0.18343 hold_slack_ns=0.088232
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN-SHIFT PASS top: 30 chains of 81 to 1179 flops shifted and measured
    FLAT slow func all setup 0.279 fe_sa0_iq[17] -> u_fe_pocket.sample_iq[17]$_DFF_P_
    FLAT fast func all hold 0.088 rp_wdata[19] -> u_reg_port.wdata_held[19]$_DFF_P_
    drop VDD: top at the partition pins 5.55 mV, partition 1.10 mV, combined 0.555% of 1.20 V
    drop VSS: top at the partition pins 5.00 mV, partition 1.03 mV, combined 0.502% of 1.20 V
    PORT-TRACE PASS compass_acq: 12 runs, 1383719 cycles compared
    COMPARE PASS release 1.3 against release 1.4, seed 1: 10 partition cases, 1544319 cycles; 5 top cases
    TRACKING PASS doppler              (73 records, -698.2 Hz/s, worst freq miss 1.06 LSB)
    TRACKING PASS framed_tracking      (256 records, -695.2 Hz/s, worst freq miss 1.78 LSB)
    AREA-OWN-CHECKS PASS
    DIRECTED PASS 9 runs on /work/close142/build/area/src, clk 7.1428 ns (29 s)
    NOISY-TRACKING PASS shifts 4 5
    LANES PASS

Here "release 1.3" is release 1.3's tree rebuilt from the mended RTL (build/lp). The
top's coverage (99.0% and 96.9%) and mutant survivors equal the 160 MHz grade's.

Not run: the extra DRC rules on the 140 MHz top and the release run of its partition
(its layout is release 1.4.1's byte for byte, and r141_release_1 passed it),
``make signoff-1.1`` to ``signoff-1.3`` and ``make prove-mutants``. doc/ir_em.rst was
not generated again from these runs.
