Run area_r13: release 1.3's layouts against the area goals
==========================================================

The area configurations (signoff/subarray_corr_area.toml, signoff/compass_acq_area.toml)
were run on the layouts of release 1.3's closing run lp_close_1 (commit ac9c1b4, build of
``make signoff``), with ``-D build=build/lp`` and the synthesized netlists and partition
report of that build, and ``--only bench,placement,power,goals``, each with its own
``--out``. Both fail on the die area alone. A run with ``--only goals`` alone
measures no figure and fails every goal as unmeasured, so the checks that measure the
goals' figures ran with it.

::

    subarray_corr_area
    PASS  bench        12 of 12 items passed, 9 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  power        3 of 3 items passed, 91 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.4794e+06 (at most 1.338e+06)
    figures: bench_beam_msps=8.751 die_area_um2=1.4794e+06 core_area_um2=1.4631e+06 cell_area_um2=5.0765e+05 power_mw=41.213

    compass_acq_area
    PASS  placement    3 of 3 items passed, 22 s
    PASS  bench        17 of 17 items passed, 51 s
    PASS  power        5 of 5 items passed, 124 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.0774e+07 (at most 9.84e+06)
    figures: bench_beam_msps=8.7501 die_area_um2=1.0774e+07 core_area_um2=9.4564e+06 cell_area_um2=5.0501e+05 power_mw=179.07

=================  ==================  ==================  ==============
Level              die area            goal                over
=================  ==================  ==================  ==============
subarray_corr      1,479,430 um2       1,338,000 um2       10.6%
compass_acq        10,773,700 um2      9,840,000 um2       9.5%
=================  ==================  ==================  ==============

The other goals (power, throughput) pass on these layouts. The area by unit and by kind
of both levels is in doc/area_units.rst, and where it goes and what the function needs
is in the area note (doc/area.rst).
