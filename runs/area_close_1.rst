Closing run of release 1.4
==========================

Run area_close_1 is ``make signoff`` from a clean clone of commit 0bb3db2 with an empty
HOME and an empty build folder. ``make signoff`` built the sources of releases 1.2, 1.3
and 1.4, laid out both levels anew from the 1.4 sources (``make area``), ran the whole
sign-off of the partition and then of the top, which reads the partition's report, and
every own check of release 1.4 (``make area-own-checks``), in 3,154 s (53 minutes) on 15
cores, with a CI run and a release run sharing the machine for part of it. The release
runs and ``make handoff`` followed on the same build (runs/area_release_1.rst).

Two earlier closing runs did not stand:

* From commit a707bcd every check passed, but the top's pins were not in release 1.3's
  order on any edge (runs/area_layout_1.rst, attempt 3), which release 1.4 must keep.
* From commit ab1ca20, with the pins in order, the top's record check failed on the
  wire length against the row of the earlier top (``fail wire_length_um: 2.8033e+06,
  recorded as 2.6664e+06 (within 5.33e+04)``), and every other check of both levels
  passed. The top's row was recorded again from a whole run of the same layout, which
  commit 0bb3db2 holds.

The layouts repeat exactly at the flow's fixed thread count. The development build, the
run from ab1ca20 and area_close_1 gave the same files (SHA-256, first 16 digits)::

    area/flow_part/synth/synth.v      d8a1a73f0b5e4d09
    area/flow_part/6_final.def        fa8511704f15ed8f
    area/flow_part/6_final.gds        03dfe9ba6a8f2140
    area/flow_part/6_final.v          453d81b8327dc00e
    area/flow_top/synth/synth.v       cc0f3eaff7259655
    area/flow_taps/10_taps.def        dd28f06c48b54452
    area/flow_taps/10_taps.gds        c02674f6d16a7e7a

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
area_close_1 partition     SIGNOFF PASS, 30 checks, record and area and power goals
area_close_1 top           SIGNOFF PASS, 31 checks, record and area and power goals
area_close_1 own checks    AREA-OWN-CHECKS PASS
=========================  ===========================================================

::

    figures: bench_beam_msps=8.751 synth_cells=21094 die_area_um2=1.336e+06 core_area_um2=1.3205e+06
             cell_area_um2=4.3614e+05 power_mw=40.916 setup_slack_ns=0.29159 hold_slack_ns=0.098804
    SIGNOFF PASS subarray_corr_area: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_beam_msps=8.7501 synth_cells=21160 die_area_um2=9.8231e+06 core_area_um2=8.5671e+06
             cell_area_um2=5.0646e+05 power_mw=177.88 setup_slack_ns=0.21844 hold_slack_ns=0.074739
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN-SHIFT PASS partition: 6 chains of 575 to 576 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1128 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.233 u_refine.operand_a_q[1]$_DFF_P_ -> u_refine.qq_high[17]$_DFF_P_
    FLAT fast func all hold 0.034 fe_sa2_iq[16] -> u_fe_pocket.sample_iq[64]$_DFF_P_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift, across the partition boundary too
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    drop VDD: ... combined 0.554% of 1.20 V, limit 1.6%
    drop VSS: ... combined 0.501% of 1.20 V, limit 1.6%
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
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
    PORT-TRACE PASS compass_acq: 12 runs, 1377055 cycles compared
    COMPARE PASS release 1.3 against release 1.4, seed 1: 10 partition cases, 1544319 cycles; 5 top cases,
             381457 clk, 54350 rp_clk and 54349 tp_tck edges compared
    AREA-OWN-CHECKS PASS

Coverage is 99.5% of lines and 98.8% of branches in the partition and 99.3% and 97.0% at
the top. The mutant draws caught 28 of 30 and 15 of 20 in the partition and 26 of 30 and
17 of 20 at the top, whose first count is at the bar; the survivors are listed in the
README. The tracking runs gave a mean rate of -698.2 Hz/s with a worst frequency miss
of 1.06 LSB over 73 records back to back, and -695.2 Hz/s, 1.78 LSB and 256 records
framed, as in release 1.3.

Release 1.3 and CI in this release
----------------------------------

* r13_check_2: ``make signoff-1.3`` from a clean clone of commit 3d39b42 with an empty
  HOME rebuilt release 1.3 from committed files and gave SIGNOFF PASS for both of its
  levels, record included, LP-OWN-CHECKS PASS and LANES PASS (its N_LANES job on the 1.3
  sources), in 2,335 s. Its layouts equal those of lp_close_1 byte for byte
  (lp/flow_part/6_final.def 64f968e4fbd6b5f7, lp/flow_taps/10_taps.gds 695879b679a42bc8).
* CI (``.ci/run``) from clean clones with an empty HOME passed at commit 3d39b42 in
  619 s and at commit 572346a in 779 s, both while a closing run shared the machine.

Not run in this release: ``make signoff-1.2`` (last run r12_check_1 in release 1.3, from
commit 6c05cdd), ``make signoff-1.1`` (its recipe last ran as release 1.1's closing run
close_2 from commit 9483dab, and it has not run under this name) and ``make
prove-mutants``.
