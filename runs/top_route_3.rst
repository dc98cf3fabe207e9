Top on the changed oscillator and capture
=========================================

Run top_route_3 rebuilds the top on the RTL of commit 4fabf17 (rate state that
holds a LEO Doppler rate, capture counting the samples the partitions accept)
around the partition of run part_eco_2, with the scripts of commit 843d1a1, and
signs it off whole. A second repair at global route (843d1a1) was needed first: a
``reg_port`` read-mux path came out at -0.152 ns after the antenna diodes and
stopped the flow before detailed routing. With the repair it was -0.029 ns at
global route and +0.36 ns after detailed routing.

Electrical fault and ECO
------------------------

The whole run (``--record``) passed every check but one, DRC, LVS, IR, gate-level
simulation and mutants included::

    FAIL  electrical   15 of 19 items passed, 1717 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_result_stream.main_data[61]$_DFF_P_/D 3.16 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fe_pocket.sample_iq[9]$_DFF_P_/Q 307.9 fF (at most 300)
    SIGNOFF FAIL compass_acq (not signed off): 29 passed; failed: electrical

The first net (``_12585_``, from an o21ai_1 to the result stream) joins two pins
166 um apart but was routed 1,486 um long through the congested middle of the
spine. The second is the 1.2 mm hop from the ``fe_pocket`` to ``sample_fanout``,
driven by the flop itself, at 275 fF on nominal wires and 308 fF at sign-off's slow
corner (1.12 times the capacitance). The repair before routing saw neither.

A new stage (``flow/compass_acq/eco.tcl``, 799a74a) now runs on the routed
database. It extracts the wires as sign-off does, finds every net over a slew or
load limit at either corner and puts a buf_8 beside its driver, then routes the
changed nets again. It buffered these two nets and left none over a limit. The
electrical, timing, power and IR checks were run again on the new layout
(``--only``, 22 minutes) and its figures recorded::

    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  power        5 of 5 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1347 s

================================  ==============  ==============  ==============
Figure                            top_route_2     top_route_3     after the ECO
================================  ==============  ==============  ==============
RTL                               c1b35e1         4fabf17         4fabf17
synthesized cells (own)           19,940          20,768          20,768
setup slack, slow corner          +0.305 ns       +0.151 ns       +0.151 ns
hold slack, fast corner           +0.061 ns       +0.066 ns       +0.066 ns
slew and load faults              0               3 pins          0
power, workload                   206.8 mW        208.1 mW        208.1 mW
DRC, LVS                          0, pass         0, pass         not run
================================  ==============  ==============  ==============

Worst paths, clock tree, congestion
-----------------------------------

The worst setup path at the slow corner (+0.151 ns) is the register read mux, from
``u_reg_port.access_addr[1]`` through the address decode and the 32-bit select of
every readable register, gathered from across the spine, to ``read_hold[28]``. Its
gates drive long wires with slews near 1 ns, so the mux's spread sets the margin.
The worst hold at the fast corner (+0.066 ns) is ``rp_wdata[21]`` into its holding
register, an input with zero minimum delay against the register's mean clock.

The clock budgets derived in the specification hold on this tree (``make
check-clock-budget`` on the run's parasitics, flat across both levels): the
``fe_bsel`` flops lead the top's mean by 0.383 ns at the slow corner and 0.139 ns at
the fast one (limit 0.5 ns), the late mean less the early branch is 0.224 ns at the
fast corner (limit 0.301 ns), and the insertion delays are 2.17 ns to the top's
registers, 1.04 ns to the partitions' clk pins and 1.09 ns inside a partition at
the slow corner, far inside their budgets. No tree needed a change. Flat timing
gave +0.148 ns of setup at the slow corner and +0.035 ns of hold at the fast corner.

The global route had 3,097 gcell edges over their adjusted capacity with free tracks
on every one, and no overflow. The congestion picture
(``runs/compass_acq_congestion.png``) shows the load in the spine below the capture
RAMs, where the refinement and the result stream meet the combiner. The layout
picture is ``runs/compass_acq_route.png``.
