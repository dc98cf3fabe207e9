============================
Doppler tracking at 160 MHz
============================

The tracking loop counts in units of clk. NCO_FREQ holds 2^-24 turns per clk cycle and
NCO_RATE the rate at which that advances, so one LSB of freq is f_clk / 2^24 Hz and one
LSB of rate is f_clk^2 / 2^56 Hz/s. A beam-sample takes 16 cycles, so the beam's sample
rate is f_clk / 16. The 160 MHz grade keeps every cycle count of release 1.4, and only
the conversion to Hz changes:

==================  ==============  ==============
Figure              140 MHz         160 MHz
==================  ==============  ==============
beam sample rate    8.75 Msps       10 Msps
freq LSB            8.3447 Hz       9.5367 Hz
rate LSB            0.2720 Hz/s     0.3553 Hz/s
==================  ==============  ==============

The tracking requirements (compass-acq specification, Tracking loop and Framed
tracking) give the Doppler as 20 kHz - 718 Hz/s x t at 8.75 Msps, and the rate
tolerance as -2,640 +-551 LSB, which is -718 +-150 Hz/s at that clock.

The bench's ramp
================

The top testbench makes the ramp in clk cycles. Each sample of the preamble beam
takes the phase ``f0 c + r c^2 / 2`` turns, where c counts clk cycles from the ramp's
first sample, f0 is the case's 20 kHz divided by 140 MHz and r its -718 Hz/s divided by
(140 MHz)^2. The 140 MHz is a constant of the bench and does not follow the clk period
of the run. The bench therefore applies the same ramp per cycle, and per beam-sample,
at every clk. At a beam sample rate f_b its carrier is 20 kHz x f_b / 8.75 MHz and its
ramp -718 Hz/s x (f_b / 8.75 MHz)^2. At 10 Msps that is:

* a Doppler of 22,857 Hz - 937.8 Hz/s x t, 1.306 times release 1.4's ramp in Hz/s,
* -2,639.7 rate LSB, the same count as at 140 MHz, since the rate LSB scales by the
  same square,
* a rate limit of -937.9 +-195.8 Hz/s and a freq limit of +-2 LSB (+-19.1 Hz), because
  the bench judges the mean rate and each freq in LSB.

So the locked bench cannot apply release 1.4's 718 Hz/s at 10 Msps. That ramp would be
-2,021 LSB there, and 150 Hz/s would be 422 LSB. The bench shows the loop holding the
same ramp per beam-sample as release 1.4 did, which at 10 Msps is 937.8 Hz/s.

Runs at 6.25 ns
===============

We ran both tracking runs on the release 1.5 sources (eco/g160 series empty) with the
grade's design file, clk at 6.25 ns (``make g160-check-tracking`` at commit 082c84a,
logs in build/g160/checks/tracking). The bench prints its mean rate in LSB and in Hz/s
at its own 8.75 Msps, and the check converts the LSB to 10 Msps:

=================  =======  =============  ============  ===========  ============  ==========
Run                Records  Mean rate      At 8.75 Msps  At 10 Msps   Off the ramp  Worst freq
                                                                      at 10 Msps    miss
=================  =======  =============  ============  ===========  ============  ==========
doppler            73       -2,584.5 LSB   -703.0 Hz/s   -918.2 Hz/s  +19.6 Hz/s    1.06 LSB
framed_tracking    256      -2,780.0 LSB   -756.2 Hz/s   -987.7 Hz/s  -49.9 Hz/s    1.17 LSB
=================  =======  =============  ============  ===========  ============  ==========

Both runs end in BENCH PASS. Both means also lie within 150 Hz/s of the applied
ramp at 10 Msps, so they would meet the specification's tolerance taken in Hz/s as
well as the bench's in LSB. The figures differ from release 1.4's runs at 7.1428 ns,
because rp_clk and tp_tck keep their own periods in these runs and the register
accesses then fall on other clk cycles.

The closing run of release 1.5 (g160_close_1, commit cbdb927), whose only RTL patch
touches checks that synthesis leaves out, repeated both runs with the same figures.

Not shown
=========

No run applies 718 Hz/s at 10 Msps. That needs a case with the ramp scaled by
(8.75 / 10)^2, or a bench that takes the clk frequency from the run, and both are
locked files. The loop's gains and time constants are those of release 1.4 in cycles,
so in time they are 12.5% shorter at 160 MHz, and the settling time of 700,000 cycles
is 4.4 ms instead of 5.0 ms.
