Release 1.0
===========

Run release_1 is ``signoff run signoff/NAME.toml --release`` at each level, in the
checkout of the closing run close_1 (commit fcbcbb8) and on its layouts, after
``make signoff`` had passed there. A release run applies the release bars: nothing
may be open, the pending list is empty, and a block of over 10,000 cells is checked
with the kit's main DRC rules.

::

    subarray_corr (661 s)
    PASS  bench        11 of 11 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 166 s
    PASS  drc          3 of 3 items passed, 655 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    compass_acq (1,981 s)
    PASS  coverage     3 of 3 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 1694 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS compass_acq: 31 passed; not applicable: frozen, rebuilt, faults

Both runs' figures agreed with runs/signoff.csv (record). The partition's extra DRC
rules ran in its whole run of close_1 and passed. Release 1.0 is named by its
commit: it was built from fcbcbb8, whose design, flow, constraints and sign-off files
it holds, and the commits after it up to 1fe946e hold records and documents only. No
tag names it.
