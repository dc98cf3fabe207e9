Run g160_r14: release 1.4's layouts against the 160 MHz grade
===============================================================

The grade's configurations (signoff/subarray_corr_g160.toml, signoff/compass_acq_g160.toml)
were run on the layouts of release 1.4's development build, which equal those of its
closing run area_close_1 (commit 0bb3db2) byte for byte, with ``-D build=build/area``,
the synthesized netlists of that build, the partition's whole 140 MHz run
(subarray_corr_area_full) as the top's partition report, and as design files the grade
of release 1.4's design files (scripts/grade_design.py: clk's period and target set to
6.25 ns, nothing else changed). The checks that measure timing, power and the goals ran,
``--only bench,placement,timing,power,goals``, each level with its own ``--out``, from
commit 5673d35 on 2026-12-21.

Both levels fail setup, as the grade expects of layouts closed at 7.1428 ns::

    subarray_corr_g160
    PASS  bench        12 of 12 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics, electrical, corners, exceptions, constrained, clocks, sdc
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.6012 ns (at least 0), cfg_data[1]$_DFF_P_/Q to
                 u_derotator.derotated[31]$_DFF_P_/D; 205 of 7264 endpoints miss, by 59.68 ns in all
    PASS  power        3 of 3 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_beam_msps=10 die_area_um2=1.336e+06 cell_area_um2=4.3614e+05 power_mw=46.754
             period_ns=6.25 setup_slack_ns=-0.6012 hold_slack_ns=0.098804
    SIGNOFF FAIL subarray_corr_g160 (not signed off): 11 passed; failed: slack

    compass_acq_g160
    PASS  bench        17 of 17 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics, electrical, corners, constrained, clocks, exceptions, sdc
    FAIL  slack        40 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.65977 ns (at least 0), u_refine.operand_a_q[1]$_DFF_P_/Q to
                 u_refine.qq_high[17]$_DFF_P_/D; 253 of 9931 endpoints miss, by 54.88 ns in all
            fail min_period/func/slow_1p08V_125C: -0.55401 ns (at least 0), u_subarray0/clk; 4 of 4
                 endpoints miss, by 2.216 ns in all
    FAIL  power        4 of 5 items passed
            fail period/rp_clk: the workload test=workload,cases=compass_acq runs rp_clk at 43.75 ns,
                 and the mode func signs it off at 50 ns; pass the bench that period in power.workload
    ERROR goals        2 of 3 items passed
            error power_mw: this run measured no figure power_mw
    figures: bench_beam_msps=10 die_area_um2=9.8231e+06 cell_area_um2=5.0646e+05 period_ns=6.25
             setup_slack_ns=-0.65977 hold_slack_ns=0.074739
    SIGNOFF FAIL compass_acq_g160 (not signed off): 9 passed; failed: power, slack, goals

What the run shows
------------------

* Setup fails at both levels by about 0.6 ns, at the slow corner in func only; hold,
  shift mode and the typical and fast corners pass. The classes of the failing
  endpoints are in the timing analysis (runs/g160_timing_1.rst).
* The top's min_period miss is the partition's view: its slow Liberty carries the
  partition's own shortest period at 140 MHz, 6.80 ns.
* The partition's power at 160 MHz is 46.75 mW, under the grade's 47.8 mW by 2.2%.
* The top's power check fails before it measures: the locked bench runs its workload
  with rp_clk made from clk, seven clk periods per rp_clk period (tb/compass_acq_tb.sv,
  MAIN), which is 50.0 ns at 140 MHz and 43.75 ns at 160 MHz, faster than the 50 ns at
  which the top's constraints time rp_clk. Sign-off's power check allows no clock faster
  than its constraints. The bench is locked and ignores +rp_ns in the workload, so the
  grade's constraints must time rp_clk at the workload's 43.75 ns in func, which is
  stricter than the specification's 20 MHz (the plan, runs/g160_timing_1.rst).
* The throughput goal passes on both levels: 10.0 Msps a beam at 160 MHz.
