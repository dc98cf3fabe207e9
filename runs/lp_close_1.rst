Closing run of release 1.3
==========================

Run lp_close_1 is ``make signoff`` from a clean clone of commit ac9c1b4 with an empty
HOME and an empty build folder. Commit ac9c1b4 holds the sources and flow of a974793
and the sign-off record rows of release 1.3. ``make signoff`` laid out both levels
anew from the 1.3 sources (``make lp``), ran the whole sign-off of the partition and
then of the top, which reads the partition's report, and every own check of release
1.3 (``make lp-own-checks``), in 2,927 s (49 minutes) on 15 cores. The two release
runs (runs/lp_release_1.rst) and ``make handoff`` followed on the same build.

The layouts repeat exactly at the flow's fixed thread count. A second build of the
same commit in another folder gave the same files (SHA-256, first 16 digits)::

    lp/flow_part/synth/synth.v      5dc4118b8c167f44
    lp/flow_part/6_final.def        64f968e4fbd6b5f7
    lp/flow_part/6_final.gds        882deb4dc5c06b26
    lp/flow_part/6_final.v          4fec847fbe21fa1a
    lp/flow_top/synth/synth.v       0817724d551bf0cc
    lp/flow_taps/10_taps.def        31d81acfba97b6e3
    lp/flow_taps/10_taps.gds        695879b679a42bc8

The record rows of runs/signoff.csv came from ``--only ... --record`` runs on an
earlier clean build of a974793 (the partition's and the top's figures) and on the
second build (the top's power, which needs the partition's passed report); the record
check of lp_close_1 compared every figure with them and found them equal.

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
lp_close_1 partition       SIGNOFF PASS, 30 checks, record and power goal included
lp_close_1 top             SIGNOFF PASS, 31 checks, record and power goal included
lp_close_1 own checks      LP-OWN-CHECKS PASS
=========================  ===========================================================

::

    SIGNOFF PASS subarray_corr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN-SHIFT PASS partition: 6 chains of 663 to 664 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1128 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT slow func all setup 0.202 u_subarray3/u_psum_engine.beam[1]$_DFFE_PP_ -> u_subarray3/g_lane[0].u_lane.group_i[0][17]$_DFF_P_
    FLAT fast func all hold 0.088 rp_wdata[15] -> u_reg_port.wdata_held[15]$_DFF_P_
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift, across the partition boundary too
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    CHECK FLOORPLAN PASS (utilization 0.544)
    CHECK SRAM HOLD PASS (worst u_psum_ram0.u_macro/A_BIST_ADDR[7] at 0.112 ns, 303 inputs)
    CHECK CURRENT DENSITY PASS
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    SUPPLY-TAPS PASS 12 taps
    SLITS PASS: 0 shapes need slits
    PHASOR DEPTH PASS: 96 paths with 2 registers
    FLOORPLAN PASS
    doppler: 73 LOOP records in the window, mean rate -2567.0 LSB (-698.2 Hz/s), worst freq miss 1.06 LSB
    framed_tracking: 256 LOOP records in the window, mean rate -2556.0 LSB (-695.2 Hz/s), worst freq miss 1.78 LSB
    PORT-TRACE PASS subarray_corr: 9 runs, 169942 cycles compared
    PORT-TRACE PASS compass_acq: 12 runs, 1377055 cycles compared
    LP-OWN-CHECKS PASS

Figures
-------

=======================  ==============================  ==============================
Figure                   Partition                       Top
=======================  ==============================  ==============================
Power (goal)             41.21 mW (41.8)                 179.07 mW (188.8)
Setup, hold              +0.203 ns, +0.076 ns            +0.309 ns, +0.088 ns
Worst setup path         u_psum_engine.beam[1] to lane   u_refine.iteration[0] to
                         0's group_i[0][17]              angle_sum[18]; flat timing's
                                                         worst is the partition's path
                                                         in u_subarray3, +0.202 ns
Clock                    latency 1.24 ns, skew 0.169 ns  latency 2.10 ns, skew 0.469 ns
                         (slow)                          (slow, over the hierarchy)
Cells                    25,545 synthesized, 30,125      21,108 synthesized, 26,594
                         placed                          placed
Utilization              54.4%                           (macros and channels)
Wire                     1.50 m                          2.53 m
IR drop (VDD, VSS)       0.086%, 0.081%                  0.474%, 0.423%; combined 0.560%,
                                                         0.504%
Coverage                 99.5% lines, 98.7% branches     99.3% lines, 97.0% branches
Mutants                  29 of 30, 17 of 20 (control)    26 of 30, 17 of 20 (control)
Bench, simulator time    0.6 s                           24.4 s (twelve runs)
DRC, LVS, antennas       0 markers, pass, 0              0 markers, pass, 0
=======================  ==============================  ==============================

Mutant survivors (README, Open items): in the partition psum_engine.sv:143 (all), and
mbist_engine.sv:102 twice and :67 (control); in the top psum_engine.sv:191, refine.sv:408,
capture_mbist.sv:126 and sram_2p_256x32.sv:19 (all), and mbist_engine.sv:67,
refine.sv:233 and mbist_engine.sv:85 (control). The top's mutants count 26 of 30, at
its bar. The partition's control draw set 104 and 106 aside by rule.

Release 1.2 from the same commits
---------------------------------

Release 1.2's function checks left CI for ``make signoff-1.2``. Run r12_check_1 is
``make signoff-1.2`` from a clean clone of commit 6c05cdd with an empty HOME and an
empty build folder: it rebuilt release 1.0, the tap ECO and the framed ECO and signed
off the framed levels with their own checks in 3,010 s, while the extra-rule DRC of
the 1.3 top and four partition rebuilds shared the machine::

    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS compass_acq_framed: 32 passed; not applicable: rebuilt, faults
    FLAT slow func all setup 0.022 u_reg_port.access_addr[1]$_DFF_P_ -> u_reg_port.read_hold[28]$_DFF_P_
    FLAT fast func all hold 0.022 tp_scan_in[26] -> u_reg_file.g_word[8].word_value[29]$_DFF_PP0_
    TRACKING PASS doppler
    TRACKING PASS framed_tracking
    FRAMED-OWN-CHECKS PASS

Both record checks found release 1.2's figures of runs/signoff.csv again.

What ran and what did not
-------------------------

- Both whole runs take the kit's main DRC rules. The partition's whole run ran the
  extra rules too, as for its earlier releases; the top's run left them out, as for
  any block over 10,000 cells. They ran once on the same top GDS afterwards
  (runs/lp_release_1.rst): 862 rules, 0 markers.
- The rtl check of both levels rests 714 and 312 compare points on 20,000 random
  cycles, not on a proof (sign-off's note); the equiv check proved the netlists.
- Power is sign-off's zero-delay activity, without glitches (sign-off's note).
- ``make prove-mutants`` did not run on release 1.3.
