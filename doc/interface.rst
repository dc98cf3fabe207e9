===========================
compass-acq interface
===========================

This is what is seen at the ports and registers of ``compass_acq`` and of its partition
``subarray_corr``. The arithmetic behind the values, the schedules and the timing are
in the compass-acq specification.

Release 1.2 adds the framed correlation window (LAG bit 7, FRAMED) and the frame gate
(register FRAME). With FRAMED clear and FRAME_LEN 0 every port, record and register
of release 1.1 apart from ID behaves exactly as in release 1.1. FRAME itself is new:
it reads back its GATE field even with FRAME_LEN 0, where release 1.1 read 0 at 0x22.
Note that a LAG write with bit 7 set,
which release 1.1 accepted with that bit ignored, now sets FRAMED, at the register port
and on the partitions' cfg bus alike.

Top ports
=========

``clk`` runs at 140 MHz (7.1428 ns). ``rp_clk`` and ``tp_tck`` run at 20 MHz (50 ns)
and are asynchronous to ``clk`` and to each other. Every reset is active low, asserts
asynchronously and is released synchronously inside the block.

=====================  ===  =====  =======  =================================================
Port                   Dir  Width  Domain   Description
=====================  ===  =====  =======  =================================================
``clk``                in   1               main clock
``rp_clk``             in   1               register-port clock
``tp_tck``             in   1               test clock
``rst_n``              in   1      clk      clk-domain reset
``rp_rst_n``           in   1      rp_clk   register-port reset
``tp_trst_n``          in   1      tp_tck   TAP reset
``fe_sa<k>_iq``        in   24     clk      subarray k sample, I [23:12], Q [11:0],
                                            two's complement, k = 0..3
``fe_sa<k>_beam``      in   2      clk      beam tag of the sample
``fe_sa<k>_valid``     in   1      clk      sample valid
``fe_bsel_valid``      out  1      clk      one-cycle pulse with each beam-select update
``fe_bsel_beam``       out  2      clk      selected beam, held between updates, reset 0
``dm_data``            out  64     clk      result record
``dm_valid``           out  1      clk      record valid
``dm_ready``           in   1      clk      demodulator ready
``rp_req``             in   1      rp_clk   request
``rp_write``           in   1      rp_clk   1 write, 0 read
``rp_addr``            in   8      rp_clk   word address
``rp_wdata``           in   32     rp_clk   write data
``rp_ack``             out  1      rp_clk   acknowledge
``rp_rdata``           out  32     rp_clk   read data, valid while ``rp_ack`` is high after
                                            a read
``tp_tms``             in   1      tp_tck   TAP mode select
``tp_tdi``             in   1      tp_tck   TAP data in
``tp_tdo``             out  1      tp_tck   TAP data out, launched on the rising edge,
                                            always driven, 0 outside Shift-IR and Shift-DR
``tp_scan_en``         in   1               scan enable, 0 in ``func``
``tp_test_mode``       in   1               test mode, 0 in ``func``
``tp_scan_in``         in   30              scan chain inputs
``tp_scan_out``        out  30              scan chain outputs
=====================  ===  =====  =======  =================================================

Front end
---------

The four sample buses run in lockstep. A valid sample arrives on all four in the same
cycle with the same beam tag, at most once every K cycles (K = 4 at N_LANES = 2, 8, 4, 4
and 2 at N_LANES = 1 to 4). There is no backpressure. A sample that arrives less than K
cycles after the previous accepted sample is dropped by every partition, so OVERRUN
increases by four, and the capture does not count it either, unless it is the first
since a restart, which is always accepted. Samples that arrive during a memory test are
discarded in the spine and counted nowhere. A cycle in which the partitions' valid outputs disagree sets
STATUS.ALIGN_ERR.

``fe_bsel_valid`` pulses for one cycle when a detection selects a beam, and
``fe_bsel_beam`` changes in the same cycle and holds until the next pulse.

Scan map
--------

=====================  ======================================  ========
Bits                   Chains                                  Clock
=====================  ======================================  ========
[6k+5:6k], k = 0..3    the six chains of ``u_subarray<k>``     clk
[27:24]                the top's four clk chains               clk
[28]                   the top's rp_clk chain                  rp_clk
[29]                   the top's tp_tck chain                  tp_tck
=====================  ======================================  ========

``tp_scan_out`` uses the same map.

Partition ports
===============

``subarray_corr`` has the parameter N_LANES (default 2, legal 1 to 4). Every input is
registered at the boundary and every output comes from a register. Everything is in
the ``clk`` domain.

==================  ===  =====  ===========================================================
Port                Dir  Width  Description
==================  ===  =====  ===========================================================
``clk``             in   1      clock
``rst_n``           in   1      reset, asserts asynchronously, released synchronously
                                by the top
``in_valid``        in   1      one beam-sample
``in_beam``         in   2      beam tag
``in_iq``           in   24     sample, I [23:12], Q [11:0]
``in_phasor``       in   24     phasor, I [23:12], Q [11:0], registered with the sample
                                in the same cycle
``cfg_we``          in   1      configuration write
``cfg_addr``        in   4      0 LAG, 1 SHIFT, 8..15 COEFF0..7
``cfg_wdata``       in   32     write data: LAG [6:0] lag and [7] FRAMED, SHIFT [4:0],
                                COEFF [31:0]; other bits are ignored
``corr_valid``      out  1      one-cycle pulse per beam-sample after the warm-up
``corr_beam``       out  2      beam of the correlation
``corr_iq``         out  32     T_0, I [31:16], Q [15:0]
``corr_clip``       out  1      with ``corr_valid``: d or some T_s of this beam-sample
                                saturated
``in_overrun``      out  1      one-cycle pulse: a sample arrived while the schedule was
                                busy and was dropped
``mbist_start``     in   1      one-cycle pulse, starts a memory test
``mbist_busy``      out  1      memory test running
``mbist_done``      out  1      sticky until the next start
``mbist_fail``      out  3      sticky: [0] ``u_lag_ram``, [1] ``u_psum_ram0``,
                                [2] ``u_psum_ram1``
``scan_en``         in   1      scan enable
``test_mode``       in   1      test mode
``scan_in``         in   6      chain inputs
``scan_out``        out  6      chain outputs (tied low in RTL, stitched by the flow)
==================  ===  =====  ===========================================================

The cfg bus accepts a LAG write only when wdata[6:0] is 1 to 64. An accepted LAG write
sets the lag from wdata[6:0] and FRAMED from wdata[7], and wdata[31:8] are ignored. A
rejected write changes neither. This is a change of the cfg bus's contract: in release
1.1 bit 7 of a LAG word was ignored, and a master that sets it now gets the window
(compass-acq specification, Framed window). An accepted write
(LAG, SHIFT or COEFF) restarts the warm-up of all beams, and so does the end of a
memory test. Other addresses and rejected LAG values are ignored and restart nothing.
Samples still in the pipeline at a restart are discarded, and the sample in the input
register in the restart cycle is the first of the new run.

Register map
============

Registers are in the ``clk`` domain. ``rp_addr`` is a word address. Unlisted addresses
read 0 and ignore writes. Unlisted bits read 0.

=========  ================  ======  ============  =================================================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  =================================================
0x00       ID                RO      0xC0A5_0003
0x01       CTRL              RW      0             [0] SEARCH_EN, [1] CAPTURE_EN, [2] LOOP_EN
0x02       LAG               RW      16            [6:0] lag, [7] FRAMED. A write whose [6:0] is
                                                   1 to 64 is accepted and sets both, any other
                                                   write is ignored
0x03       SHIFT             RW      8             [4:0] product rounding shift
0x04       THRESHOLD         RW      0x40          [7:0], a hit is P > max(int(F), 1) x THRESHOLD
                                                   / 16, at least 0x21 (0x22, 0x24
                                                   and 0x28 at ALPHA 13, 14 and 15)
0x05       ALPHA             RW      6             [3:0] noise-floor shift
0x06       CAP_DELAY         RW      0x1000        [15:0] capture start after the peak, in
                                                   samples of the beam, at least 160
0x07       LOOP_GAIN         RW      0x0108        [4:0] KF, [12:8] KR
0x08       REPORT_DIV        RW      16            [7:0] loop updates per LOOP record, 0 = none
0x09       STATUS            RO                    [1:0] selected beam, [2] capture armed,
                                                   [3] capturing, [4] refining, [5] ALIGN_ERR,
                                                   [6] mbist busy, [7] mbist done,
                                                   [8] mbist fail (any SRAM)
0x0A       DET_IGNORED       RO      0             [15:0] detections ignored while busy,
                                                   saturating
0x0B       DROP_DET          RO      0             [15:0] DET records dropped, saturating
0x0C       DROP_LOOP         RO      0             [15:0] LOOP records replaced, saturating
0x0D       CLIP_COUNT        RO      0             [31:0] ``corr_clip`` pulses of all
                                                   partitions, saturating
0x0E       OVERRUN           RO      0             [31:0] ``in_overrun`` pulses of all
                                                   partitions, saturating
0x0F       CLEAR             WO                    any write clears 0x0A to 0x0E and ALIGN_ERR
0x10-0x17  COEFF0..7         RW      0             correlation codes, c[16i+j] at [2j+1:2j]
0x18-0x1F  PRE0..7           RW      0             preamble codes, same packing
0x20       NCO_FREQ          RW      0             [23:0] freq, signed, 8.3447 Hz per LSB, a write clears
                                                   the fraction below it, a read returns the
                                                   live value
0x21       NCO_RATE          RW      0             [23:0] rate, signed, 0.2720 Hz/s per LSB, a
                                                   read returns the live value
0x22       FRAME             RW      0             [15:0] FRAME_LEN, samples of the beam from one
                                                   preamble's peak to the next (0 = no gate),
                                                   [19:16] GATE, half-width of the frame gate in
                                                   samples. A write disarms the gate
0x24-0x27  CORR_COUNT0..3    RO      0             [31:0] combined correlations of beam b
                                                   since the restart, wrapping
=========  ================  ======  ============  =================================================

Writes to LAG, SHIFT and COEFF are forwarded on the partitions' cfg bus in the cycle
after they are accepted, and each restarts the partitions' warm-up and the combiner.
A LAG write is forwarded as {24'b0, FRAMED, LAG[6:0]}, and a rejected one is neither
stored nor forwarded. A write that stores the same value still restarts. Such a write
is accepted one cycle later when a sample would reach the partitions in the next
cycle. This keeps a restart off a sample only while the front end keeps its spacing. A
sample that meets a restart is accepted as n = 0 of the new run by the partitions and
the capture alike. Writes to THRESHOLD and ALPHA take effect at the next comparison and
restart nothing. A FRAME write is not forwarded, is never held back for a sample and
restarts nothing. It disarms the frame gate, and FRAME_LEN and GATE are in force from
the next cycle (compass-acq specification, Frame gate). CAP_DELAY is read when the
capture is armed. PRE is read sample by sample while the refinement runs.

Result records
==============

``dm_data`` carries one 64-bit record per transfer (``dm_valid`` and ``dm_ready`` both
high on a rising edge of ``clk``). ``dm_valid`` and ``dm_data`` hold while ``dm_ready``
is low.

==========  =======  =============  =======  ==========  ========================
Type        [63:60]  [59:58]        [57:48]  [47:24]     [23:0]
==========  =======  =============  =======  ==========  ========================
DET         1        beam           0        P[31:8]     {P[7:0], n_peak[15:0]}
REF         2        beam           0        f_est       {8'b0, S[15:0]}
LOOP        3        selected beam  0        freq        rate
==========  =======  =============  =======  ==========  ========================

* DET is offered with each accepted detection. n_peak is the beam's sample index of the
  peak correlation since the restart, counted over the samples that the partitions accept,
  modulo 2^16.
* REF is offered when a refinement ends. f_est is signed, in NCO units (2^24 per turn
  per clk cycle), and S is the angle sum in 2^16 per turn.
* LOOP is offered every REPORT_DIV loop updates, with freq and rate after the update, in
  the units of NCO_FREQ and NCO_RATE, both signed. Its beam is the beam selected when the
  record is offered, because a detection can select another beam between the update and
  the offer.

Each type has one holding register. A DET waits until sent, and a DET offered while one
waits is dropped and counted in DROP_DET. A REF waits until sent. A LOOP record offered
while one waits replaces it and is counted in DROP_LOOP. When several wait, DET is sent
first, then REF, then LOOP.

Register port
=============

The register port uses a four-phase handshake on ``rp_clk``:

1. The master sets ``rp_addr``, ``rp_write`` and ``rp_wdata`` and raises ``rp_req``.
   They must stay stable while ``rp_req`` is high.
2. The block performs the access once, drives ``rp_rdata`` (after a read) and raises
   ``rp_ack``.
3. The master drops ``rp_req``.
4. The block drops ``rp_ack``. The master may raise ``rp_req`` again after it has seen
   ``rp_ack`` low.

Inside, an rp_clk flop (the internal request) follows ``rp_req`` and is synchronized
into ``clk``. On the edge that raises it, the port also captures ``rp_addr``,
``rp_write`` and ``rp_wdata`` in rp_clk flops, so only flops cross into ``clk``. The clk side performs the access, then raises its acknowledge, which is
synchronized back into ``rp_clk``. A flop ``clk_up`` in the rp_clk domain is cleared
asynchronously by the clk domain's synchronized reset, which falls with ``rst_n`` and
rises on the second ``clk`` edge after ``rst_n`` rises, and is set on the second rp_clk
edge after that. The internal request is held low while ``clk_up`` is low or while an
acknowledge is still seen, and ``rp_ack`` is low while ``clk_up`` is low. The clk side
acts only on a request that it has seen low since its own reset ended, once per request
high phase.

``rp_ack`` rises about four ``rp_clk`` cycles after ``rp_req`` and falls on the first
``rp_clk`` edge that sees ``rp_req`` low. A new request is taken once the old
acknowledge has cleared, about two ``rp_clk`` cycles later. ``rp_rdata`` is loaded in
the cycle ``rp_ack`` rises and holds until the next transfer's acknowledge.

Reset of one domain alone
-------------------------

The master is taken to run on ``rp_clk`` and to be reset with ``rp_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase when the reset starts
     - ``rst_n`` alone (clk domain)
     - ``rp_rst_n`` alone (register-port domain)
   * - idle (``rp_req`` low)
     - No transfer. A request raised during the reset waits with ``rp_ack`` low and
       is performed once after it.
     - No transfer. ``rp_ack`` stays low.
   * - request up, access not yet performed
     - The internal request is withdrawn. The transfer is performed once after the
       reset, on the reset register values.
     - The rp side forgets the transfer. If the request had not reached the clk side it
       is not performed. If it had, the access is performed once.
   * - access performed, ``rp_ack`` not yet seen by the master
     - The access took effect before the reset and was undone by it. ``rp_ack`` stays
       low, and the transfer is performed once more after the reset. A read returns a
       value read after the reset.
     - The access has been performed. The clk side drops its acknowledge when it sees
       the request low, and ``rp_ack`` stays low.
   * - ``rp_ack`` high, ``rp_req`` still high
     - ``rp_ack`` falls at once. If ``rp_req`` is low on the first rp_clk edge after
       ``clk_up`` is set again, the transfer ends there, and a write is undone by the
       reset. If it is still high on that edge, the transfer is performed once more
       after the reset and ``rp_ack`` rises again.
     - ``rp_ack`` falls. The transfer is complete.
   * - release (``rp_req`` low, ``rp_ack`` high)
     - ``rp_ack`` falls. Nothing is replayed.
     - ``rp_ack`` falls. Nothing is replayed.

After ``rp_rst_n`` ends, a request is first held until the clk side has dropped any
acknowledge left from before the reset, so an old acknowledge is never taken for a new
one while ``clk`` runs. With ``clk`` stopped, an access that the clk side has already
started is acknowledged once ``clk`` runs again, and that acknowledge ends the master's
first transfer after the reset, so that transfer repeats the last one. A master that was reset cannot know whether its last transfer was performed and
repeats it. Every register write can be repeated with the same result, and a read has
no side effect, so the repeat is safe.

After ``rst_n`` ends, the first request is performed once ``clk_up`` is set again, which
takes two ``rp_clk`` edges after the clk domain leaves reset. An access raised in the
first rp_clk cycle after either reset ends is therefore delayed, never lost and never
doubled. If ``clk`` is stopped when ``rst_n`` rises, the clk domain stays in reset until
``clk`` has run two cycles, and a request raised meanwhile waits for it.

Test access port
================

The TAP follows the usual JTAG state machine on ``tp_tck``. ``tp_trst_n`` resets it to
Test-Logic-Reset, as do five cycles with ``tp_tms`` high. ``tp_trst_n`` is released
over two ``tp_tck`` edges inside the block, and the TAP ignores ``tp_tms`` on those two
edges, so a tester holds ``tp_tms`` high for them. ``tp_tdi`` is sampled on the
rising edge. ``tp_tdo`` is a register loaded on the rising edge with bit 0 of the shift
register as it is after that edge, while the next state is Shift-IR or Shift-DR, and 0
otherwise. A tester samples ``tp_tdo`` just before each rising edge.

The instruction register has 4 bits and resets to IDCODE. Capture-IR loads 0001.

============  ================  =====  =========================================================
Code          Instruction       DR     Description
============  ================  =====  =========================================================
0001          IDCODE            32     captures 0x1C0A5001
1111          BYPASS            1      captures 0
1000          MBIST_START       1      Update-DR with 1 requests a memory-test run
1001          MBIST_STATUS      16     captures [0] done, [1] busy, [15:2] fail per SRAM
other         BYPASS            1
============  ================  =====  =========================================================

The fail bit of SRAM i is MBIST_STATUS bit 2 + i, with i numbered as follows.

=====  ======================================  =====  ======================================
i      SRAM                                    i      SRAM
=====  ======================================  =====  ======================================
0      ``u_subarray0/u_lag_ram``               7      ``u_subarray2/u_psum_ram0``
1      ``u_subarray0/u_psum_ram0``             8      ``u_subarray2/u_psum_ram1``
2      ``u_subarray0/u_psum_ram1``             9      ``u_subarray3/u_lag_ram``
3      ``u_subarray1/u_lag_ram``               10     ``u_subarray3/u_psum_ram0``
4      ``u_subarray1/u_psum_ram0``             11     ``u_subarray3/u_psum_ram1``
5      ``u_subarray1/u_psum_ram1``             12     ``u_capture_ram0``
6      ``u_subarray2/u_lag_ram``               13     ``u_capture_ram1``
=====  ======================================  =====  ======================================

Memory-test handshake
---------------------

An Update-DR of MBIST_START with 1 raises a request in the ``tp_tck`` domain. It is
synchronized into ``clk``, where ``mbist_ctrl`` starts one run of all 14 engines and
acknowledges, and the TAP side drops the request when it sees the acknowledge. The
scheme is the register port's, with ``tp_tck`` in place of ``rp_clk``: a flag in the
``tp_tck`` domain is cleared asynchronously by the clk domain's synchronized reset and
set over two ``tp_tck`` edges after the clk domain leaves reset, and the clk side acts only on a request it has seen low since its own
reset ended. Done, busy and the 14 fail bits cross into ``tp_tck`` through
synchronizers and are captured by MBIST_STATUS. They are static while read, except at
the end of a run. The fail bits settle one ``clk`` cycle before done rises, so a status
that shows done never shows stale fail bits, but done and busy may be captured one
cycle apart. A run requested while one is busy is acknowledged and ignored. While the
clk domain is in reset the TAP side keeps a requested run pending, withdraws the
request and raises it again when the clk domain is back.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase when the reset starts
     - ``rst_n`` alone (clk domain)
     - ``tp_trst_n`` alone (TAP domain)
   * - idle
     - A running test is abandoned, and done, busy and fail clear. A request raised
       during the reset starts one run after it.
     - The TAP returns to Test-Logic-Reset with IDCODE selected. A running test
       continues.
   * - request up, run not yet started
     - The request is withdrawn and raised again. One run starts after the reset.
     - The request is forgotten. If it had reached the clk side, one run starts.
       Otherwise none.
   * - run started, acknowledge not yet seen by the TAP
     - The run is abandoned by the reset. The request is still up, so one run starts
       after the reset.
     - The run continues to its end. The clk side drops its acknowledge when it sees
       the request low.
   * - acknowledged (request low)
     - The run is abandoned, and done, busy and fail clear. Nothing restarts it.
     - The run continues. Status is read as usual once the TAP is out of reset.

If ``tp_tck`` is stopped while ``rst_n`` pulses, the flag is still cleared, and the
request is withdrawn and raised again once ``tp_tck`` runs. If ``clk`` is stopped when
``rst_n`` rises, a run requested meanwhile starts once ``clk`` has run and the clk domain
has left reset.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register, counter,
state or SRAM in one cycle, or where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - NCO_FREQ or NCO_RATE write in the cycle the refinement loads the loop
     - The register write wins for the state it writes. The load still sets the other
       state (rate = 0 or freq = f_est).
   * - NCO_FREQ write or refinement load in either cycle of a loop update or a tick
     - freq is set and the fraction cleared. The fraction add of that cycle and every
       carry and high half still due to freq are lost. A loop step's rstep still adds
       to rate, unless the load clears it.
   * - NCO_RATE write in the first cycle of a loop update
     - The write wins, and rstep is lost. The frequency part goes on.
   * - NCO_RATE write in a tick cycle
     - The tick adds the old rate, and the sign it passes to freq is the old one.
   * - Loop update due in a tick cycle
     - Cannot happen. The update starts one cycle later, in the tick's second cycle.
   * - Hit of the selected beam whose index n lies below n0 + L + 127 after a
       refinement load or an NCO_FREQ write (specification, Tracking loop)
     - No loop update. A second write or load, or a detection that selects another
       beam, starts the hold again. A restart ends it. An NCO_RATE write holds
       nothing.
   * - Hit of the selected beam with FRAME_LEN nonzero (specification, Frame gate)
     - Taken only when the gate is armed, the hit's index lies within GATE of the
       expected peak and the hold does not hold it. A hit in the gate moves the expected
       peak to its own index plus FRAME_LEN, taken or held. A hit outside the gate is
       not taken, and one past the gate moves the expected peak on by FRAME_LEN, as any
       correlation of the beam there does.
   * - Hit of the selected beam in the cycle of a detection, a restart or a FRAME
       write
     - The hit is judged on FRAME and the gate as they were in that cycle. The
       detection arms the gate, the restart or the FRAME write disarms it, and where a
       detection meets a restart or a FRAME write the gate stays disarmed.
   * - FRAME write
     - Not forwarded and not held back for a sample. It restarts nothing, leaves the
       hold alone and disarms the gate until the next detection.
   * - FRAME write during a memory test, or while the capture is armed, capturing or
       refining
     - Stored. The gate is disarmed (during a test it is disarmed already), and the
       capture and refinement are not affected.
   * - NCO_FREQ read while the oscillator updates
     - The value before the update of that cycle is returned. A tick or loop step
       changes freq only in its second cycle.
   * - CLEAR in the cycle a counter increments or ALIGN_ERR is set
     - CLEAR wins. The event of that cycle is not counted and ALIGN_ERR reads 0.
   * - Several partitions pulse ``corr_clip`` or ``in_overrun`` in one cycle
     - CLIP_COUNT or OVERRUN increases by the number of pulses.
   * - LAG, SHIFT or COEFF write during a memory test
     - The write is stored and forwarded. It restarts nothing visible, because the end of
       the test restarts the warm-up and the combiner, after which the new value is in
       force.
   * - LAG, SHIFT or COEFF write in the cycle a memory test ends
     - One restart.
   * - LAG write of 0 or above 64
     - Ignored. LAG and FRAMED keep their values, and nothing restarts.
   * - LAG write that changes FRAMED alone
     - An accepted write. It is forwarded, waits for a sample like any LAG write, and
       restarts the partitions and the combiner. The gate is disarmed.
   * - LAG, SHIFT or COEFF write while the capture is armed or running
     - The partitions and combiner restart, and so does the capture's sample index. An
       armed start is kept and is reached counting from the restart. A running capture
       goes on, because it counts its window position apart from the index. The frame
       gate is disarmed.
   * - Two detection events in one cycle
     - Cannot happen. The peak search gives at most one event per cycle.
   * - Detection while capture or refinement is busy or its REF waits
     - DET_IGNORED increments. No beam select, no record, no arming.
   * - Detection while a memory test runs
     - Cannot happen, because the test holds the combiner cleared. An event in the
       cycle the test starts is counted in DET_IGNORED, as above.
   * - CTRL.SEARCH_EN cleared while a peak search is tracking
     - The search is abandoned without a detection event.
   * - Detection while a DET record waits (CAPTURE_EN clear)
     - Beam select happens. The new DET is dropped and DROP_DET increments.
   * - DET offered in the cycle the waiting DET is sent
     - The new DET takes the holding register. Nothing is dropped.
   * - LOOP offered while a LOOP waits, or in the cycle it is sent
     - Replaces the waiting one and DROP_LOOP increments. If the waiting one is sent in
       that cycle, nothing is dropped.
   * - DET, REF and LOOP waiting together
     - Sent in the order DET, REF, LOOP.
   * - Memory-test request while a run is busy
     - Acknowledged and ignored. The run in progress continues.
   * - Memory-test start while the capture is armed, capturing or refining
     - Capture and refinement are aborted. No REF record, no loop load.
   * - Memory-test start while a REF record waits
     - The REF record is kept and sent. The loop load had already happened.
   * - CAP_DELAY write while the capture is armed
     - The armed start is kept.
   * - PRE write during a refinement
     - The order is free. The estimate may use old or new codes, so PRE is written only
       while STATUS[4:2] is 0.
   * - CTRL.CAPTURE_EN cleared while the capture is armed or capturing
     - The capture and its refinement go on. CAPTURE_EN is read only at a detection.
   * - CTRL.LOOP_EN cleared while a refinement runs
     - The loop is loaded only if LOOP_EN is set in the cycle the refinement ends.
   * - Register access and memory-test request in the same cycle
     - Independent. The test does not touch the registers, and CTRL and the
       configuration keep their values.
   * - Partition: cfg LAG word with bit 7 set
     - Accepted when bits [6:0] are 1 to 64, and it sets FRAMED. In release 1.1 the bit
       was ignored.
   * - Partition: sample in the cycle of a restart
     - The sample is accepted as the first of the new run (n = 0), whatever its spacing.
   * - Partition: sample in the cycle of ``mbist_start``
     - Admitted or dropped by the spacing rule, so ``in_overrun`` may pulse, and then
       discarded. Samples presented from the next cycle until the end of the test are
       ignored and pulse nothing.
   * - Partition: samples at the end of a memory test
     - The restart falls in the first cycle in which ``mbist_busy`` is low. The sample in
       the input register then was presented one cycle earlier, so a sample presented in
       the last cycle with ``mbist_busy`` high is the first of the new run (n = 0). Samples
       presented in earlier cycles of the test are ignored and do not pulse ``in_overrun``.
   * - Partition: two samples closer than K cycles
     - The second is dropped and ``in_overrun`` pulses.
   * - Partition: read and write of one SRAM address in one cycle
     - Never. The lag read precedes its write by at least one cycle and a partial-sum
       read its write by at least two, and the wrappers assert it.
