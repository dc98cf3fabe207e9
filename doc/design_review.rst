=========================
compass-acq design review
=========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, then limits, errors and mode changes, then the budgets. Only faults
that could be shown with a failing case were kept. A second pass over the plan added
four cases (S1 to S4), and the reference model added S5. Every finding below led to a change of the plan, and the
specification holds the result. The last column names the testbench run, assertion or
sign-off check that covers the finding. Bench runs are named by their ``+test`` value in
the partition testbench and the top testbench. Whether each has passed is recorded with
the runs, and a finding whose check has not run is still open there.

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
     - Each domain's reset clears its reset-state synchronizer in the other domain
       asynchronously, and the flag is released over two edges of that domain's clock.
       The request is then always withdrawn before it is raised again.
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
