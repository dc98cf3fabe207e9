Partition placement at the slow corner
======================================

The first placement of the full partition (RTL of commit 1130053, N_LANES = 2) on
its designed floorplan. The flow ran synthesis, the floorplan with the SRAMs,
pins, scan swap and grid, a first placement, chain stitching, port buffers,
timing-driven placement, design repair and detailed placement (``make
ci-partition``, seed 1, four threads). Timing is at the slow corner with 5%
derates, 0.21 ns setup uncertainty and ideal clocks.

.. image:: subarray_corr_place.png

Results
-------

=====================  ====================  ==================================
Figure                 Result                Target
=====================  ====================  ==================================
setup WNS              +0.201 ns             no worse than -0.36 ns
setup TNS              0 ns                  
hold WNS (ideal)       -0.582 ns             repaired after the clock tree
core                   1,270.08 um square    (1.2 x 457,875 + 288,800) / 0.54
die                    1,276.80 um square
utilization            0.483                 0.54 after the tree and repair
placed cells           28,684                
cell area              490,704 um2           
scan                   6 chains of 657 flops at most about 1,000
global route           0 overflow            12 gcell edges over the adjusted
                                             capacity, all with free tracks
=====================  ====================  ==================================

Worst paths
-----------

The worst setup path runs from the beam register of the partial-sum engine,
through the tap choice of a lane, into its adder tree::

    u_psum_engine.beam[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)          0.309
    ...  fanout6184/X (sg13g2_buf_2)                               1.899
    _22112_/Y (sg13g2_a22oi_1)                                     2.096
    ...  (29 cells of the 16-tap sum)
    g_lane[0].u_lane.group_q[1][17]$_DFF_P_/D (sg13g2_sdfrbpq_1)   6.383
    library setup time                                            -0.349
    slack (MET)                                                    0.201

Nearly 1.9 ns of it is the beam select fanning out to the four-way choice of
every tap bit in both lanes. The path meets the target, but it is the first that
the clock tree and extraction will push. Duplicating the beam register for each
lane (or registering the chosen taps ahead of the adder) would take the fanout
off the path. We pass this to the RTL owners as the first candidate if the
routed slack falls short.

The SRAM read paths have 0.58 ns (u_psum_ram0), 0.74 ns (u_psum_ram1) and 0.85 ns
(u_lag_ram) to spare, each from the macro's A_CLK to the register at its pins.
The reset recovery path from rst_n has 0.71 ns. The SRAM data inputs miss hold by
up to 0.58 ns at the slow corner, as the plan expects. They are repaired after
the clock tree, with the fast corner.

Checks
------

- The floorplan check passed: square outline, utilization, SRAM order and
  orientation against the west edge, 10 um keep-outs (20 um on the pin edges),
  147 signal pins on Metal3 on the east edge, supply pins on TopMetal1 only,
  signal layers Metal1 to Metal5, tap history out of the front band, six
  balanced chains within clk, and every clock gate with a test enable.
- It failed, as it should, on two damaged copies of this database. With
  u_lag_ram turned to R0 and corr_iq[0] moved to the north edge on Metal2::

      FAIL SRAM u_lag_ram.u_macro: orientation R0, expected MX
      FAIL SRAMs: psum_ram0 not at the north edge or lag_ram not at the south edge
      FAIL keep-out of u_lag_ram.u_macro: 3585 cells inside
      FAIL pins: 1 signal pin shapes off the east edge or off Metal3
      CHECK FLOORPLAN FAIL: 4

  With the SCD pin of one flop of chain 5 cut::

      FAIL chain scan_in[5]: broken after 513 flops
      FAIL scan: 144 scan flops on no chain
      FAIL scan: chains unbalanced, 657 657 657 657 657 513
      CHECK FLOORPLAN FAIL: 3

- The early sign-off run on the placed DEF ended ``SIGNOFF PARTIAL`` with lock,
  sdc (20 items), constrained (19) and exceptions (3) passing in both modes.
- The flow's own checks passed: legal placement, both supply nets connected,
  and no gap in the constraints.

Not done
--------

No clock tree, hold repair, routing, DRC or extraction was run, so hold, clock
skew and the routed slack are open. The hold figure above is with ideal clocks.
