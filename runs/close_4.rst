Closing run of release 1.2 on its final bench
==============================================

Commit d81d16e changes only the release's bench patches over b1fb9c5. The partition's
window case adds L = 37 and 48 (design review V8), and the top bench adds reads with
the last write's data held on the bus, drifting and missing frames and the recovery of
a lost gate (framed_drift and framed_lost in run framed, V9 and V2). We ran ``make
signoff`` again from a clean clone of d81d16e with an empty HOME, in a build folder of
its own (close_4), as two commands: ``make gds abstract top-gds taps-gds framed``
(17 minutes to the framed top's GDS), then ``make signoff``, which found every layout
built and ran the two whole sign-offs and ``make framed-own-checks``.

The layouts and netlists are those of close_3 and of the runs of record, byte for byte
(SHA-256, first 16 digits):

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

The sign-off and own checks took 4,159 s. The record check judged each level against
the rows of the runs of record.

=========================  ===========================================================
Run                        Verdict
=========================  ===========================================================
close_4 partition          SIGNOFF PASS, 31 checks, record included
close_4 top                SIGNOFF PASS, 32 checks, record included
close_4 own checks         FRAMED-OWN-CHECKS PASS
=========================  ===========================================================

::

    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS compass_acq_framed: 32 passed; not applicable: rebuilt, faults
    FLAT slow func all setup 0.022 u_reg_port.access_addr[1]$_DFF_P_ -> u_reg_port.read_hold[28]$_DFF_P_
    FLAT fast func all hold 0.022 tp_scan_in[26] -> u_reg_file.g_word[8].word_value[29]$_DFF_PP0_
    SCAN-SHIFT PASS partition: 6 chains of 662 to 663 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1158 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    SUPPLY-TAPS PASS 12 taps
    doppler: 73 LOOP records in the window, mean rate -2567.0 LSB (-698.2 Hz/s), worst freq miss 1.06 LSB
    framed_tracking: 256 LOOP records in the window, mean rate -2556.0 LSB (-695.2 Hz/s), worst freq miss 1.78 LSB

Bench, coverage and mutants against close_3 (bench times are the simulator's wall
times of the runs, summed):

=====================  =====================  =====================
Figure                 close_3                close_4
=====================  =====================  =====================
Partition bench runs   1.1 s                  0.8 s
Partition coverage     99.5% / 99.3%          99.5% / 99.3%
Partition mutants      28 of 30, 17 of 20     28 of 30, 15 of 20
Top bench runs         26.0 s                 38.0 s
Top coverage           99.3% / 97.4%          99.3% / 97.4%
Top mutants            27 of 30, 17 of 20     27 of 30, 18 of 20
=====================  =====================  =====================

The top's runs now take 38.0 s together, close to the 40 s that sign-off asks of a
bench, and run framed alone 12.0 s (5.2 s before): its two new cases simulate about
twice the traffic of the first. A further top case will need time taken from another.

The top's control draw no longer leaves reg_file.sv:118 alive: run tap catches it. The
partition's control figure fell by two with no change to its RTL. Mutants 99
(diff_product.sv:123, valid[8] held in the beam label's enable) and 105
(psum_engine.sv:81, start held in the next beam's select) were proved equivalent and
set aside by rule in close_3, and survived in close_4, where the proofs ran alongside a
CI run on the same machine. Both change the beam label of a sample that is not valid.
We did not prove them unobservable ourselves, so they are listed with the survivors.
15 of 20 stands above the limit of 70%.

Beside the run, the top's DRC with the kit's extra rules (framed_drc_1,
``signoff run signoff/compass_acq_framed_drc.toml --only drc``) ended on the same GDS,
built at b1fb9c5: 862 rules, 0 markers, in 9,927 s. Nothing in the ECO had to be
mended.

A probe beside the run: the kit's antenna deck, made stricter at run time so that every
net without a diode of at least 0.16 um2 takes the ratio without protection, found 0
markers on the framed top's GDS in 2,418 s. The probe is not a project check and was
not seen to fail on a bad input.
