Release runs and hand-off of release 1.5
========================================

Run g160_release_1 ran on the build of the closing run g160_close_1 (commit cbdb927,
runs/g160_close_1.rst), in the same clean clone with an empty HOME, with the release
runs, the hand-off and the extra DRC rules side by side.

Release sign-off
----------------

``signoff run signoff/subarray_corr_g160.toml --release`` and ``signoff run
signoff/compass_acq_g160.toml --release``, each with its own ``--out``::

    SIGNOFF PASS subarray_corr_g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq_g160: 31 passed; not applicable: frozen, rebuilt, faults

The mutant draws are those of the whole runs: 28 of 30 and 15 of 20 in the partition,
26 of 30 and 17 of 20 at the top. The pending list holds one row of the project's own
(the tracking ramp at 10 Msps), under which no sign-off check falls, so nothing of
sign-off's was open.

Hand-off
--------

``make handoff`` built the views of both 1.5 levels in build/handoff and checked them in
457 s: the LEF abstracts against their layouts, the merged GDS of the top, the supply
taps of the top's LEF, the hand-off SDC against the project's own (every SDC written
from the grade's configurations and held to clk at 6.25 ns), and each timing model
against the routed netlists, undriven and with the SDC's driving cells on every data
input::

    LEF-ABSTRACT subarray_corr PASS
    LEF-ABSTRACT compass_acq PASS
    MERGED-GDS compass_acq PASS
    SUPPLY-TAPS PASS 12 taps
    views: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 2.2, in_ 0.6, mbist_ 2.0, rst_ 0.0, scan_ 2.0; fast ...
    views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.9, fe_ 1.3, rp_ 1.2, tp_ 5.3; fast dm_ 1.3, fe_ 0.7, rp_ 0.6, tp_ 2.8; ...
    driven: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 2.7, corr_ 2.2, in_ 1.7, mbist_ 4.0, rst_ 0.8, scan_ 3.9; fast ...
    driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 3.3, fe_ 8.8, rp_ 2.7, tp_ 5.3; fast dm_ 1.7, fe_ 5.7, rp_ 1.3, tp_ 2.8; ...
    HANDOFF-SDC subarray_corr PASS within 1 ps
    HANDOFF-SDC compass_acq PASS within 1 ps

=====================  =====================  =====================  =====================
Timing model, worst    Release 1.3            Release 1.4            Release 1.5
(slow corner)          (lp_release_1)         (area_release_1)       (g160_release_1)
=====================  =====================  =====================  =====================
partition, undriven    3.3 ps                 2.1 ps                 2.2 ps
partition, driven      8.0 ps (``mbist_``)    5.0 ps (``scan_``)     4.0 ps (``mbist_``)
top, undriven          4.3 ps (``tp_``)       16.8 ps (``tp_``)      5.3 ps (``tp_``)
top, driven            5.5 ps (``tp_``)       16.8 ps (``tp_``)      8.8 ps (``fe_``)
=====================  =====================  =====================  =====================

The reset pins are measured and not judged, as before: each is timed by the constraints'
bound alone, with no clock latency, while the model's recovery arcs carry it.

Why release 1.4's top model was 16.8 ps off
-------------------------------------------

The gap of release 1.4 was traced on its hand-off build (area_release_1, the views
rebuilt by ``make handoff HANDOFF_RELEASE=1.4`` gave the same figures). The worst ports
were the partitions' scan outputs, ``tp_scan_out[12]`` to ``[17]``, and their scan
inputs read the same gap in the other direction. Timed with the partition's view inside
the top and with both routed netlists flat, the worst port splits as:

=========================================  ===========
Part of the 16.8 ps at ``tp_scan_out[16]``  ps
=========================================  ===========
partition's view inside the top             -11.0
the top model's own late tables             -5.8
=========================================  ===========

In release 1.4 the partition's clock root buffer stood about 457 um in from its clk pin,
and the wire between them (368 ohm, 0.049 pF) appears in the partition's timing view as
0.0704 pF lumped at the pin (0.0153 pF in release 1.3). The top's leaf buffer that
drives the pin then reads 6.7 ps slower than with the real wire, which shields part of
its capacitance, and the partition's clock a further 4.7 ps later, so the clock into
every partition came about 11 ps late against the routed netlists. The model's late
clock-to-output tables sit a constant 6.5 to 6.8 ps above the session's arrival at every
load (2.7 ps in release 1.3); nothing was extrapolated, and the tables' interpolation
costs about 1 ps. The smaller die made the port wires longer (0.173 to 0.226 pF) but
within the tables. In release 1.5 the partition's clock root stands about 46 um from the
pin and the view lumps 0.016 pF, and the top model agrees within 5.3 ps. A clock buffer
at the partition's clk pin would keep the pin load small on any layout; it was not
tried.

Extra DRC rules
---------------

Run g160_drc_1 took the top's GDS of the same layout through the kit's extra DRC rules
with signoff/compass_acq_g160_drc.toml and ``--only drc``: 862 KLayout rules and no
marker, in 1,604 s. The release runs take the main rules only, as a release does for
blocks over 10,000 cells.
