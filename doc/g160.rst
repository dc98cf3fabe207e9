160 MHz grade
=============

Release 1.5 is release 1.4's function at clk 6.25 ns. A beam-sample still takes four
cycles, so each beam runs at 10 Msps, and every port, register and record is release
1.4's. Release 1.4 stays the 140 MHz grade. This note gives the plan of the grade, class
by class, from the timing analysis of release 1.4's layouts at 6.25 ns
(runs/g160_timing_1.rst), and what each change costs.

Where the time goes
-------------------

Release 1.4's layouts miss 6.25 ns by 0.60 ns in the partition and 0.66 ns at the top.
Every failing class but the SRAM read data is logic, 12 to 38 cells deep with at most 3%
of its delay in wires. Those netlists were mapped and repaired against 7.14 ns, so the
first change is to map and repair against 6.25 ns. No class is limited by a pin, a
wire between levels or a clock arrival, and no class needs a register stage: with the
grade's constraints, synthesis alone estimates the partition 0.08 ns short before
layout and the top 0.13 ns clear, and the partition's first layout at 6.25 ns (run
g160_a1, below) meets setup in every class.

Plan by class
-------------

=========================  ==========  ============================================  ========  ===========================
Class                      1.4 at      Fix at the cause                              Gain      Cost
                           6.25 ns
=========================  ==========  ============================================  ========  ===========================
configuration (partition)  -0.602      synthesis and repair at 6.25 ns               0.6 ns    shared with the row below
lanes' beam select         -0.600      synthesis and repair at 6.25 ns, then the     0.6 ns,   +1,160 cells in synthesis,
                                       repair margins that cover sign-off's slower   then      +12,600 um2 of cells,
                                       extraction (0.3 ns at the tree and at         0.1 ns    +0.35 mW, no cycle
                                       global route)
shared multipliers         -0.190      synthesis and repair at 6.25 ns               0.4 ns    as above
SRAM outputs (partition)   -0.254      register at the pins with nothing between,    0.4 ns    none
                                       the macro clocked by the register tree
refinement and loop        -0.660      synthesis at 6.25 ns, repair at global        0.7 ns    top cells +2%, no cycle
                                       route with 0.1 ns margin in up to three
                                       rounds of repair and new routes
oscillator                 -0.593      as above                                      0.6 ns    as above
configuration (top)        -0.590      as above                                      0.6 ns    as above
combiner and detection     -0.381      as above                                      0.4 ns    as above
capture                    -0.355      as above                                      0.4 ns    as above
resets (top)               -0.131      repair of the reset branch at 6.25 ns         0.2 ns    a few buffers
front-end crossing         -0.093      input buffer at the pin as in 1.4, hold       0.1 ns    none
                                       delay cells sized against the 2.19 ns budget
SRAM outputs (top)         -0.112      as in the partition                           0.3 ns    none
partition min period       -0.554      follows from the partition at 6.25 ns         0.55 ns   none
=========================  ==========  ============================================  ========  ===========================

SRAMs
~~~~~

The two-port macro's read data leaves 5.25 ns after its clock at the slow corner and
the single-port one's 5.13 ns, which leaves 0.41 ns and 0.53 ns at 6.25 ns for the
wire to the capture register and the skew between macro and register. Every SRAM
output already enters a register with no logic between. The plan keeps that register
at the macro's pins, with no buffer on the way, and clocks the macro from the same
tree as its registers. An early clock for the macro would add margin at the outputs,
but it would move hold at the SRAM inputs and the memory test's paths, and the first
layout does not need it. The SRAM inputs keep over 3 ns of setup; their hold at the
fast corner is mended after routing as in release 1.4.

Front end and ports
~~~~~~~~~~~~~~~~~~~

The fe_ inputs keep 35% of the period inside the top, 2.19 ns. Their input buffers stay
at the pins and the delay cells that hold repair adds there are the only other cells
on the way, as in release 1.4. The partition's port budgets stay 40% of the period
(2.50 ns) inside the partition, and the dm_ stream 60% (3.75 ns). The phasor
broadcast keeps its two registers between the oscillator and each partition's input,
so the phasor reaches every partition in the same cycle, and the phasor to derotated
sample stays within 7 cycles.

The locked bench runs its workload with rp_clk made from clk, seven clk periods each,
which is 43.75 ns at 160 MHz. Sign-off's power check allows no clock faster in the
workload than the constraints time it, so the grade times rp_clk at 43.75 ns in func
mode and keeps the register port's outside budget at 25 ns, half of the specification's
50 ns. That is stricter than the specification's 20 MHz on both sides of the port. The
register port, the TAP and scan shift stay at 20 MHz everywhere else.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 6.25 ns gives 406,984 um2 of cells after the scan swap, 3.5% more than
release 1.4's 393,090 um2. The specification's derivation (Partition size) then gives
a side of 1,167.8 um, whose nearest step is 39 steps (1,179.36 um core, 1,186.08 um
die, 1,406,786 um2), one step more than release 1.4, as the grade's area goal allows.
The first layout routes to 53.0% by the project's measure, inside the 53% to 55%
band but at its lower edge. Thirty-eight steps would hold it at 55.8%.

Power, IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power scales with the clock: release 1.4's layouts draw 46.75 mW a partition at
160 MHz, and the first 1.5 partition 47.10 mW, under the 47.8 mW goal by 1.5%. The
top adds about 16 mW to four partitions, some 205 mW against 215.8 mW. At 1.25 times
these powers the grid carries 15% more current than in release 1.4, whose worst drop was
0.55% of the 1.6% budget and whose worst current density 21% of the 70% limit, so the
grid and the taps stay as they are and are checked again at the grade's power.

Cycles
~~~~~~

No port cycle moves, and no register stage is added, so the comparison of every port
with release 1.4 allows no offset. The 1.5 RTL is release 1.4's, an empty patch
series after eco/area, unless a layout attempt shows a stage is needed; then the
stage, its port cycles and the report that required it are listed here.

Outcome
-------

The partition closed as planned once its ECO rounds also repair setup on sign-off's
parasitics after routing, and the SRAM read data kept its register at the pins. The
top needed more than the plan gave it. Its global routes after each repair moved long
read-mux nets (the refinement's preamble-code select, the register read path), so the
repair rounds now reroute only the nets they touched and keep the routes they checked,
and the placement spreads the crowded spine with routability. The input buffers that
the flow fixes at the pins, which no repair may size, became buf_4 after a buf_1 cost an
fe_ input its margin. The reset and crossing bound follows the period. No register stage
was added and no port cycle moved. The attempts and their figures are in the layout
record of release 1.5 (runs/g160_layout_1.rst).
