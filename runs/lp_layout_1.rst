Layouts of release 1.3
======================

Both levels of release 1.3 are laid out anew from their RTL by the release 1.0 flow on
the same floorplan (``make lp``, flow/lp.mk), with the partition's views feeding the
top. Power is sign-off's figure at the peak workload (``--only power,goals`` of the lp
configurations), setup and hold are sign-off's (``--only slack,clocks``) unless the
flow's own final figure is named (FINAL, the router's extraction). The flow repeats
exactly at its fixed thread count: the partition of attempt 3, rebuilt in build/lp,
is byte-identical to its trial build (x2).

Release 1.2's RTL laid out anew
-------------------------------

To separate the layout from the RTL, release 1.2's RTL went through the new flow first
(lp0). The partition read 46.91 mW against 46.44 mW for the ECO layout, with setup
+0.323 ns and hold +0.077 ns at sign-off. The top read +0.164 ns and +0.085 ns, once
its input buffers stood at their pins. Its first build with a second buffer inserted
at each pin after placement ended at -0.002 ns (FINAL), so the flow moves the port
buffers that placement made to the pins instead, before timing-driven placement (188
moved, none added). With leaf clock buffers of buf_4, the same partition read
46.48 mW (clock 5.08 to 4.74 mW) and lost 0.23 ns of FINAL setup.

Attempt 1: clock gates (P2 to P8) and the top's gates (T1, T2)
--------------------------------------------------------------

The partition's derotator, lag line, differential product, warm-up counts, window,
partial-sum count and memory-test engine are clocked only when they load, and the
partial-sum and lag reads whose data is replaced by zero are left out. The top gates
its sample fan-out, its combiner pipeline and every register bank that loads rarely
(design review, Power recovery). The partition fell to 42.35 mW, 0.55 mW over the
goal, with setup +0.202 ns. The free-running registers fell from 1,545 to 756, of
which 620 change in every cycle: the lanes' group and segment sums, the lane
coefficients, the partial sums and the SRAM read data, which the full-rate workload
keeps busy. The top's own logic fell from 24.60 to 14.07 mW (same flow, release 1.2's
RTL against 1.3's).

Two flow settings were tried on this RTL and dropped:

- Placement and repair priced by the workload's port activity (a window of 2,048 cycles
  of the bench's workload run): 42.32 mW. The repair put in 485 cells that hold early
  inputs back, against glitches that sign-off's zero-delay activity does not count.
- Power recovery at global route (``repair_timing -recover_power`` above 0.3 ns of
  setup): 42.26 mW, and 0.11 ns of FINAL setup lost.

Attempt 2: tap history written in place (P9)
--------------------------------------------

Each beam's taps were written in place, one word a beam-sample, with the lanes'
coefficients, windows and valids rotated to match, in place of shifting 16 words. The
tap history fell from 1.56 to 0.61 mW, but the rotation added 0.6 mW to the lanes and
0.2 mW to the partial-sum engine, for 42.12 mW (setup +0.341 ns) and 3.8% more
synthesized area. In four-state simulation its corr_iq was unknown in cycles with
corr_valid high, where release 1.2's was known (port traces, runs/lp_ports_1.rst), and
the two-state benches passed. Whether that is the simulator's pessimism or a
dependence on the power-up state was not settled, so P9 was dropped.

Attempt 3: input registers and the partition's clock tree and placement
-----------------------------------------------------------------------

The partition's sample and configuration registers are now clocked only with their
valid at the pins (P1, which the reviewed plan had dropped for timing, design review
P-R3). Their gate's enable comes from the port, with 2.9 ns of the cycle inside the
partition. Then the partition's flow was changed where the tables by unit pointed:

=====  ===================================================  ========  ==========  ==========
Run    Flow setting                                         Power     Setup       FINAL
=====  ===================================================  ========  ==========  ==========
w1     as release 1.0                                       42.13 mW  +0.050 ns   +0.172 ns
w2     leaf buffers buf_4                                   41.60 mW  +0.097 ns   +0.272 ns
w3     w2 with power recovery above 0.2 ns                  41.55 mW  +0.035 ns   +0.194 ns
x1     repair margins 0.2 and 0.15 ns                       42.06 mW  -0.218 ns   +0.124 ns
x2     leaf buffers buf_4, margins 0.2 and 0.15 ns          41.67 mW  +0.183 ns   +0.428 ns
lp5    x2, taps kept in the lane band, routed slews mended  41.83 mW  +0.184 ns   +0.363 ns
y1     lp5 with a hold margin of 0.05 ns                    41.94 mW  +0.210 ns   +0.328 ns
y2     y1 with power recovery above 0.3 ns                  41.78 mW  -0.056 ns   +0.086 ns
z1     lp5 with leaves aimed at 120 ps of slew              41.67 mW  +0.072 ns   +0.222 ns
z2     lp5 with leaves aimed at 150 ps of slew              41.92 mW  +0.312 ns   +0.517 ns
d1     lp5 placed at a density of 0.70                      41.39 mW  +0.237 ns   +0.351 ns
d2     lp5 placed at a density of 0.78                      41.21 mW  +0.203 ns   +0.332 ns
=====  ===================================================  ========  ==========  ==========

- Leaf clusters of at most eight registers do not need buf_8 leaves, which the tree
  builder had chosen for most of them, so buf_4 leaves cut the clock network from 3.81
  to 3.42 mW (w1 to w2).
- The worst path of w1 runs from the differential product's first multiplier stage to
  its sum (u_diff_product.ii_low[0] to full_i[32]), launched and captured behind two
  different gates. Sign-off read 0.12 ns less than the router's final figure there,
  and the repair aimed at 0.05 and 0.02 ns, so the flow now aims at 0.2 ns after the
  tree and 0.15 ns on global routes (x2).
- x2 failed two own checks: three tap registers sat at the corner south-east of
  psum_ram1 (the floorplan check's front band), and five routed nets of the
  differential product's sums had 2.5 to 2.8 ns of slew at the slow corner (sign-off's
  electrical check). The flow now moves such tap registers east of the SRAM's keep-out
  before each legalization, and the ECO rounds buffer routed nets over a slew or load
  limit, as the top's ECO stage does (lp5). Two cells moved and the tree came out with
  27 more buffers, for 0.15 mW more in the clock network.
- Between these layouts the clock network alone moves by up to 0.15 mW and setup by up
  to 0.3 ns with no change on the worst path: a placement that differs by a few cells
  gives another tree. Hold margin and the leaves' slew aim (y1, z1, z2) moved power
  within that spread, so they were not taken.
- Placement spreads the cells over the core at a target density of 0.62 before the
  repair, and switching power follows the wire. At 0.78 the wire and the clock tree
  shrink (d2), and the placement, routing and floorplan checks still pass. d2 is the
  layout of release 1.3: the flow's settings are in flow/lp.mk.

=====================  ==============  ==============  ==============
Partition              release 1.2     lp0 (1.2 RTL)   attempt 3 (d2)
=====================  ==============  ==============  ==============
power                  46.44 mW        46.91 mW        41.21 mW
clock network          4.97 mW         5.08 mW         3.46 mW
sequential             14.11 mW        14.14 mW        10.82 mW
combinational          10.36 mW        10.67 mW        10.05 mW
macros (SRAMs)         16.99 mW        17.02 mW        16.88 mW
setup, hold            +0.101, +0.081  +0.323, +0.077  +0.203, +0.076
cells, synthesized     25,212          25,212          25,545
cells, placed          29,911          not recorded    30,125
utilization (own)      54.5%           not recorded    54.4%
=====================  ==============  ==============  ==============

The partition of each attempt was built again from its commit, in a clean clone with
an empty build folder (``make lp-part``, then ``signoff run
signoff/subarray_corr_lp.toml --only size,placement,slack,power -j 3``), so that every
attempt has its power by group, slack, cells and utilization from sign-off:

=========  ======================  ========  ======  ==========  =============  ======  ==========  ========  ======  ===========
Commit     Attempt                 Power     Clock   Sequential  Combinational  Macros  Setup       Hold      Placed  Utilization
=========  ======================  ========  ======  ==========  =============  ======  ==========  ========  ======  ===========
8d3f2b5    1, P2 to P8             42.35     3.71    11.31       10.46          16.88   +0.243 ns   +0.081    29,934  54.7%
7a1458a    2, P9 (dropped)         42.12     3.89    10.74       10.62          16.87   +0.341 ns   +0.089    32,597  54.2%
60d6285    3, P1 and x2            41.67     3.43    11.00       10.36          16.88   +0.183 ns   +0.077    30,468  54.8%
d1e3680    3, x2 with slews        41.67     3.43    11.00       10.36          16.88   +0.436 ns   +0.077    30,473  54.8%
           mended
a974793    3, d2 (release 1.3)     41.21     3.46    10.82       10.05          16.88   +0.203 ns   +0.076    30,125  54.4%
=========  ======================  ========  ======  ==========  =============  ======  ==========  ========  ======  ===========

Power in mW, placed cells; synthesized cells 25,315, 27,631 and 25,545 (P1 onward). The rebuilt
power equals the figures of the attempts above. Attempt 1's setup reads +0.243 ns
here against the +0.202 ns recorded when it was first built; the cause of that
difference was not found. P9's larger cell area took the partition's utilization
out of its band, so its outline followed the cells (1,246.6 um in place of
1,216.32 um; die area 1.554 against 1.479 mm2), one more reason it was not kept.
The ECO rounds of d1e3680, which buffer nets over a slew or load limit, left power
unchanged and setup at +0.436 ns; why setup rose that much was not traced. The other
runs of the table above (w1 to x1, lp5, y1 to d1) were trial builds without a commit of
their own.

The top, on the layouts of each release (release 1.2: close_5; release 1.3: the
closing run lp_close_1, runs/lp_close_1.rst). Its macro group holds the four
partitions at their own figure:

=====================  ==============  ==============
Top                    release 1.2     release 1.3
=====================  ==============  ==============
power                  209.87 mW       179.07 mW
own logic              24.1 mW         14.2 mW
clock network          7.63 mW         4.82 mW
sequential             14.58 mW        7.53 mW
combinational          1.87 mW         1.82 mW
macros                 185.79 mW       164.88 mW
setup, hold            +0.025, +0.066  +0.309, +0.088
cells, synthesized     21,263          21,108
cells, placed          27,365          26,594
=====================  ==============  ==============

Power of each stage's database
------------------------------

``make lp-stage-power`` reads every stage's database at the typical corner, with wires
estimated from the placement and the activity of the level's whole sign-off run of
lp_close_1, so it runs lower than sign-off's figure on extracted wires:

::

    Stage                    total  sequential  combinational  clock  macro (mW)
    subarray_corr 3_place    35.60        8.39           9.91   0.40  16.91
    subarray_corr 4_cts      38.82        8.34          10.02   3.57  16.90
    subarray_corr 5_1_grt    38.85        8.34          10.05   3.57  16.90
    subarray_corr 5_2_route  38.85        8.34          10.05   3.57  16.90
    subarray_corr 6_final    38.90        8.34          10.10   3.57  16.90
    compass_acq   5_place     7.20        4.90           1.71   0.39   0.20
    compass_acq   6_cts      11.53        4.87           1.73   4.73   0.20
    compass_acq   7_grt      11.57        4.87           1.76   4.73   0.21
    compass_acq   9_final    11.57        4.87           1.76   4.73   0.21
    compass_acq   10_taps    11.57        4.87           1.76   4.73   0.21

The placed databases have ideal clocks, so their clock column holds only the clock
gates. The top's figures are its own logic: the partitions' Liberty views carry no
power, which is why sign-off counts each partition at its own run's figure. Against
sign-off's 41.21 mW and 14.2 mW on extracted wires, the estimate reads 2.3 and
2.6 mW low. The clock tree is the largest step at both levels (3.2 and 4.3 mW); the
repeaters of global and detailed routing and the ECO rounds add less than 0.1 mW.
