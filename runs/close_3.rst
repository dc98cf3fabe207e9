Closing run of release 1.2
==========================

``make signoff`` from a clean clone of commit b1fb9c5, with an empty HOME, in a build
folder of its own (close_3): release 1.0's partition and top to GDS, the tap ECO of
release 1.1, the patched copy of release 1.2 (``make framed-src``), the framed ECO of
the partition and of the top, the resynthesized patched netlists, then the whole
sign-off of the framed partition and of the framed top, then ``make framed-own-checks``.

The build took 16 minutes to the framed top's GDS. Every layout and netlist came out
byte for byte equal to those of the working tree at the same commit:

::

    framed/flow_part/6_framed.def   2a786f48d067f3a0  SAME
    framed/flow_part/6_framed.gds   0257f9dc2dea4c72  SAME
    framed/flow_top/11_framed.def   811096f000569f98  SAME
    framed/flow_top/11_framed.gds   d6f7a923aa023d40  SAME
    framed/synth_part/synth.v       b1afd515a057fff8  SAME
    framed/synth_top/synth.v        86fda1a33ace6149  SAME
    flow_part/6_final.def           449939245b4fb6e6  SAME
    flow_taps/10_taps.def           011a67035b4194be  SAME

The sign-off runs of record were made on those layouts in the working tree first
(``signoff run signoff/NAME.toml --record``), and their rows (commits 01f72fe and
9968ac4, which change runs/signoff.csv alone) were pulled into the clean clone before
each of its sign-off runs began, so that its record check judged its figures against
them.

Results
-------

==========================  =========================================================
Run                         Verdict
==========================  =========================================================
part_framed_rec (record)    SIGNOFF PASS, 30 checks; setup +0.101 ns, hold +0.081 ns
top_framed_rec (record)     SIGNOFF PASS, 31 checks; setup +0.025 ns, hold +0.066 ns
close_3 partition           SIGNOFF PASS, 31 checks, the record check among them
close_3 top                 SIGNOFF PASS, 32 checks, the record check among them
close_3 own checks          FRAMED-OWN-CHECKS PASS
==========================  =========================================================

::

    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS compass_acq_framed: 32 passed; not applicable: rebuilt, faults
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift, across the partition boundary too
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    SCAN-SHIFT PASS partition: 6 chains of 662 to 663 flops shifted and measured
    SCAN-SHIFT PASS top: 30 chains of 81 to 1158 flops shifted and measured
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    framed_tracking: 256 LOOP records in the window, mean rate -2556.0 LSB (-695.2 Hz/s), worst freq miss 1.78 LSB
    doppler: 73 LOOP records in the window, mean rate -2567.0 LSB (-698.2 Hz/s), worst freq miss 1.06 LSB

``make handoff -j3`` then built the views of both levels from the framed layouts in
347 s, and every check passed: both LEF abstracts, the merged GDS, the supply taps with
the LEF, the timing models within 20 ps of the routed netlists (worst 13.7 ps at tp_),
and the handed-off SDC within 1 ps of the own constraints at every corner.

The whole ``make signoff`` took 5,366 s. The partition's sign-off drew mutant
survivors that were known, and the top's one new survivor (reg_file.sv:118), which the
top bench of commit d81d16e catches. The release runs were not made on this commit but
on the closing run of that later one (runs/close_4.rst), whose bench changes leave the
layouts as they are.
