Partition synthesis and lane count
==================================

The first synthesis of the full partition RTL (commit fcb33ac) at N_LANES = 2 gave
25,275 cells, 3,943 of them registers, and 402,500 um2 of cells beside the three
SRAMs (288,800 um2). The plan expected about 17,000 cells and 350,000 um2 with scan.
Synthesis ran at the slow corner with registers kept by name and polarity, clock
gates of sg13g2_slgcp_1 and four threads. Its own estimate met 7.14 ns with 0.07 ns
to spare.

We then synthesized every legal N_LANES on the RTL of commit 1130053.

=========  =======  =========  ==================  ===========================
N_LANES    cells    registers  cell area (um2)     beam rate
=========  =======  =========  ==================  ===========================
1          19,683   3,684      337,051             4.375 Msps, below 8.75
2          25,019   3,942      400,525             8.75 Msps
3          25,019   3,942      400,525             builds the two-lane hardware
4          39,352   6,458      640,177             17.5 Msps
=========  =======  =========  ==================  ===========================

N_LANES = 1 comes nearest the planned 17,000 cells but cannot sustain 8.75 Msps per
beam. N_LANES = 2 is therefore kept. It stands 47% over the plan's count.

Where the cells go
------------------

The tap history holds 16 words of 32 bits for each of four beams in flops, which
is 2,048 registers, and every lane reads 16 taps of the current beam through a
four-way choice (3,282 a22oi cells). Registers alone are 3,942 of the cells and
190,000 um2 before scan. Among the rest, 3,700 XOR and XNOR cells belong to the
multipliers of the derotator and the differential product and to the lane adders.

Consequences
------------

- The floorplan is sized from the synthesized area, so the partition core is
  1,270 um square (die 1,276.8 um), not the plan's 1,150 um. The top's outline
  grows with it.
- Flops without a reset have their reset pin tied high. Placement repair split
  these ties (606 added), which is part of the growth from 25,019 to 28,237
  placed cells.
- The count was not tuned. No function was added or removed to approach 17,000.
