Partition routed to GDS
=======================

The first routed run of the full partition (RTL of commit c1b35e1, N_LANES = 2),
from the placed database of the same netlist to a final database, DEF and GDS,
with the hand-off views written from it. The stages are ``make cts grt route
final gds abstract`` (seed 1 for placement and routing, four threads). Timing in
the stage scripts is at the slow corner for setup and at the slow and fast
corners together for hold, with 5% derates and the constraints read again once
the tree is built.

.. image:: subarray_corr_route.png

Flow
----

- The clock tree takes leaves of at most 8 sinks (the kit's fanout limit) and a
  skew bound of 0.15 ns. It has 680 buffers in 8 levels. The SRAM clock pins
  hang from the register tree one level above the register leaves, so they are
  clocked 0.14 to 0.18 ns before the mean at the slow corner, which helps the
  read path that binds.
- After the tree, the constraints are read again, so that the port budgets count
  from the tree's mean arrival. Setup is repaired with a 0.05 ns margin and hold
  with 0.1 ns, both corners loaded. The SRAM data inputs missed hold by 0.49 ns
  before the repair. 210 hold buffers went in after the tree and 39 more at
  global route.
- Global routing ended with no overflow (2 gcell edges over the adjusted
  capacity, all with free tracks). The stage stops the flow on an overflow, and
  on a setup miss of more than 0.05 ns, before detailed routing starts.
- Antenna repair put 2 diodes in at global route and 1 in the router. About
  40 pF of decap (1,629 cells) went in before detailed routing, and only plain
  fill cells after it.
- Detailed routing took 19 s and left no violation and no antenna fault. One
  ring of wire within net2817 (Metal1) is reported by the wiring check. It is
  neither an open nor a short, and sign-off's routing check passed.
- The final database and DEF are written before extraction. The GDS is the
  final DEF streamed by KLayout with the kit's cell and SRAM layouts, pins on
  datatype 2 and labels on datatype 25 of each metal.

Results
-------

=====================  ===========  ===========  ===========  ===========
Figure                 placement    clock tree   global rte   routed
=====================  ===========  ===========  ===========  ===========
setup WNS              +0.332 ns    +0.414 ns    +0.484 ns    +0.310 ns
setup TNS              0            0            0            0
hold WNS               -0.549 ns    +0.100 ns    +0.083 ns    +0.086 ns
=====================  ===========  ===========  ===========  ===========

Placement and the tree are timed on estimated wires, the global route on its
routes, and the routed database on wires extracted with the platform's rules.
Hold before the tree is with ideal clocks.

The worst routed setup path runs from ``u_psum_engine.older_valid[7]`` into the
adder tree of lane 0 (``group_i[1][16]``) with 0.310 ns to spare. The beam select
that bound at placement is no longer the worst, so the RTL change proposed for
it was not made.

=======================  ====================  ==============================
Figure                   Result                Target
=======================  ====================  ==============================
cells                    29,584                fill and decap left out
cell area                505,452 um2
utilization              0.492                 at most 0.54
register skew            0.120 ns (slow)       at most 0.15 ns
                         0.075 ns (typical)
                         0.047 ns (fast)
insertion delay (mean)   1.079 ns (slow)       within the views' tree paths
                         0.691 ns (typical)
                         0.468 ns (fast)
wire length              1.56 m
vias                     223,486
router violations        0                     0
=======================  ====================  ==============================

Cell area grew by a factor of 1.10 from the placed netlist with scan flops
(457,858 um2 at the floorplan) to the routed partition, against the 1.2 that
sized the core. At 54% the core would be about 1,213 um on a side, against
1,270 um now.

Sign-off
--------

``signoff run signoff/subarray_corr.toml --out build/signoff/subarray_corr_full``
on the final DEF and GDS, both modes at every corner, ran 31 minutes, most of
it in the DRC deck with the extra rules. Every design check passed. The only
failure was the record, since runs/signoff.csv had no row for the partition::

    PASS  slack        42 of 42 items passed, 128 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  ir           2 of 2 items passed, 434 s
    PASS  lvs          10 of 10 items passed, 521 s
    PASS  drc          3 of 3 items passed, 1838 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for subarray_corr: run once with --record, and commit it
    SIGNOFF FAIL subarray_corr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures were then recorded from ``--record`` runs of the checks that give
them, on the same files, and runs/signoff.csv is committed with this record.

=======================  ====================  ==============================
Figure (sign-off)        Result                Limit
=======================  ====================  ==============================
setup slack, func slow   +0.200 ns             0
setup slack, shift slow  +17.63 ns             0
hold slack, func fast    +0.077 ns             0
hold slack, func slow    +0.214 ns             0
clock skew               0.125 ns
clock latency            1.27 ns
port skew                0.066 ns              0.143 ns (2% of the period)
IR drop                  0.09% (1.08 mV)       0.5%
power (workload)         45.8 mW
DRC markers              0                     0
=======================  ====================  ==============================

Sign-off reads setup 0.11 ns worse than the flow's extraction (+0.310 ns). The
flow's hold figure (+0.086 ns) is within 10 ps of sign-off's at the fast corner.

Checks
------

- ``make check-final`` ran the floorplan check on the routed database. It passed
  (outline, utilization without fill and decap, SRAMs, keep-outs, tap history,
  pins, no wire above Metal5, six chains of 657 flops, clock gates). It failed,
  as it should, on a copy in which every 8-site fill cell was replaced by a
  logic cell::

      FAIL utilization 0.900 outside 0.432 to 0.540
      CHECK FLOORPLAN FAIL: 2

  (The second failure was a keep-out, from cells that the damaging script put
  down one row off.)
- ``make check-clock`` passed at all three corners. It failed on a copy in which
  one flop and u_lag_ram's A_CLK were moved to the clock port's net::

      FAIL skew 1.132 ns over 0.150 ns (latest g_lane\[0\].u_lane.group_i\[1\]\[3\]$_DFF_P_)
      FAIL u_lag_ram.u_macro/A_CLK at 0.000 ns, over 0.214 ns from the registers' mean
      CHECK CLOCK TREE FAIL: 2

  and, given the fast view for the slow corner::

      FAIL insertion delay 1.079 ns outside the view's 0.399 to 0.487 ns

  On part_route_2's tree two SRAMs hang two buffers below a branch that reaches
  its registers through clock gates, which the first version of the check did
  not follow. It now climbs through single-load buffers and descends through
  clock gates, and fails when the branch leaves the tree at the root. With
  u_lag_ram's clock pins moved to a buffer of their own on the clock port::

      FAIL u_lag_ram.u_macro/A_CLK at 0.082 ns, over 0.214 ns from the registers' mean
      FAIL u_lag_ram.u_macro/A_CLK: its branch leaves the tree at the root or leads to no register

- ``make check-current`` passed on the sign-off run's current files. The worst
  strap is a Metal1 rail at 18.4% of its limit (VDD) and the worst via 3.7%
  (TopVia1), at 1.25 times the workload's 45.8 mW. With every current multiplied
  by 5 it failed::

      FAIL VDD Metal1: 92.0% of DCCURRENTDENSITY at 1.25x power, at (480.89 604.80), over 70%
      FAIL VSS Metal1: 79.2% of DCCURRENTDENSITY at 1.25x power, at (550.37 608.58), over 70%

  It also fails when a current file is missing.

Not checked
-----------

- The TopMetal1 straps carry no current in the sign-off model, which feeds them
  over their whole length. Their current density is the top's to check.
- Pieces of the supply mesh that run inside cells' supply pins (17,305 of
  186,965 on VDD) are not judged, since they are no straps.
- The insertion-delay check compares the routed tree with views written from the
  same database, so it catches a stale or wrong view, not a slow tree. No bound
  on insertion delay is given for the partition.
- No equivalence check of the routed netlist was run in the flow. Sign-off's
  equivalence check covers it.
