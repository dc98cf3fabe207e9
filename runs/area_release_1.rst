Release runs and hand-off of release 1.4
========================================

Run area_release_1 ran on the build of the closing run area_close_1 (commit 0bb3db2,
runs/area_close_1.rst), in the same clean clone with an empty HOME.

Release sign-off
----------------

``signoff run signoff/subarray_corr_area.toml --release`` and then ``signoff run
signoff/compass_acq_area.toml --release``, each with its own ``--out``, took 337 s and
544 s::

    SIGNOFF PASS subarray_corr_area: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq_area: 31 passed; not applicable: frozen, rebuilt, faults

The mutant draws are those of the whole runs: 28 of 30 and 15 of 20 in the partition,
26 of 30 and 17 of 20 at the top. The pending list is empty, so nothing was open.

Hand-off
--------

``make handoff`` built the views of both 1.4 levels in build/handoff and checked them in
221 s: the LEF abstracts against their layouts, the merged GDS of the top, the supply
taps of the top's LEF, the hand-off SDC against the project's own, and each timing model
against the routed netlists, undriven and with the SDC's driving cells on every data
input::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    views: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 2.1, in_ 0.8, mbist_ 1.3, rst_ 0.0, scan_ 1.3; fast ...
    views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 3.6, fe_ 3.6, rp_ 1.2, tp_ 16.8; fast dm_ 1.2, fe_ 1.1, rp_ 0.6, tp_ 8.2; ...
    driven: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 3.0, corr_ 2.1, in_ 2.4, mbist_ 4.9, rst_ 0.6, scan_ 5.0; fast ...
    driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 3.6, fe_ 4.6, rp_ 2.0, tp_ 16.8; fast dm_ 1.2, fe_ 2.8, rp_ 0.7, tp_ 8.2; ...
    HANDOFF-SDC subarray_corr PASS within 1 ps
    HANDOFF-SDC compass_acq PASS within 1 ps

=====================  =====================  =====================
Timing model, worst    Release 1.3            Release 1.4
(slow corner)          (lp_release_1)         (area_release_1)
=====================  =====================  =====================
partition, undriven    3.3 ps                 2.1 ps
partition, driven      8.0 ps (``mbist_``)    5.0 ps (``scan_``)
top, undriven          4.3 ps (``tp_``)       16.8 ps (``tp_``)
top, driven            5.5 ps (``tp_``)       16.8 ps (``tp_``)
=====================  =====================  =====================

Both forms pass at both levels. The top's ``tp_`` group now comes within 3.2 ps of the
20 ps limit in both forms, so the driving cells add nothing there and the gap lies in
the model's own lumping of a ``tp_`` path; the cause was not traced in this release.
The reset pins are measured and not judged, as before.

Extra DRC rules
---------------

Run area_drc_1 took the top's GDS of the same layout (the development build's, equal
byte for byte) through the kit's extra DRC rules with signoff/compass_acq_area_drc.toml
and ``--only drc``: 862 KLayout rules and no marker, in 1,749 s. The release runs take
the main rules only, as a release does for blocks over 10,000 cells.
