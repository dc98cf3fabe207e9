Release 1.4 targets tried
=========================

Run area_flow_1 tried release 1.4's check, sign-off, hand-off, CI and N_LANES targets
before release 1.4's own sign-off runs existed. The layout checks ran on copies of
release 1.3's layouts and whole sign-off runs of lp_close_1 (commit ac9c1b4), laid
into build/area and under the names of the area runs in build/signoff, so that every
target read the files it reads for release 1.4. The sources were release 1.4's (``make area-src``), so the
function checks judged the 1.4 RTL. A first layout of release 1.4 (both levels, no
sign-off run) was copied in afterwards for the checks that need no run. Each run was
held to four cores with taskset while other work shared the machine.

Own checks on the stand-in layouts
----------------------------------

``make area-own-checks`` (commit beca298) ran every shared and own check in 631 s.
Each passed, with release 1.3's figures where it read the 1.3 layouts, and the run
failed because flow/area_compare.mk is not yet in the repository::

    FLAT-TIMING PASS setup and hold met at the slow and fast corners in func and shift, across the partition boundary too
    CLOCK-BUDGET PASS every tree within its budgets at both corners
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    X-RESET PASS 12149 strobes of the control outputs, none unknown
    TRACKING PASS doppler
    TRACKING PASS framed_tracking
    PORT-TRACE PASS subarray_corr: 9 runs, 169942 cycles compared
    PORT-TRACE PASS compass_acq: 12 runs, 1377055 cycles compared
    AREA-CHECK-COMPARE FAIL not run: flow/area_compare.mk is missing
    AREA-OWN-CHECKS FAIL area-check-compare

The reset, tracking and port-trace lines are release 1.4's own: every port of both
levels carries release 1.3's value at every clock edge of every bench run, and the
tracking runs give -698.2 Hz/s (worst 1.06 LSB, 73 records) back to back and
-695.2 Hz/s (worst 1.78 LSB, 256 records) framed, release 1.3's figures.

``make area-stage-power`` gave the same totals as ``make lp-stage-power`` on the closing
build of lp_close_1 (38.90 mW for the partition's 6_final, 11.57 mW for the top's own
10_taps), so the stage-power recipe that both targets now share reads the same
databases as before.

Hand-off on the stand-in layouts
--------------------------------

``make -j4 handoff`` (commit ff2ae67) built and checked every view in 260 s and judged
the models in both forms::

    views: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 2.9, in_ 0.6, mbist_ 3.3, rst_ 0.0, scan_ 1.8; fast cfg_ 0.0, corr_ 1.0, in_ 0.4, mbist_ 0.5, rst_ 0.0, scan_ 0.7
    views: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.7, fe_ 3.0, rp_ 1.1, tp_ 4.3; fast dm_ 1.2, fe_ 0.7, rp_ 0.8, tp_ 2.7; not judged rp_rst_n 480.7, rst_n 513.0, tp_trst_n 507.9
    driven: TIMING-MODEL subarray_corr PASS within 20 ps; worst |model - netlist| ps: slow cfg_ 2.0, corr_ 2.9, in_ 1.6, mbist_ 8.0, rst_ 0.2, scan_ 7.6; fast cfg_ 0.8, corr_ 1.0, in_ 0.6, mbist_ 6.0, rst_ 0.1, scan_ 5.2
    driven: TIMING-MODEL compass_acq PASS within 20 ps; worst |model - netlist| ps: slow dm_ 2.7, fe_ 3.9, rp_ 2.1, tp_ 5.5; fast dm_ 1.2, fe_ 2.0, rp_ 0.8, tp_ 3.1; not judged rp_rst_n 480.0, rst_n 512.1, tp_trst_n 507.2

The driven figures are those that lp_release_1 measured by hand. To see the driven
comparison fail, the partition's slow functional model was copied with every value of
in_valid's setup tables 30 ps later, put in place of the handed-off model in a copy of
build/handoff, and ``make handoff-compare-driven HANDOFF=<copy>`` was run. It failed
on that pin alone, and the undriven form failed as well::

    FAIL slow func  in     setup       -31.6 ps  in_valid rise
    driven: TIMING-MODEL subarray_corr FAIL 1 faults; worst |model - netlist| ps: slow cfg_ 2.0, corr_ 2.9, in_ 31.6, ...
    views: TIMING-MODEL subarray_corr FAIL 1 faults; worst |model - netlist| ps: slow cfg_ 0.0, corr_ 2.9, in_ 30.0, ...

``make handoff-compare-driven-test`` now makes both changed models and runs them with
the comparison's other failure cases, in 5 s. A model with in_valid's capacitance twenty
times larger fails the driven comparison by 531 ps and passes the undriven one, which
times the inputs without a driver::

    ok    in_valid setup +30 ps: exit 1, ...
          FAIL slow func  in     setup       -31.6 ps  in_valid rise
    ok    in_valid capacitance times 20: exit 1, ...
          FAIL slow func  in     hold       +531.2 ps  in_valid rise
    COMPARE-TEST subarray_corr PASS

First layout of release 1.4
---------------------------

The partition (6_final) and top (10_taps) of a first 1.4 layout were copied into
build/area14 and checked with ``make area-own-checks AREA_PART=... AREA_TOP=...
AREA_TAPS=...``, restricted to the checks that need no sign-off run. Without
extraction, flat timing estimates the wires from the databases:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Final floorplan             pass: core side 1,149.12 um, utilization 0.549
Scan shift                  pass: 6 chains of 575 to 576 flops, 30 chains at the top
Memory test of netlists     pass, each planted fault in its own SRAM
Flat timing (estimated)     fail: hold -0.012 ns at fast, u_nco.phasor[2] to u_phasor_fanout.part_phasor[2]; setup +0.363 ns at slow
Clock budget                pass
Supply taps, slits          pass, 12 taps, 0 shapes
Phasor depth, floorplan     pass, 96 paths with 2 registers
SRAM hold                   not run: no sign-off parasitics
==========================  ==================================================================

The hold miss is on estimated parasitics of that first layout; the sign-off runs of
the final layouts decide it. That top's die is 3,838.56 x 2,559.06 um, while
signoff/compass_acq_area.toml still names release 1.3's supply sources, whose north taps
lie at y = 2,666.49 um, beyond it. The top's sign-off power check and the hand-off's LEF
check read those sources, so they must follow the 1.4 outline before either can pass. The pictures' rules (runs/subarray_corr_area.png,
runs/compass_acq_area.png) drew both levels of this layout in 8 s; the pictures were
not committed, because the layout is not the signed-off one.

N_LANES job
-----------

``make lanes`` ran on build/area/src and ``make lanes-1.3`` on build/lp/src, each in
about 100 s, and both gave LANES PASS with every bench case, the window case included:

=======  =================  =================
N_LANES  1.4 cells          1.3 cells
=======  =================  =================
1        15,703             20,125
2        21,097             25,548
3        21,097             25,548
4        39,160             40,140
=======  =================  =================

Each check seen to fail
-----------------------

==========================  ===========================================  ==================================================
Target                      Bad input                                    Result
==========================  ===========================================  ==================================================
area-own-checks             flow/area_compare.mk missing                 AREA-CHECK-COMPARE FAIL not run
area-own-checks             area_compare.mk without the target           No rule to make target, AREA-OWN-CHECKS FAIL
area-own-checks             area-check-compare that fails                AREA-OWN-CHECKS FAIL area-check-compare
area-check-taps             the top's 9_final.def, before the tap ECO    SUPPLY-TAPS FAIL 6 of 12 taps
area-check-sram-hold        margin 0.2 ns instead of 0.1 ns              FAIL 177 of 303 SRAM inputs
area-check-ports            1.4 copy with corr_beam 3 while invalid      PORT-TRACE FAIL, 9 of 9 and 12 of 12 runs
area-check-tracking         a run the bench does not have                TRACKING FAIL no_such_run
area-check-reset-x          missing RTL folder                           X-RESET FAIL
area-check-final            missing 6_final.odb                          CHECK FLOORPLAN FAIL missing
area-check-current          missing current files of the run             CHECK CURRENT DENSITY FAIL missing
area-check-slits            missing 10_taps.gds                          SLITS FAIL missing
area-check-phasor           missing 9_final.v                            PHASOR DEPTH FAIL missing
area-check-floorplan        missing partition LEF                        FLOORPLAN FAIL missing
area-stage-power            missing activity of the sign-off run         stops on the session's error
handoff-compare-driven      in_valid's setup tables 30 ps later          TIMING-MODEL subarray_corr FAIL
lanes                       missing source copy, or an unknown case      LANES FAIL
CI (.ci/run)                eco/area/series naming a missing patch       CI FAIL (37 s): area-src
==========================  ===========================================  ==================================================

A flow/area_compare.mk written only for this trial, with a target that passes, made
``make area-own-checks`` pass its last step; it was removed again.

CI
--

``.ci/run`` from a clean clone of commit 7d5c188 with an empty HOME passed every step in
1,246 s on four cores; the README gives the step times.

Not run
-------

``make signoff``, ``make signoff-1.3`` and ``make signoff-1.1`` did not run end to end:
no 1.4 sign-off run exists yet, and the machine's cores were shared. ``make handoff``
did not run on release 1.4's layouts, which need their sign-off runs first. The SRAM
hold, current density, IR and EM and stage-power checks did not run on the first 1.4
layout for the same reason, and area-check-compare never ran, because
flow/area_compare.mk is not yet in the repository. CI was not timed on the whole
machine.
