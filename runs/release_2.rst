Release 1.1
===========

Run release_2 is ``signoff run signoff/NAME.toml --release`` on the layouts of the
closing run close_2 (commit 9483dab): the partition and the supply-tap ECO of the top,
which is the top that is handed off. The release bars leave nothing open. Both runs gave
SIGNOFF PASS, one after the other::

    signoff run signoff/subarray_corr.toml --release --out build/signoff/subarray_corr_release
    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (637 s)

    signoff run signoff/compass_acq_taps.toml --release --out build/signoff/compass_acq_taps_release
    PASS  frozen       16 of 16 items passed, 512 s
    PASS  lvs          11 of 11 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1738 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS compass_acq_taps: 32 passed; not applicable: rebuilt, faults
    (1,750 s)

Both runs' figures agreed with runs/signoff.csv (record). As at any release of over
10,000 cells the extra DRC rules were left out; they ran in the partition's whole run
of close_2 and, for the top, once on the same ECO GDS (runs/taps_drc_1.rst), with no
marker either time.

Hand-off
--------

``make handoff -j3`` built the views from the layouts and sign-off runs of close_2, the
top's from the ECO, in 333 s. Every check of the views passed::

    LEF-TAPS compass_acq.lef: TopMetal2 obstruction cut back from 18 pins into 9 rectangles
    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow ... scan_ 1.9; fast ... corr_ 0.8
    TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow ... tp_ 13.7; fast ... tp_ 6.0
    HANDOFF-SDC subarray_corr PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000
    HANDOFF-SDC compass_acq PASS within 1 ps; worst |hand-off - own| ps: slow 0.000, typical 0.000, fast 0.000

The handed-off SDC reads no file: each port budget counts from a named register
(``set clk_ref [list -clock clk -reference_pin [get_pins {u_refine.angle[14]$_DFFE_PP_/CLK}]]``
at the slow corner). ``make handoff-sdc-test`` then saw the comparison fail as it
must: on the project's own SDC, which sources the sign-off helper, on an input budget
2 ps longer, on a missing or garbled session log and on a port group the block lacks.

The hand-off ran from commit ad5f580, which holds the review's corrections to the tap
check and the LEF's obstruction (design review T1 to T3). Those files are read only by
the own checks and ``make handoff``, and the stricter tap check passed on close_2's ECO
DEF as well.

What was not run: the timing models with driving cells on the inputs, which miss by up
to 72 ps at tp_ as in release 1.0 (runs/handoff_1.rst), and the handed-off SDC in a
timer other than OpenSTA.
