=======================
compass-acq integration
=======================

compass-acq is a hard macro in IHP SG13G2, planned at 3,810 x 2,540 um. The outline is
fixed at RTL freeze, and the partition's first synthesis points to about
4,200 x 2,800 um (compass-acq specification, Die outline). It
takes four subarray sample buses on its west edge, sends 64-bit result records to the
demodulator on its east edge, and has its register port, test port, clocks and resets
on its south edge. These notes cover what the chip needs to provide around it. The
ports and registers are defined in the compass-acq interface, and the derivations in
the compass-acq specification.

Clocks
======

===========  ==========  ========================================  =================================
Clock        Frequency   Use                                       Pin
===========  ==========  ========================================  =================================
``clk``      140 MHz     everything except the two slow ports      south edge, west side of the spine
``rp_clk``   20 MHz      register port                             south edge, under the spine
``tp_tck``   20 MHz      test access port and scan shift           south edge, under the spine
===========  ==========  ========================================  =================================

The three clocks are asynchronous to each other, and the block needs no phase relation
between them. All crossings are inside the block. In ``shift`` mode all three run at
20 MHz as scan clocks, and each scan chain stays in one clock's domain, so they need not
be related in that mode either.

Port budgets are referred to the clock at the ``clk`` pin. The block's clock tree is
built to these insertion delays, which are the plan's budgets until the clock-tree run
records the values reached:

==============================================  ===========  ===========
Branch                                          slow corner  fast corner
==============================================  ===========  ===========
early branch to the ``fe_bsel_*`` launch flops  1.3 ns       0.6 ns
main tree to top registers                      2.0 ns       0.9 ns
==============================================  ===========  ===========

The Liberty view gives the ``fe_`` and ``dm_`` timing at the pins with these insertion
delays included, so the chip's tree needs no allowance of its own for them. The
beam-select outputs have the tightest budget at 140 MHz, which is why their launch
flops have their own branch.

Resets
======

Each reset is active low and may be asserted asynchronously. The block releases it
synchronously in its own domain through a two-flop synchronizer, so the chip need not
align the release with any clock.

* ``rst_n`` resets the ``clk`` domain: registers, data path, oscillator, combiner,
  capture, refinement and the memory-test controller. The four partitions are reset
  from it inside the block.
* ``rp_rst_n`` resets the register port's ``rp_clk`` side only. The register file is in
  the ``clk`` domain and keeps its values.
* ``tp_trst_n`` resets the TAP. A running memory test continues.

Any reset may be applied alone, at any time. A register-port transfer in flight when
``rst_n`` is asserted is performed once after the reset, and the port never acknowledges
while the ``clk`` domain is in reset. The full outcome for each phase of a transfer is
tabulated in the compass-acq interface (Register port, Reset of one domain alone).
``rst_n`` needs ``clk`` running for two cycles to leave reset. The register port then
needs two ``rp_clk`` edges before it accepts a request.

In test mode (``tp_test_mode`` = 1) every synchronized reset is held inactive.

After ``rst_n`` the block needs no initialization to run. Software should write LAG,
SHIFT, COEFF0..7 and PRE0..7, then THRESHOLD, ALPHA and CAP_DELAY, then set CTRL. Each
LAG, SHIFT or COEFF write restarts the warm-up, so no correlation appears until
L + 127 samples of a beam have passed after the last of them, and no detection until a
further 16 correlations of that beam have seeded its noise floor.

Port timing
===========

The block's constraints use these external delays at every corner. The minimum delay
is zero for every port, so the external logic must hold its outputs for at least the
block's hold requirement after the clock edge at the pin. The block repairs its own
input hold against a zero minimum delay.

==================================  ==========  ============  ============  ====================
Ports                               Clock       Max input     Max output    Left inside at the
                                                delay         delay         slow corner
==================================  ==========  ============  ============  ====================
``fe_sa*_*`` in, ``fe_bsel_*`` out  clk         4.643 ns      4.643 ns      2.29 ns
``dm_ready`` in, ``dm_*`` out       clk         2.857 ns      2.857 ns      4.07 ns
``rp_*``                            rp_clk      25 ns         25 ns         24.8 ns
``tp_*``                            tp_tck      25 ns         25 ns         24.8 ns
``tp_scan_*`` (``shift``)           each chain  25 ns         25 ns         24.8 ns
==================================  ==========  ============  ============  ====================

The input and output drivers are modelled as ``sg13g2_buf_4`` with a 20 fF load.
Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns. The front-end beamformer
sits across the die, behind the RF floorplan, so the chip owns the 4.643 ns
outside the block for the ``fe_`` buses.

``tp_tdo`` is launched on the rising edge of ``tp_tck``. The tester samples it just
before the next rising edge, which gives it the whole 50 ns period less the block's
clock-to-output.

``rst_n``, ``rp_rst_n`` and ``tp_trst_n`` are asynchronous inputs and have no budget.
``tp_scan_en`` and ``tp_test_mode`` are static in each mode.

Front-end and demodulator protocols
===================================

The four sample buses must be in lockstep: the same cycle and the same beam tag on all
four, at most one sample every four cycles. There is no backpressure. STATUS.ALIGN_ERR
shows a lockstep fault, and OVERRUN counts samples that came too soon and were dropped.

The result stream follows AXI-stream rules. ``dm_ready`` may be held low for any time.
The block never stalls on it, and records that cannot wait are counted in DROP_DET and
DROP_LOOP.

Power
=====

VDD and VSS each enter at six TopMetal2 pins from the block's core ring, three on the
north edge and three on the south, centred at W/6, W/2 and 5W/6 of the die width W
(635, 1,905 and 3,175 um from the west edge at the planned width). The chip must
connect every one of the twelve pins. The
block's grid is sized with the taps at W/2 carrying most of the current, so a missing
W/2 tap is not covered by the margin.

The block uses TopMetal2 for power only, and TopMetal1 inside the outline. A chip route
must not cross the block on TopMetal2 or below.

The IR-drop limit inside the block is 1.6% per rail at the peak workload's own power
(2% at 1.25 times), split 0.5% inside each partition and 1.1% across the top. The drop
up to the block's pins is the chip's and is not part of this margin. The peak-workload
power and the drop reached are recorded with the sign-off run. Until that run, no
figure is given here.

Hand-off views
==============

=====================  ==========================================================
View                   Content
=====================  ==========================================================
GDS                    merged layout of the top with the four partitions and the
                       SRAM macros
LEF                    abstract with pins, the TopMetal2 supply pins and
                       obstructions on Metal1 to TopMetal1
Liberty                timing model of the block at the slow, typical and fast
                       corners
netlist                routed Verilog netlist of the top, with the partition
                       netlists
SPEF                   extracted parasitics of the top and of each partition
SDC                    the block's constraints for ``func`` and ``shift``
=====================  ==========================================================

The views are written from the routed databases of both levels. The flow ends at
placement so far, so none of them has been produced yet.

The SRAM macros are RM_IHPSG13_2P_256x32_c2_bm_bist (12) and
RM_IHPSG13_1P_256x32_c2_bm_bist (2) from the PDK. Their timing views at the slow and
fast corners come from the PDK's SRAM library, and a figure that depends on them is
an estimate where only a typical view is used.

Running the memory test over the TAP
====================================

The memory test runs March C- on all 14 SRAMs at once. It needs ``clk`` running and
the ``clk`` domain out of reset. Samples may keep streaming: the correlations stop
during the test, and the warm-up and the combiner restart when it ends. A capture or
refinement in progress is abandoned.

TMS sequences below start and end in Run-Test/Idle. Instructions and data are shifted
least significant bit first, and ``tp_tms`` is 1 with the last bit.

1. Reset the TAP with ``tp_trst_n`` low, or five cycles with ``tp_tms`` high, then one
   cycle with ``tp_tms`` low to reach Run-Test/Idle.
2. Load MBIST_START: ``tp_tms`` 1, 1, 0, 0 to Shift-IR, shift 1000 (``tp_tdi`` 0, 0,
   0, 1), then ``tp_tms`` 1, 0 through Update-IR to Run-Test/Idle.
3. Request a run: ``tp_tms`` 1, 0, 0 to Shift-DR, shift a single 1 with ``tp_tms`` 1,
   then ``tp_tms`` 1, 0. The Update-DR raises the request.
4. Load MBIST_STATUS (1001) as in step 2.
5. Read the status: ``tp_tms`` 1, 0, 0 to Shift-DR, shift 16 bits, then ``tp_tms`` 1,
   0. Bit 0 is done, bit 1 busy, and bit 2 + i the fail flag of SRAM i (the numbering
   is in the compass-acq interface, Test access port).
6. Repeat step 5 until done is 1. The test passes when all 14 fail bits are 0.

Each engine makes one access per ``clk`` cycle and ten per word, so a run takes about
2,560 cycles of ``clk`` (about 18 us at 140 MHz) after the request has crossed into
``clk``. One status read takes about 21 ``tp_tck`` cycles (about 1 us at 20 MHz). A
request while a run is busy is ignored. Done and the fail bits stay set until the next
run starts. STATUS[8:6] of the register port show the same busy, done and any-fail.
