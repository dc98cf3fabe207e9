Closing run of release 1.1
==========================

Run close_2 is ``make signoff`` from a clean checkout of commit 9483dab, with build/ a
new, empty link and an empty HOME: both levels from the RTL to GDS with their ECOs,
the supply-tap ECO on a copy of the top's final database, the whole sign-off of the
partition (part_close_2), of the release 1.0 top (top_close_2) and of the tap ECO
(taps_close_2), and ``make own-checks`` on those layouts. It ended with exit status 0
after 5,055 s (84 minutes) on 15 cores, with little else running.

The partition's and the 1.0 top's final DEFs came out byte for byte equal to those of
close_1's layouts, and the ECO's DEF equal to that of taps_1, so the figures of those
runs held. The record check judged all three runs against runs/signoff.csv.

Sign-off
--------

::

    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS compass_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS compass_acq_taps: 32 passed; not applicable: rebuilt, faults

The ECO top's run, which the hand-off takes its views from::

    PASS  bench        16 of 16 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  frozen       16 of 16 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 707 s
    PASS  ir           2 of 2 items passed, 907 s
            pass drop/VDD: 0.54267 % (at most 1.1), 6.51 mV at u_subarray0 (696.16, 1966.86)
            pass drop/VSS: 0.48825 % (at most 1.1), 5.86 mV at u_subarray3 (3329.32, 709.8)
    PASS  lvs          11 of 11 items passed, 1491 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  record       16 of 16 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The top's runs took 1,311 s (1.0) and 1,541 s (ECO), most of it in DRC and LVS. The
bench without the doppler run compiles in a minute and its runs take 16 s, so coverage
and mutants ended within 13 minutes.

========================  ===============  ===============  ===============
Figure                    part_close_2     top_close_2      taps_close_2
========================  ===============  ===============  ===============
setup, worst              +0.177 ns        +0.151 ns        +0.151 ns
hold, worst               +0.080 ns        +0.066 ns        +0.066 ns
drop VDD / VSS            0.114 / 0.084%   0.431 / 0.459%   0.543 / 0.488%
power                     46.0 mW          208.1 mW         208.1 mW
lines / branches          99.5 / 99.3%     99.1 / 97.2%     99.1 / 97.2%
mutants, all / control    28 of 30,        27 of 30,        27 of 30,
                          17 of 20         17 of 20         17 of 20
DRC markers               0 (extra rules)  0 (main rules)   0 (main rules)
========================  ===============  ===============  ===============

The top's coverage fell from 99.2 / 97.3% in close_1 because the doppler run left the
bench. Of the two points that only it reached, the report divider's count-up came back
with a new segment of the loop_hold case, and the hold lapse (track_loop.sv:57) did
not.

Own checks
----------

Every check passed. The three taps-check targets ran on the ECO's layout and its
sign-off run::

    TRACKING PASS
    doppler: 73 LOOP records in the window, mean rate -2567.0 LSB (-698.2 Hz/s), worst freq miss 1.06 LSB
    SUPPLY-TAPS PASS 12 taps
    drop VDD: top at the partition pins 6.51 mV ..., partition 1.37 mV ..., combined 0.657% of 1.20 V, limit 1.6%
    drop VSS: top at the partition pins 5.86 mV ..., partition 1.00 mV ..., combined 0.572% of 1.20 V, limit 1.6%
        TopMetal2   14.19% of the limit at 1.25x (2.271 of 16 mA/um), worst TopMetal2 30.00 um wide at (2010.0, 25.0)
        TopMetal2   11.59% of the limit at 1.25x (1.855 of 16 mA/um), worst TopMetal2 22.00 um wide at (1979.0, 13.53)
    IR-EM PASS combined drop at most 1.6% per rail, current density at most 70% of DCCURRENTDENSITY at 1.25x on every strap and via
    SLITS PASS: 0 shapes need slits
    OWN-CHECKS PASS

The rest gave the figures of close_1: flat timing +0.148 ns setup (slow) and +0.035 ns
hold (fast), the SRAM inputs 0.118 ns at worst, every clock tree within its budgets,
both scan levels shifted, no unknown control output after reset, and the netlist
memory test passing with each planted fault in its own SRAM.

After the run, the tap check was made stricter (design review T1) and run again on
this run's ECO DEF (``SUPPLY-TAPS PASS 12 taps``) and on its 1.0 DEF (six VDD taps
fail, as before).
