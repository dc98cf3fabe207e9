Power goals on release 1.2's layouts
====================================

Release 1.3 adds a power goal to each level: at most 41.8 mW for the partition and
188.8 mW for the block (signoff/subarray_corr_lp.toml and signoff/compass_acq_lp.toml,
which include the locked lp limits). Run lp_r12 judged release 1.2's framed layouts
with these configurations before any change, from the build of the closing run close_5
(commit 4c6f04e, byte-identical layouts), with ``--only power,goals``:

::

    signoff run signoff/subarray_corr_lp.toml --only power,goals -D build=build/framed \
        -D stage=6_framed --out build/signoff/subarray_corr_lp_r12 -j 8
    signoff run signoff/compass_acq_lp.toml --only power,goals,levels -D build=build/framed \
        -D stage=flow_top/11_framed -D synth=build/framed/synth_top/synth.v -D part_stage=6_framed \
        -D part_report=build/signoff/subarray_corr_framed_full/report.json \
        --out build/signoff/compass_acq_lp_r12 -j 8

Both fail the goal::

    PASS  power        3 of 3 items passed, 121 s
    FAIL  goals        0 of 3 items passed, 0 s
            fail power_mw: 46.439 (at most 41.8)
    SIGNOFF FAIL subarray_corr_lp (not signed off): 1 passed; failed: goals

    PASS  power        5 of 5 items passed, 189 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        0 of 3 items passed, 0 s
            fail power_mw: 209.87 (at most 188.8)
    SIGNOFF FAIL compass_acq_lp (not signed off): 2 passed; failed: goals

The other two goals of each level (bench_beam_msps and die_area_um2) report no figure,
since their checks were left out. The top needs the ``levels`` check and a partition
run that passed on the same GDS, here close_5's whole run of the framed partition:
without it, the first top run counted the partitions at what their Liberty states
(nothing) and read 24.12 mW, which met the goal. That run is not a result.

Both figures equal close_5's (46.44 mW and 209.87 mW). The tables by unit and kind of
cell are in the power note (compass-acq power at the peak workload), generated from
these runs by scripts/power_by_unit.py, which fails when more than 1% of the run's
instances are missing from the netlist (seen with the top's netlist given for the
partition's run).
