Sign-off report excerpts
========================

Both whole runs are from the closing run close_1 (``make signoff`` from a clean
checkout of commit fcbcbb8): the partition first (run part_close_1), then the top
(run top_close_1), which read the partition's report for its ``levels`` and ``lvs``
checks. The partition's RTL is that of commit c1b35e1, the top's that of 4fabf17.

subarray_corr::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            survivors: lag_line.sv:73, psum_engine.sv:110 (all); mbist_engine.sv:81 (twice),
            mbist_engine.sv:104, psum_engine.sv:79 (control)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  goals        2 of 2 items passed
    PASS  record       15 of 15 items passed
    figures: bench_beam_msps=8.751 synth_cells=25021 cell_area_um2=5.0351e+05 power_mw=46.044
             setup_slack_ns=0.1771 hold_slack_ns=0.079613 utilisation_pct=54.15 ir_drop_pct=0.114
             lines 99.47% branches 99.31% mutants 93.3% (all) 80.0% (control)
    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

compass_acq::

    PASS  electrical   19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            survivors: refine.sv:397, capture_mbist.sv:110, sram_2p_256x32.sv:19 (all);
            refine.sv:222, mbist_engine.sv:64 (u_subarray1), result_stream.sv:84 (control)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1781 s
            note: the kit's main rules; the extra rules are left out, as at a release of a block over 10,000 cells
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_beam_msps=8.7501 synth_cells=20768 cell_area_um2=4.955e+05 power_mw=208.09
             setup_slack_ns=0.15106 hold_slack_ns=0.065751 ir_drop_pct=0.459 all_levels_cells=118584
             lines 99.23% branches 97.31% mutants 90.0% (all) 85.0% (control)
    SIGNOFF PASS compass_acq: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks on the same layouts (``make own-checks``) all passed; run
record close_1 lists them.

Release 1.2
-----------

The framed partition from the closing run close_3 (``make signoff`` from a clean checkout
of commit b1fb9c5), with the record check judging it against the run of record; the
framed top from its run of record (top_framed_rec) on the same commit's layouts, which
close_3 rebuilt byte for byte (runs/close_3.rst).

subarray_corr_framed (close_3)::

    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            survivors: lag_line.sv:73, psum_engine.sv:112 (all); mbist_engine.sv:81 (twice),
            mbist_engine.sv:104 (control)
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 208 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  record       15 of 15 items passed
    SIGNOFF PASS subarray_corr_framed: 31 passed; not applicable: rebuilt, levels, faults

compass_acq_framed (top_framed_rec)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2127 s
    PASS  mutants      2 of 2 items passed
            survivors: refine.sv:397, capture_mbist.sv:110, sram_2p_256x32.sv:19 (all);
            reg_file.sv:118, refine.sv:222, mbist_engine.sv:64 (control)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS compass_acq_framed: 31 passed; not applicable: rebuilt, faults, record
