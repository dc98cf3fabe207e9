Closing run
===========

Run close_1 is ``make signoff`` from a clean checkout of commit fcbcbb8, with
build/ a new, empty link: both levels from the RTL to GDS with their ECOs, the
whole sign-off of the partition (run part_close_1) and then of the top (run
top_close_1), and ``make own-checks`` on those layouts. It ended with exit status
0 after 4,770 s (80 minutes) on 15 cores.

The layouts came out equal to those of runs part_eco_2 and top_route_3 after its
ECO (the flow's stage reports, the sign-off figures and both runs' ``record``
checks agree), so the figures recorded from those runs held.

Sign-off
--------

::

    subarray_corr
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 185 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_beam_msps=8.751 synth_cells=25021 cell_area_um2=5.0351e+05 power_mw=46.044
             setup_slack_ns=0.1771 hold_slack_ns=0.079613
    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    compass_acq
    PASS  coverage     3 of 3 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  mutants      2 of 2 items passed, 2092 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_beam_msps=8.7501 synth_cells=20768 cell_area_um2=4.955e+05 power_mw=208.09
             setup_slack_ns=0.15106 hold_slack_ns=0.065751
    SIGNOFF PASS compass_acq: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC ran with the kit's main rules (``[decks] extra_rules = false``), the
partition's with the extra rules too. No check is on the pending list, which is
empty.

Own checks
----------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
scan shift, partition       6 chains of 657 flops traced, shifted and measured
scan shift, top             30 chains of 81 to 1,118 flops, 20,405 flops in all
four-state reset            12,149 strobes of the control outputs, none unknown
memory test of netlists     all 14 SRAMs pass over the TAP; SRAM 7 at 1 and SRAM 12
                            at 0 each fail their SRAM alone (runs/mbist_netlist.rst)
flat timing                 setup +0.148 ns (slow, func), hold +0.035 ns (fast), both
                            modes, across the partition boundary
clock budgets               fe_bsel flops 0.383 ns (slow) and 0.139 ns (fast) from the
                            top's mean against 0.5 ns, late mean less early branch
                            0.224 ns against 0.301 ns; insertion 2.17, 1.04 and
                            1.09 ns (slow) against 9.3, 13.9 and 10.5 ns
combined IR and density     0.545% (VDD), 0.543% (VSS) against 1.6%; worst density
                            18.6% of the DC limit at 1.25 times (doc/ir_em.rst)
floorplan, placed           pass (partition)
floorplan, routed           pass (partition, 54.2%)
SRAM input hold             303 inputs, worst 0.118 ns (u_psum_ram1 B_DIN[29])
partition current density   pass
top floorplan               pass
phasor depth                96 paths with 2 registers
slits                       no TopMetal shape over 30 um
==========================  ==========================================================

::

    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone
    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift, across the partition boundary too
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    CHECK SRAM HOLD PASS
    PHASOR DEPTH PASS: 96 paths with 2 registers
    SLITS PASS: 0 shapes need slits
    OWN-CHECKS PASS

Limits of the result
--------------------

The worst setup path of the top, the register read mux (+0.151 ns at sign-off,
+0.148 ns flat), and the partition's complex multiply (+0.177 ns) set the margin at
the slow corner. The worst hold, +0.035 ns flat at the fast corner, is a scan input
of the top into the register file, an input with zero minimum delay. Run records
part_eco_2 and top_route_3 give the worst paths, the congestion and the layout
pictures. CI (``.ci/run`` from a clean clone of commit 05cfd97, empty HOME) passed in
2,724 s while this run's top sign-off shared the machine; its top sign-off step took
2,150 s of that.
