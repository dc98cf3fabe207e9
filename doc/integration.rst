=======================
compass-acq integration
=======================

compass-acq is a hard macro in IHP SG13G2 that runs at 140 MHz. Its outline is
3,838.56 x 2,559.06 um and holds four hardened ``subarray_corr`` partitions of
1,155.84 um square and 14 SRAMs. It takes four subarray sample buses on its west
edge, sends 64-bit result records to the demodulator from its east edge, and has its
clocks, resets, register port and test port on its south edge. VDD and VSS enter
at TopMetal2 taps at three places on each of the north and south edges.

These notes give what the chip must provide around the block. The behaviour of the
ports and registers is defined in the compass-acq interface, and the derivation of
sizes, budgets and margins in the compass-acq specification. Figures name the run
that made them (runs/runs.csv and the run records). They come from release 1.4's
closing run area_close_1 (``make signoff`` from commit 0bb3db2), the whole sign-off of
the partition (part_area_close_1) and of the top (top_area_close_1), and the project's
own checks on the same layouts, unless a row says otherwise.

Releases 1.0 to 1.2 (closing runs close_1 to close_5) share one layout, to which
release 1.1 added the supply taps and release 1.2 the framed ECO (runs/framed_1.rst).
Release 1.3 (runs lp_close_1 and lp_release_1) laid both levels out anew from its RTL
on that outline, with release 1.2's function at every port. Release 1.4 (runs
area_close_1 and area_release_1) lays both levels out anew from its RTL on a smaller
outline derived from its cells, with release 1.3's function at every port. Its
outline, pin places, supply taps, clock insertion delays and drop below are its own,
and so are its hand-off comparisons, which are recorded with area_release_1 (see
Hand-off views).

Outline and pins
================

The block is a rectangle with its origin at the south-west corner, built at R0.
Pin positions are pin centres in the handed-off top of area_close_1 (the tap stage's
``10_taps.def``). The top's pin stage derives them from the partitions' abstract, so
they belong to release 1.4's layout and hold for no other. The hand-off LEF is the
reference for exact shapes.

=====  =====================================================  ==============  ==========================
Edge   Ports                                                  Layers          Position
=====  =====================================================  ==============  ==========================
west   ``fe_sa0..3_iq``, ``_beam``, ``_valid`` (108 in),      Metal3, Metal5  y = 1,185.2 to 1,301.2 um,
       ``fe_bsel_valid``, ``fe_bsel_beam`` (3 out)                            around the west channel
east   ``dm_data``, ``dm_valid`` (65 out), ``dm_ready`` (in)  Metal3, Metal5  y = 1,260.0 to 1,296.1 um
south  ``clk``                                                Metal4          x = 1,296.0 um
south  ``tp_tdi``, ``tp_tck``, ``tp_trst_n``, ``tp_tms``,     Metal2          x = 1,854.7 to 1,918.1 um
       ``tp_tdo``
south  ``rst_n``, ``tp_test_mode``, ``rp_rst_n``              Metal2          x = 1,969.0, 2,080.3,
                                                                              2,232.0 um
south  ``rp_*`` (76, ``rp_clk`` among them), ``tp_scan_en``   Metal2, Metal4  x = 2,248.3 to 2,351.0 um
south  ``tp_scan_in``, ``tp_scan_out`` (60)                   Metal2, Metal4  x = 1,316.2 to 2,562.2 um
north  none (supply taps only)
=====  =====================================================  ==============  ==========================

The west channel between the partitions lies at y = 1,257.9 to 1,297.8 um. Every port
is on the edge that it had in release 1.3 (lp_close_1), and on each edge the ports come
in release 1.3's order: the pin stage keeps the slots that its placer chose for the
smaller die and gives them to the ports in the order of
``flow/compass_acq/pin_order.txt``, which ``scripts/pin_order.py`` generated from release
1.3's top, and the own check ``make area-check-pin-order`` holds the handed-off top to
that order. Where two pins share a place on Metal3 and Metal5 (or Metal2 and Metal4),
the lower layer counts first. A pin's layer is that of its slot, so some pins changed
between Metal3 and Metal5 (or Metal2 and Metal4) against release 1.3, and the positions
are the smaller die's. A chip floorplan drawn for release 1.3's pins keeps its route
order but must be routed again to release 1.4's LEF.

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

===========  ==========  ==========================================  ======================
Clock        Frequency   Use                                         Pin
===========  ==========  ==========================================  ======================
``clk``      140 MHz     data path, registers, memory test           south, x = 1,296.0 um
``rp_clk``   20 MHz      register-port side of the register port     south, x = 2,249.3 um
``tp_tck``   20 MHz      test access port                            south, x = 1,848.0 um
===========  ==========  ==========================================  ======================

The three clocks are asynchronous to each other, and every crossing is inside the
block. In ``shift`` mode all three run at 20 MHz as scan clocks. Each scan chain stays
in one clock's domain, so they need no relation in that mode either.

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

The insertion delays of ``clk`` from the pin, measured flat across both levels on
sign-off's parasitics of release 1.4's closing run area_close_1 (latest register,
midway between the derates), are:

================================  =========  =========  ===========================================
Clock pin group                   slow       fast       Run
================================  =========  =========  ===========================================
top's own registers, latest       2.340 ns   0.976 ns   area_close_1, clock budget check
top's mean arrival                2.136 ns   0.906 ns   area_close_1, as above
partitions' ``clk`` pins, latest  0.981 ns   0.423 ns   area_close_1, as above
partition's tree, pin to flop     1.106 ns   0.462 ns   area_close_1, as above
``fe_bsel_*`` launch flops        0.405 ns   0.162 ns   area_close_1, lead on the mean
                                  ahead      ahead
================================  =========  =========  ===========================================

No typical-corner figure is recorded. Sign-off gives the top's clock arrival as
2.136 ns at the slow corner (top_area_close_1; 2.097 ns in release 1.3's
top_lp_close_1). The ``fe_bsel_*`` launch flops sit on a branch of their own, held
within 0.5 ns of the mean. Their slow-corner lead of 0.405 ns leaves 95 ps of that
window, against 138 ps in release 1.3 (0.362 ns, lp_close_1). The insertion budgets,
derived from the paths they protect, and the project's clock check are in the
compass-acq specification (Clock tree and insertion delay). The check passed on the
layouts of close_1, lp_close_1 and area_close_1.

Port timing
===========

Every data port is constrained against its clock, with a zero minimum delay at every
corner. The outside share is the chip's, measured from the mean clock arrival.

===================================================  ======  ====  ==============  ============  =============
Ports                                                Clock   Dir   Outside,        Outside,      Inside at the
                                                                   ``func``        ``shift``     slow corner
===================================================  ======  ====  ==============  ============  =============
``fe_sa<k>_iq``, ``_beam``, ``_valid``               clk     in    4.643 ns (65%)  25 ns         2.29 ns
``fe_bsel_valid``, ``fe_bsel_beam``                  clk     out   4.643 ns (65%)  25 ns         2.29 ns
``dm_ready``                                         clk     in    2.857 ns (40%)  25 ns         4.07 ns
``dm_data``, ``dm_valid``                            clk     out   2.857 ns (40%)  25 ns         4.07 ns
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``  rp_clk  in    25 ns (50%)     25 ns         24.8 ns
``rp_ack``, ``rp_rdata``                             rp_clk  out   25 ns (50%)     25 ns         24.8 ns
``tp_tms``, ``tp_tdi``                               tp_tck  in    25 ns (50%)     25 ns         24.8 ns
``tp_tdo``                                           tp_tck  out   25 ns (50%)     25 ns         24.8 ns
``tp_scan_in[27:0]``, ``tp_scan_out[27:0]``          clk     both  3.571 ns (50%)  25 ns         3.36 ns
``tp_scan_in[28]``, ``tp_scan_out[28]``              rp_clk  both  25 ns (50%)     25 ns         24.8 ns
``tp_scan_in[29]``, ``tp_scan_out[29]``              tp_tck  both  25 ns (50%)     25 ns         24.8 ns
``rst_n``, ``rp_rst_n``, ``tp_trst_n``               none    in    asynchronous    asynchronous  see Resets
``tp_scan_en``, ``tp_test_mode``                     none    in    held at 0       held at 1     static
===================================================  ======  ====  ==============  ============  =============

The setup uncertainty is 0.21 ns and the hold uncertainty 0.05 ns. Inputs are driven
by ``sg13g2_buf_4`` in the block's constraints and outputs load 20 fF. The chip must
hold each input for at least the hold requirement of the block's model after its
clock edge, since the block repairs its own input hold against a zero minimum delay
only. The front-end beamformer sits across the die, behind the RF floorplan, so the
chip owns 65% of the cycle for the ``fe_`` buses. ``tp_tdo`` is launched on the rising
edge of ``tp_tck``, and the tester samples it just before the next rising edge.

Resets
======

Each reset is active low, asserts asynchronously and is released inside the block over
two edges of its own domain's clock (compass-acq specification, Clocks, resets and
modes). The chip need not align a release with any clock, and no order among the three
is required. Inside the block each reset pin is held to a 7 ns maximum delay to every
flop it reaches, so an assertion takes effect within one ``clk`` period. In test mode
(``tp_test_mode`` = 1) every synchronized reset is held inactive.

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
register port then needs two ``rp_clk`` edges before it accepts a request. The TAP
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

A run takes 2,566 ``clk`` cycles, about 18.3 us at 140 MHz (compass-acq
specification, Memory test), after the request has crossed into ``clk``. One poll of
step 6 is 71 ``tp_tck`` cycles, 3.55 us at 20 MHz. Done and the fail bits stay set until
the next run starts, and a request while a run is busy is ignored. STATUS[8:6] of the
register port show the same busy, done and any-fail.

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
pattern through every chain. On the layouts of area_close_1 the scan checks give 575
to 576 flops in each partition chain and 81 to 1,128 flops in the 30 chains of the
top. No ATPG patterns are delivered.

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
rail. These pins are the sources of sign-off's drop analysis
(``signoff/compass_acq_area.toml``, ``power.sources``), whose points are the pins'
centres. The chip must connect all six VDD pins and all twelve VSS pins. The LEF
gives each rail's shapes as ports of one pin,
so a chip router may join only one of them: the table below is the list that the chip's
power plan must cover. Most current enters at the W/2 taps on the spine's axis, and the
grid's margin does not cover a missing tap.

=====  ==============  ===========================  ==================  =========
Net    Edge            x (um)                       y (um)              Layer
=====  ==============  ===========================  ==================  =========
VDD    north, south    624.76-654.76,               2,532.00-2,559.06,  TopMetal2
                       1,904.28-1,934.28,           0-27.06
                       3,183.80-3,213.80
VSS    north, south    597.76-619.76,               2,532.00-2,559.06,  TopMetal2
                       659.76-681.76,               0-27.06
                       1,877.28-1,899.28,
                       1,939.28-1,961.28,
                       3,156.80-3,178.80,
                       3,218.80-3,240.80
=====  ==============  ===========================  ==================  =========

The ring (``flow/compass_acq/pdn.tcl``) is 30 um wide per rail with 5 um between the
rails, 10 um outside the core. Its north and south sides are TopMetal2 and its west and
east sides TopMetal1. VSS is the outer ring, 27.06 um inside the north and south edges
and 25.32 um inside the west and east edges, and VDD the inner one (area_close_1's
``10_taps.def``). The taps are drawn by a metal-only ECO of the routed top
(``flow/compass_acq/taps.tcl``) ahead of sign-off, and each 40 um opening in the VSS
ring is bridged on TopMetal1 under the finger. The LEF obstructs TopMetal2 everywhere
but on the pins, and every layer below over the whole die. The supply-tap check
(``make area-check-taps``, and with the LEF in ``make handoff``) holds the taps to
this.

Peak power, drop and current density
------------------------------------

At the peak workload the block draws 177.88 mW (run top_area_close_1), which counts
each partition at the 40.92 mW of its run part_area_close_1. Sign-off computes these
at the typical corner in ``func`` from the simulated activity of the testbench's
workload run on the routed netlist, without glitches. The drop limit inside the block is 1.6% per rail at that power (2%
at 1.25 times), split 0.5% inside each partition and 1.1% across the top (compass-acq
specification, IR-drop split), and current density is held to 70% of the DC limit at
1.25 times the power. On release 1.4's layouts (area_close_1) the combined drop
reached 0.554% (VDD) and 0.501% (VSS), against 0.560% and 0.504% in release 1.3
(lp_close_1). The worst current density is 21.2% of the limit at 1.25 times, on a
VSS Metal1 rail in the partition (the project's combined check). The worst on
TopMetal2 is the W/2 VDD finger at 11.9%, and the worst via 3.7% of its limit a cut
(TopVia1 in a partition). The drop from the chip's supply to the taps is the chip's
and is not part of this margin.

The figures per level, rail and layer, the workload that set them and what the grid
would carry beyond it are in `compass-acq peak-workload IR drop and current density
<ir_em.rst>`_, which ``scripts/ir_em_table.py`` generates from the sign-off runs
part_area_close_1 and top_area_close_1 (``make area-ir-em-table``).

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff`` (``HANDOFF``)
from the signed-off layouts. It rebuilds no layout, and a missing input stops it with
a pointer to ``make signoff``. The chip needs the ``compass_acq`` set and the
partition's netlist. The rest of the ``subarray_corr`` set is there for flat timing.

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

Release 1.4's hand-off figures are in runs/area_release_1.rst, and they are not
repeated here. The figures in this paragraph are release 1.3's (run lp_release_1). Its
undriven comparison agreed within 4.3 ps at the top (``tp_`` at the slow corner) and
3.3 ps in the partition, and its driven one within 5.5 ps at the top (``tp_``, slow)
and 8.0 ps in the partition (``mbist_``, slow).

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
the views of release 1.0 (close_1) and of release 1.3 (lp_release_1) every port group
of both levels agreed exactly at all three corners.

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
* The top's DRC ran with the kit's main rules only, as for any block over 10,000 cells.
  The partitions ran with the extra rules.
* The pin antenna figures of the LEF against a chip route.
* The netlist simulations run without delays, and the reset run checked the
  beam-select outputs only at their idle values.
* Scan is checked by shifting every chain. No fault coverage or ATPG patterns exist.
