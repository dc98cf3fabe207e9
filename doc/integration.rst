=======================
compass-acq integration
=======================

compass-acq is a hard macro in IHP SG13G2 that holds four hardened ``subarray_corr``
partitions and 14 SRAMs. It takes four subarray sample buses on its west edge, sends
64-bit result records to the demodulator from its east edge, and has its clocks, resets,
register port and test port on its south edge. VDD and VSS enter at TopMetal2 taps at
three places on each of the north and south edges.

The block comes in two speed grades of one function. Release 1.5.2 runs ``clk`` at
160 MHz and release 1.4.2 at 140 MHz. Every port, register, record and port cycle of
release 1.5.2 is release 1.4.2's, and a beam-sample still takes four ``clk`` cycles, so
each beam runs at 10 Msps in release 1.5.2 and 8.75 Msps in release 1.4.2. Each release
has a layout of its own, so its outline, pin places, supply taps, insertion delays, drop
and hand-off views belong to it alone. Releases 1.5.2 and 1.4.2 are releases 1.5 and 1.4
with three faults of the top mended (Resets, and the compass-acq specification, Combiner
and detection). Their partitions are those of releases 1.5 and 1.4, byte for byte, and
their tops were laid out anew. Where a figure below names release 1.5 or 1.4 alone, it
is a partition's, which holds for 1.5.2 and 1.4.2 too, or a step of how the grade's
layout was reached.

=========================================  ============================  ============================
Item                                       Release 1.5.2, 160 MHz        Release 1.4.2, 140 MHz
=========================================  ============================  ============================
``clk`` period                             6.25 ns                       7.1428 ns
beam rate                                  10.0 Msps                     8.75 Msps
outline                                    3,929.28 x 2,619.54 um        3,838.56 x 2,559.06 um
partition                                  1,186.08 um square            1,155.84 um square
                                           (39 steps of 30.24 um)        (38 steps)
supply taps, x of each group               654.88, 1,964.64, 3,274.40    639.76, 1,919.28, 3,198.80
                                           um                            um
insertion delay, top's registers, latest   2.108 ns slow, 0.908 ns fast  2.170 ns slow, 0.972 ns fast
peak power of a partition                  47.11 mW                      40.92 mW
peak power of the block                    205.08 mW                     178.49 mW
combined drop, VDD and VSS                 0.633% and 0.609%             0.555% and 0.502%
closing run                                r152_close_1                  r142_close_1
=========================================  ============================  ============================

These notes give what the chip must provide around the block. The behaviour of the
ports and registers is defined in the compass-acq interface, and the derivation of
sizes, budgets and margins in the compass-acq specification, whose section 160 MHz
grade gives the figures that change with the period. Figures name the run that made
them (runs/runs.csv and the run records). Release 1.5.2's come from its closing run
r152_close_1 (``make signoff`` from commit 515aa6b), the whole sign-off of the partition
(part_r152_close_1) and of the top (top_r152_close_1), the project's own checks on the
same layouts (``make g160-own-checks``), and ``make handoff`` on that build
(r152_release_1). Release 1.4.2's come from its closing run r142_close_1 (``make
signoff-1.4`` from the same commit), part_r142_close_1, top_r142_close_1, the own checks
on those layouts and ``make handoff HANDOFF_RELEASE=1.4`` on that build (r142_release_1;
runs/floor_close_1.rst). Where a section gives one set of figures, they are release
1.5.2's, and everything that names no release holds for both.

Releases 1.0 to 1.2 (closing runs close_1 to close_5) share one layout, to which
release 1.1 added the supply taps and release 1.2 the framed ECO (runs/framed_1.rst).
Release 1.3 (runs lp_close_1 and lp_release_1) laid both levels out anew from its RTL
on that outline, with release 1.2's function at every port. Release 1.4 (runs
area_close_1 and area_release_1) lays both levels out anew from its RTL on a smaller
outline derived from its cells, with release 1.3's function at every port. Its
hand-off comparisons are recorded with area_release_1.

Layout of release 1.5
=====================

Release 1.5 is release 1.4's RTL, synthesized and laid out anew at ``clk`` 6.25 ns.
Its one patch (``eco/g160``) changes only the simulation checks of the two-port SRAM
wrapper, which now start with the first reset. Synthesis at 6.25 ns needs 3.5% more
cell area than release 1.4, so the partition's derivation gives 39 steps of 30.24 um,
one more than release 1.4, which makes a core of 1,179.36 um and a die of 1,186.08 um.
The top's die follows from it, 3,929.28 x 2,619.54 um, with the same margins and ring
as release 1.4. The partitions' origins are at x = 100.32 and 2,642.88 um and
y = 102.06 and 1,328.04 um, with ``u_subarray0`` and ``u_subarray2`` in the north row.

The partition routes to 53.0% utilization (448,861 um2 of cells and 288,800 um2 of
SRAMs), and it closes with a setup repair on sign-off's parasitics after routing. The
top places with routability as well as timing and repairs setup at global route in up
to three rounds, with every signal net held to a 0.8 ns slew there. The partitions'
``rst_n`` pins take a branch of their own from a copy of the reset's driving gate. In
release 1.5.2 the top closed at global route before the first round (+0.154 ns in the
flow's timing). Its routed ECO may step down delay cells that the hold repair stacked
on a path short of setup (``ECO_HOLD_TRIM``, 0.1 ns of hold kept). No net is over a
load or slew limit, the open antenna check names no gate, and the tap stage draws the
supply taps as in release 1.4. Sign-off gives these slacks at 6.25 ns:

======================  ============  ===========  ==========================================
Level                   Setup, slow   Hold, fast   Run
======================  ============  ===========  ==========================================
``subarray_corr``       +0.172 ns     +0.088 ns    part_r152_close_1
``compass_acq``         +0.153 ns     +0.070 ns    top_r152_close_1
across both levels      +0.152 ns     +0.057 ns    r152_close_1, flat timing check
======================  ============  ===========  ==========================================

The worst setup path is inside the refinement (``u_refine.iteration[1]`` to
``u_refine.work_y[21]``) and the worst hold path a scan input (``tp_scan_in[26]`` into
the register file), at both levels' checks alike. Release 1.5's top had +0.149 ns and
+0.077 ns (top_g160_close_1) and release 1.5.1's +0.105 ns and +0.048 ns
(top_r151_close_1). At 140 MHz release 1.4.2's top gives +0.183 ns and +0.088 ns
(top_r142_close_1; release 1.4: +0.218 and +0.075 ns, release 1.4.1: +0.287 and
+0.082 ns), and the flat check +0.279 ns and +0.088 ns.

The attempts that led to these settings, and the classes of path behind each slack,
are recorded in Layout attempts of release 1.5 at 160 MHz and, for the mended tops, in
Layouts of the mended top and Layouts of the top with the mended noise floor.

Outline and pins
================

The block is a rectangle with its origin at the south-west corner, built at R0.
Pin positions are pin centres in each release's top after the tap stage
(``10_taps.def`` of r152_close_1 and of r142_close_1). The top's pin stage derives
them from the partitions' abstract and the placement, so they belong to one layout and
hold for no other: each mended top moved some of them from the release before.
The hand-off LEF is the reference for exact shapes.

=====  =====================================================  ==============  ============================  ==========================
Edge   Ports                                                  Layers (1.5.2)  Position, release 1.5.2       Position, release 1.4.2
=====  =====================================================  ==============  ============================  ==========================
west   ``fe_sa0..3_iq``, ``_beam``, ``_valid`` (108 in),      Metal3, Metal5  y = 1,242.4 to 1,331.4 um,    y = 1,247.4 to 1,301.2 um,
       ``fe_bsel_valid``, ``fe_bsel_beam`` (3 out)                            around the west channel       around the west channel
east   ``dm_data``, ``dm_valid`` (65 out), ``dm_ready`` (in)  Metal3, Metal5  y = 1,285.2 to 1,322.2 um     y = 1,260.0 to 1,290.2 um
south  ``clk``                                                Metal4          x = 1,326.2 um                x = 1,296.0 um
south  ``tp_tdi``, ``tp_tck``, ``tp_trst_n``, ``tp_tms``,     Metal2          x = 1,999.7 to 2,153.3 um     x = 1,890.2 to 2,092.8 um
       ``tp_tdo``
south  ``rst_n``, ``tp_test_mode``, ``rp_rst_n``              Metal2          x = 2,225.3, 2,289.6,         x = 2,160.0, 2,168.6,
                                                                              2,299.2 um                    2,210.9 um
south  ``rp_*`` (76, ``rp_clk`` among them), ``tp_scan_en``   Metal2, Metal4  x = 2,305.9 to 2,405.8 um,    x = 2,258.9 to 2,383.7 um
                                                                              and 2,589.1 um for
                                                                              ``rp_rdata[15]``, ``[18]``
south  ``tp_scan_in``, ``tp_scan_out`` (60)                   Metal2, Metal4  x = 1,346.9 to 2,622.7 um     x = 1,316.2 to 2,562.2 um
north  none (supply taps only)
=====  =====================================================  ==============  ============================  ==========================

The west channel between the partitions lies at y = 1,288.1 to 1,328.0 um in release
1.5.2 (1,257.9 to 1,297.8 um in release 1.4.2). The two ``fe_bsel_beam`` pins stand
below it in both releases (y = 1,242.4 and 1,245.7 um in release 1.5.2). The reset pins
and the five JTAG pins are on Metal2 alone. In release 1.5.2 ``rp_rdata[15]`` and
``rp_rdata[18]`` stand about 183 um east of the rest of the register port, so a chip
route must reach out to them.

Every port is on the edge that it had in release 1.3 (lp_close_1), and on each edge the
ports come in release 1.4's order, which is release 1.3's. The pin stage keeps the slots
that its placer chose for the die and gives them to the ports in the order of
``flow/compass_acq/pin_order.txt``, which ``scripts/pin_order.py`` generated from
release 1.3's top. The own check holds the handed-off top to that order (``make
g160-check-pin-order``, PIN-ORDER PASS 323 pins in r152_close_1, and ``make
area-check-pin-order`` in r142_close_1). Where two pins share a place on Metal3 and
Metal5 (or Metal2 and Metal4), the lower layer counts first. A pin's layer is that of
its slot, so some pins change between Metal3 and Metal5 (or Metal2 and Metal4) from one
release to the next. A chip floorplan drawn for release 1.4's or 1.5's pins keeps its
route order but must be routed again to release 1.4.2's or 1.5.2's LEF.

Layers and keep-outs
--------------------

The block owns every routing layer over its whole outline. Its partitions route on
Metal1 to Metal5 and use TopMetal1 for their supply straps, the top routes signals up
to TopMetal1 outside the partitions, and TopMetal2 carries power only, in horizontal
strap pairs of 30 um at a 100 um pitch across the whole die. The top's LEF is written
by ``write_abstract_lef -bloat_occupied_layers`` (``flow/compass_acq/taps_lef.tcl``),
which obstructs each layer that the block uses over the whole outline, pins and
supply taps included, and ``make handoff`` fails unless each of Metal1 to TopMetal2
has an obstruction. No chip wire may cross the block on any layer. Signal pins reach
the die edge, and no halo is required beyond the outline. The spacing between the
block's shapes and the chip's is left to the chip's DRC on the merged GDS.

Clocks
======

===========  =============  =============  ====================================  ===============  ===============
Clock        Release 1.5.2  Release 1.4.2  Use                                   Pin, 1.5.2       Pin, 1.4.2
===========  =============  =============  ====================================  ===============  ===============
``clk``      160 MHz        140 MHz        data path, registers, memory test     x = 1,326.2 um   x = 1,296.0 um
``rp_clk``   20 MHz         20 MHz         register-port side of the register    x = 2,313.6 um   x = 2,279.0 um
                                           port
``tp_tck``   20 MHz         20 MHz         test access port                      x = 2,131.2 um   x = 1,891.2 um
===========  =============  =============  ====================================  ===============  ===============

The three clocks are asynchronous to each other, and every crossing is inside the
block. In ``shift`` mode all three run at 20 MHz as scan clocks. Each scan chain stays
in one clock's domain, so they need no relation in that mode either.

Release 1.5 times ``rp_clk`` at 43.75 ns in ``func`` mode, seven ``clk`` periods, and
keeps the register port's outside budget at 25 ns. The locked testbench makes
``rp_clk`` from ``clk`` at seven ``clk`` periods in its workload run, and sign-off's
power check times no clock of the workload faster than the constraints do. Both sides
of the port are held tighter than at 20 MHz, so a chip that runs ``rp_clk`` at 20 MHz,
as with release 1.4, stays within what was signed off (compass-acq specification,
160 MHz grade).

The oscillator's units follow ``clk``. One NCO_FREQ LSB is 9.5367 Hz and one NCO_RATE
LSB 0.3553 Hz/s in release 1.5, against the 8.3447 Hz and 0.2720 Hz/s of release 1.4
that the register map of the compass-acq interface gives. Software that converts these
registers to Hz must therefore take the grade's clock (compass-acq specification,
160 MHz grade, Oscillator units).

Insertion delay
---------------

One tree from the ``clk`` pin clocks the top's registers and, through the partitions'
``clk`` pins, their registers, balanced so that both levels are clocked together. The
port budgets below count from the mean clock arrival at the block's own registers, not
from the ``clk`` pin (compass-acq specification, Clock tree and insertion delay). The
chip must therefore balance its tree to the block's insertion delay, so that the
block's registers are clocked with the chip registers that talk to them. The block's Liberty
views carry that delay as clock-tree arcs (minimum and maximum clock-tree path) on
each clock pin, which a chip's tree builder can take as the block's own latency.

The insertion delays of ``clk`` from the pin are measured flat across both levels on
sign-off's parasitics (latest register, midway between the derates), by the clock
budget check of r152_close_1 for release 1.5.2 and of r142_close_1 for release 1.4.2.
The budgets are the specification's at each period (6.25 ns and 7.1428 ns):

================================  =========  =========  ==============  =========  =========  ==============
Clock pin group                   1.5.2      1.5.2      1.5.2           1.4.2      1.4.2      1.4.2
                                  slow       fast       budget          slow       fast       budget
================================  =========  =========  ==============  =========  =========  ==============
top's own registers, latest       2.108 ns   0.908 ns   7.9 / 3.5 ns    2.170 ns   0.972 ns   9.3 / 4.2 ns
top's mean arrival                1.922 ns   0.826 ns                   2.036 ns   0.871 ns
partitions' ``clk`` pins, latest  0.694 ns   0.336 ns   11.4 / 5.2 ns   0.886 ns   0.409 ns   13.9 / 6.3 ns
partition's tree, pin to flop     1.217 ns   0.540 ns   8.8 / 4.0 ns    1.111 ns   0.469 ns   10.5 / 4.7 ns
``fe_bsel_*`` launch flops,       0.414 ns   0.191 ns   0.5 ns          0.389 ns   0.171 ns   0.5 ns
lead on the mean
================================  =========  =========  ==============  =========  =========  ==============

No typical-corner figure is recorded. The flat session gives the top's mean clock
arrival as 1.922 ns at the slow corner in release 1.5.2 (r152_close_1) and 2.036 ns in
release 1.4.2 (r142_close_1), against 1.963 ns in release 1.5 and 2.136 ns in release
1.4. The ``fe_bsel_*`` launch flops sit on a branch of their own, held within 0.5 ns of
the mean. The clock stage places the branch to lead the mean by 0.30 to 0.45 ns at the
slow corner on placement's estimates (0.375 ns in release 1.5.2), and on sign-off's
parasitics the routed tree moves the mean later: the slow-corner lead of 0.414 ns in
release 1.5.2 leaves 86 ps of that window, and 0.389 ns in release 1.4.2 leaves 111 ps
(release 1.5.1: 6 ps, release 1.4.1: 48 ps, release 1.5: 133 ps, release 1.4: 95 ps).
At the fast corner the late mean less the early branch is 0.264 ns in release 1.5.2 and
0.250 ns in release 1.4.2, under the 0.301 ns that the ``fe_bsel_*`` hold allows. The derivation of the budgets and the project's clock
check are in the compass-acq specification (Clock tree and insertion delay, and 160 MHz
grade, Clock budgets). The check passed on the layouts of close_1, lp_close_1,
area_close_1, r141_close_1 and r142_close_1 at 7.1428 ns and on those of g160_close_1,
r151_close_1 and r152_close_1 at 6.25 ns (CLOCK-BUDGET PASS).

Port timing
===========

Every data port is constrained against its clock, with a zero minimum delay at every
corner. The outside share is the chip's, measured from the mean clock arrival. The
inside share is what the block keeps at the slow corner after the setup uncertainty.

===================================================  ======  ====  ================  =======  ================  =======  =========
Ports                                                Clock   Dir   Outside,          Inside,  Outside,          Inside,  Outside,
                                                                   ``func``, 1.5     1.5      ``func``, 1.4     1.4      ``shift``
===================================================  ======  ====  ================  =======  ================  =======  =========
``fe_sa<k>_iq``, ``_beam``, ``_valid``               clk     in    4.063 ns (65%)    1.98 ns  4.643 ns (65%)    2.29 ns  25 ns
``fe_bsel_valid``, ``fe_bsel_beam``                  clk     out   4.063 ns (65%)    1.98 ns  4.643 ns (65%)    2.29 ns  25 ns
``dm_ready``                                         clk     in    2.500 ns (40%)    3.54 ns  2.857 ns (40%)    4.07 ns  25 ns
``dm_data``, ``dm_valid``                            clk     out   2.500 ns (40%)    3.54 ns  2.857 ns (40%)    4.07 ns  25 ns
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``  rp_clk  in    25 ns             18.5 ns  25 ns (50%)       24.8 ns  25 ns
``rp_ack``, ``rp_rdata``                             rp_clk  out   25 ns             18.5 ns  25 ns (50%)       24.8 ns  25 ns
``tp_tms``, ``tp_tdi``                               tp_tck  in    25 ns (50%)       24.8 ns  25 ns (50%)       24.8 ns  25 ns
``tp_tdo``                                           tp_tck  out   25 ns (50%)       24.8 ns  25 ns (50%)       24.8 ns  25 ns
``tp_scan_in[27:0]``, ``tp_scan_out[27:0]``          clk     both  3.125 ns (50%)    2.92 ns  3.571 ns (50%)    3.36 ns  25 ns
``tp_scan_in[28]``, ``tp_scan_out[28]``              rp_clk  both  25 ns             18.5 ns  25 ns (50%)       24.8 ns  25 ns
``tp_scan_in[29]``, ``tp_scan_out[29]``              tp_tck  both  25 ns (50%)       24.8 ns  25 ns (50%)       24.8 ns  25 ns
``rst_n``, ``rp_rst_n``, ``tp_trst_n``               none    in    asynchronous                                          asynchronous
``tp_scan_en``, ``tp_test_mode``                     none    in    held at 0                                             held at 1
===================================================  ======  ====  ================  =======  ================  =======  =========

The ``rp_clk`` rows of release 1.5 are timed at 43.75 ns in ``func``, so 25 ns outside
leaves 18.5 ns inside, and at 50 ns in ``shift``. The resets are described under
Resets. The setup uncertainty is 0.21 ns and the hold uncertainty 0.05 ns in both
releases. Inputs are driven by ``sg13g2_buf_4`` in the block's constraints and outputs
load 20 fF. The chip must hold each input for at least the hold requirement of the
block's model after its clock edge, since the block repairs its own input hold against
a zero minimum delay only. The front-end beamformer sits across the die, behind the RF
floorplan, so the chip owns 65% of the cycle for the ``fe_`` buses. ``tp_tdo`` is
launched on the rising edge of ``tp_tck``, and the tester samples it just before the
next rising edge.

Resets
======

Each reset is active low, asserts asynchronously and is released inside the block over
two edges of its own domain's clock (compass-acq specification, Clocks, resets and
modes). The chip need not align a release with any clock, and no order among the three
is required. Inside the block each reset pin is held to a maximum delay to every flop
it reaches, 6.25 ns (one ``clk`` period) in release 1.5 and 7 ns in release 1.4. An
assertion therefore takes effect within one ``clk`` period in both releases. In test
mode (``tp_test_mode`` = 1) every synchronized reset is held inactive.

=============  =========================================  ==========================================
Reset          Resets                                     Leaves alone
=============  =========================================  ==========================================
``rst_n``      the ``clk`` domain: registers, the four    the register port's ``rp_clk`` side and the
               partitions, oscillator, combiner,          TAP
               capture, refinement, loop, result stream
               and the memory-test controller, which
               abandons a running test
``rp_rst_n``   the register port's ``rp_clk`` side        the register file and everything in ``clk``
``tp_trst_n``  the TAP, to Test-Logic-Reset with IDCODE   a running memory test, which continues
=============  =========================================  ==========================================

Any reset may be applied alone at any time. A transfer in flight is never replayed
twice or torn, and the outcome in each phase is tabulated in the compass-acq interface
(Register port, Reset of one domain alone, and Test access port, Memory-test
handshake). ``rst_n`` needs ``clk`` running for two cycles to leave reset, and the
register port then needs two ``rp_clk`` edges before it accepts a request. If ``clk`` is
stopped when ``rst_n`` rises, a register access or memory-test request raised meanwhile
waits and is performed once after ``clk`` runs. The TAP
ignores ``tp_tms`` on the two ``tp_tck`` edges that release ``tp_trst_n``, so the
tester holds ``tp_tms`` high for them.

After ``rst_n`` the block needs no further initialization to run. Software writes
LAG, SHIFT, COEFF0..7 and PRE0..7, then THRESHOLD, ALPHA and CAP_DELAY, and sets CTRL
last (compass-acq interface, Register map).

Framed tracking
===============

Release 1.2 lets the loop track a preamble that is framed by data (compass-acq
specification, Framed window, Frame gate and Framed tracking). ID reads 0xC0A5_0003
where the window and the gate are present. To track framed traffic, software writes
LAG with bit 7 (FRAMED) set, COEFF0..7 of a single preamble, FRAME with the frame
length and the gate's width, THRESHOLD 0xFF and LOOP_GAIN from the specification's
table for framed traffic (0x0005 at a frame of 1,024 samples), and sets CTRL last. It
clears SEARCH_EN once the DET record is out. The specification gives the whole
sequence. A FRAME write, and every restart (a LAG,
SHIFT or COEFF write or a memory test), disarms the gate, and the loop takes no update
until a detection arms it again. With FRAMED clear and FRAME_LEN 0 the block behaves as
release 1.1 in every respect but ID.

Note that bit 7 of a LAG write now sets FRAMED. Chip software written for release 1.1
must write that bit as 0. The partitions' cfg bus changes in the same way: a cfg LAG
word with bit 7 set, which release 1.1 accepted with the bit ignored, now sets FRAMED.
Anyone driving a ``subarray_corr`` partition directly must therefore keep cfg_wdata[7]
at 0 for the release 1.1 correlation (compass-acq interface, Partition ports).

Test
====

Test access port
----------------

The TAP follows the usual JTAG state machine on ``tp_tck``. Its instruction register
has 4 bits and resets to IDCODE. Instructions and data are shifted least significant
bit first, ``tp_tdi`` is sampled on the rising edge, and ``tp_tdo`` is 0 outside
Shift-IR and Shift-DR.

============  ================  =====  =============================================
Code          Instruction       DR     Use
============  ================  =====  =============================================
0001          IDCODE            32     captures 0x1C0A5001
1111          BYPASS            1      captures 0, as does every unlisted code
1000          MBIST_START       1      Update-DR with 1 requests a memory-test run
1001          MBIST_STATUS      16     [0] done, [1] busy, [15:2] fail of SRAM 0 to 13
============  ================  =====  =============================================

The SRAM numbering of the fail bits is in the compass-acq interface (Test access
port).

Memory test
-----------

The memory test runs March C- on all 14 SRAMs at once. It needs ``clk`` running and
the ``clk`` domain out of reset. Samples may keep streaming. The correlations stop
during the test, and the warm-up and combiner restart when it ends. A capture or
refinement in progress is abandoned. The sequence below is the one that the netlist
check (``make check-mbist-netlist``) drives through ``tb/checks/tap_master.sv``. The
tester changes ``tp_tms`` and ``tp_tdi`` on the falling edge of ``tp_tck`` and strobes
``tp_tdo`` just before the rising edge. Every step starts and ends in Run-Test/Idle.

1. Release ``rst_n`` and ``tp_trst_n`` with ``tp_tms`` high, and wait 20 ``clk``
   cycles.
2. Reset the TAP: ``tp_tms`` 1, 1, 1, 1, 1, then 0.
3. Load MBIST_START: ``tp_tms`` 1, 1, 0, 0 to Shift-IR, shift 1000 with ``tp_tdi``
   0, 0, 0, 1 and ``tp_tms`` 0, 0, 0, 1, then ``tp_tms`` 1, 0.
4. Request a run: ``tp_tms`` 1, 0, 0 to Shift-DR, shift a single 1 with ``tp_tms``
   1, then ``tp_tms`` 1, 0. The Update-DR raises the request.
5. Load MBIST_STATUS (1001, ``tp_tdi`` 1, 0, 0, 1) as in step 3.
6. Poll: 50 cycles in Run-Test/Idle with ``tp_tms`` 0, then ``tp_tms`` 1, 0, 0 to
   Shift-DR, shift 16 bits with ``tp_tms`` 1 on the last, then ``tp_tms`` 1, 0. Repeat
   until bit 0 (done) reads 1.
7. Wait 10 cycles and read the status once more as in step 6, because done may be
   captured one ``clk`` cycle before busy falls. The test passes when done is 1, busy
   is 0 and bits 15 to 2 are all 0.

A run takes 2,566 ``clk`` cycles, about 16.0 us at 160 MHz and 18.3 us at 140 MHz
(compass-acq specification, Memory test), after the request has crossed into ``clk``.
One poll of step 6 is 71 ``tp_tck`` cycles, 3.55 us at 20 MHz. Done and the fail bits
stay set until the next run starts, and a request while a run is busy is ignored.
STATUS[8:6] of the register port show the same busy, done and any-fail.

Scan
----

Every flop is a scan flop. For shift, ``tp_scan_en`` and ``tp_test_mode`` are held at
1 and all three clocks run at 20 MHz. The block has 30 chains, each in one clock's
domain, so no lock-up latches are needed.

=====================  ======================================  ========
Bits                   Chains                                  Clock
=====================  ======================================  ========
[6k+5:6k], k = 0..3    the six chains of ``u_subarray<k>``     clk
[27:24]                the top's four ``clk`` chains           clk
[28]                   the top's ``rp_clk`` chain              rp_clk
[29]                   the top's ``tp_tck`` chain              tp_tck
=====================  ======================================  ========

``tp_scan_out`` uses the same map (compass-acq interface, Scan map). The chain lengths
are traced from the routed netlists by ``make check-scan-top``, which also shifts a
pattern through every chain. On the layouts of r152_close_1 and of r142_close_1 the
scan checks give 575 to 576 flops in each partition chain and 81 to 1,179 flops in the
30 chains of the top (both grades). No ATPG patterns are delivered.

Power
=====

Supply taps and ring
--------------------

VDD and VSS each enter at TopMetal2 pins at W/6, W/2 and 5W/6 of the die width on the
north and south edges, in a group VSS | VDD | VSS at each position. The VDD pin is the
end of a 30 um finger that runs from the die edge through an opening in the outer VSS
ring into the inner VDD ring. The VSS tap is split into two 22 um halves, 5 um either
side of the finger, which join the outer ring. Every pin reaches the die edge, so a
straight TopMetal2 strap from beyond the outline lands on it without crossing the other
rail. These pins are the sources of sign-off's drop analysis (``power.sources`` in
``signoff/compass_acq_g160.toml`` and ``signoff/compass_acq_area.toml``), whose points
are the pins' centres. The chip must connect all six VDD pins and all twelve VSS pins.
The LEF gives each rail's shapes as ports of one pin, so a chip router may join only
one of them, and the table below is the list that the chip's power plan must cover.
Most current enters at the W/2 taps on the spine's axis, and the grid's margin does not
cover a missing tap.

Every tap pin runs 27.06 um in from the die edge, at y = 0 to 27.06 um on the south
edge and y = 2,592.48 to 2,619.54 um on the north edge in release 1.5.2 (2,532.00 to
2,559.06 um in release 1.4.2). The x ranges are those of each release's ``10_taps.def``
and of the tap stage's log (``TAPS north`` and ``TAPS south`` lines of r152_close_1 and
r142_close_1). They are releases 1.5's and 1.4's.

=====  ===========================  ===========================  =========
Net    x, release 1.5.2 (um)        x, release 1.4.2 (um)        Layer
=====  ===========================  ===========================  =========
VDD    639.88-669.88,               624.76-654.76,               TopMetal2
       1,949.64-1,979.64,           1,904.28-1,934.28,
       3,259.40-3,289.40            3,183.80-3,213.80
VSS    612.88-634.88,               597.76-619.76,               TopMetal2
       674.88-696.88,               659.76-681.76,
       1,922.64-1,944.64,           1,877.28-1,899.28,
       1,984.64-2,006.64,           1,939.28-1,961.28,
       3,232.40-3,254.40,           3,156.80-3,178.80,
       3,294.40-3,316.40            3,218.80-3,240.80
=====  ===========================  ===========================  =========

The ring (``flow/compass_acq/pdn.tcl``) is 30 um wide per rail with 5 um between the
rails, 10 um outside the core. Its north and south sides are TopMetal2 and its west and
east sides TopMetal1. VSS is the outer ring, 27.06 um inside the north and south edges
and 25.32 um inside the west and east edges, and VDD the inner one, in both releases
(``10_taps.def`` of r152_close_1 and of r142_close_1). The taps are drawn by a
metal-only ECO of the routed top (``flow/compass_acq/taps.tcl``) ahead of sign-off,
and each 40 um opening in the VSS ring is bridged on TopMetal1 under the finger. The
LEF obstructs TopMetal2 everywhere but on the pins, and every layer below over the
whole die. The supply-tap check holds the taps to this (``make g160-check-taps``,
SUPPLY-TAPS PASS 12 taps in r152_close_1, ``make area-check-taps`` in r142_close_1, and
with the LEF in ``make handoff``).

Peak power, drop and current density
------------------------------------

Sign-off computes the peak power at the typical corner in ``func`` from the simulated
activity of the testbench's workload run on the routed netlist, without glitches. The
top's figure counts each partition at the power of its own run. The drop limit inside
the block is 1.6% per rail at that power (2% at 1.25 times), split 0.5% inside each
partition and 1.1% across the top (compass-acq specification, IR-drop split), and
current density is held to 70% of the DC limit at 1.25 times the power. Each release
is judged at its own peak power, and the grid and the taps are the same in both.

=================================  =================================  =================================
Figure                             Release 1.5.2 (r152_close_1)       Release 1.4.2 (r142_close_1)
=================================  =================================  =================================
peak power of a partition          47.11 mW (part_r152_close_1)       40.92 mW (part_r142_close_1)
peak power of the block            205.08 mW (top_r152_close_1)       178.49 mW (top_r142_close_1)
drop in a partition, VDD and VSS   1.34 mV and 1.50 mV                1.10 mV and 1.03 mV
drop across the top, VDD and VSS   6.26 mV and 5.80 mV                5.55 mV and 5.00 mV
combined drop, VDD and VSS         0.633% and 0.609%                  0.555% and 0.502%
worst current density at 1.25x     30.8%, VDD Metal1 in the           21.2%, VSS Metal1 in the
                                   partition                          partition
worst on TopMetal2 at 1.25x        13.5%, W/2 VDD finger (south)      11.9%, W/2 VDD finger
worst via at 1.25x                 4.2% a cut, TopVia1 in a           3.7% a cut, TopVia1 in a
                                   partition                          partition
=================================  =================================  =================================

The drops and densities are those of the project's combined check (``scripts/ir_em.py``,
``make g160-check-ir-em`` at 160 MHz) on the ``ir/`` outputs of the whole runs. The
check first confirms that each 1.5.2 run is timed at 6.25 ns and was solved at its own
peak power, and judges it at 58.9 mW and 256.3 mW. Release 1.5 reached 0.630% and 0.608%
(g160_close_1), release 1.4 0.554% and 0.501% (area_close_1) and release 1.3 0.560% and
0.504% (lp_close_1). In release 1.5.2 the partition uses 0.13% of its 0.5% share and the
top 0.52% of its 1.1%. The drop from the chip's supply to the taps is the chip's and is not
part of this margin.

Release 1.4.2's figures per level, rail and layer, the workload that set them and what
the grid would carry beyond it are in `compass-acq peak-workload IR drop and current
density <ir_em.rst>`_, which ``scripts/ir_em_table.py`` generates from the sign-off runs
part_r142_close_1 and top_r142_close_1 (``make area-ir-em-table``). That page has not
been generated for the 160 MHz grade.

Hand-off views
==============

``make handoff`` collects the views of both levels of release 1.5.2 in ``build/handoff``
(``HANDOFF``) from the signed-off layouts and whole runs of the 160 MHz grade. ``make
handoff HANDOFF_RELEASE=1.4`` collects release 1.4.2's views instead, from its layouts
and whole runs at 140 MHz, into ``build/handoff_area``. Neither rebuilds a layout, and a
missing input stops the target with a pointer to ``make signoff`` (``make signoff-1.4``
for release 1.4.2).
Every SDC, and every timing model with it, is written from the release's own sign-off
configurations, and an SDC whose ``clk`` period is not the release's stops the target.
The chip needs the ``compass_acq`` set and the partition's netlist. The rest of the
``subarray_corr`` set is there for flat timing.

===============================  ================================================================
View                             Content and provenance
===============================  ================================================================
``compass_acq.gds``              the top's final GDS with the partitions' and SRAMs' layouts
                                 merged in; ``make handoff`` checks that it holds the handed-off
                                 partition shape for shape in all four instances
``compass_acq.lef``              abstract from the tap stage's database with 323 signal pins, the
                                 18 supply pins (6 VDD, 12 VSS) and obstructions on Metal1 to
                                 TopMetal2, TopMetal2's held 2 um from the pins, checked against
                                 the netlist's ports, sign-off's sources and the tap rule
``compass_acq_MODE_CORNER.lib``  timing model per mode (``func``, ``shift``) and corner (slow
                                 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), written
                                 from the routed netlist and sign-off's SPEF of that corner, with
                                 each partition's model of the same corner and mode
``compass_acq.v``                routed netlist of the top (sign-off's ``layout/final.v``), which
                                 instantiates ``subarray_corr`` four times
``subarray_corr.v``              routed netlist of the partition
``compass_acq_CORNER.spef``      sign-off's extraction of the top per corner, whose slow and fast
                                 files scale the nominal capacitance by 1.12 and 0.88
``subarray_corr_CORNER.spef``    the same for the partition, which a flat session reads at each
                                 instance (``read_spef -path``)
``compass_acq_MODE_CORNER.sdc``  each mode's constraints as sign-off reads them at that corner,
                                 with the register that every port budget counts from named
===============================  ================================================================

The timing models are written from constraints without derates and without driving
cells, so the chip applies its own derates once and its own drivers. The model's
clock arcs count the block's insertion delay from the clock pin. ``make handoff``
fails unless every model agrees with timing of the routed netlists within 20 ps for
setup, hold and clock-to-output at every port group, at the slow and fast corners in
both modes. It judges each model twice: undriven, and with the SDC's driving cells on
every data input (``make handoff-compare-driven``). The reset pins are measured there
and not judged, because their only constraint is a maximum delay that ignores clock
latency. A model's input pin carries the whole capacitance of the port's net, so a
driving cell sees a heavier load than on the routed net. In release 1.2 the top's
model was therefore off by up to 71.9 ps at ``tp_`` and 30.9 ps at ``fe_`` at the slow
corner in the driven form. Since release 1.3 every top input is buffered beside its
pin, so the port's net is short.

The worst differences at the slow corner were these. Releases 1.5.2's and 1.4.2's come
from ``make handoff`` and ``make handoff HANDOFF_RELEASE=1.4`` on the layouts and whole
runs of r152_close_1 and r142_close_1 (r152_release_1 and r142_release_1), release 1.5's
from g160_release_1, and release 1.4's are recorded in Release runs and hand-off of
release 1.4. The partitions' models are those of releases 1.5 and 1.4.

====================  ===================  ===================  ===================  ===================  ===================
Timing model, worst   Release 1.3          Release 1.4          Release 1.5          Release 1.4.2        Release 1.5.2
(slow corner)         (lp_release_1)       (area_release_1)     (g160_release_1)     (r142_release_1)     (r152_release_1)
====================  ===================  ===================  ===================  ===================  ===================
partition, undriven   3.3 ps               2.1 ps               2.2 ps (``corr_``)   2.1 ps (``corr_``)   2.2 ps (``corr_``)
partition, driven     8.0 ps (``mbist_``)  5.0 ps (``scan_``)   4.0 ps (``mbist_``)  5.0 ps (``scan_``)   4.0 ps (``mbist_``)
top, undriven         4.3 ps (``tp_``)     16.8 ps (``tp_``)    5.3 ps (``tp_``)     11.6 ps (``tp_``)              6.8 ps (``tp_``)
top, driven           5.5 ps (``tp_``)     16.8 ps (``tp_``)    8.8 ps (``fe_``)     11.6 ps (``tp_``)              8.5 ps (``fe_``)
====================  ===================  ===================  ===================  ===================  ===================

Release 1.4's ``tp_`` group came within 3.2 ps of the limit, at the partitions' scan
ports (``tp_scan_out[16]``, maximum clock-to-output), release 1.4.1's within 4.1 ps
(``tp_scan_out[14]``, 15.9 ps) and release 1.4.2's within 8.4 ps (``tp_scan_out[13]``, 11.6 ps). The cause lies in the partition's
clock input. In release 1.4 the partition's clock root buffer stands about 457 um in
from its ``clk`` pin, and the partition's slow timing model lumps that wire as
0.0704 pF at the pin (0.0153 pF in release 1.3). Inside the top's model the clock into
every partition therefore arrives about 11 ps later than in the routed netlists, which
moves setup and hold at the partitions' scan inputs by 11.7 ps, and the top model's late
clock-to-output tables add about 6 ps more at the scan outputs.

The 160 MHz grade does not have this offset. Its partition's root buffer stands beside
the ``clk`` pin, about 46 um of wire away, and the handed-off models lump 0.0156 pF
(slow), 0.0157 pF (typical) and 0.0160 pF (fast) at the pin, close to release 1.3's
figure. In release 1.5.2 setup and hold at the scan inputs agree within 1.9 ps, and the
worst of the ``tp_`` group is a maximum clock-to-output of 6.8 ps (``tp_scan_out[4]``).
At the fast corner the top's ``tp_`` group agrees within 2.2 ps in release 1.5.2 and
3.6 ps in release 1.4.2. The top's driven worst in release 1.5.2 is setup and hold at
``fe_sa0_iq[6]`` (8.5 ps), where the undriven model agrees within 0.1 ps, as at every
``fe_`` input.

The handed-off SDC is one file per mode and corner, six for each level
(``compass_acq_func_slow.sdc`` and so on), and it reads no other file. It names the
mode (``::SIGNOFF_MODE``), sets the mode's variables, propagates every clock, and
gives each port delay a ``-reference_pin``. The project's own constraints get that
pin from sign-off's helper ``at_mean_arrival`` in the timing session. With the
corner's netlist and SPEF loaded, the helper takes each register's clock arrival
midway between early and late, leaves out the SRAMs, the partitions, clock gates and
dividers, and returns the register nearest the mean of that clock. OpenSTA then counts
every maximum delay, input or output, from that register's late clock arrival and
every minimum delay from its early one.

``make handoff`` times the project's own constraints for each mode and corner as
sign-off does, on the handed-off netlist and SPEF (the top with the partition's model),
and writes the registers that the helper chose into that corner's file. On release
1.0's layouts (close_1) they were the registers of sign-off's own sessions, and they
differed by corner but not by mode. The names and the latencies behind them belong to
the delivered layout, so each file is valid only with the handed-off netlist and SPEF of
its corner. After any change of the layout, a metal-only ECO included, the files must
be written again, and a file must never be used at another corner. A receiver needs a
timer that takes ``-reference_pin`` on port delays (OpenSTA does) and the netlist and
SPEF loaded. Note that OpenSTA fails some time after an input delay with a reference
pin is replaced or removed, so other budgets must be written into the file instead.

``make handoff`` then reads each handed-off SDC in OpenSTA with only the handed-off
netlist, SPEF and Liberty and the timer's defaults, and compares it with the session
of the project's own constraints. It fails if the worst setup or hold slack of any
port group differs by more than 1 ps at any corner in either mode, if a session does
not finish, or if any SDC in a level's folder reads a file, runs a program or names
the helper (``HANDOFF-SDC``). The top's resets are measured there and not judged. On
the views of release 1.0 (close_1), of release 1.3 (lp_release_1), of release 1.5
(g160_release_1), of releases 1.5.1 and 1.4.1 (r151_release_1, r141_release_1) and of
releases 1.5.2 and 1.4.2 (r152_release_1, r142_release_1) every
port group of both levels agreed exactly at all three corners.

The SDC is for timing the block itself. At chip level the block is timed by its
Liberty model under the chip's own constraints.

The SRAMs are RM_IHPSG13_2P_256x32_c2_bm_bist (12) and RM_IHPSG13_1P_256x32_c2_bm_bist
(2) from the PDK, whose views the chip takes from the kit.

Not checked
===========

* The drop from the chip's supply to the taps, dynamic drop and current density on
  signal nets. The partitions' TopMetal1 straps carry no current in either level's
  analysis, since they are the partition's ideal sources in its own run and a macro's
  pins in the top's.
* The timing models against the routed netlists at the typical corner.
* Insertion delays at the typical corner.
* The handed-off SDC in timers other than OpenSTA, and the top's SDC with the
  partition's netlist and SPEF in place of its model.
* The top's whole and release runs take the kit's main DRC rules only, as for any block
  over 10,000 cells. The partitions ran with the extra rules. Each top went through the
  extra rules once: release 1.4's in area_drc_1 and release 1.5's in g160_drc_1
  (``signoff/compass_acq_g160_drc.toml``, 862 rules, no marker).
* The pin antenna figures of the LEF against a chip route.
* The netlist simulations run without delays, and the reset run checked the
  beam-select outputs only at their idle values.
* Scan is checked by shifting every chain. No fault coverage or ATPG patterns exist.
