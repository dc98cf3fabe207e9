Closing run of release 1.2 with the exact loop-step case
========================================================

Commit 4c6f04e adds one case to the top bench patch of release 1.2 over d81d16e: case
``loop_rate`` in run ``capture`` takes four loop steps of both signs at LOOP_GAIN 0x0609
(KF 9, KR 6) with the phasor held at (2047, 0), and the bench compares freq and rate of
each LOOP record and the NCO_RATE read exactly with the model (design review m10). The
generator watches the model's phasor reads and refuses the case if the phasor moves.
With the rate step one place short in track_loop.sv, run ``capture`` failed on the new
case (record 1 rate 2328 against 4656), and so did runs ``oscillator`` and ``framed``,
whose loop_hold and framed cases step the rate at KR 0 and 1.

We ran ``make signoff`` again from a clean clone of 4c6f04e with an empty HOME, in a
build folder of its own (close_5), as two commands: ``make gds abstract top-gds
taps-gds framed`` (910 s), then ``make signoff`` (4,031 s), which found every layout
built and ran the two whole sign-offs and ``make framed-own-checks``. No other run
shared the machine except the mutant proofs of runs/mutant_proof_1.rst, on four
threads.

The layouts and netlists are those of close_4, byte for byte (SHA-256, first 16
digits):

::

    framed/flow_part/6_framed.def   2a786f48d067f3a0
    framed/flow_part/6_framed.gds   0257f9dc2dea4c72
    framed/flow_top/11_framed.def   811096f000569f98
    framed/flow_top/11_framed.gds   d6f7a923aa023d40
    framed/synth_part/synth.v       b1afd515a057fff8
    framed/synth_top/synth.v        86fda1a33ace6149
    flow_part/6_final.def           449939245b4fb6e6
    flow_taps/10_taps.def           011a67035b4194be

Results
-------

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
close_5 partition          SIGNOFF PASS, 31 checks, record included
close_5 top                SIGNOFF PASS, 32 checks, record included
close_5 own checks         FRAMED-OWN-CHECKS PASS
=========================  ===========================================================

::

    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS compass_acq_framed: 32 passed; not applicable: rebuilt, faults
    FLAT slow func all setup 0.022 u_reg_port.access_addr[1]$_DFF_P_ -> u_reg_port.read_hold[28]$_DFF_P_
    FLAT fast func all hold 0.022 tp_scan_in[26] -> u_reg_file.g_word[8].word_value[29]$_DFF_PP0_
    SCAN-SHIFT PASS top: 30 chains of 81 to 1158 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    doppler: 73 LOOP records in the window, mean rate -2567.0 LSB (-698.2 Hz/s), worst freq miss 1.06 LSB
    framed_tracking: 256 LOOP records in the window, mean rate -2556.0 LSB (-695.2 Hz/s), worst freq miss 1.78 LSB

Slack, power, IR drop and every layout figure equal those of close_4: setup +0.101 ns
and hold +0.081 ns in the partition, +0.025 ns and +0.066 ns at the top.

=====================  =====================  =====================
Figure                 close_4                close_5
=====================  =====================  =====================
Partition coverage     99.5% / 99.3%          99.5% / 99.3%
Partition mutants      28 of 30, 15 of 20     28 of 30, 17 of 20
Top bench, simulator   27.2 s                 27.0 s
Top bench, wall        38.0 s                 40.3 s
Top coverage           99.3% / 97.4%          99.3% / 97.4%
Top mutants            27 of 30, 18 of 20     27 of 30, 18 of 20
=====================  =====================  =====================

The simulator figure is sign-off's own (rtl_simulation_s), the CPU time of the top's
twelve runs. The wall figure sums the runs' wall times while sign-off ran them side by
side, and is 40.3 s here against 38.0 s in close_4. Alone on the machine the same
runs took 25.5 s of wall time, and the new case adds 0.3 s to run ``capture``. The bench
check passed, but a further top case will need time taken from another.

The new case kills no further mutant in this draw, whose mutants lie elsewhere. The
partition's control figure rose by two with no change to its RTL. Mutants 99 and 105
were set aside by rule here, as in close_3, after surviving in close_4. Both are now
proved equivalent at the partition's ports by our own sequential proof
(runs/mutant_proof_1.rst).
