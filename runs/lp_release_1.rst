Release 1.3
===========

Run lp_release_1 is ``signoff run signoff/NAME.toml --release`` on the layouts and
build of the closing run lp_close_1 (commit ac9c1b4, runs/lp_close_1.rst), the
partition and then the top, with an empty HOME. The release bars leave nothing open,
and both configurations carry the power goals of the lp limits. Both runs gave
SIGNOFF PASS::

    signoff run signoff/subarray_corr_lp.toml --release --out build/signoff/subarray_corr_lp_release
    PASS  lvs          10 of 10 items passed, 388 s
    PASS  drc          3 of 3 items passed, 436 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS subarray_corr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (441 s)

    signoff run signoff/compass_acq_lp.toml --release --out build/signoff/compass_acq_lp_release
    PASS  lvs          11 of 11 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1075 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS compass_acq_lp: 31 passed; not applicable: frozen, rebuilt, faults
    (1,080 s)

The partition's release run shared the machine with the last own checks of
lp_close_1 (the tracking runs and port traces), and the top's with ``make handoff``.

Figures of the release runs:

====================  ==============================  ==============================
Figure                Partition                       Top
====================  ==============================  ==============================
Power (goal)          41.21 mW (41.8)                 179.07 mW (188.8)
Setup, hold           +0.203 ns, +0.076 ns            +0.309 ns, +0.088 ns
Coverage              99.5% lines, 98.7% branches     99.3% lines, 97.0% branches
Mutants               29 of 30, 17 of 20 (control)    26 of 30, 17 of 20 (control)
DRC, LVS              0 markers, pass                 0 markers, pass
====================  ==============================  ==============================

The mutant survivors are those of lp_close_1, at both levels (README, Open items). As
at any release of over 10,000 cells the extra DRC rules were left out. They ran in the
partition's whole run of lp_close_1, and once on the top's GDS of the same build
(run lp_drc_1, commit 998b5a0, while CI, ``make signoff-1.2`` and the attempts' rebuilds
shared the machine)::

    signoff run signoff/compass_acq_lp_drc.toml --only drc --out build/signoff/compass_acq_lp_drc
    PASS  drc          3 of 3 items passed, 2360 s
            (ran 862 KLayout rules; 0 markers; the partitions and the capture SRAMs black boxes)

Both release runs' figures agreed with runs/signoff.csv (record).

Hand-off
--------

``make handoff -j3`` then built the views of release 1.3 in the same build from the
1.3 layouts and the whole sign-off runs of lp_close_1, in 304 s. Each timing view of
both levels is written in a session of its own with one corner loaded. Every check of
the views passed::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 2.9, in_ 0.6, mbist_ 3.3, rst_ 0.0, scan_ 1.8; fast cfg_ 0.0, corr_ 1.0, in_ 0.4, mbist_ 0.5, rst_ 0.0, scan_ 0.7
    TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.7, fe_ 3.0, rp_ 1.1, tp_ 4.3; fast dm_ 1.2, fe_ 0.7, rp_ 0.8, tp_ 2.7; not judged rp_rst_n 480.7, rst_n 513.0, tp_trst_n 507.9
    HANDOFF-SDC subarray_corr PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000; 6 SDC files scanned for file reads
    HANDOFF-SDC compass_acq PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000; 6 SDC files scanned for file reads

With the SDC's driving cells on every data input (``make handoff-compare
HANDOFF_COMPARE_FORM=driven``, 15 s), the comparison that release 1.2's top missed by
71.9 ps at ``tp_``, both models now agree within the 20 ps::

    TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 2.0, corr_ 2.9, in_ 1.6, mbist_ 8.0, rst_ 0.2, scan_ 7.6; fast cfg_ 0.8, corr_ 1.0, in_ 0.6, mbist_ 6.0, rst_ 0.1, scan_ 5.2
    TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.7, fe_ 3.9, rp_ 2.1, tp_ 5.5; fast dm_ 1.2, fe_ 2.0, rp_ 0.8, tp_ 3.1; not judged rp_rst_n 480.0, rst_n 512.1, tp_trst_n 507.2

The top's inputs are buffered beside their pins (flow/lp.mk), so a driving cell sees
about the load that the model's input pin states. The front-end budget still holds:
sign-off's port budgets and the flat timing of lp_close_1 passed.
