Release 1.2
===========

Run release_3 is ``signoff run signoff/NAME.toml --release`` on the layouts of the
closing run close_4 (commit d81d16e): the framed partition and the framed top, which is
the top that is handed off. The release bars leave nothing open. Both runs gave SIGNOFF
PASS, one after the other, with nothing else running on the machine::

    signoff run signoff/subarray_corr_framed.toml --release --out build/signoff/subarray_corr_framed_release
    PASS  frozen       6 of 6 items passed, 258 s
    PASS  lvs          10 of 10 items passed, 666 s
    PASS  drc          3 of 3 items passed, 730 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults
    (737 s)

    signoff run signoff/compass_acq_framed.toml --release --out build/signoff/compass_acq_framed_release
    PASS  frozen       6 of 6 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 1901 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS compass_acq_framed: 32 passed; not applicable: rebuilt, faults
    (1,952 s)

Figures of the release runs:

====================  ==============================  ==============================
Figure                Partition                       Top
====================  ==============================  ==============================
Setup, hold           +0.101 ns, +0.081 ns            +0.025 ns, +0.066 ns
Coverage              99.5% lines, 99.3% branches     99.3% lines, 97.4% branches
Mutants               28 of 30, 16 of 20 (control)    27 of 30, 18 of 20 (control)
Frozen                outline, pins, pin order,       the same, with the listed
                      placement and clock tree kept   exceptions
DRC, LVS              0 markers (590 rules), pass     0 markers (590 rules), pass
Power                 46.4 mW                         209.9 mW
====================  ==============================  ==============================

The partition's control draw left mutant 99 (diff_product.sv:123) alive here too, while
105 was set aside by rule, as in close_3. Both runs' figures agreed with
runs/signoff.csv (record). As at any release of over 10,000 cells the extra DRC rules
were left out. They ran in the partition's whole runs and, for the top, once on the
same GDS (framed_drc_1: 862 rules, 0 markers, 9,927 s).

Hand-off
--------

``make handoff -j3`` then built the views in the same build from the framed layouts and
the sign-off runs of close_4, in 295 s. Every check of the views passed::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow ... scan_ 1.9; fast ... corr_ 0.8
    TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow ... tp_ 13.7; fast ... tp_ 6.0
    HANDOFF-SDC subarray_corr PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000
    HANDOFF-SDC compass_acq PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000

Each corner's timing view is written in a session of its own, so the fast view does not
take the slow corner's clock-to-output.

What was not run: the timing models with driving cells on the inputs, which miss by up
to 72 ps at tp_ as in release 1.0 (runs/handoff_1.rst), and the handed-off SDC in a
timer other than OpenSTA.
