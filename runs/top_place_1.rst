Top placement at the slow corner
================================

The first placement of the full top (RTL of commit 77dc98f) on its designed
floorplan, with the four partitions as macros read from the abstract and timing
views of the partition's placed run. The flow ran synthesis against those views,
the floorplan, pins, grid, scan swap with a first placement and chain stitching,
port buffers, and timing-driven placement with repair (``make top-place``, seed 7,
four threads). Timing is at the slow corner with 5% derates, 0.21 ns setup
uncertainty and ideal clocks.

.. image:: compass_acq_place.png

Floorplan
---------

The partition's abstract is 1,276.80 um square, so the floorplan rule gives a
larger die than the plan's 3,810 x 2,540 um:

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
die                    4,201.44 x 2,800.98 um (3:2 within 0.01%)
core                   100.32 um in from west and east, 102.06 um from north and
                       south (209 sites, 27 rows)
channels               39.90 um (95 Metal3 tracks), west and east
spine                  1,447.2 um wide between the columns
``fe_`` pocket         470 um at the west channel's west end, 8 rows
``dm_`` pocket         560 um at the east channel's east end, 8 rows
capture RAMs           in the spine 150 um north of the channels, pins down
``clk``                south edge, 40 um east of the spine's west edge
=====================  ==========================================================

Results
-------

======================  =====================  ==================================
Figure                  Result                 Target
======================  =====================  ==================================
setup WNS               +0.623 ns              no worse than -0.36 ns
setup TNS               0 ns
hold WNS (ideal)        -0.529 ns (fast)       repaired after the clock tree
top cells, synthesis    19,935 (4,513 flops)   15,000 planned
placed cells            23,178
cell area               456,837 um2
utilization             0.681 of the core      spine alone about 0.12
scan                    4 clk chains of 1,087  at most about 1,000
                        flops, rp_clk 81,
                        tp_tck 85
======================  =====================  ==================================

The port paths keep wide margins with the pocket registers at the pins:

=======================  =============  ==============
Path                     setup (slow)   hold (fast)
=======================  =============  ==============
``fe_sa*`` to pocket     +1.533 ns      +0.098 ns
pocket to ``fe_bsel_*``  +1.105 ns      +0.305 ns
``dm_ready`` to skid     +2.363 ns
skid to ``dm_*``         +2.506 ns
=======================  =============  ==============

The clk chains hold 1,087 flops each, slightly over the 1,000 aimed at, because the
top has four clk chains for its 4,348 clk flops.

Worst paths
-----------

The worst path is the combiner's threshold test, from the THRESHOLD register
through the product with the noise floor to the 40-bit compare::

    u_reg_file.threshold[6]$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)     0.467
    ...  (27 cells of the product and compare)
    u_combiner.check_scaled_high[35]$_DFF_P_/D                    5.933
    library setup time                                           -0.378
    slack (MET)                                                   0.623

The refinement sums follow at +0.66 ns. Next comes the synchronized clk reset into
the partitions, which runs through a chain of 19 repair buffers across the spine
(3.93 ns) into the partition's 2.33 ns input setup, and meets with +0.67 ns. Its
recovery paths to the spine's own flops have +1.50 ns.

Nothing misses, so no RTL change is needed now. If the clock tree and extraction
take more than about 0.6 ns, the first candidates for the RTL owners are:

- the combiner's threshold test: register the product of THRESHOLD and the floor
  one cycle ahead (the floor of a beam changes only at that beam's update), which
  halves the depth;
- the partition reset: one registered copy of the synchronized reset per partition,
  placed at its pins, in place of one net across the spine.

Fixes during the run
--------------------

The first run (WNS +0.285 ns) had the pocket registers fenced, but the fence kept
every other cell out, so the port buffers and the repair buffers on the same paths
stood in the spine, 800 um from the pins. A run without fences let timing-driven
placement draw the pocket registers themselves into the spine (median x 1,405 um).
The pocket registers and their port buffers are now placed inside the fences and
fixed, and the fences removed before timing-driven placement.

A global route of the placed top with the flow's layer adjustments found the
blocked parts of both channels short of capacity (22 tracks a gcell for 23 wires),
because the adjustments applied everywhere and a region adjustment can only cut
capacity. The adjustments now apply only to the spine and the pockets.

====================================  ============  ============  ============
Figure                                fenced        pockets       channel
                                                    fixed         adjustments
====================================  ============  ============  ============
setup WNS                             +0.285 ns     +0.722 ns     +0.623 ns
port buffers in the pockets           none          all           all
gcells over capacity, west channel    931           694           18
gcells over capacity, east channel    928           298           154
gcells over capacity, partitions      11,274        236           45
====================================  ============  ============  ============

The last column also has the resized grid below. Its gcell edges over the adjusted
capacity add up to 656 tracks, all with free tracks left.

The remaining gcells over capacity lie inside the pockets, where every bus wire
runs twice, and all of them have free tracks. The global route was a check on the
placed database; the flow does not route yet.

Power grid
----------

The grid was first sized for a 200 mW estimate, before the partition's placed run
gave about 134 mW per partition at 30% input activity. With the top's own cells at
73 mW at placement and some 25 mW for its clock tree, the estimate is 0.64 W, and
the grid was resized for 0.67 A a rail at 1.25 times that. A static analysis of the
placed database (the partitions drawn at 168 mW each, the top's cells at 30% input
activity, the twelve taps as sources) gave these drops at 1.25 times the estimate:

=========================  ==========  ==========  ==========  ==========
Grid                       VDD worst   VSS worst   median      at the
                                                               partitions
=========================  ==========  ==========  ==========  ==========
first sizing (200 mW)      4.29%       5.15%
resized                    1.99%       1.75%       0.93%       1.0 to 1.3%
=========================  ==========  ==========  ==========  ==========

The top may drop 1.375% at 1.25 times (1.1% at the workload's power). Most cells
meet it, but the worst ones do not: cells at the east end of the ``fe_`` pocket,
beyond its last TopMetal1 strap, and clusters of buffers at the partitions' pins,
where 30% activity on every net likely overstates the current. The analysis models
each partition as one point of current, and the power is an estimate until a
workload run exists, so this stays open for the routed run's sign-off and the
project's own current-density check.

fe_bsel clock budget
--------------------

Port budgets count from the mean clock arrival at the top's registers. The
``fe_bsel_*`` outputs have +1.105 ns at the slow corner and +0.305 ns of hold at the
fast corner with ideal clocks, so an early branch to their three launch flops gains
setup and costs hold one for one. The plan for the clock tree, per corner:

=======  ==============================  ======================================
Corner   Early branch against the mean   Limit
=======  ==============================  ======================================
slow     0.3 to 0.5 ns early             at most 0.5 ns from the mean (port
                                         registers with macros)
typical  0.2 to 0.35 ns early            scaled with the tree
fast     at most 0.25 ns early           output hold of 0.305 ns less 0.05 ns
=======  ==============================  ======================================

The branch's latency is then about 1.3 ns at the slow corner against a mean of
about 1.8 ns once the tree is balanced to the partitions' inner latency. The clock
pin sits at the spine's west end, so the branch runs about 2.3 mm to the pocket
against 3.0 mm from the spine's middle. The ``fe_sa*`` capture flops stay on the
main tree, since an early clock there would take from their input budget.

Checks
------

- The floorplan check passed on this DEF and failed, as it should, on two damaged
  copies::

      MISS u_subarray3 is placed FN, not S
      FLOORPLAN FAIL: 1 misses

      MISS no placement blockage covers the west channel beyond its pocket
      MISS no placement blockage covers the east channel beyond its pocket
      MISS fe_sa0_valid is not on the west edge
      FLOORPLAN FAIL: 3 misses

- ``signoff run signoff/compass_acq.toml --early`` on this DEF gave SIGNOFF PARTIAL
  with lock, exceptions, constrained and sdc passed (20,807 timed endpoints, 14
  exceptions). ``--only crossings`` passed all nine items in func; shift mode was
  not searched. Both runs read the top's design description from the working tree
  before it was committed.

Not run
-------

Clock tree, routing, extraction, hold repair, DRC, LVS and the sign-off IR and
power checks. The partition views come from its placed run with ideal clocks, so
paths into and out of the partitions leave out its clock latency.
