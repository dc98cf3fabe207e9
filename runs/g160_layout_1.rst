Layout attempts of release 1.5 at 160 MHz
=========================================

Both levels were laid out anew from the 1.5 sources with the project's flow and the
grade's constraints (flow/g160.mk). The 1.5 RTL is release 1.4's, so each attempt
changes the flow alone. Each partition attempt ran to GDS and was judged by sign-off's
timing, power, placement, bench and goals checks on its own layout; the top's first two
attempts stopped at global route, where the flow stops a layout whose setup misses by
more than 0.05 ns. Every attempt ran at four threads, from commits 394c8d7 to 481b4b4.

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

Top, after the grade's crossing bound
-------------------------------------

A3's constraints kept release 1.4's 7.0 ns bound on the resets and the clock
crossings, which is not derived from the period. With the bound at one clk period
(6.25 ns, commit dbb9b49), synthesis mapped the top a little differently (21,569 cells
against 21,604), and the same flow no longer closed. The attempts from there, each on
the partition of a3:

=========  ==============================================================  ==================================
Attempt    Change                                                          Result
=========  ==============================================================  ==================================
b2         a3's flow with the derived bound                                global route -0.462 ns, 116 misses
b3         the repair rounds keep the routes that they checked             rounds -0.163, -0.092, -0.286,
           (no further global route after the last round)                  -0.088 ns: stopped
b4         each round reroutes only the nets that its repair touched       rounds -0.163, +0.059, -0.041,
           (incremental global route)                                      +0.146 ns; routed top +0.054 ns
                                                                           in the flow, -0.099 ns on
                                                                           sign-off's extraction
b5         b4 with setup repair on sign-off's parasitics after routing     sign-off -0.073 ns (3 endpoints),
           (33 cells resized)                                              the ECO's own reading fell to
                                                                           -0.138 ns
b6         b4 with the input buffers fixed at the pins as sg13g2_buf_4,    global route +0.263 ns, sign-off
           and no setup repair after routing                               setup +0.149 ns, hold +0.077 ns
=========  ==============================================================  ==================================

B2's misses were the register read path, ``u_reg_port.access_addr`` to
``u_reg_port.read_hold``, a read mux over every register whose leaves drove up to
94 fF with minimum cells (an a22oi_1 took 1.06 ns and a nand4_1 1.21 ns). The repair
had met the path in its last round, and the flow's final global route, which routed
every net again to write the guides, lost it. B3 keeps the checked routes, but every
round still routed all nets again and moved the misses about. B4 routes only the
repaired nets, and the rounds converge. The routed b4 then missed at sign-off on the
fe_ inputs, where the buffer that the flow fixes at each input pin (and that no repair
may size) was a buf_1 driving 112 fF to the pocket in 0.71 ns ahead of a hold delay
cell. Repair after routing did not mend it (b5), because the buffer is not the
repair's to size and the rerouted nets of its other changes read worse. B6 fixes the
pin buffers as buf_4 and is the top of release 1.5.

=========================  ========  ========  ========
Class (worst setup, ns)    1.4       a3        b6
=========================  ========  ========  ========
refinement and loop        -0.660    +0.171    +0.148
combiner and detection     -0.381    +0.200    +0.255
configuration              -0.590    +0.195    +0.271
front-end crossing         -0.093    +0.292    +0.296
SRAM outputs               -0.112    +0.353    +0.321
other (combiner to loop)   -0.223    +0.901    +0.378
oscillator                 -0.593    +0.419    +0.421
memory test                +0.480    +0.899    +0.670
capture                    -0.355    +1.420    +0.933
resets                     -0.131    +0.864    +1.157
dm_ stream                 +0.646    +1.142    +1.262
partition pins             +1.073    +1.729    +1.564
phasor broadcast           +3.611    +1.165    +2.008
=========================  ========  ========  ========

The 1.4 column is release 1.4's layout timed at 6.25 ns (run g160_r14). B6's figures
come from sign-off's extraction of its own run (commit 481b4b4); the closing run
rebuilds the same layout.

Not judged here: the whole sign-off of each level, which the closing run records.
