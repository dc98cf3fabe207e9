Supply-tap ECO of the top
=========================

The VDD taps of release 1.0 lay on the inner ring, inside the VSS ring on the same
TopMetal2, so no chip strap could reach them (runs/taps_0.rst). The ECO
(``flow/compass_acq/taps.tcl``, ``make taps-gds``) reads the signed-off top database
9_final, after the slew and load ECO and fill, and writes a copy,
build/flow_taps/10_taps. It changes only supply shapes, TopVia2 and the supply pins.

At each of W/6, W/2 and 5W/6 on the north and south sides it opens the VSS ring over
40 um, draws a 30 um VDD finger from the die edge through the opening into the VDD
ring, and two 22 um VSS halves from the die edge into the ring 5 um either side of the
finger. A TopMetal1 bridge, 84 x 30 um, under the opening keeps the VSS ring whole,
with a 15 x 11 TopVia2 array under each end of the ring beside the opening. The old 30 x 30 um pins give way to six
VDD and twelve VSS pins between the die edge and the outer ring. The specification
(Power, Tap geometry and sizing) derives the sizes.

::

    TAPS south x 2010.00 VDD 1995.00-2025.00 VSS 1968.00-1990.00 and 2030.00-2052.00
    TAPS remove VSS via via6_7_22000_30000_15_11_1960_1960 at 1981.55 27.06
    TAPS remove VSS via via6_7_22000_30000_15_11_1960_1960 at 2051.33 27.06
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

At W/2 the opening falls over a VSS spine strap of TopMetal1, whose array to the ring
went with it. The east array's TopMetal1 overlaps the next strap's array by 0.67 um,
with cuts 0.83 um apart against the 1.06 um of TV2.b, so that array went too. Both
straps merge with the bridge, and the first keeps 60 cuts of the west array over it,
so they stay joined to the ring.

Sign-off run taps_1
-------------------

``signoff run signoff/compass_acq_taps.toml`` on commit 1259c8b, every check but bench,
coverage and mutants, which came later with the bench of this release
(runs/close_2.rst). Every check that ran passed, goals aside, which lacked the bench's
throughput figure. The record was written to runs/signoff.csv. The extra DRC rules ran
apart (runs/taps_drc_1.rst).

::

    PASS  frozen       16 of 16 items passed, 572 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  ir           2 of 2 items passed, 1490 s
            pass drop/VDD: 0.54267 % (at most 1.1), 6.51 mV at u_subarray0 (696.16, 1966.86)
            pass drop/VSS: 0.48825 % (at most 1.1), 5.86 mV at u_subarray3 (3329.32, 709.8)
    PASS  lvs          11 of 11 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 1862 s

The [frozen] table compares the ECO's DEF with 9_final's: the netlist, placement,
clock tree, base layers, outline and signal pin order, and the wires and vias of
Metal1 to Metal5, Via1 to Via4 and TopVia1. Nothing there changed::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two nets rerouted are VDD and VSS. Timing, power and wire length equal the 1.0
top's (setup +0.151 ns, hold +0.066 ns, 208.1 mW), since no signal wire moved.

Before and after
----------------

The own checks on 9_final (1.0, close_1) and on 10_taps (taps_1). The combined drop
adds the partition's own drop to the top's at the partition's pins, at the workload's
power; density is at 1.25 times it.

============================================  ============  ============
Figure                                        1.0           ECO
============================================  ============  ============
supply-tap check                              FAIL, 6 of    PASS, 12
                                              12 taps       taps
top drop, VDD                                 0.431%        0.543%
top drop, VSS                                 0.459%        0.488%
combined drop, VDD (limit 1.6%)               0.545%        0.657%
combined drop, VSS (limit 1.6%)               0.543%        0.572%
TopMetal2 density, VDD (limit 70%)            7.3%          14.2%
TopMetal2 density, VSS (limit 70%)            6.9%          11.6%
worst density, any layer (limit 70%)          18.6%         18.6%
slits, TopMetal1 and TopMetal2                PASS          PASS
============================================  ============  ============

The drop rose because the sources moved from the rings to the pins at the die edge,
and the current of each VDD tap now crosses its finger. The worst TopMetal2 density
is now the W/2 finger (2.27 mA/um), where it was the ring beside the tap. Both stay
far within their limits, and the worst of any layer is still a Metal1 rail.

Not checked here: the kit's extra DRC rules (runs/taps_drc_1.rst), and the bench,
coverage and mutants, which do not depend on the layout and ran in close_2.
