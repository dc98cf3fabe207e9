SRAM input hold measured as sign-off measures it
================================================

Run part_eco_2 rebuilds the partition from its routed database (RTL of c1b35e1,
scripts of 3e0e66a) with a new SRAM hold ECO, and signs it off whole.

Cause
-----

The layout of part_route_2 passed sign-off, but 7 of its 303 SRAM inputs kept less
than the 0.1 ns of hold that the project holds them to at the fast corner (worst
0.084 ns at ``u_psum_ram0`` ``B_BIST_DIN[23]``). The ECO had measured the inputs with
the flow's own extraction, which keeps the technology's via resistances and times
every corner on nominal wires. Sign-off extracts with the same rules file but its own
cut resistances, and reads the fast corner at 0.88 times the capacitance (its SPEF
header gives ``*C_UNIT 0.88 PF``). Raising the ECO's target to 0.16 ns by estimate
cleared the check (worst 0.115 ns), but the flow still read the worst input 20 ps
more generous than sign-off (0.135 against 0.115 ns on the same layout).

Fix
---

The ECO now extracts as sign-off does: the same rules, sign-off's cut resistances,
one nominal SPEF read at each corner with sign-off's capacitance scale. It aims at
0.12 ns, the 0.1 ns margin plus 20 ps for the wires of the new cells, which are routed
after the measurement. It runs in two rounds, each in a session of its own. The first
round left one input short (``A_BIST_ADDR[5]``, 0.091 ns): its neighbour on the same
net was padded, and the net, routed again without that branch, came out shorter. The
second round pads what the first left under the target.

==========================  =======================  =============
Round                       padded                   worst after
==========================  =======================  =============
1                           105 (68 buffers, 37      0.091 ns
                            delay cells)
2                           6 buffers                0.120 ns
==========================  =======================  =============

Both rounds routed with no violation and no antenna fault.

Results
-------

The whole sign-off run, both modes at every corner, passed in 29 minutes::

    PASS  slack        42 of 42 items passed, 166 s
    PASS  lvs          10 of 10 items passed, 561 s
    PASS  ir           2 of 2 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS subarray_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was made with ``--record``, so its figures are the partition's rows of
``runs/signoff.csv`` and the record check was not applied to it. The SRAM input
figures are read by ``make check-sram-hold`` on the run's fast-corner parasitics.

=================================  ==============  ==============  ==============
Figure                             part_route_2    0.16 ns target  part_eco_2
=================================  ==============  ==============  ==============
SRAM input hold, worst (fast)      0.084 ns        0.115 ns        0.118 ns
SRAM inputs under 0.1 ns           7               0               0
ECO cells                          162 (estimate)  162             111
setup slack (slow, func)           +0.177 ns       not recorded    +0.177 ns
hold slack, all ends (fast)        +0.080 ns       not recorded    +0.080 ns
placed cells                       29,595          not recorded    29,594
power (workload)                   46.0 mW         not recorded    46.0 mW
IR drop                            0.11%           not recorded    0.11%
=================================  ==============  ==============  ==============

The 0.16 ns column is the layout built at the start of this session with the
estimated target; its whole run was stopped in its DRC step once the new ECO was
ready, after every other check had passed.

Worst paths, congestion and layout
----------------------------------

The worst setup path at the slow corner (+0.177 ns) runs from the lag line's output
register ``u_lag_line.out_current[16]`` through 29 cells of the complex multiply to
``u_diff_product.ii_high[22]``. Its first inverter drives six loads with a 0.56 ns
slew, and the multiply's carry chain does the rest. The multiply fits one cycle with
this margin and no more. The worst hold at the fast corner (+0.080 ns) is the scan
input ``scan_in[3]`` to the first flop of its chain, an input whose minimum delay is
zero against the mean clock arrival. The global route had one gcell edge one track
over its adjusted capacity and no overflow. The layout picture is
``runs/subarray_corr_route.png``: the three SRAMs stand on the west edge and the logic
fills the rest, densest between ``u_psum_ram0`` and ``u_psum_ram1``.
