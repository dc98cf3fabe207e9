Layout attempts of release 1.5 at 160 MHz
=========================================

Both levels were laid out anew from the 1.5 sources with the project's flow and the
grade's constraints (flow/g160.mk). The 1.5 RTL is release 1.4's, so each attempt
changes the flow alone. Each partition attempt ran to GDS and was judged by sign-off's
timing, power, placement, bench and goals checks on its own layout; the top's first two
attempts stopped at global route, where the flow stops a layout whose setup misses by
more than 0.05 ns. Every attempt ran at four threads, from commits 394c8d7 to 89386d9.

Partition
---------

=========  ==============================================================  ===========  =========  ==========  ===========  ==========
Attempt    Change                                                          setup ns     hold ns    power mW    cells um2    util
=========  ==============================================================  ===========  =========  ==========  ===========  ==========
1.4        release 1.4's layout, timed at 6.25 ns (run g160_r14)           -0.601       +0.099     46.75       436,138      54.9%
a1         synthesis and the flow at 6.25 ns, release 1.4's settings       +0.015       +0.088     47.10       448,760      53.0%
a2         a1 with repair margins of 0.3 ns at the tree and global route   stopped at global route, -0.124 ns
a3         a1 with setup repair on sign-off's parasitics after routing     +0.172       +0.088     47.11       448,860      53.0%
           (margin 0.1 ns, both rounds of the routed ECO)
=========  ==============================================================  ===========  =========  ==========  ===========  ==========

Synthesis at 6.25 ns gave 22,257 cells (release 1.4: 21,097) and 406,984 um2 after the
scan swap, so the floorplan's derivation took 39 steps (1,186.08 um die). In a1 every
class of the analysis met setup at sign-off, but the lanes' beam select kept only
+0.014 ns, 26 cells deep. The flow's own extraction read the same layout at +0.134 ns
and the ECO stage, which extracts as sign-off does, at -0.046 ns: the 0.12 ns between
them is the slow corner's larger capacitance, which the repair before routing does not
see.

A2 asked the repair for 0.3 ns at the tree and at global route to cover that gap. The
repair traded other paths for it, and global route stopped on the memory test's
``u_mbist.busy`` to ``u_psum_engine.window`` at -0.124 ns, which kept +0.569 ns in a1.
A3 instead repairs the routed database once more in each ECO round, on the parasitics
that sign-off extracts: the first round resized 28 cells (27 up, 1 down), and setup on
those parasitics went from -0.046 ns to +0.109 ns. The new cells' nets are routed again
in the same round. Sign-off then read +0.172 ns. A3 is the partition of release 1.5.

=========================  ========  ========  ========  ========
Class (worst setup, ns)    1.4       a1        a3        depth a3
=========================  ========  ========  ========  ========
SRAM outputs               -0.254    +0.185    +0.186    0
configuration              -0.602    +0.201    +0.201    40
lanes' beam select         -0.600    +0.014    +0.172    26
shared multipliers         -0.190    +0.218    +0.250    28
partial sums               +0.025    +0.578    +0.578    22
resets                     +0.355    +0.533    +0.532    7
memory test                +0.665    +0.569    +0.565    17
partition pins             +0.817    +0.818    +0.818    25
scan ports                 +0.768    +0.792    +0.798    6
=========================  ========  ========  ========  ========

The SRAM read data enters its register with no cell between in both attempts (depth 0).

Top
---

=========  ==============================================================  ==================================
Attempt    Change                                                          Result
=========  ==============================================================  ==================================
1.4        release 1.4's layout, timed at 6.25 ns (run g160_r14)           setup -0.660 ns at sign-off
a1         synthesis and the flow at 6.25 ns, release 1.4's settings,      tree +0.424 ns (estimate), global
           on the a1 partition's views                                     route -0.229 ns, 111 misses
a2         a1 with repair at global route to 0.1 ns in up to three         global route -0.203 ns, 116 misses
           rounds of repair and new global routes
a3         a2 with routability-driven placement                            global route +0.199 ns, sign-off
                                                                           setup +0.171 ns, hold +0.080 ns
=========  ==============================================================  ==================================

In a1 and a2 every miss at global route was ``u_refine.step`` to ``u_refine.incoming_i``
and ``incoming_q``: the preamble-code select (a 128-way, two-bit mux over PRE0..7) and
the derotation of the read sample. The repair reported the paths met on its own
estimate each round, and each new global route lost it again: the congestion report
held 3,362 overflowed edges against release 1.4's 1,946, many of them over the
refinement's operands and the capture RAMs' read data, so the new routes detoured.
A2's extra rounds moved the worst path by 26 ps only. A3 places with routability
as well as timing, which spreads the cells where the routes crowd, and global route
then kept +0.199 ns after repair. The routed top read +0.225 ns in the flow and
+0.171 ns at sign-off. A3 is the top of release 1.5.

=========================  ========  ========
Class (worst setup, ns)    1.4       a3
=========================  ========  ========
refinement and loop        -0.660    +0.171
configuration              -0.590    +0.195
combiner and detection     -0.381    +0.200
front-end crossing         -0.093    +0.292
SRAM outputs               -0.112    +0.353
oscillator                 -0.593    +0.419
resets                     -0.131    +0.864
other (combiner to loop)   -0.223    +0.901
memory test                +0.480    +0.899
phasor broadcast           +3.611    +1.165
dm_ stream                 +0.646    +1.142
partition pins             +1.073    +1.729
capture                    -0.355    +1.420
=========================  ========  ========

The phasor broadcast's slack fell from 3.6 ns to 1.2 ns with the routability-driven
placement, which spreads the spine; it keeps its two registers and its equal latency
to the four partitions.

Not judged here: the whole sign-off of each level, which the closing run records.
