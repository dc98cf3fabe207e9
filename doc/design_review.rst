=========================
compass-acq design review
=========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, then limits, errors and mode changes, then the budgets. Only faults
that could be shown with a failing case were kept. A second pass over the plan added
four cases (S1 to S4), and the reference model added S5 to S7. Every finding up to S7
and m8 led to a change of the plan, and the specification holds the result. S8 to S12
and m9 to m13 come from a review of the oscillator's units, the loop gains and the
capture count against the requirements before their RTL, with independent calculations,
a trial synthesis of the oscillator update and runs of the reference model. The Fix
column says whether each had to be fixed before the RTL and how it was closed. The last column
names the testbench run, assertion or sign-off check that covers the finding. Bench runs
are named by their ``+test`` value in the partition testbench and the top testbench.
Whether each has passed is recorded with the runs, and a finding whose check has not run
is still open there.

Serious
=======

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A preamble on beam 2 peaks after its last sample, so the beam is known only once
       the samples have passed. Keeping every beam's last 128 samples needs 2,048 words
       against the 512 of the capture SRAMs, and a circular buffer of one beam stopped
       at detection has overwritten its oldest samples.
     - A detection selects the beam and arms the capture of that beam's next preamble,
       timed from the peak and CAP_DELAY. Capture and refinement are one-shot, and a
       detection while they are busy is counted and ignored.
     - Top bench ``capture``: a repeated preamble with Doppler on one beam, the
       captured words and f_est against the model, and a detection during refinement
       counted in DET_IGNORED.
   * - R2
     - ``rst_n`` released in mid-traffic at L = 64. The lag words and partial sums hold
       old data for L + 127 = 191 beam-samples. In simulation the SRAM's X enters the
       noise floor and never clears, so ``fe_bsel_*`` and ``dm_valid`` go unknown. In
       silicon a floor of zero makes the first correlation a detection.
     - A warm-up count per beam, restarted by reset, a LAG, SHIFT or COEFF write and the
       end of a memory test. Read data is forced to zero until written, ``corr_valid``
       stays low for L + 127 samples, and the combiner seeds each floor from 16 valid
       correlations before it arms detection.
     - Partition bench ``reset_warmup`` and ``reconfigure``, top bench ``warmup`` (reset
       in mid-traffic with a preamble inside the warm-up, noise only with no detection,
       lag change in mid-traffic). The four-state simulation (no control output unknown
       after reset).
   * - R3
     - At L = 64 the lag SRAM reads and writes {beam, wp} in one cycle. The macro has no
       conflict handling, and its model returns the old word, so no simulation would
       show it.
     - The read of x[n-L] is issued at least one cycle before the write of x[n]. Both
       two-port wrappers assert that no cycle reads and writes one address. LAG accepts
       1 to 64 only.
     - Partition bench ``lag_limits`` (L = 1 and L = 64). The ``no_collision``
       assertion of ``sram_2p_256x32``, which must be seen to fail once on a colliding
       schedule.
   * - R4
     - An rp read is in flight when ``rst_n`` pulses. Out of reset the clk side sees the
       request still high and performs the access again while the rp side samples the
       data, so the master gets a torn word or a write runs twice. The TAP to clk
       memory-test handshake has the same fault.
     - Each domain's reset state is synchronized into its peer. The rp side keeps
       ``rp_ack`` low while clk is in reset and re-issues its request afterwards. The
       clk side acts only on a request it has seen low since its reset ended. The TAP
       side follows the same rules.
     - Top bench ``resets``: ``rst_n``, ``rp_rst_n`` and ``tp_trst_n`` each alone in each
       phase of a register-port and a memory-test transfer, and an access in the first
       cycle after each reset.
   * - R5
     - A memory test started over the TAP while samples stream switches BIST enable
       with functional accesses on the SRAMs. The first March write is lost and a good
       die fails. The Liberty has no arc on the enable, so the netlist simulation would
       pass anyway.
     - Each engine holds the functional enables low from one cycle before BIST enable
       rises to one cycle after it falls and issues no BIST access in those cycles.
       ``corr_valid`` is low during the test and the warm-up restarts after it. The
       wrappers assert the rule.
     - Top bench ``mbist`` (started over the TAP in mid-traffic, correlations checked
       after it) and partition bench ``memory_test``. The BIST-switch assertions of
       both SRAM wrappers.
   * - R6
     - A VDD trunk at W/6 on vertical TopMetal2 over two partitions is crossed on the
       same layer by a VSS strap that must reach the partition's VSS straps. Over a
       partition the top owns no other layer, so the grid shorts.
     - TopMetal2 runs only horizontally, VDD and VSS alternating. North-south current
       flows on TopMetal1 in the spine and the ring's west and east sides. IR split
       0.5% partition and 1.1% top at 1.0 times power. Taps and TopVia2 arrays sized
       for 70% of the current limit at 1.25 times power.
     - Sign-off grid, routing (shorts), LVS and IR checks at both levels. The current
       density script at 1.25 times power, and the combined drop (top drop at the
       partition pins plus the partition's own).
   * - R7
     - (350,000 + 3 x 96,267) / 0.54 gives P of about 1,100 um, but the clock tree,
       repair and hold cells add 15 to 20%, so the routed partition ends near 60% and
       the outline is already locked.
     - Size the core as (1.2 x synthesized cell area + SRAM area) / 0.54 (P about
       1,150 um, die about 3,810 x 2,540 um) and confirm the factor on the first run
       with a clock tree, before the outline is frozen.
     - Utilization script on each routed partition, in CI and in the full sign-off run.
   * - R8
     - The west channel has 95 tracks each on Metal3 and Metal5. Rails with via stacks
       across it take about a quarter, and the router's adjustments leave 100 to 115 for
       about 120 nets.
     - Pocket rows only at the channel's west end, a placement blockage with no rails
       and no via stacks over the rest, the channel's own global-route adjustment, and
       the ``fe_`` pins spread on both sides of the channel mouth.
     - Top global route with no overflow in the channel (congestion picture), and the
       floorplan script checking the channel's width and blockage.
   * - S1
     - A register write is in flight when ``rst_n`` pulses for 15 ns between two
       rp_clk edges. No rp_clk edge samples the reset, so the request is never
       withdrawn, and after the reset the clk side waits to see it low while the port
       waits for an acknowledge. The port hangs until ``rp_rst_n``. With ``tp_tck``
       stopped, the memory-test handshake misses a reset of any length.
     - Each domain's synchronized reset clears its reset-state synchronizer in the
       other domain asynchronously, and the flag is released over two edges of that
       domain's clock after the domain has left reset. The request is then always
       withdrawn before it is raised again, and never raised while the other side is
       still in reset.
     - Top bench ``resets``: a 15 ns ``rst_n`` pulse between two rp_clk edges during a
       register write, and a ``rst_n`` pulse while ``tp_tck`` is stopped in each phase
       of a memory-test request. Each checks that the transfer completes once.
   * - S2
     - The 2.29 ns inside budget of ``fe_bsel_*`` assumes no clock insertion delay. The
       clock pin is under the spine, about 3.1 mm from the pocket, and a tree balanced
       with the partitions' internal trees could take 1.8 ns, leaving 0.49 ns for
       clock-to-output and the output buffer. The miss shows only after the top's clock
       tree is built.
     - An early clock branch for the ``fe_bsel_*`` launch registers, limited to 1.3 ns
       at the slow corner, with the ``clk`` pin at the west end of the spine. Insertion-delay
       budgets per corner for the partitions and the top.
     - Sign-off timing of the ``fe_`` ports at the slow and fast corners after the
       clock tree, and the insertion delays of the clock-tree run against the budget.
   * - S3
     - SHIFT is lowered by 3 to find a weak preamble. The partitions restart, but the
       floors were seeded before, so correlations come back 8 times larger and P 64
       times larger. Noise crosses the threshold, a wrong beam is selected and a noise
       estimate can be loaded into the loop.
     - The combiner restarts (floors, seed counts and peak search cleared, hits
       disarmed) with every restart of the partitions and at the start of a memory test,
       and seeds again from the first correlations valid in all four partitions.
     - Top bench ``shift``: SHIFT changed in mid-traffic after the floors are seeded,
       checked against the model, with no detection on noise.
   * - S4
     - A memory test is started over the TAP while the refinement reads the capture
       SRAMs. The reads return march data, the refinement still sends a REF record and
       loads a meaningless frequency into the loop, and a test during capture destroys
       the samples already written.
     - The start of a memory test aborts an armed or running capture and refinement with
       no record and no loop load. A detection is accepted again only after the test
       ends. The BIST-enable access rule applies to the capture SRAMs too.
     - Top bench ``mbist`` (its abort case): a memory test started during capture and
       during refinement, with no REF record and NCO_FREQ unchanged.
   * - S5
     - Found by the reference model after the plan was fixed. A preamble of amplitude
       900 over noise of 150 crosses the highest threshold while it enters the
       correlation window. With the search ending 32 combined correlations (8 samples
       of each beam) after the last larger hit, it ended at n = 334 instead of 427, the
       capture missed the next preamble and f_est came out at -254 kHz.
     - The search waits 512 combined correlations, one preamble length of four
       interleaved beams, after the last larger hit. CAP_DELAY must then be at least
       160 so that the capture start is still ahead when the capture is armed.
     - Model test of the peak hold, and top bench ``capture`` and ``workload`` with the
       exact DET records and captured preamble.
   * - S6
     - Found by the reference model. A 500 km pass at 2.0 GHz changes its Doppler by up to
       718 Hz/s, while one rate LSB was 73.0 MHz/s, so the rate could hold only 0 or a
       multiple of 73.0 MHz/s. In the model a Doppler ramp stepped it to -73 MHz/s at the
       first negative error and the loop lost the preamble. With a finer rate but a 24-bit
       phase increment the oscillator still moved in 8.3 Hz steps, and the hits just after
       a load carried the old frequency and kicked the rate by up to 1.14 MHz/s.
     - A 24-bit fraction below freq, a rate tick every 256 cycles (0.2720 Hz/s per LSB),
       8 fraction bits in the phase add, loop steps that keep their fractions, no update
       for 4,096 cycles after a load or an NCO_FREQ write, and reset gains KF 8 and KR 1
       derived from the discriminator gain.
     - Model tests DopplerRateTracking (a -718 Hz/s ramp, rate and frequency within the
       specification's tolerances) and top bench ``doppler`` with its case.
   * - S7
     - Found by the reference model. A spurious sample three cycles after one of the armed
       beam's, between a detection and the next preamble, is dropped by the partitions but
       was counted by the capture, so the capture started one sample early and the
       refinement gave 286 kHz for a 25 kHz preamble.
     - The capture counts only the samples that the partitions accept, with the same
       spacing rule, so its index and n_peak count the same samples.
     - Model test of an overrun after a detection, and top bench case ``capture_overrun``
       with the exact DET and REF records.
   * - S8
     - The requirements fix the oscillator's update in one cycle as a 24-bit add and a
       select. The specification (Oscillator) now adds 48 bits ({freq, fraction} plus rate
       or fstep) and 32 bits (phase plus {freq, fraction[23:16]}) in one cycle and does not
       say that this departs from them. Timing is not the obstacle. A trial synthesis of
       that update at the slow corner and 140 MHz, with both adds behind their selects and
       the shifts registered as in ``track_loop``, meets the clock by the synthesis
       estimate with 0.06 ns left after area recovery and about 1.9 ns for a speed build,
       against 2.5 ns for the same trial at the old widths. The unplaced netlist reports
       -0.71 ns, and -0.42 ns at the old widths, both on the 24-bit rate add built as a
       ripple chain.
     - Must fix before the RTL. Either every add stays at 24 bits with the carry between
       halves passed through a register, or the requirement is changed by its owner. Split,
       the tick adds rate to the fraction and, one cycle later, the sign of rate and the
       carry to freq. A loop step adds its low half and then its high half with the carry,
       and waits while a tick is in its two cycles. The phase adds fraction[23:16] to an
       8-bit low phase whose carry enters the 24-bit phase add one cycle later, an error of
       at most 2^-24 turn for one cycle. The units stay as specified, and the model follows
       the same cycle rule so that it stays bit-exact.
       Fixed in the specification (Oscillator) and the model's advance(), with the units
       unchanged. A loop step never starts in a tick cycle and waits one cycle if it
       would. Its first cycle may fall in the tick's second, because the fraction is
       added to only in first cycles and freq only in second ones, so the two never
       share an adder and a step waits at most one cycle.
     - Model tests test_tick_carries_into_freq_one_cycle_later,
       test_loop_step_borrows_from_freq_and_waits_for_the_tick,
       test_phase_carry_enters_one_cycle_later and the units test of m10. ``nco`` follows
       the same rules. Every top bench run passes on it, and the top's synthesis meets
       140 MHz by the estimate with 0.16 ns left (0.15 ns before), its worst path in the
       combiner. No ``nco`` path is among the 20 worst of the unplaced netlist.
   * - S9
     - Tracking loop says that each halving of Kd/T needs KF and KR one higher for the same
       wn and z. From wn^2 = Kd b/T and 2 z wn = Kd a/T both must go one lower. At half
       Kd/T, KF 9 and KR 2 give wn = 740 rad/s and z = 0.35, while KF 7 and KR 0 restore
       1,478 rad/s and 0.69. Kd = N d 2 pi L / f_b, with N the aligned taps (128 back to
       back, 128 - L for a single preamble), d growing as A^2 / 2^SHIFT and f_b the beam's
       sample rate, so the reset gains fit L = 64 and d of about 156 only, not the reset
       LAG of 16, and KR = 1 leaves one doubling of b. In model runs of the tracking
       requirement at the reset gains the window mean rate misses by more than 150 Hz/s at
       L = 16 in 2 of 3 seeds (+818, +677 Hz/s), at L = 32 in 1 of 3 (+197 Hz/s), and at
       amplitude 400 with SHIFT 18 in 3 of 4 (+511, +841, -909 Hz/s). Amplitude 400 at
       SHIFT 16, which brings d back to 156, passes (+18, +99 Hz/s), as does L = 16 at KF 6
       and KR 0 (+21, -118 Hz/s). At amplitude 400 and SHIFT 18, KF 6 and KR 0 still fail
       3 of 4, because b can only double and the rounding noise of e, about 4 counts, does
       not shrink with the signal.
     - Should fix. Reverse the rule to one lower per halving of Kd/T, give Kd in the terms
       above, and state that the preamble's d is to be held near 156 with SHIFT, because
       KR has one step left above its reset value. Give wn and z of the reset gains at the
       reset LAG as well.
       Fixed in the specification (Tracking loop): Kd = N d 2 pi L / f_b, one lower per
       halving, d held near 156 with SHIFT, and wn = 739 rad/s and z = 0.35 at the reset
       LAG of 16.
     - DopplerRateTracking, test_tracks_at_lag_16_with_the_gains_of_the_rule (L = 16,
       KF 6, KR 0, seed 3: 73 records, window mean -694 Hz/s, freq within 1 LSB).
   * - S10
     - The reset gains and the tracking requirement rest on a preamble repeated back to
       back with periodic coefficients, where every tap pairs preamble with preamble. In
       framed traffic the L taps that straddle the preamble's start pair it with the data
       before it, and no code can zero a tap, because a two-bit code is a rotation. In the
       model (F = 1,024 with QPSK data at amplitude 800 between preambles, L = 64,
       SHIFT 18, single-preamble coefficients, oscillator held) e at the peak has an rms
       of 1,017 counts against 3.6 back to back, about 2.2 kHz per update at Kd = 0.46.
       The requirement's run in that traffic at the reset gains ends with a window mean
       rate of -94.6 kHz/s and freq 70 LSB off. After 6,000,000 cycles of settling it is
       still -154 kHz/s and 85 LSB off, and at KF 6 and KR 0 it is -42 kHz/s and 63 LSB
       off. At the reset THRESHOLD (0x40) the selected beam's data correlations hit as
       well (3,050 loop updates against 111 at 0xFF). With only the noise of -4 to 3
       between preambles, d of the noise rounds to 0 at SHIFT 18, the floor falls to 0 and
       every nonzero correlation hits (35,477 updates).
     - Should fix before the RTL, because the full fix changes the coefficient format. At
       the least, Tracking loop states where the loop and its reset gains hold (a preamble
       repeated back to back on the selected beam, THRESHOLD 0xFF, and a SHIFT at which the
       noise gives a nonzero d) and that framed traffic is outside it. If the loop has to
       track framed traffic, it must take its error from the detection's peak only, from a
       correlation that leaves the straddling taps out (a zero code or a tap mask), with
       gains set from the rms of e.
       Limited: Tracking loop states where the loop and its reset gains hold and that
       framed traffic is outside it. The coefficient format is unchanged. Release 1.2
       serves framed traffic with the window and the frame gate (F1 to F5).
     - The limit in Tracking loop. The model run on framed traffic above is not kept as
       a test.
   * - S11
     - The hold after a load or an NCO_FREQ write is 4,096 cycles, sized from the
       L + 128 = 192 samples of a correlation at 16 cycles per sample. The interface bounds
       only the shortest spacing, so a front end that pauses or serves the beams unevenly
       can give the selected beam fewer than one sample in 21.3 cycles, and correlations
       that still hold samples derotated at the old frequency reach the loop after the
       hold. One such hit moves the rate by up to 1.14 MHz/s. In the model the
       requirement's run without the hold kicks the rate to +196 kHz/s, settles only after
       about 800,000 cycles and misses by +351 and +328 Hz/s (seeds 3 and 5). The model
       also tests the hold at the cycle of the sample, while the RTL sees the hit some 20
       cycles later, so a hit near the end of the hold is held by one and taken by the
       other.
     - Should fix before the RTL. Hold by samples: after a load or an NCO_FREQ write, no
       update is taken from a correlation of the selected beam whose index n is below
       n0 + L + 127, where n0 is that beam's count of accepted samples when the new
       frequency takes effect. This holds at any spacing, is a 16-bit compare against the
       capture's count, and the model can apply it exactly. If the cycle count is kept, the
       specification must state the spacing it assumes, the cycle at which each end is
       measured, and that a second write restarts the hold.
       Fixed in the specification (Tracking loop) and the model: the hold by samples as
       above, with n0 counted before the cycle of the write or load. A second write or
       load, or a detection that selects another beam, starts it again from the count
       then. A restart ends it, and so does a count 16,384 past its end, so that the
       16-bit compare cannot wrap.
     - Model tests test_loop_holds_by_samples_after_a_frequency_write (32 cycles per
       sample, the last held hit 4,576 cycles after the write),
       test_second_write_and_a_new_beam_restart_the_hold and
       test_hold_lapses_before_the_index_compare_can_wrap. ``track_loop`` holds by the
       hit's index against the capture's counts, and the top bench ``doppler`` passes on
       it. The top bench run ``oscillator`` (case loop_hold) holds hits up to
       n0 + L + 126 after a second NCO_FREQ write and takes them from n0 + L + 127, with
       all 115 LOOP records exact. The hold after a refinement load, its restart by a
       detection of another beam, its end at a restart and its lapse have no bench case.
       The top bench case ``framed`` of release 1.2 is to cover the hold cases with the
       frame gate on the patched copy.
   * - S12
     - Capture timing makes the capture apply the partitions' admission rule, which
       Overrun gives only as fewer than K cycles after the previous accepted sample. The
       partition also accepts a sample that reaches its ports in the cycle of a restart
       (with ``cfg_we``) and gives it index 0, whatever the spacing. That case occurs. The
       register file holds a restarting write back for one cycle only, so a front end that
       breaks its spacing can put a sample on the ports with the restart, although the
       interface (Registers) says that a restart never meets a sample. The capture as
       written clears its counts in that cycle without counting the sample, so an armed
       capture would again start one sample early, as in S7. No test puts a sample on a
       restart or a drop inside the capture window. The model keeps the window on the
       preamble for a drop inside it (f_est 24,558 Hz for 25 kHz, as without the drop).
     - Must fix before the RTL. Overrun states the whole rule once. A sample is accepted
       when it comes at least K cycles after the previous accepted sample (K = 8, 4, 4
       and 2 at N_LANES 1 to 4) or is the first since a restart, including one in the
       restart's own cycle, which gets index 0. Samples during a memory test are neither
       accepted nor counted. The capture counts at partition 0's ports with ``cfg_we`` as
       the restart. The interface says that the one-cycle wait keeps a restart off a
       sample only while the front end keeps its spacing.
       Fixed in the specification (Overrun, Capture timing), the interface (Front end,
       Registers) and the model, which also neither accepts nor counts a sample during a
       memory test.
     - Model tests test_sample_that_meets_a_restart_is_the_first_of_the_run,
       test_spurious_samples_inside_the_window_are_skipped and
       test_samples_during_a_memory_test_are_not_counted. ``capture`` applies the rule
       with K from the partitions' N_LANES, and the top bench ``overrun`` passes on it.
       The top bench run ``admission`` puts a sample on a restart with the capture armed
       (case restart_pair) and spurious samples of the armed beam and of another beam
       inside the window (case window_overrun), with exact DET and REF records.

Minor
=====

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - m1
     - Subarrays 0 and 1 deliver in the same cycle to the single-port
       ``u_capture_ram0``.
     - A holding register, and one write a cycle later.
     - The capture run of R1.
   * - m2
     - N_LANES = 1, 3 and 4 have no schedule. Paired lanes need 32 taps, three lanes need
       more than two reads per cycle, one lane needs eight cycles per beam-sample.
     - A schedule for every N_LANES within one read and one write per SRAM per cycle.
       N_LANES = 3 builds the two-lane hardware.
     - CI job that elaborates and synthesizes N_LANES = 1 to 4, and the partition bench
       run at each N_LANES at the rate it supports.
   * - m3
     - A registered ready in the spine loses a record when ``dm_ready`` drops during
       back-to-back records, and a long ``dm_ready`` low has nowhere to keep them.
     - A full valid/ready slice, a holding register per record type with stated rules,
       and dropped-record counts.
     - Top bench ``stream``: ``dm_ready`` toggled during back-to-back records and held
       low through a detection and refinement.
   * - m4
     - A TDO launched on the falling edge at 25 ns must arrive by 24.79 ns.
     - ``tp_tdo`` is launched on the rising edge.
     - Sign-off timing of ``tp_tdo`` in both modes, and top bench ``tap`` sampling it
       before the rising edge.
   * - m5
     - With a fixed shift, full-scale noise overflows 16 bits while a weak preamble
       rounds to zero.
     - A programmable SHIFT, saturation of d and every T_s, and a clip count.
     - Partition bench ``workload`` (full-scale noise) and ``clip_peak`` (weak
       preamble and clipping) against the model.
   * - m6
     - Scan chains across three asynchronous shift clocks need lock-up latches that only
       work on clocks sharing edges.
     - Every chain stays inside one clock domain.
     - Scan-shift simulation through every chain, and the CI scan check.
   * - m7
     - Data inputs of the SRAMs need 1.03 ns of hold at the slow corner, and the read
       path keeps about 1.1 ns, not 1.3.
     - Registers at the SRAM outputs, one or two delay cells per input budgeted, unused
       mask inputs tied.
     - Sign-off hold at the slow and fast corners.
   * - m8
     - With the tap history on the far side of ``u_psum_ram1``, sixteen taps per cycle
       (some 500 wires) go round the macro.
     - The tap history sits in the lane band, so only the new d word crosses.
     - The partition's placement picture and the floorplan script.
   * - m9
     - Word widths still gives the NCO phase, freq and rate as 24 bits each. NCO_FREQ and
       f_est are not called signed, though freq is a two's complement increment and a
       negative Doppler needs it. Front end in the interface drops a sample less than four
       cycles after the previous one, where the rule counts from the previous accepted
       sample and K depends on N_LANES.
     - Should fix. Phase 32, frequency 48 (freq 24 and fraction 24) and rate 24 bits in
       Word widths, signed NCO_FREQ and f_est, and the interface sentence in the terms of
       S12.
       Fixed in Word widths, Refinement, the register map and Result records.
     - Model test test_rate_of_two_to_the_twenty_steps_freq_every_4096_cycles with
       -2^20.
   * - m10
     - The tracking requirement sets no least number of LOOP records in the window, so an
       RTL that loses the preamble and stops hitting passes on an empty window (the model
       test and the top bench each set about 60 of their own). In model runs of the
       requirement (seed 3), a tick of 16 or 128 cycles, a phase add without the fraction
       bits, no hold, KR 5, 6 or 8 and KF 4 fail, while KR 0 to 4 and KF 5 to 11 pass
       (KF 11 gives z = 0.09).
       Every run at the specified signal keeps freq within 1 LSB (-1 to 0 LSB over 32
       seeds), so that check shows lock and little else. Over 32 seeds at the specified
       settings the window mean rate is off by -2.3 Hz/s on average with an sd of
       30.0 Hz/s (-64 to +54 Hz/s), so 150 Hz/s is 5 sd. No bench case checks the rate
       step or the tick exactly, because the loop case uses KR 31.
     - Should fix. Require at least 70 of the 73 LOOP records in the window. Add an exact
       units case: with NCO_FREQ 0 and NCO_RATE 2^20, freq rises by one LSB every 4,096
       cycles (16 ticks) and reads exactly on NCO_FREQ away from a step, and -2^20 makes
       it fall in the same way. Add an exact loop step with KR at most 8 and the phasor
       held still, as the loop case does for KF. Say that the settling time (5.1 times
       1/(z wn)) and the tolerance come from model runs.
       Fixed in the specification: at least 70 LOOP records in the window, the units
       check in Oscillator, and the settling time and tolerances named as model figures.
       The exact loop step with KR at most 8 is left to the bench.
     - DopplerRateTracking (at least 70 records) and
       test_rate_of_two_to_the_twenty_steps_freq_every_4096_cycles. The top bench
       ``doppler`` checks at least 70 records. The top bench run ``oscillator`` checks
       the units exactly (NCO_RATE of 2^20 and -2^20, writes before, in and after a
       tick). Top bench case ``loop_rate`` (run ``capture``) on the patched copy of
       release 1.2 takes four loop steps of both signs at KF 9 and KR 6 with the phasor
       held at (2047, 0), and compares freq and rate of each LOOP record and of
       NCO_RATE exactly with the model. A rate step one place short fails it.
   * - m11
     - Above KR 8 the shift floors, so a small negative e steps the rate down by one LSB
       while a small positive e does nothing. At KR 24 to 31, which should leave the rate
       alone, each negative e still takes one LSB (0.272 Hz/s) off, so the rate cannot be
       frozen for a frequency-only loop. The loop case relies on every e being positive.
       The rate also wraps. At the reset KR one full-scale e moves it by 1.14 MHz/s, half
       its range, and a third in a row takes it past +2.28 MHz/s to a negative rate. The
       specification states neither.
     - Should fix before the RTL. Round both shifts to nearest (add 2^(KR-9) before the
       shift when KR > 8, and likewise for KF > 24), or make KR = 31 mean no rate step.
       State that rate and {freq, fraction} wrap, or saturate the rate.
       Stated instead: Tracking loop gives the rounding down, that the rate cannot be
       frozen by KR, and the wrap, and Oscillator gives the wrap of both states. The
       shifts are unchanged.
     - Model test test_shifts_round_down_and_the_rate_wraps. The loop case with a
       negative e is not yet a bench case.
   * - m12
     - Oscillator says that the pass to 45 degrees spans the 68 kHz that the differential
       correlation strips. Recomputed (GM 3.986e14 m^3/s^2, R 6,371 km, h 500 km,
       2.0 GHz): v = 7,616.6 m/s, Doppler +-33.32 kHz at 45 degrees (66.6 kHz in all) and
       +-47.11 kHz at the horizon, -717.7 Hz/s at the zenith by the formula and by a second
       difference of the range, 126.9 s above 45 degrees. The 68 kHz of the requirements
       is f_b/(2L) = 68.4 kHz at L = 64, the Doppler up to which the lag product's angle is
       unambiguous, so the whole pass to the horizon fits and the 45-degree cut is not what
       makes it fit. The loop's error, Q signed by I, reverses beyond a residual of
       f_b/(4L) = +-34.2 kHz at L = 64 and has a second null at +-68.4 kHz. At 2.2 GHz the
       figures grow by 10% (+-36.6 kHz, 790 Hz/s), and Earth rotation adds up to 6%. The
       rate units keep their margin in every case (0.272 Hz/s per LSB, +-2.28 MHz/s).
     - Should fix the text. The units stand. Give the 68 kHz as the unambiguous Doppler at
       L = 64, the pass to the horizon, and the loop's +-34.2 kHz range at L = 64, beyond
       which it must not run before the refinement loads it.
       Fixed in Oscillator.
     - test_pass_geometry with the horizon Doppler (47.1 kHz).
   * - m13
     - The RTL changes in ``nco`` (an 8-bit tick counter with tick_ahead at 254, a 32-bit
       phase with the phasor from phase[31:24], the 48-bit frequency or the split of S8,
       write and load clearing the fraction, a 40-bit signed fstep), ``track_loop``
       (registered steps (e x 2^24) >>> KF and (e x 2^8) >>> KR, the hold of S11 driven by
       the load and the NCO_FREQ write, which ``compass_acq`` must route to it),
       ``reg_file`` (KR reset 14 to 1, NCO_FREQ and the LOOP record reading freq[47:24])
       and ``capture`` (a spacing counter of K, which needs N_LANES, and the restart rule of
       S12). Which rate a tick adds in the cycle of an NCO_RATE write is not stated. The
       model applies a loop update at the cycle of the sample, some 20 cycles before the
       RTL does, so a tick in between adds a different rate, and exact LOOP comparisons
       hold only with the phasor still, as the loop case arranges.
     - Note. State that a tick in the cycle of an NCO_RATE write adds the old rate.
       Stated in Oscillator and in the interface's table of requests that meet.
     - Model test test_rate_write_in_a_tick_cycle_leaves_the_old_rate_added. On the new
       RTL the top bench runs ``capture`` (with the exact loop case) and ``doppler``
       pass.

Supply taps
===========

The supply-tap ECO of release 1.1 (specification, Tap geometry and sizing) was reviewed
after it was drawn and before its release, against the requirements, the power section
of the plan, the ECO's script and its layout. T1 to T7 are its findings. The layout
itself held up: positions, spacings, enclosures, slits, the sizing arithmetic and the
joins of the two spine straps whose arrays went.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - T1
     - The tap check passed a LEF whose TopMetal2 obstruction covered the whole die, a
       DEF with a blockage over the three pins at W/6 south, and a DEF with a VSS wire
       across a VDD pin, because a pin that reaches the outline had an empty corridor
       and was not itself checked. Medium.
     - Fixed. The strap is held to the rule over the pin as well as in front of it.
     - ``make test-check-taps`` cases pin_blockage, pin_short and uncut.lef; the check
       in ``make own-checks`` and ``make handoff``.
   * - T2
     - The LEF cut-back rewrote only the first TopMetal2 obstruction rectangle, so a
       second one would stay over the pins. Low.
     - Fixed. It stops unless the layer holds one rectangle equal to the die.
     - Seen to stop on such a LEF; the tap check with the LEF in ``make handoff``.
   * - T3
     - The cut-back obstruction touched every pin's sides, 0 um from a strap as wide as
       the pin. Low.
     - Fixed. The obstruction keeps 2 um from the pins and leaves the 5 um gaps in a
       group open, where no wire fits.
     - The tap check with the LEF in ``make handoff``.
   * - T4
     - The view table gave the LEF 12 supply pins, where it has 18; the integration
       notes and doc/ir_em.rst gave the figures of the 1.0 layout. Low.
     - Fixed from the ECO's runs.
     - doc/integration.rst, doc/ir_em.rst (generated from the release's runs).
   * - T5
     - The via arrays were said to lie under the VSS halves; they lie under the ring's
       ends, and the array removed at the east of W/2 was said to stand 0.7 um from its
       neighbour, where their metal overlaps and their cuts stand 0.83 um apart (TV2.b
       1.06 um). Low.
     - Fixed in the specification, the script and runs/taps_1.rst.
     - None needed.
   * - T6
     - The bridge's room check ignores signal wires, and its comment said none came near.
       In the spine, signal TopMetal1 reaches the south edge, the nearest 200 um from the
       W/2 bridge. Low.
     - Comment corrected. A short would fail sign-off's routing check and LVS.
     - ``routing`` and ``lvs`` of the ECO's sign-off run.
   * - T7
     - Each rail's LEF pin holds all its shapes as ports, so a chip router may join one
       of them, while the margin needs all 18. Low.
     - No change to the view is possible. The integration notes give the pins as the
       list that the chip's power plan must cover.
     - doc/integration.rst (Supply taps and ring).


Framed correlation window (release 1.2)
=======================================

The framed window and frame gate of release 1.2 (specification, Framed window, Frame
gate and Framed tracking) were reviewed before their RTL against the requirements, the
plan of the change and the released specification, interface, RTL and model, with the
cases worked by arithmetic. F1 to F5 are serious and f1 to f4 minor. R1 was found when
the plan's registers were checked against the released register map, and B1 by the top
bench's ``framed`` case. The model tests are the classes FramedTracking, FramedWindow
and FrameGate in ``model/test_model.py`` of the patched copy, and the bench cases run
on that copy. The model's runs corrected two figures of F1 and F2: a data hit reaches
the selected beam's loop about once in 8 million correlations (1.2e-7 each at THRESHOLD
0xFF), so about 2% of 2.5 million-cycle runs and 5% of the final 5.5 million-cycle run
would fail without the gate, and the requirement needs a 4.2 million-cycle window
(specification, Framed tracking), not the 2.5 million cycles in all first planned.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F1
     - L = 64, FRAMED set, THRESHOLD 0xFF (a hit is P > 15.94 F). Away from the
       preamble the windowed T_0 is a sum of 64 random QPSK terms, so P/F is close to
       exponential and exceeds 15.94 with a probability of about 1e-7 (1.4e-7 with the
       floor wandering at ALPHA 6). At 8.75 million correlations a second that is about
       one data hit a second on the selected beam, with a mean abs(e) near 3,170. One
       such hit moves freq by about 99 LSB at KF 5 and the rate by 221 kHz/s at KR 0.
       Roughly 8% of runs of the framed requirement would fail, and in the field the
       loop would be kicked every second or so. Serious.
     - A frame gate. With FRAME_LEN nonzero the loop takes an update only from a hit
       within GATE samples of the expected peak, which follows each hit in the gate and
       moves on by FRAME_LEN when the gate passes empty. New register FRAME (at 0x22,
       see R1).
     - ``make check-tracking`` (the framed requirement on the patched RTL). The
       FramedTracking model tests, among them the run with the gate off, which must
       show the data hits. Top bench case ``framed``: DET and loop steps over a few
       frames, a data hit planted outside the gate that the loop does not take, and the
       hold cases of S11 with the gate.
   * - F2
     - L = 64 gives N = 64 and one update per 16,384 cycles, so Kd/T is a sixteenth of
       the back-to-back design point. The halving rule needs KR -3, and KR stops at 0.
       The best is wn = 523 rad/s with KF 5 and KR 0 (z 0.98, 5/(z wn) 1.37 million
       cycles). The reset gains give z 0.17. At REPORT_DIV 8, 70 records need a window
       of 9.2 million cycles, about 10.6 million in all against 1.95 million for the
       back-to-back run. Serious.
     - The specification (Framed tracking) gives LOOP_GAIN for framed traffic per L
       from wn and z, KF 5 and KR 0 at a frame of 1,024 for L = 16 to 64. The framed
       requirement runs at REPORT_DIV 1 (70 records in 1.15 million cycles), about 2.5
       million cycles in all.
     - ``make check-tracking`` with both requirements on the patched RTL, in CI and in
       ``make signoff``. The FramedTracking model tests.
   * - F3
     - Per-lane masks change the function of all 304 group-sum flops of the lanes.
       Their fan-in cones run back through the tap select, the rotation terms and the
       adders, about 8,000 of the partition's 25,021 cells, so copying the cones from a
       fresh synthesis would need thousands of exceptions in a [frozen] placement, with
       no timing repair after the patch. Tap 0's valid is tied to 1, so the netlist has
       no gate there to reuse. Serious.
     - The new logic is synthesized on its own and instantiated at the nets that the
       RTL patch names (the lanes' tap-valid nets, tap 0 included, the loop's update
       enable, the cfg bus and the read mux), with setup and hold repair limited to the
       new nets. Equivalence against the resynthesized patched RTL proves the result.
     - Sign-off's frozen (cells_added, cells_removed, cells_moved, nets_rerouted) and
       equiv on each ECO level (``signoff/subarray_corr_framed.toml``,
       ``signoff/compass_acq_framed.toml``).
   * - F4
     - The partition's ``reconfigure`` case writes the cfg LAG word 0x0000_0FB0 and
       expects the upper bits ignored (L = 48 with bit 7 set). In release 1.2 that sets
       FRAMED, which masks taps 80 to 127 until the next LAG write, so about 221
       correlations change and no longer match the expected files at any N_LANES.
       Changing the model or the cases in place would break the release 1.0 bench,
       which ``make signoff`` still runs. Serious.
     - The model, test-case and bench changes are patches applied to a copy. In the
       patched copy that write has bit 7 clear, a case sets FRAMED through bit 7, and
       the interface's cfg-bus text says that bit 7 sets FRAMED.
     - The partition bench on the release 1.0 build, unchanged, and on the patched
       copy, with the case ``window`` setting FRAMED through bit 7 of a cfg LAG word.
   * - F5
     - N_LANES = 4, L = 16, pair 1 in slot 0 (segment 3). Lane 3 holds k = 112 to 127,
       all straddling taps. Mapping a lane's taps to k = 32 seg + j gives k = 96 to 111,
       so none are masked and the error of S10 returns. At L = 64 the boundary falls on
       a 32-tap edge and hides the fault, and the N_LANES job copies the unpatched RTL.
       Serious.
     - The mask is defined per tap by its k as each schedule assigns it (lane 2g+h of
       pair g holds k = 32 seg + 16h + j), in the specification (Framed window) with
       the worked case. The windowed case runs in the N_LANES job on the patched copy.
     - Partition bench case ``window`` (L = 1, 16, 64, 37 and 48, and FRAMED changed
       in mid-traffic) in the N_LANES job at N_LANES = 1 to 4 on the patched copy.
   * - R1
     - The plan puts FRAME at 0x20, which is NCO_FREQ in release 1.1. A FRAME write
       would set the oscillator's frequency and start the hold, and moving NCO_FREQ
       instead would break release 1.1's register map, which must stay exactly as it
       was with FRAMED clear and FRAME_LEN 0. Serious.
     - FRAME at 0x22, which release 1.1 leaves unused (it reads 0 and ignores
       writes).
     - Top bench case ``framed``, which writes FRAME at 0x22 during tracking, and the
       top bench's register checks (run ``tap``) on the patched copy.
   * - f1
     - New flops must join chains without mixing domains (m6). Minor.
     - Each new flop goes to the nearest chain of the same clock.
     - The scan shift simulation through every chain on each ECO level.
   * - f2
     - The worst paths are the partition's complex multiply (+0.177 ns) and the top's
       register read mux (+0.151 ns), which the new read-back bits feed. The plan named
       neither. Minor.
     - The plan names both. The mask stays off the multiply and the lane adders, and
       the read mux must keep its margin.
     - Sign-off timing on each ECO level (runs/framed_1.rst). The partition's setup
       fell from +0.177 to +0.101 ns on the valid of tap 1 through its lane's new gate
       (the multiply stays at +0.177 ns); the top's from +0.151 to +0.025 ns on the
       read data (read_hold[28]), a standing path whose wires the router pushed aside
       among the new cells. Hold (+0.081 and +0.066 ns) and the SRAM input hold
       (0.118 ns) are unchanged.
   * - f3
     - Framed QPSK data at 800 per component would double d and halve the
       peak-to-floor ratio. Minor.
     - The data lie on the preamble's own four points (magnitude 800).
     - The framed tracking requirement (``make check-tracking``, FramedTracking).
   * - f4
     - Software cannot tell whether the window and the gate are present. Minor.
     - ID reads 0xC0A5_0003 in release 1.2.
     - The top bench's register checks (run ``tap``) and the model's register tests,
       on the patched copy.
   * - B1
     - Found by the top bench's ``framed`` case, written from the specification: a
       detection of beam 1 during the hold of an NCO_FREQ write on beam 2 must restart
       the hold on beam 1 (S11), and the RTL took beam 1's hit at 2,473 that the model
       held until 2,505. ``combiner`` updates ``selected_beam`` on the same edge that
       raises ``det_accept``, and ``track_loop`` compared the detection's beam with
       ``selected_beam``, so the change of beam never showed and the hold never
       restarted. Release 1.1 has the fault. Serious.
     - ``track_loop`` compares the detection's beam with the beam selected one cycle
       earlier (``previous_beam``). In the top's ECO the new comparison replaces the
       old one's net, found by its function.
     - Top bench case ``framed`` (the restart by a detection of another beam, with the
       gate re-armed on that beam), on RTL and on the framed top's netlists, and
       equiv on the framed top.

Review of the specification's release 1.2 sections
==================================================

The release 1.2 sections of the specification (Framed window, Tracking loop, Frame gate
and Framed tracking) and the interface's changes for that release were reviewed against
the requirements and the plan of the change alone, without the RTL, the model or the
bench. The cases were worked by arithmetic. The loop figures come from a linear model
with one update per frame and white noise on e, scaled from the back-to-back figure of
3.6 to 4.7 counts by the square root of 64/128, and from the same model run with the
back-to-back settings for comparison. The window map (N_LANES 1 to 4 at L = 1, 16, 37,
48 and 64, each keeping exactly 128 - L taps), every row of the framed gain table, the
gate's priorities in same-cycle events, the wrap of the index modulo 2^16 and the
release 1.1 behaviour of the cfg bus with FRAMED clear hold as written. V1 and V2 are
serious and V3 to V9 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - V1
     - Framed requirement at L = 64, KF 5, KR 0. Here 1/(z wn) is 1.96 ms (273,900
       cycles), so the provisional settling of 1,150,000 cycles is 4.2 time constants,
       while the back-to-back run settles for 5.1. Because z is 0.98, the rate state
       answers a frequency error df left by the load with about df wn^2 t e^(-wn t),
       which is still large after 4.2 time constants. With no noise at all, a load
       error of one freq LSB leaves a window mean rate of +158 Hz/s off the ramp
       (loaded 8.3 Hz low) or -113 Hz/s (8.3 Hz high), against +-150 Hz/s. The
       back-to-back settings give -13 and +57 Hz/s for the same errors. With the
       noise on e, the spread of the window mean is 129 to 168 Hz/s, against 60 to
       78 Hz/s for the back-to-back run in the same model, because the 70 frames of
       the window span only 4.3/wn. Serious.
     - Settle for 2,200,000 cycles (8 time constants) and take a window of 2,300,000
       cycles (140 or 141 records). In the same model the load-error term then stays
       within 20 Hz/s, and the spread falls to 62 to 81 Hz/s, as in the back-to-back
       run. The run grows to about 4.7 million cycles. The specification states the
       settling as a multiple of 1/(z wn) and the load error it allows for, and the
       model's seed runs include load errors of up to one freq LSB either way.
     - Fixed in the specification (Framed tracking) from model runs: 1,300,000 cycles of
       settling (about 5 time constants) and a window of 4,200,000 cycles, over which all
       16 seeds hold (window means -619 to -826 Hz/s, every freq within 2 LSB). Over a
       1,200,000-cycle window the seeds' means spread by 148 Hz/s and 5 to 8 seeds
       missed, so the run takes about 5.5 million cycles instead of 2.5. Covered by the
       FramedTracking model tests and the top bench's ``framed_tracking`` run in
       ``make check-tracking``.
   * - V2
     - The gate can lose the preamble for good without a trace. Take 20 kHz of Doppler
       on a carrier near 2.2 GHz. The sample timing then moves 9.1e-6 x 1,024 = 0.0093
       samples a frame (0.032 at 68 kHz). During a fade the gate advances by exactly
       FRAME_LEN, so after 215 to 322 missed frames (25 to 38 ms), or 63 to 95 frames
       (7 to 11 ms) at 68 kHz, the returning peak lies beyond GATE 2. At GATE 0 the
       first one-sample slip, within 107 frames (12.6 ms) at 20 kHz, puts the peak at
       diff = 1, and the gate advances past it in every later frame. The same happens
       with a mis-set FRAME_LEN (896, the data length, for a frame of 1,024), and
       after a first detection on a data hit, which with four beams of signal or
       full-scale noise is up to 4 x 1,024 x 1.2e-7 = 5e-4 per acquisition. With
       SEARCH_EN cleared as Framed tracking asks, gate_armed stays set, no hit ever
       falls in the gate and the loop takes no update, so no LOOP record is offered.
       No register shows the cause, and the sections give no recovery. Serious.
     - Make gate_armed and a saturating count of consecutive empty gates readable
       (read-only bits of FRAME), within the read mux's margin. Disarm the gate after
       a fixed number of empty gates (8, for example), so that a detection with
       SEARCH_EN set arms it again. Framed tracking gives the recovery sequence
       (SEARCH_EN set and CAPTURE_EN clear until the next DET record) and states that
       GATE 0 only suits a front end whose sample clock follows the code Doppler.
     - Not fixed in the hardware: the gate keeps the detection's frame phase. The
       specification (Framed tracking) gives the recovery: with REPORT_DIV 1 a LOOP
       record follows every update, so software that sees none for several frames
       writes FRAME (which disarms the gate) and sets SEARCH_EN for a new detection.
       Top bench case ``framed_lost`` (run ``framed``) on the patched copy: the timing
       slips three samples past GATE 2, three peaks are not taken, then a FRAME write
       and SEARCH_EN give a detection whose peak is not taken and after which the next
       two are, every record and register against the model. A scratch gate that
       neither disarms on a FRAME write nor reloads on a detection while armed fails
       it. The hardware still gives no sign of a lost gate.
   * - V3
     - The loop takes the first hit in the gate, not the peak. At GATE 2, a frame of
       1,024, L = 64 and THRESHOLD 0xFF the correlations at E - 2 and E - 1 are judged
       before the peak at E, and each is a data or sidelobe correlation that hits with
       a probability of about 1.2e-7. At 8,545 frames a second the loop therefore takes
       such a hit instead of the peak about once in 8 minutes of tracking, and once a
       minute at GATE 15. With a mean abs(e) of 3,170 it steps freq by 99 LSB (830 Hz)
       and the rate by 221 kHz/s, and the records stay outside +-2 LSB for about 7 ms
       (58 frames). The gate then centres 1 or 2 samples early, so the next peak
       lies at its edge. A preamble whose windowed differential sidelobe at shift 1
       or 2 crosses 15.94 F would do this in every frame. Minor.
     - Take the correlation with the largest P in the gate, decided when the first
       correlation with diff > GATE arrives (its C_I, C_Q and n are kept, and the step
       comes at most 2 GATE + 1 samples late, far inside T), and centre the next gate
       on it. Failing that, state the expected rate of such steps and require the
       preamble's windowed differential sidelobes at shifts 1 to 15 to stay below the
       threshold with margin.
     - Accepted and stated in the specification (Frame gate): the loop takes the first
       hit in the gate. Not covered by a test.
   * - V4
     - L = 16 in the framed gain table. KF 5 and KR 0 give wn = 346 rad/s and z = 0.65,
       outside the 0.7 to 1 that the rule aims at, with 1/(z wn) = 4.47 ms. Since
       z wn = Kd a / 2T does not depend on KR, KF 5 with KR 1 keeps the same 4.47 ms,
       raises z to 0.92 and lowers the noise bandwidth from 179 to 145 Hz. In the
       model the spread of the window mean rate halves (366 to 186 Hz/s at the same
       noise). The L = 16 model run has no settling or pass rule of its own either.
       At 1,150,000 cycles it has settled for 1.8 time constants, where a load error of
       8.3 Hz either way leaves +237 or -303 Hz/s. Minor.
     - Take KR 1 at L = 16, with the rule that KR stays 0 unless no KF brings z into
       0.7 to 1. Give the L = 16 run its own settling (at least 5 x 4.47 ms, about
       3.2 million cycles) and criterion, or state that it only reports its figures.
     - The model decided it: at L = 16 KF 5 with KR 0 holds the requirement on all 16
       seeds (3.0 million cycles of settling, 5.5 million of window), while KF 4 misses
       the 2 LSB limit. The table keeps KF 5 and KR 0. Covered by FramedTracking,
       test_tracks_framed_traffic_at_lag_16.
   * - V5
     - Small FRAME_LEN. At FRAME_LEN 3 and GATE 2 a hit at E moves the expected peak to
       E + 3, so the correlation at E + 1 (diff -2) is in the gate and a hit there is a
       second update in the same frame. At FRAME_LEN 1 and GATE 2 the correlation at
       E + 4 (diff 3) moves the expected peak to E + 2, the one at E + 5 to E + 3, and
       so on, so diff stays at 3 and no correlation is ever in the gate again. The
       sections name only values above 32,768 - GATE as of no use, and claim at most
       one update per frame. Minor.
     - State that FRAME_LEN must be at least 128 and above 2 GATE, that smaller nonzero
       values are of no use and can stop the gate, and limit the claim of one update
       per frame to that range.
     - The specification (Framed tracking) requires FRAME_LEN of at least 128 and more
       than twice GATE. The hardware does not enforce it, and no test covers it.
   * - V6
     - Compatibility with release 1.1. With FRAMED clear and FRAME_LEN 0 every
       register apart from ID is said to be that of release 1.1, but a FRAME write of
       0x000F_0000 (GATE 15, FRAME_LEN 0) reads back 0x000F_0000 at 0x22, where
       release 1.1 reads 0. Minor.
     - Make the condition FRAMED clear and FRAME at 0, or list FRAME beside ID as the
       registers that differ.
     - The interface now says that FRAME is new and reads back its GATE field even with
       FRAME_LEN 0; every register of release 1.1 apart from ID is unchanged.
   * - V7
     - Framed tracking says that Kd/T falls in proportion to FRAME_LEN. It is
       inversely proportional (1,715 to 3,921 per second at a frame of 1,024, half of
       that at 2,048), as the next sentences assume. Minor.
     - Say that Kd/T is inversely proportional to FRAME_LEN.
     - Corrected in the specification (Framed tracking).
   * - V8
     - The window cases at L = 1, 16 and 64 make every lane keep 0, 15 or 16 of its
       taps at every N_LANES, so no lane ever keeps 1 to 14. A mask whose compare
       of j against 128 - L - B is wrong for those counts passes all three. Minor.
     - Add L = 37 (the lane holding k = 80 to 95 keeps j < 11, in slot 2 at N_LANES 1
       to 3 and in lane 3, slot 1 at N_LANES 4) and L = 48 (lane 3 masked whole in
       slot 1 while lane 2 is kept) to the partition's window case.
     - Partition bench case ``window``, which now runs L = 37 and 48 after L = 1, 16
       and 64 and the FRAMED changes in mid-traffic, checked bit-exact against the
       model at N_LANES = 1 to 4 on the patched copy. On a scratch copy of the RTL, a
       mask that keeps tap j = 128 - L - B of a lane keeping 1 to 14 taps passed the
       case without L = 37 and 48 and failed it at L = 37 at every N_LANES. A map that
       placed lane 3 at k = 64 to 79 in slot 1 passed it too and failed at L = 37 and
       48 at N_LANES = 4.
   * - V9
     - The framed requirement sends a preamble every 1,024 samples with none missing,
       so the gate never passes empty and never moves its centre. The advance by
       FRAME_LEN and the drift following of the Frame gate rules are not exercised.
       A planted data hit outside the gate only shows the rejection. Minor.
     - A top bench case and a model run with frames of 1,023 and 1,025 samples
       (the centre moves by one sample a frame), two missing preambles in a row, and
       FRAME_LEN 1,000, which does not divide 2^16, so the expected peak crosses the
       wrap at a new offset in every cycle of 2^16 samples.
     - Top bench case ``framed_drift`` (run ``framed``) on the patched copy: at
       FRAME_LEN 1,024 and GATE 2 three frames of 1,023 and three of 1,025 samples, each
       peak taken, then two missing preambles and a peak on the third frame taken.
       After a FRAME write of FRAME_LEN 1,000 and a new detection the gate passes empty
       up to a peak at 63,103, which is taken, then passes empty at 64,103 and 65,103,
       which moves the expected peak across the wrap to 567, and the peaks at 566 and
       1,567 are taken. The DET and LOOP records and the registers are checked against
       the model. Every step in the case moves the rate by 3 LSB, so the records tell
       the updates apart by their number and order, not by their error. Scratch
       gates that do not advance when empty or do not follow a hit fail it. The
       model's FrameGate tests cover the same rules.

Power recovery (release 1.3)
============================

The plan of release 1.3 (compass-acq power at the peak workload, Plan of release 1.3)
was reviewed before its RTL from the requirements, the specification and the plan
alone. The plan was changed where the Fix column says so. The last column names the
run or check that covers each finding, and the runs record whether it passed. In the
closing run lp_close_1 every sign-off check and own check named there passed on the
1.3 layouts (runs/lp_close_1.rst). The N_LANES job (P-R2) ran in CI on commit a974793,
whose sources lp_close_1 builds. Mutants of the new clock gates' enables survive as
P-R14 expects: the top's draw kept the window gate's enable in a partition
(psum_engine.sv:191).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Finding
     - Fix
     - Covered by
   * - P-R1
     - The partition's estimated margin of 0.6 mW leaves out the power of a shut
       register, of the new gates and their enables, and of the rebuilt tree, and
       the SRAM baseline counted seven writes for eight.
     - The SRAM figure is corrected to 16.6 mW and the gates are charged. The tap
       history written in place (P9) is added to widen the margin.
     - The lp sign-off runs' power goal on the routed 1.3 partition, with the tables
       by unit before and after each layout attempt.
   * - P-R2
     - Disabling reads during warm-up saves only 0.12 to 0.17 mW a restart, nothing at
       a peak without restarts, and the zero-replaced range is n < 32 at N_LANES = 4.
     - P7 is kept with its smaller estimate. Its read enable is decided a cycle ahead,
       apart from the select that zeroes the data.
     - Partition bench runs ``reset_warmup`` and ``reconfigure`` and the window case at
       N_LANES = 1 to 4 (the N_LANES job).
   * - P-R3
     - The registers at the ports can only be gated by a port (``in_valid``,
       ``cfg_we``, ``fe_sa<k>_valid``), which puts port-to-latch paths into tight
       budgets and into the timing model.
     - The top's pocket registers stay free. P1 was dropped from the reviewed plan and
       taken up again when the partition missed its goal by 0.45 mW (runs/lp_layout_1.rst,
       attempt 3): the gates of the partition's sample and configuration registers open
       on ``in_valid`` and ``cfg_we`` at the pins, within the partition's 40% share of
       the cycle.
     - Sign-off timing and clocks at both levels (port budgets), and the top's timing on
       the partition's new models.
   * - P-R4
     - Pulse registers and registered carries load a new value after every pulse
       (``in_overrun``, ``corr_valid``, ``fe_bsel_valid``, the oscillator's carries,
       ``tp_tdo``).
     - They stay free-running.
     - Partition bench ``overrun``, top bench ``overrun``, ``oscillator`` and ``tap``,
       and the tracking runs.
   * - P-R5
     - A plain valid misses the restart at the end of a memory test, the sample in the
       last busy cycle, dropped samples and the combiner's clears.
     - Each gate opens on the register's own load condition, restarts and clears
       included, and the logic behind it is unchanged.
     - Partition bench ``reset_warmup``, ``memory_test``, ``overrun`` and the window
       case; top bench ``warmup``, ``resets``, ``mbist`` and ``framed``.
   * - P-R6
     - The memory test reads through the lag read-data register, its engine must start
       behind a gate, and a read disable after the test mux would stop the test's reads.
     - The read-data gates also open for the test's reads, the engine's gate opens on
       the start request, and P7 acts on the functional enable only.
     - Partition bench ``memory_test``, top bench ``mbist`` and the memory test of the
       1.3 netlists over the TAP (own check, planted faults included).
   * - P-R7
     - Gated registers at the SRAM pins change the read margin and the SRAM input hold.
     - The SRAM hold ECO of the flow runs on the new layout.
     - Sign-off timing at both corners and the SRAM input hold check.
   * - P-R8
     - Gates higher in the tree lose enable time, and some load conditions are long
       decodes.
     - Long conditions keep their hold mux behind a coarser gate.
     - Sign-off timing with the gates' checks at the slow corner.
   * - P-R9
     - The fe_bsel launch flops must keep their early branch and the port windows.
     - They stay ungated on their own branch.
     - Sign-off clocks check, the clock budget check and flat timing.
   * - P-R10
     - The phasor fan-out has no load condition, and gating it risks the equal phasor
       latency.
     - It stays free-running.
     - Top bench ``oscillator`` and ``admission``, phasor depth check.
   * - P-R11
     - Gating the register port's and test port's registers reaches the synchronizers
       and reset releases.
     - T4 is dropped.
     - Sign-off crossings, top bench ``resets`` and ``tap``.
   * - P-R12
     - The top's estimates for 20 MHz registers were too high, and the top workload
       holds no capture or refinement, so the capture SRAMs draw 0.03 mW.
     - T4 is dropped. The power figure is the locked workload's, as the lp
       configurations set it, and the record says what it contains.
     - The tables by unit of each run.
   * - P-R13
     - With the scan enable alone on a gate's test input, capture uses the functional
       enables, and gated and free flops sit in one chain.
     - The new gates take the level's test enable as the existing gates do.
     - Sign-off scan and shift-mode hold, and the own scan-shift simulation of both
       netlists.
   * - P-R14
     - An enable stuck open cannot be seen at the ports, and nothing shows that 1.3
       equals 1.2.
     - Survivors are listed, not hidden. Every bench run of both levels is run on the
       1.2 and the 1.3 RTL and every port compared at every clock edge.
     - Sign-off mutants, and the port traces (``make lp-check-ports``,
       runs/lp_ports_1.rst), in CI and in the own checks of ``make signoff``.
   * - P-R15
     - Registers without reset behind a shut gate keep X until the gate opens.
     - Every enable comes from registers with reset.
     - The four-state reset check on the 1.3 RTL, and sign-off's gate-level runs.

Area recovery (release 1.4)
===========================

The plan of release 1.4 (compass-acq cell area, Plan of release 1.4) was reviewed from
the requirements, the specification and the plan alone, with nothing of the RTL. Where
the plan did not say enough, the finding was settled against the 1.4 RTL and the Fix
column says how. The last column names the run or check that covers each finding. In
the closing run area_close_1 every sign-off check and own check named there passed on
the 1.4 layouts, the release comparison among them (runs/area_close_1.rst,
runs/area_compare_1.rst), and the N_LANES job passed in CI on the 1.4 sources.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Finding
     - Fix
     - Covered by
   * - A-R1
     - The plan relies on a restart dropping every earlier beam-sample, which the
       specification did not state; at K = 8 a later sample also meets an earlier one
       in the product register and on the partial-sum ports.
     - Release 1.3's rule is written into Restart and warm-up: a restart (and a memory
       test's start) drops every beam-sample accepted before it. The 1.4 RTL keeps
       release 1.3's flush in every stage.
     - The release comparison at both levels with restarts at every offset after a
       sample (runs/area_compare_1.rst), and the port traces of every bench run.
   * - A-R2
     - With d[n] loaded a cycle later, the beam, index and clip flag could come from
       the next sample's tags.
     - The tags keep their own register, loaded at the end of cycle 8 as in release
       1.3, from the lag line's output tags, which hold with the operands; the clip
       flag is taken in cycle 9 with the tags. N_LANES = 4 keeps release 1.3's tag
       stages.
     - Partition bench runs (workload with four beams, overrun, first_cycle), the
       release comparison with beams out of rotation, the N_LANES job.
   * - A-R3
     - A sample that is dropped could take the derotator's multiplier from an accepted
       one in its second step.
     - The derotator starts only on an accepted sample and keeps its operands; a
       dropped one never reaches the multiplier.
     - Partition bench run ``overrun``; release comparison with gaps of one to three
       cycles.
   * - A-R4
     - Tap 0 lies outside the cleared history, and a history write after the last slot
       could land after a restart.
     - The history takes d[n] only at the last slot of a beam-sample that no flush has
       dropped, and tap 0 is always d[n] of the sample in its slots. Taps before the
       restart stay masked by the warm-up valid.
     - Release comparison with restarts in every slot; bench runs ``reconfigure`` and
       ``reset_warmup``.
   * - A-R5
     - SHIFT is read in cycle 9 instead of 7.
     - A SHIFT write is a restart, which drops every sample in flight.
     - Release comparison with SHIFT writes at every offset.
   * - A-R6
     - A reset or a memory test in the middle of a step could leave a phantom step or
       history write.
     - Every control flop of the new steps has the asynchronous reset, and the memory
       test's start flushes.
     - Release comparison with ``rst_n`` and a memory-test start in mid-traffic; the
       memory test on the final netlists (own check).
   * - A-R7
     - The new single-cycle paths (a step of the running sum; shift, round and saturate
       in one cycle; the derotator's steps behind the accept) had no timing figure.
     - Taken from the routed partition.
     - Sign-off slack of the partition at every corner.
   * - A-R8
     - Tap 0 crosses ``u_psum_ram1`` inside a cycle with logic.
     - Taken from the routed partition.
     - Sign-off slack; the worst paths are named in the layout record.
   * - A-R9
     - 38 steps is the only legal outline and leaves 5,200 to 9,500 um2 of routed
       headroom under 55%.
     - Recorded with each attempt.
     - Utilization of each attempt (runs/area_layout_1.rst) and sign-off's goals: 54.9%,
       1,324 um2 under 55%.
   * - A-R10
     - The lane band is not replanned and may become denser.
     - The floorplan keeps release 1.3's order of bands, scaled to the new side.
     - Placement density and global-route overflow of each attempt.
   * - A-R11
     - Serial multipliers that switch in every cycle of four may raise power, and the
       partition's margin was 0.59 mW.
     - Measured.
     - Sign-off's power goals at both levels, with the power by unit before and after.
   * - A-R12
     - IR drop, current density and the supply taps on the smaller die.
     - The grid and the taps are derived anew from the new die by the same rules.
     - Sign-off's IR check, the own IR/EM and current-density checks at 1.25 times the
       new power, and the supply-tap check.
   * - A-R13
     - Tap 0's window mask and warm-up valid must move with it.
     - Tap 0 keeps index 0 of the taps, so its mask and valid are unchanged.
     - Partition bench run ``window``; release comparison with FRAMED in mid-traffic.
   * - A-R14
     - Signed high slices and unsigned low slices must give bit-exact results.
     - The high nibble and the high six bits are sign-extended, the others
       zero-extended, and every partial sum keeps its full width.
     - Every partition bench run against the model; the N_LANES job at 1, 2 and 4.
   * - A-R15
     - No check was named for every port keeping its value.
     - A comparison of the two releases in lockstep on stimulus of our own, besides
       the port traces of the bench runs.
     - runs/area_compare_1.rst; the port traces in the own checks.
   * - A-R16
     - The flush and priority must follow the accepted-write decode, not ``cfg_we``.
     - Unchanged from release 1.3: the restart is the accepted write.
     - Release comparison with LAG writes of 0 and 65.
   * - A-R17
     - New registers need clock gates with the test enable and must join the chains.
     - Every new gate is the project's wrapper with the level's test enable; the
       layout stitches all flops.
     - Scan check of the final netlists (own check) and sign-off's structure check.
   * - A-R18
     - Specification text must follow the plan; release 1.3's product register does not
       hold d[n] through slot 3 at K = 4.
     - Data path, Segments, Access cycles, Phasor broadcast, Restart and warm-up,
       Partition size, Die outline, Power and Size are brought up to date, and the
       area note no longer says that release 1.3's register held d[n].
     - This document's sections as committed with release 1.4.
   * - A-R19
     - The layout growth of release 1.3 did not add up as the plan listed it.
     - The area note gives the growth by kind from the tables.
     - doc/area_units.rst.

160 MHz grade (release 1.5)
===========================

The plan of the grade (compass-acq 160 MHz grade, with the timing analysis of release
1.4's layouts at 6.25 ns) was reviewed from the requirements, the specification and the
plan alone, before any change of the RTL. The findings are worked from the figures in
those documents. The last column names the run or check that covers each finding, and
the runs record whether it passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Finding
     - Fix
     - Covered by
   * - G-R1
     - Adding each class's estimated gain to its 140 MHz slack leaves several classes
       under the +0.05 ns floor, two classes of the analysis (combiner to loop, partial
       sums at +0.025 ns) are missing from the plan's table, and the first layout's
       figures are not given.
     - Each class is judged on the 1.5 layouts with sign-off's extraction, not on
       estimated gains, and every class of the analysis is tabulated for each attempt.
     - The class tables of each layout attempt (runs/g160_layout_1.rst) and sign-off's
       slack check at both levels.
   * - G-R2
     - The plan has no fallback for a class that does not close, and a register stage
       would break port cycles or the restart rule in the worst classes (configuration
       to the derotator, the lanes' beam select, the oscillator, the resets).
     - No register stage is added. A class that misses is mended by the layout (repair
       on sign-off's parasitics after routing), and a stage would be listed with its
       port offsets and cases before it is made.
     - The port comparison with release 1.4 on every bench run and on the release
       comparison's stimulus, which allows no offset.
   * - G-R3
     - The oscillator's units scale with clk: at 160 MHz one freq LSB is 9.537 Hz and one
       rate LSB 0.3553 Hz/s, so the bench's ramp of -2,640 LSB is -938 Hz/s, not
       -718 Hz/s, and +-2 LSB is +-19.1 Hz.
     - The grade's section of the specification states the units at 160 MHz. The locked
       bench applies its ramp per sample, so the tracking runs at 10 Msps apply
       -938 Hz/s; release 1.4's -718 Hz/s cannot be applied and stays pending with the
       ramp that is applied.
     - The tracking runs on the 1.5 design file at 6.25 ns (own checks), with the ramp
       and mean rate stated in Hz/s at 10 Msps.
   * - G-R4
     - The utilization band has almost no room at 39 steps (53.0% measured, 52.95% by
       the derivation), 38 steps gives 55.8%, and the top outline is not stated.
     - The routed utilization is quoted to 0.01% from the project's measure and never
       padded; a value under 53.00% is recorded as pending. The grade's section gives
       the top outline.
     - The utilization check of the final partition (own checks) and sign-off's area
       goals at both levels.
   * - G-R5
     - The analysis gives the register port 23.375 ns of slack, which is impossible with
       rp_clk at 43.75 ns and a 25 ns outside budget; the analysis was timed with rp_clk
       at 50 ns.
     - The analysis of the 1.4 layouts ran before the grade's constraints set rp_clk;
       the 1.5 layouts are timed with rp_clk at 43.75 ns in func, and the 25 ns outside
       budget is kept on purpose and stated in the grade's section.
     - Sign-off's sdc, slack and power checks of the 1.5 top in func mode.
   * - G-R6
     - The ``fe_`` inputs have 1.98 ns inside after the setup uncertainty, and their delay
       cells are set by hold at the fast corner, not by the budget.
     - The ``fe_`` inputs keep their buffers at the pins, and hold repair adds only what
       the fast corner needs; the grade's section gives the window.
     - Sign-off's setup at the slow corner and hold at the fast corner on every ``fe_``
       endpoint, and the flat timing check.
   * - G-R7
     - The clock-budget table of the specification was derived at 7.1428 ns, and at
       6.25 ns the same formula gives tighter budgets.
     - The grade's section derives the budgets at 6.25 ns and the clock-budget check
       of the grade reads the grade's period.
     - The clock-budget check of the 1.5 layouts (own checks).
   * - G-R8
     - The two-port read path's 0.41 ns is a best case; with the clock derate and the
       macro's slowest output the wire and skew keep about 0.15 ns.
     - The capture registers stay at the pins with no buffer between, which the class
       analysis of each attempt shows (depth 0).
     - The SRAM-output class of each attempt's analysis and sign-off's setup and
       min-period checks at the slow corner.
   * - G-R9
     - Two classes end at clock gates and look limited by clock arrival or fanout, not
       by depth.
     - Judged on the 1.5 layouts, where the top's configuration and ``dm_`` classes are
       timed with their own tree.
     - The class analysis of the 1.5 top and sign-off's clock-gating checks.
   * - G-R10
     - At 1.25 times the goal of 215.8 mW the rails carry 225 mA, and the grid text
       quotes release 1.4's 177.88 mW.
     - The grid and taps are checked again at 1.25 times the grade's measured peak.
     - Sign-off's ir check and the combined IR and current-density check of the 1.5
       layouts (own checks).
   * - G-R11
     - Much of the specification states 140 MHz figures (clocks, budgets, SRAM read
       margin, oscillator units, frame period, throughput).
     - A section of the specification gives every period-derived figure of the grade.
     - The bench's workload run (FIGURE beam_msps 10.0) and the grade's sign-off runs.

Defects of the top after release 1.5
====================================

The defects below were found in the top after releases 1.4 and 1.5 by cases that no
review row or bench run had worked through. All are mended in the RTL of every release,
and the last column names the bench runs that now cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - ID
     - Finding
     - Fix
     - Covered by
   * - D1
     - ``rst_n`` pulses and is released while ``clk`` is stopped. The register port's
       and the TAP's ``clk_up`` took the ``rst_n`` pin and were set two rp_clk
       (tp_tck) edges after it rose, with the clk domain still in reset. The rp side
       raised its request, the clk side left reset with the request already high and
       never acknowledged it, and both handshakes hung until their own resets.
     - ``clk_up`` takes the clk domain's synchronized reset, so it is set only after
       that domain has left reset. Sign-off's crossing entries name ``u_reset`` as
       the source of the reset into both ``clk_up`` synchronizers.
     - Directed bench ``clk_stop_reset``: a register read, a register write and an
       MBIST_START raised while ``clk`` is stopped after ``rst_n`` ends, each served once
       once ``clk`` runs, a read or write raised 0 or 1 rp_clk cycles after ``rst_n``
       rises, and later transfers served. Sign-off's crossing check.
   * - D2
     - On weak noise the floor update, a shift of P - F that rounds toward minus
       infinity, walked F down to 0, and at F = 0 every nonzero P hit while hits
       never update the floor. Noise alone at THRESHOLD 0xFF gave one detection every
       3,300 to 3,700 cycles, and a noise hit on another beam could take the framed
       tracking requirement's capture.
     - The floor keeps 16 fraction bits, so a small step is not lost, and the compare
       takes max(F, 1). The specification states the lowest THRESHOLD at which the floor
       holds, from the noise floor threshold note.
     - Directed bench ``noise_floor``: four beams of noise alone (-45 to 44 and -100
       to 99) at THRESHOLD 0xFF with no detection, then a preamble that is detected.
       The top bench's framed tracking run with the other beams carrying -128 to 127
       and -64 to 63 (``make check-noisy-tracking``). The model's weak-noise test and
       the floor threshold check (CI).
   * - D3
     - Only a correlation that did not hit moved the floor, so a floor seeded on silence
       or on weak noise stayed far below a later, stronger noise and nearly every
       correlation hit. A floor seeded on zeros before noise of -300 to 299 gave 24 to
       31 detections in 100,000 cycles at THRESHOLD 0xFF, until the next restart.
     - Every correlation after seeding moves the floor, a hit toward
       max(F, 1) x THRESHOLD / 16. The specification states how many correlations the
       floor takes to come to a new noise level (600 at ALPHA 6 and THRESHOLD 0xFF).
     - Directed bench ``floor_rise``: floors seeded on zeros and on noise of -45 to 44,
       then noise of -300 to 299 on every beam, with no detection once the stated
       settling time has passed, then a preamble that is detected. The model's test of
       the rise after a low seed and the floor threshold check (CI).
   * - D4
     - At N_LANES = 4 (K = 2) two correlations of one beam can reach the combiner 2 or 3
       cycles apart. The floor was read with the square stage, three cycles before the
       first one's update was written, so the second was compared and updated against
       the older floor and its write dropped the first one's update.
     - Where K is below 4 the combiner reads the floor in the power stage and forwards
       the result of the update stage when that holds the same beam. The forward is
       built only there (the combiner takes N_LANES from PART_LANES), so the N_LANES = 2
       logic is unchanged.
     - Directed bench ``beam_order``: the top with N_LANES = 4 partitions, a random beam
       tag for every sample at 2 cycles and at 2 or 3 cycles, noise of -300 to 299 and
       four preambles, every detection, correlation sum and counter against the
       reference model with the combiner's assertion on, plus three controls at 4
       cycles apart for every beam (CI). Sign-off's rtl check of the RTL against both
       signed-off N_LANES = 2 top netlists.
