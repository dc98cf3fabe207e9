Current density of the vias on release 1.3's layouts
====================================================

Run via_em_1 reran the combined check (``make lp-ir-em-table``) and the partition's own
current check (``make lp-check-current``) with the checks of commit 0c06026 on copies of lp_close_1's
layouts (``lp/flow_part/6_final.def`` and ``.odb``, ``lp/flow_taps/10_taps.def`` and
``.odb``) and of the ``ir/`` folders of its two sign-off runs. The shape files written
from the databases were byte-identical with lp_close_1's own.

Unit of the vias' limits
------------------------

The kit's process specification gives every via's DC limit per via (SG13G2 Process
Specification Rev. 1.2, section 2.15 Maximum Current Densities, 11 years at 105 °C),
for example::

    Via1                   JMAXVIA1       mA/Via                 0.4    A.v
    TopVia1                JMAXTVIA1      mA/Via                 1.4    A.v
    TopVia2                JMAXTVIA2      mA/Via                 10     A.v

Cont is given as 0.3 mA/Cnt. The layout rules fix the width of each via (SG13G2
Layout Rules Rev. 0.4, V1.a, Vn.a, TV1.a and TV2.a, minimum and maximum alike), so a
via is one cut and the limit holds per cut. The technology LEF carries the same
numbers as DCCURRENTDENSITY without a unit. Both checks now hold the LEF's cut-layer
figures to the specification's and stop on any other figure.

Via arrays split by the solver
------------------------------

The solver's current file gives a large via array as several resistors, each from
one node to another, and not their cut counts. On the partition's VDD each Via4 array
of 54 cuts appears as 3 to 5 resistors and each of 18 cuts as 2 or 3, while the
arrays of 2 to 6 cuts appear as one. The checks divided each resistor's current by
the whole array's cuts. They now sum an array's current first. The partition's worst
arrays are single resistors, so only the top's figures moved.

=======  ===================  ===================  ==================  ==================
Layer    subarray_corr before subarray_corr after  compass_acq before  compass_acq after
=======  ===================  ===================  ==================  ==================
Via1     3.27%                3.27%                0.19%               1.40%
Via2     3.27%                3.27%                0.35%               1.40%
Via3     3.27%                3.27%                0.35%               1.40%
Via4     3.27%                3.27%                0.47%               1.40%
TopVia1  3.72%                3.72%                0.24%               0.88%
TopVia2  -                    -                    0.56%               2.50%
=======  ===================  ===================  ==================  ==================

The figures are the worst of both rails as a share of the limit a cut at 1.25 times
the power. The check passed before and after::

    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    CHECK CURRENT DENSITY PASS

Bad inputs
----------

A copy of the technology LEF with Via1 at 0.0144 (0.4 mA/um² of a 0.19 um cut) stops
both checks::

    IR-EM FAIL .../tech_via1_scaled.lef: Via1 has DCCURRENTDENSITY 0.0144, where the process specification gives 0.4 mA a via
    FAIL Via1 has DCCURRENTDENSITY 0.0144 in .../sg13g2_tech.lef, where the process specification gives 0.4 mA a via

A copy of the partition's DEF whose five-cut Via1 arrays of the rails hold one cut
each (and the matching shape file for the combined check) raises Via1 to 16.3%, and
still passes. With the vias' currents also multiplied by 5 in a copy of the current
files, both checks fail::

    IR-EM FAIL partition VDD Via1 at 81.8% of its limit; partition VSS Via1 at 81.6% of its limit
    FAIL VDD Via1: 81.8% of DCCURRENTDENSITY at 1.25x power, at (557.89 801.14), over 70%
    FAIL VSS Via1: 81.6% of DCCURRENTDENSITY at 1.25x power, at (552.41 812.48), over 70%

With five times the via currents on the DEF as built, Via1 stays at 16.3% and passes.

Not checked
-----------

- How an array shares its current among its cuts. The solver gives one current per
  resistor, and the checks take the cuts of an array to share it evenly.
- Contacts, which carry no current of the grid, whose lowest layer is Metal1.
- The metals' limits were not changed. For narrow lines the specification gives a
  fixed current (IMAXM1 0.36 mA up to 0.36 um, IMAXM2 to IMAXM5 0.6 mA up to 0.3 um),
  which is at or above what the LEF's mA/um allows there.
