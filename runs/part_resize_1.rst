Partition sized from the measured growth
========================================

The first routed partition (run part_eco_1) came out at 49.3% utilization, not the
specification's 54%. The core had been sized with a growth of 1.2 from the
scan-swapped synthesis to the routed cells, and the measured growth was 1.10
(457,875 um2 to 506,011 um2). The side also stepped up to the next 30.24 um.

This trial sized the core with the measured growth and the nearest step, in a
separate build from the same RTL (commit c1b35e1) and the same scripts otherwise::

    side = sqrt((1.10 x 457,858 + 288,800) / 0.54) = 1,211.4 um, nearest step 1,209.60 um
    FLOORPLAN cell_area 457858 sram_area 288800 core 1209.60 die 1216.32

==========================  ===================  ===================
Figure                      part_eco_1           part_resize_1
==========================  ===================  ===================
core side                   1,270.08 um          1,209.60 um
utilization                 0.493 (routed)       0.532 (placed)
setup WNS, flow estimate    +0.31 ns             +0.26 ns
hold WNS, flow estimate     +0.09 ns             +0.09 ns
router violations           0                    0
antenna violations          0                    0
floorplan check, final      pass                 fail: chain 3 ends after 151 flops
==========================  ===================  ===================

The smaller core routes clean and keeps its setup margin by the flow's own estimate.
The floorplan check of its final database fails on one scan chain, which it traces
only 151 flops deep. The cause was not found: the first guess is a repair buffer on
the chain that the tracer does not follow, which a scan-shift simulation of that
netlist would settle. No sign-off run was made on this layout, and the top was not
rebuilt around it, so the signed-off partition keeps the 1,270.08 um core.

The outline at 54% (partition core 1,209.60 um) is the one derived in the
specification, Floorplan. Taking it needs the chain fault settled, the partition's
whole sign-off run, the top rebuilt around the smaller abstract, the six supply
sources moved with the die, and the top's whole sign-off run.
