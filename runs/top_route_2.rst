Top at the frozen outline
=========================

The top rebuilt around the partition of run part_route_2 (RTL of commit c1b35e1,
scripts of commit 5d5f3a1): ``make top-gds top-abstract``, then ``signoff run
signoff/compass_acq.toml --out build/signoff/compass_acq_full --record`` after the
partition's own whole run had passed. The die follows the smaller abstract, and
the six supply sources a rail moved with the taps.

The verdict was::

    SIGNOFF PASS compass_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ===================  ===================
Figure                      top_route_1          top_route_2
==========================  ===================  ===================
die                         4,201 x 2,801 um     4,020 x 2,680 um
setup slack, slow corner    +0.317 ns            +0.305 ns
hold slack, fast corner     +0.047 ns            +0.061 ns
static IR drop (limit 1.1%) pass                 0.46% (5.5 mV)
power, workload             206 mW               207 mW
DRC markers                 59 (Slt.c, fixed)    0
LVS                         stale partition GDS  pass
mutants                     25 of 30 (bench)     27 of 30, 17 of 20
==========================  ===================  ===================

The first whole run of the top (top_route_1) found 59 slit markers on the 40 um
ring and the 32 um TopMetal2 straps, which are now 30 um. Its second run was
stopped in its DRC step once the partition's GDS had changed under it, since its
LVS could no longer find a passing run of that GDS.

This run checked DRC with the kit's main rules only (``[decks] extra_rules =
false``), as a release checks any block of over 10,000 cells. The partition's
runs kept the extra rules. Flow figures: clock tree at the slow corner 2.14 ns to
the spine's registers, 1.05 to 1.16 ns to the partitions' clk pins, 1.76 ns to the
``fe_bsel`` launch flops. Flat timing across the hierarchy (own check) gave
+0.177 ns setup at the slow corner and +0.249 ns hold at the fast corner.

The project's slit check (``make top-check-slits``) on this run's GDS found no
TopMetal1 or TopMetal2 shape wider than 30 um (572 and 54 merged shapes). The
grid's drop margin rests on the workload's measured 0.21 W: at the placement's
earlier 0.75 W estimate the final grid would drop about 1.55% on VSS, because the
30 um ring carries less than the 40 um one did.
