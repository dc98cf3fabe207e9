Top routed to GDS
=================

The first routed run of the full top (RTL of commit c1b35e1), from the placed
database to a final database, DEF and GDS merged with the partition's routed GDS
and the capture RAMs. The partition enters as the abstract and timing views of
its routed run (``build/flow_part/views``). The stages are ``make top-gds`` (seed
7 for placement, 1 for the router, four threads), and the whole sign-off run is
``signoff run signoff/compass_acq.toml --out build/signoff/compass_acq_full
--record``.

.. image:: compass_acq_route.png

Flow
----

- The clock tree has leaves of at most 8 sinks and a skew bound of 0.2 ns. It
  takes the partitions' inner latency from the clock-tree arcs of their views
  (0.90 to 1.13 ns at the slow corner), so their ``clk`` pins are reached about
  1.2 ns ahead of the spine's registers. The capture RAMs hang from the register
  tree like flops. After the tree the constraints are read again, setup is
  repaired with a 0.05 ns margin and hold with 0.1 ns, both corners loaded.
- The three ``fe_bsel`` launch flops hang on a buffer of their own, which taps
  the tree further up. The stage moves the tap up and sizes the buffer down until
  the branch lands 0.30 to 0.45 ns ahead of the mean at the slow corner, and
  stops if the fast corner is more than 0.22 ns early. Here the tap is four
  levels above the flops' leaf.
- Before global routing a diode stands beside each of the 4 x 146 partition
  inputs and each top cell that a partition output drives, since the partition's
  abstract states no gate area. The global route runs on Metal1 to TopMetal1,
  with TopMetal1 blocked over the partitions, then repair, antennas and a second
  route. The router cured its own antenna faults with 9 diodes, and a second
  pass after 19 more diodes left none.
- Fill, the final database, DEF and netlist, and a GDS with the drawn cells, the
  capture RAMs and the partition's GDS. The partition's and the RAMs' GDS share
  cells with the kit's, and the merge keeps one copy of each.

Latency at the end of the clock tree stage:

==============================  ===========  ===========
Clock pin                       slow         fast
==============================  ===========  ===========
spine registers, mean           2.181 ns     1.134 ns
partition ``clk`` pins          0.938 to     0.554 to
                                1.077 ns     0.630 ns
capture RAMs                    1.991 and    1.079 and
                                2.049 ns     1.065 ns
``fe_bsel`` launch flops        1.739 ns     0.968 ns
``fe_bsel`` ahead of the mean   0.442 ns     0.166 ns
==============================  ===========  ===========

The mean is 0.4 ns longer than the 1.8 ns that the placement record assumed,
since the tree waits for the partitions' inner latency. The ``fe_bsel`` branch
therefore lands near 1.7 ns and not at 1.3 ns: at 1.3 ns it would be 0.9 ns
ahead of the mean, past the 0.5 ns that sign-off allows port registers beside
macros, and the fast corner would miss the outputs' hold. Between runs of the
flow the mean moved from 2.18 to 2.49 ns with the placement, and the branch
followed it.

Results
-------

========================  ============  ============  ============  ============
Figure                    clock tree    global        final         sign-off
                                        route
========================  ============  ============  ============  ============
setup WNS (slow)          +0.607 ns     +0.101 ns     +0.285 ns     +0.113 ns
hold WNS                  +0.100 ns     +0.028 ns     +0.061 ns     +0.046 ns
router violations                                     0
antenna violations                                    0
========================  ============  ============  ============  ============

The stage figures come from the layout tool, with estimated wires up to global
route and the platform's extraction at the final stage, and the sign-off figures
from ``--only slack,electrical,clocks`` on the same layout (both modes, all three
corners). Setup binds at the slow corner on the register port's read path
(``access_addr`` to ``read_hold``), hold at the fast corner on the capture RAMs'
address inputs.

Global route and channels
-------------------------

.. image:: compass_acq_congestion.png

No gcell edge exceeds its tracks. 3,079 edges exceed the adjusted capacity, all
with free tracks (``make top-congestion`` counts the router's report by region):

==============  ==========================
Region          gcells over the adjusted
                capacity
==============  ==========================
west channel    0
east channel    3
``fe_`` pocket  153
``dm_`` pocket  140
spine           2,038
elsewhere       124
==============  ==========================

The three in the east channel lie on its edges, one in the gcell column that
straddles the partitions' edge at the spine and two in the column that straddles
the ``dm_`` pocket's west end. The run before this one, with the same flow on the
partition's views before its hold ECO, had none in either channel.
The spine is cut to 35% of its Metal2 tracks and 50% of its Metal3 tracks to
speed detailed routing, so most of its gcells exceed that adjusted capacity with
tracks to spare. The picture shades each gcell by the nets that the guides lay
through it and marks the gcells of the router's report in orange to dark red.

Power grid and drop
-------------------

A static analysis of the routed top at the placement's estimate (each partition
at 168 mW, the top's cells at 30% input activity, 0.75 W in all, the six taps a
rail as sources) put the drop mostly in two places:

- the spine's TopMetal1 straps, which carry nearly all of a rail's current from
  the ring to the middle of the die, about 6 mV of the worst 16 mV;
- the ring's TopMetal2 between a tap and the spine's corners, about 5 mV at the
  W/2 taps, where the spine's cells nearest a tap see under 2 mV.

The pockets and the partitions add 2 to 3 mV on the TopMetal2 straps from the
ring's west and east sides. The grid was changed within the plan's layers:

- spine straps 22 um in place of 20 um, the outermost 2 um inside the spine's
  edges so that the 40 um of rows beside each RAM reach a strap of each rail;
- pocket straps spread from one end of each pocket to the other, so the east end
  of the ``fe_`` pocket has a strap of its own;
- the RAM grid's Metal5 straps stop 1 um past the RAMs. Stretched to the spine
  straps over the RAMs' sides, they broke TopVia1 and Metal5 rules against the
  rails' via stacks (9 router violations in the first route).

The ring (40 um) and the TopMetal2 straps (widened to 32 um at first) then broke
the kit's rule that TopMetal1 and TopMetal2 over 30 um wide need slits: the first
whole sign-off run found 59 Slt.c markers. Both are now 30 um, which costs more
than the wider spine straps gained.

===================================  ===========  ===========
Drop                                 VDD          VSS
===================================  ===========  ===========
first grid, 0.75 W estimate          16.2 mV      17.4 mV
22 um spine, 32 um straps, 40 um     15.5 mV      16.6 mV
ring, 0.75 W estimate
same grid, sign-off at the           4.75 mV      5.05 mV
workload (0.206 W)                   (0.40%)      (0.42%)
final grid (30 um ring and straps),  17.3 mV      18.6 mV
0.75 W estimate
final grid, workload (0.207 W)       5.33 mV      5.71 mV
                                     (0.44%)      (0.48%)
===================================  ===========  ===========

At the placement's estimate the final grid therefore drops more than the first
one (1.55% on VSS, over the top's 1.375% at 1.25 times the workload). The
workload, though, draws
far less than that estimate: each partition counts with the 45.9 mW of its own
run and the top's cells draw 23 mW. At 1.25 times the workload the top drops
0.60% against its 1.375%, and with the partition's own 0.09% the two levels stay
well under 2%. The grid keeps that margin only while the workload stays well
below the estimate.

The last figure comes from sign-off's own IR script of the final whole run, run
again with each partition at the 45.857 mW of its run. The whole run itself
counted the partitions at 0 mW (0.12% drop), because the partition's GDS had been
streamed again, without time stamps, after its sign-off run, so sign-off found
no run of the partition on that file. The sign-off runs leave
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` for the current density check.

Sign-off
--------

Two whole runs were made, both modes at all three corners. The first, on the
grid with a 40 um ring and 32 um TopMetal2 straps, ended::

    FAIL  drc          3 of 5 items passed, 3685 s
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00'
            fail rule/Slt.c.TM2: 55 of 'Max. TopMetal2 width without requiring a slit = 30.00'
    FAIL  levels       0 of 1 items passed, 0 s
            fail subarray_corr: build/signoff/subarray_corr_full/report.json says FAIL
    SIGNOFF FAIL compass_acq (not signed off): 25 passed; failed: design, coverage, gatesim, drc, levels

Of the other failures, design named the flow configuration that the top's design
file gives and that did not exist yet (added since), coverage and gatesim failed
in the bench (a capture run read while its case files were being regenerated,
and the partitions' SRAM assertions judged from random starts before the first
reset; the bench has been changed since), and levels failed because the
partition's own run had failed only its record check at the time. Routing,
antennas, LVS, IR and every timing check passed.

The second run, on the final grid with the partition's hold ECO, passed 26
checks, gatesim and coverage included, and stopped during DRC without a verdict
(its process ended while the deck ran, with no report written)::

    PASS  gatesim      16 of 16 items passed, 460 s
    PASS  slack        42 of 42 items passed, 472 s
    PASS  clocks       22 of 22 items passed, 578 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  ir           2 of 2 items passed, 904 s
    ERROR lvs          11 of 12 items passed, 1423 s
            error inside/subarray_corr: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

The LVS item, and the levels check that would follow, wait for a whole run of
the partition on its GDS as streamed now without time stamps (signoff/pending).
Its setup slack is +0.113 ns and hold +0.046 ns (from the quick run on the same
layout). DRC of the final grid is open. A second attempt at the kit's deck part
that holds the Slt.c rules, run alone on the final GDS, also ended without a
report. The project's slit check (``make top-check-slits``) finds no TopMetal1
or TopMetal2 wider than 30 um in the final GDS, and found a 32 um strap planted
in a copy of it::

    MISS TopMetal2 wider than 30 um at (2000,1300;2100,1333.81)
    SLITS FAIL: 1 shapes need slits

It covers only the width that Slt.c judges; the rest of the deck stays to be run
on the final GDS.

Checks
------

- The phasor depth check finds 2 registers on each of the 96 paths from the
  NCO's phasor register to the partitions' ``in_phasor`` bits of the final
  netlist (``make top-check-phasor``). A copy of the netlist with bit 5 of
  ``u_subarray2`` fed straight from the NCO failed::

      MISS u_subarray2.in_phasor[5] has [1] registers from the NCO, not 2
      PHASOR DEPTH FAIL: 1 misses

- ``make ci-top`` built the top's synthesis and placement against the
  partition's placed views, passed the floorplan and phasor checks and gave
  SIGNOFF PARTIAL on the early run, in about two minutes with the partition
  already placed.

The LVS and levels rows named above were cleared by run top_route_2, in which the
partition's whole run signs off the same GDS that the top names.
