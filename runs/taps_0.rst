Supply-tap check on release 1.0
===============================

The new supply-tap check (``make top-check-taps``, scripts/check_supply_taps.py) was
run on the top's final DEF of release 1.0 (build/flow_top/9_final.def, design of
fcbcbb8) and on its hand-off LEF. It fails on all six VDD taps. The VDD pins are
30 x 30 um squares on the inner ring, and a strap from beyond the outline must cross
the VSS ring, which lies outside it on the same TopMetal2::

    VDD north 670.000: FAIL corridor of pin at x 655.000..685.000 crosses VSS pin VSS and 1 more
    VDD north 2010.000: FAIL corridor of pin at x 1995.000..2025.000 crosses VSS pin VSS and 2 more
    VDD north 3350.000: FAIL corridor of pin at x 3335.000..3365.000 crosses VSS pin VSS and 1 more
    VDD south 670.000: FAIL corridor of pin at x 655.000..685.000 crosses VSS pin VSS and 1 more
    VDD south 2010.000: FAIL corridor of pin at x 1995.000..2025.000 crosses VSS pin VSS and 2 more
    VDD south 3350.000: FAIL corridor of pin at x 3335.000..3365.000 crosses VSS pin VSS and 1 more
    SUPPLY-TAPS FAIL 6 of 12 taps

The six VSS taps pass, since nothing lies between them and the die edge. On the
hand-off LEF all twelve fail, because its TopMetal2 obstruction covers the whole die,
pins included.

The check's synthetic cases (``make test-check-taps``) give the expected result in all
15, among them a tap off centre, a missing tap, a signal wire, a blockage and a via in
a corridor, a corridor side 1.5 um from the other rail, an obstruction in the LEF, and
an unreadable wire or pin.

The miss stands in signoff/pending under ``supply-taps`` until the metal-only ECO of
the taps passes it.
