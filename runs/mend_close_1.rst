Closing runs of releases 1.5.1 and 1.4.1
========================================

Releases 1.5.1 and 1.4.1 carry the mend of the top (commit 41492e6: the ``clk_up``
synchronizers' reset from ``u_reset``, and the noise floor's rounding with max(F, 1)),
laid out as recorded in Layouts of the mended top. Their closing runs are:

* r151_close_1: ``make signoff`` from a clean clone of commit d41b821 with an empty HOME
  and an empty build folder. It built the sources of releases 1.2 to 1.5.1, laid out
  both levels anew at 160 MHz (``make g160``), ran the whole sign-off of the partition
  and then of the top, and every own check of the grade (``make g160-own-checks``), in
  2,236 s.
* r141_close_1: ``make signoff-1.4`` from another clean clone of the same commit, in the
  same way, at 140 MHz (``make area``, the whole sign-offs, ``make area-own-checks``,
  the directed benches on the 1.4.1 sources and the N_LANES job), in 2,135 s.

Both ran side by side on 15 cores, each clone inside the project's folder, so the lock
check compared the locked files.

Earlier closing runs that did not stand:

* From commit 4186862: the 160 MHz top failed only the record check, on its wire length
  against the figures of release 1.5; the 140 MHz top failed gatesim from seed 2 on the
  two-port SRAM wrapper's collision check (``sram_2p_256x32.sv``, ``no_collision``,
  before the bench's reset), the fault that release 1.5 had mended at its own grade, and
  the record check. Commit 027541d moved the wrapper's fix into the series of eco/area,
  so both grades carry it (it is not synthesized), and commit d41b821 recorded both
  mended tops' figures for the record check.
* From commit d41b821, a first pair of runs was stopped with every other run when the
  machine was shut down, after both partitions had passed. r151_close_1 and
  r141_close_1 are the pair started again from the same clones.

The layouts repeat exactly at the flow's fixed thread count. The development build and
the closing runs gave the same files (SHA-256, first 16 digits). The partitions' equal
g160_close_1's and area_close_1's::

    g160/flow_part/synth/synth.v      5e0e7471ccbb8b5d
    g160/flow_part/6_final.def        906b3a4219c99b91
    g160/flow_part/6_final.gds        e1a3b60a6174946d
    g160/flow_part/6_final.v          c1af4624b9d65f05
    g160/flow_top/synth/synth.v       8f150bab46cadee3
    g160/flow_taps/10_taps.def        b6726db0b180ff53
    g160/flow_taps/10_taps.gds        3ee03c4cb33f75ca
    area/flow_part/synth/synth.v      d8a1a73f0b5e4d09
    area/flow_part/6_final.def        fa8511704f15ed8f
    area/flow_part/6_final.gds        03dfe9ba6a8f2140
    area/flow_part/6_final.v          453d81b8327dc00e
    area/flow_top/synth/synth.v       f56acee5db8adfbd
    area/flow_taps/10_taps.def        38aef5aecae81245
    area/flow_taps/10_taps.gds        30464a4738e0cd09

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
part_r151_close_1          SIGNOFF PASS, 30 checks, record, throughput, power and area
                           goals included
top_r151_close_1           SIGNOFF PASS, 31 checks, record, levels, throughput, power
                           and area goals included
r151_close_1 own checks    G160-OWN-CHECKS PASS
part_r141_close_1          SIGNOFF PASS, 30 checks, record and goals included
top_r141_close_1           SIGNOFF PASS, 31 checks, record, levels and goals included
r141_close_1 own checks    AREA-OWN-CHECKS PASS, DIRECTED PASS (6 runs), LANES PASS
=========================  ===========================================================

160 MHz (r151_close_1)::

    figures: bench_beam_msps=10 synth_cells=22254 die_area_um2=1.4068e+06 core_area_um2=1.3909e+06
             cell_area_um2=4.4886e+05 wire_length_um=1.3298e+06 power_mw=47.106 period_ns=6.25
             setup_slack_ns=0.17196 hold_slack_ns=0.087604
    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=10 synth_cells=21618 die_area_um2=1.0293e+07 core_area_um2=9.0062e+06
             cell_area_um2=5.2081e+05 wire_length_um=2.7511e+06 power_mw=205.05 period_ns=6.25
             setup_slack_ns=0.10517 hold_slack_ns=0.047982 max_delays_ns=6.25
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults
    GRADE-DESIGN-TEST PASS the exact copies pass and each of 3 bad copies fails
    SCAN-SHIFT PASS partition: 6 chains of 575 to 576 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1128 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.105 u_refine.operand_b_i[11]$_DFF_P_ -> u_refine.ii_high[17]$_DFF_P_
    FLAT fast func all hold 0.048 u_result_stream.skid_data[31]$_DFF_P_ -> u_result_stream.skid_valid[0]$_DFFE_PP0P_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func (clk 6.25 ns) and shift
    CLOCK-BUDGET PASS every tree within its budgets of clk at 6.25 ns at both corners
    drop VDD: ... combined 0.633% of 1.20 V, limit 1.6%
    drop VSS: ... combined 0.609% of 1.20 V, limit 1.6%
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
    PORT-TRACE PASS compass_acq: 12 runs, 1386265 cycles compared
    COMPARE PASS release 1.4 against release 1.5, seed 1, clk 6.25 ns: 10 partition cases, 1544319
             cycles; 5 top cases, 381457 clk, 47562 rp_clk and 47560 tp_tck edges compared
    MUTANT CAUGHT derotator_priority by exactly: memory_test restart_samples top_restarts
    G160-OWN-CHECKS PASS

The own checks' names keep the releases' names of release 1.5: here "release 1.4" is
release 1.4.1's tree (build/area) and "release 1.5" release 1.5.1's (build/g160), both
with the mend.

140 MHz (r141_close_1)::

    figures: bench_beam_msps=8.751 synth_cells=21094 die_area_um2=1.336e+06 core_area_um2=1.3205e+06
             cell_area_um2=4.3614e+05 wire_length_um=1.3124e+06 power_mw=40.916 period_ns=7.1428
             setup_slack_ns=0.29159 hold_slack_ns=0.098804
    SIGNOFF PASS subarray_corr_area: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=8.7501 synth_cells=21156 die_area_um2=9.8231e+06 core_area_um2=8.5671e+06
             cell_area_um2=5.13e+05 wire_length_um=2.7123e+06 power_mw=178.11 period_ns=7.1428
             setup_slack_ns=0.28666 hold_slack_ns=0.0824 max_delays_ns=7
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN-SHIFT PASS partition: 6 chains of 575 to 576 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1128 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.291 u_subarray0/cfg_data[1]$_DFF_P_ -> u_subarray0/u_derotator.derotated[31]$_DFF_P_
    FLAT fast func all hold 0.082 rp_wdata[3] -> u_reg_port.wdata_held[3]$_DFF_P_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    drop VDD: ... combined 0.554% of 1.20 V, limit 1.6%
    drop VSS: ... combined 0.502% of 1.20 V, limit 1.6%
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY
             at 1.25x on every strap and via
    ok   utilization 0.549, cells 436138 um2 and SRAMs 288800 um2, 46550 fill, decap and tap cells left out
    ok   worst SRAM input u_psum_ram0.u_macro/B_DIN[27] at 0.115 ns
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    SUPPLY-TAPS PASS 12 taps
    SLITS PASS: 0 shapes need slits
    PHASOR DEPTH PASS: 96 paths with 2 registers
    FLOORPLAN PASS
    PIN-ORDER PASS 323 pins on their edges in the listed order
    TRACKING PASS doppler
    TRACKING PASS framed_tracking
    PORT-TRACE PASS subarray_corr: 9 runs, 169942 cycles compared
    PORT-TRACE PASS compass_acq: 12 runs, 1377062 cycles compared
    COMPARE PASS release 1.3 against release 1.4, seed 1: 10 partition cases, 1544319 cycles; 5 top
             cases, 381457 clk, 54350 rp_clk and 54349 tp_tck edges compared
    AREA-OWN-CHECKS PASS
    DIRECTED PASS 6 runs on /work/close14/build/area/src, clk 7.1428 ns (11 s)
    LANES PASS

Here "release 1.3" is release 1.3's tree rebuilt from the mended RTL (build/lp), so the
comparison holds the mended 1.4.1 to the mended 1.3.

Sign-off report excerpts of the tops
------------------------------------

Both tops' whole runs gave the same check lines but for their order, their times and
the goals (three at 160 MHz, four at 140 MHz); some of top_r151_close_1's, with the
notes shortened::

    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
            note: timed by the project's Liberty views as given, not flat: subarray_corr
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
            note: each subarray_corr counts with the 47.11 mW of its own run
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 104 of 14837 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivors (all): psum_engine.sv:196, refine.sv:408, capture_mbist.sv:126,
                  sram_2p_256x32.sv:19; (control): mbist_engine.sv:67, refine.sv:233, mbist_engine.sv:85
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed    (140 MHz: 4 of 4)
    PASS  record       16 of 16 items passed

Coverage is 99.5% of lines and 98.9% of branches in the partition and 99.3% and 97.0% at
the top, at both grades. The mutant draws caught 28 of 30 and 15 of 20 in the partition
and 26 of 30 and 17 of 20 at the top, with release 1.4's survivors.

Figures of the mended tops
--------------------------

The clock budget check (``scripts/clock_budget.py`` on the flat sessions' logs), slow
corner unless named:

================================================  ================  ================
Figure                                            1.5.1             1.4.1
================================================  ================  ================
top's mean clock arrival                          2.097 ns          2.280 ns
top's own registers, latest (slow / fast)         2.247 / 1.024 ns  2.400 / 1.032 ns
partitions' clk pins, latest (slow / fast)        0.874 / 0.436 ns  1.195 / 0.510 ns
fe_bsel flops' lead on the mean (limit 0.5 ns)    0.494 ns          0.452 ns
fast: late mean less early branch (limit 0.301)   0.264 ns          0.243 ns
================================================  ================  ================

The clock stage had placed the fe_bsel branch 0.413 ns (1.5.1) and 0.386 ns (1.4.1)
ahead of the mean on placement's estimates, inside its window of 0.30 to 0.45 ns; the
routed tree and sign-off's parasitics moved the mean later. Release 1.5's lead was
0.367 ns and release 1.4's 0.405 ns.

Drop and current density of the top (the partitions' are release 1.5's and 1.4's): at
the partition pins 6.25 mV (VDD) and 5.80 mV (VSS) at 160 MHz, 5.54 mV and 5.00 mV at
140 MHz; worst top current density at 1.25 times the power 23.5% (160 MHz) and 21.3%
(140 MHz) of the DC limit on Metal1, 13.6% and 11.9% on TopMetal2, and at most 3.1% and
2.1% a cut on the top's vias.

The pin stage takes its slots from the placement, so the mended tops moved some pins
against releases 1.5 and 1.4 (doc/integration.rst, Outline and pins); every pin kept its
edge and its order (PIN-ORDER PASS).

Release runs, hand-off and extra DRC rules
------------------------------------------

On the same builds, in the same clones with an empty HOME, ``signoff run ... --release``
ran one level at a time, each with its own ``--out``, beside ``make handoff`` and the
extra DRC rules (runs r151_release_1, r141_release_1, r151_drc_1, r141_drc_1)::

    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS subarray_corr_area: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` (246 s) and ``make handoff HANDOFF_RELEASE=1.4`` (290 s)::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.8, fe_ 1.0, rp_ 1.2, tp_ 6.3; ...
    driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 4.0, fe_ 8.0, rp_ 2.5, tp_ 6.3; ...
    HANDOFF-SDC subarray_corr PASS within 1 ps
    HANDOFF-SDC compass_acq PASS within 1 ps
    (1.4.1) views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 4.1, fe_ 3.0, rp_ 1.1, tp_ 15.9; ...
    (1.4.1) driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 4.1, fe_ 4.4, rp_ 1.8, tp_ 15.9; ...

The release runs took 202 s and 623 s at 160 MHz and 208 s and 597 s at 140 MHz.
Both hand-offs passed every line above, and their partitions' models gave release 1.5's
and 1.4's figures (2.2 and 4.0 ps, 2.1 and 5.0 ps). Release 1.4.1's top model is
15.9 ps off at ``tp_scan_out[14]``, for the cause that release 1.4's 16.8 ps had (the
partition's clock input, doc/integration.rst, Hand-off views).

Extra DRC rules, ``--only drc`` with signoff/compass_acq_g160_drc.toml and
signoff/compass_acq_area_drc.toml on the tops' GDS: 862 KLayout rules and no marker at
160 MHz (r151_drc_1, 1,391 s) and at 140 MHz (r141_drc_1, 1,259 s). The release runs
take the main rules only, as a release does for blocks over 10,000 cells.

Framed tracking with weak noise (noisy_1)
-----------------------------------------

``make check-noisy-tracking`` (commit 3d82fa4, run in a development checkout of the same
sources) runs the top bench's framed_tracking case on copies whose beams of noise alone
carry -128 to 127 (shift 4) and -64 to 63 (shift 5) a component instead of the case's
-1,024 to 1,023, the ramp beam keeping its own dither:

=================================  ===========================================  ===========================================
Sources                            Shift 4 (-128 to 127)                        Shift 5 (-64 to 63)
=================================  ===========================================  ===========================================
release 1.5 (cbdb927), 160 MHz     pass: first DET on beam 2, window mean       fail: first DET on beam 0 (P 58), window
                                   -2,780.0 LSB, worst freq 1.17 LSB            mean -17,245.6 LSB, worst freq 34,940 LSB
release 1.5.1, 160 MHz             pass, the same figures                       pass, the same figures as shift 4
release 1.4.1, 140 MHz             pass: window mean -2,556.0 LSB, worst freq   pass, the same figures as shift 4
                                   1.78 LSB
=================================  ===========================================  ===========================================

The bench limit is -2,640 +-551 LSB with every freq within 2 LSB. Each run takes about
2 minutes. Every passing run detected the preamble's beam first and gave the unchanged
case's figures exactly (-987.7 Hz/s at 10 Msps and -695.2 Hz/s at 8.75 Msps). The script refuses a missing case, a case
whose noise shift is not the generator's 1, and a shift outside 2 to 11, each seen to
fail.

Release 1.3 on the mended RTL (r13_mend_1)
------------------------------------------

``make signoff-1.3`` from a clean clone of commit cccd821 with an empty HOME rebuilt
release 1.3 from the mended RTL and laid out both of its levels anew (1,685 s, alone
on the machine)::

    SIGNOFF PASS subarray_corr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       15 of 16 items passed
            fail wire_length_um: 2.6039e+06, recorded as 2.5311e+06 (within 5.06e+04)
    figures: bench_beam_msps=8.7501 synth_cells=21226 die_area_um2=1.0774e+07 core_area_um2=9.4564e+06
             cell_area_um2=5.0465e+05 wire_length_um=2.6039e+06 power_mw=178.88 period_ns=7.1428
             setup_slack_ns=0.17177 hold_slack_ns=0.046679 max_delays_ns=7
    SIGNOFF FAIL compass_acq_lp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check of the 1.3 top passed; release 1.3's own top had +0.309 ns of setup
and +0.076 ns of hold (lp_close_1). The make stopped at the failure, so release 1.3's
own checks and N_LANES job did not run. Release 1.3 is not delivered again, and its
record was not changed.

Release 1.2 on the mended RTL (r12_mend_1)
------------------------------------------

``make signoff-1.2`` from a clean clone of commit f73751b with an empty HOME rebuilt
release 1.0 from the mended RTL, drew the tap ECO and the framed ECO on it and signed
off the framed levels (2,036 s, beside the directed bench's runs and a CI run)::

    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  rtl          4 of 6 items passed
            fail registers: 73 of 4677 registers' next states differ from the RTL: u_track_loop.deferred, ...
            fail clocks: 13 of 4677 registers' clocks and edges differ from the RTL: u_reg_file.frame_gate[2], ...
    FAIL  gatesim      22 of 24 items passed
            fail final/test=tap: FRAME fields: register 0x22 reads 0x000303e0, expected 0x000fffff
    SIGNOFF FAIL compass_acq_framed (not signed off): 25 passed; failed: gatesim, equiv, rtl, crossings, slack, clocks, record

The framed ECO edits release 1.0's routed top by name, and the mended RTL gives that
top another netlist, so the edits no longer land where the framed RTL needs them: the
frame gate's and the loop's registers take the wrong clocks and next states. The
framed ECO is not used by either grade, whose tops are synthesized from the framed
sources. It stays in the tree, and release 1.2 is built as recorded at 6c05cdd
(r12_check_1).

Not run
-------

``make signoff-1.1``, which builds release 1.0 and its tap ECO from the mended RTL, and
``make prove-mutants``.
