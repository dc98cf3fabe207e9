Sign-off report excerpts
========================

Both whole runs are on the RTL of commit c1b35e1 at the frozen outline, the
partition first (run part_route_2), then the top (run top_route_2), which read the
partition's report for its ``levels`` and ``lvs`` checks.

subarray_corr::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            survivors: lag_line.sv:73, psum_engine.sv:110, mbist_engine.sv:81 (twice), mbist_engine.sv:104
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_beam_msps=8.751 synth_cells=25021 cell_area_um2=5.0351e+05 power_mw=46.051
             setup_slack_ns=0.1771 hold_slack_ns=0.079634 utilisation_pct=54.15 ir_drop_pct=0.114
    SIGNOFF PASS subarray_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

compass_acq::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            survivors: refine.sv:397, refine.sv:222, capture_mbist.sv:110, sram_2p_256x32.sv:19,
            mbist_engine.sv:64 (u_subarray1), result_stream.sv:84
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's main rules; the extra rules are left out, as at a release of a block over 10,000 cells
    PASS  levels       1 of 1 items passed
    figures: bench_beam_msps=8.7501 synth_cells=19940 cell_area_um2=4.8197e+05 power_mw=206.79
             setup_slack_ns=0.30481 hold_slack_ns=0.061292 ir_drop_pct=0.457 all_levels_cells=117723
    SIGNOFF PASS compass_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on the same layouts (``make own-checks``): scan shift
through all 6 partition chains and all 30 top chains, the four-state reset run,
the memory test of the netlists over the TAP with two planted faults, flat timing
(+0.177 ns setup at slow, +0.249 ns hold at fast, both modes) and the combined drop
and current density (0.54% per rail, worst 18.7% of the DC limit at 1.25 times the
power) pass. The clock budget check fails; it stands in signoff/pending.
