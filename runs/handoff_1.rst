Hand-off views
==============

Run handoff_1 is ``make handoff`` in the checkout of the closing run close_1
(commit fcbcbb8), after ``make signoff`` had passed. It built every view from the
signed-off layouts and sign-off's own extraction, checked them, and took 95 s.

=====================================  =============================================
View (build/handoff/LEVEL/)            Source
=====================================  =============================================
``compass_acq.gds`` (94 MB)            the top's final GDS with the partition merged,
                                       the file that top_close_1 checked
``subarray_corr.gds`` (39 MB)          the partition's final GDS (part_close_1)
``LEVEL.lef``                          the partition's abstract of its final
                                       database, the top's written from its final
                                       database, TopMetal2 supply pins at the taps
``LEVEL_MODE_CORNER.lib`` (12)         one session a corner, func and shift, slow,
                                       typical and fast, from the routed netlist and
                                       sign-off's SPEF, without derates or driving
                                       cells; the top's with the partition's model of
                                       the same corner and mode
``LEVEL.v``                            sign-off's ``layout/final.v`` of each level
``LEVEL_CORNER.spef`` (6)              sign-off's extraction of each level
``LEVEL_MODE.sdc`` (4)                 each mode's constraints as sign-off reads them
=====================================  =============================================

The checks of the views passed::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 1.9,
        in_ 1.9, mbist_ 1.9, rst_ 0.0, scan_ 1.9; fast cfg_ 0.0, corr_ 0.8, in_ 0.6, mbist_ 0.6, rst_ 0.0, scan_ 0.6
    TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.3, fe_ 0.9,
        rp_ 1.8, tp_ 13.7; fast dm_ 1.1, fe_ 1.2, rp_ 0.9, tp_ 6.0; not judged rp_rst_n 548.9,
        rst_n 598.8, tp_trst_n 402.4

The comparison times setup, hold and clock-to-output at every port of a group from
the model and from the routed netlist with its SPEF, under the same constraints, at
the slow and fast corners in both modes. The reset pins are measured and not judged,
since their only constraint is a maximum delay that ignores clock latency, which the
model's recovery arcs contain.

With the SDC's driving cells put back on the data inputs (``make handoff-compare
HANDOFF_COMPARE_FORM=driven``) the top's model misses the 20 ps agreement::

    TIMING-MODEL subarray_corr PASS within 20 ps; ... slow scan_ 8.4; fast scan_ 6.4
    TIMING-MODEL compass_acq FAIL 16 faults; worst |model - netlist| ps: slow dm_ 9.7, fe_ 30.9,
        rp_ 4.6, tp_ 71.9; fast dm_ 6.6, fe_ 20.1, rp_ 2.5, tp_ 40.4

A model's input pin carries the whole capacitance of the port's net, so a driver
sees a heavier load than on the routed net. The integration notes ask the chip to
drive every input with a buffer near its pin. The typical-corner models were built
but not compared. Nothing of the views is committed.
