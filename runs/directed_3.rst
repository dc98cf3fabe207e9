Directed bench of the noise floor's rise
========================================

Each beam of the combiner keeps a noise floor that is seeded by the beam's first 16
valid correlations after a restart. Before f9689b1 only a correlation that did not hit
moved the floor, so a floor seeded on silence or on weak noise could not follow a later,
stronger noise: nearly every correlation hit, and the detector fired every few thousand
cycles. Since f9689b1 every correlation after seeding moves the floor, a hit toward
max(int(F), 1) x THRESHOLD / 16, and the floor keeps 16 fraction bits. At the reset
ALPHA of 6 and THRESHOLD 0xFF a floor must rise to a new noise level within 600
correlations of its beam (9,600 clk cycles with four beams in turn). The directed
testbench ``floor_rise_tb`` judges this at the top's ports. It was added at 36e0f84 and
joined to ``scripts/directed_tests.sh`` and ``make check-directed`` at 9ee835d.

The case
--------

The bench runs two variants in one simulation, with a pulse of rst_n between them:

- The configuration of framed tracking is written after a reset: LAG 0xC0 (L 64,
  FRAMED), SHIFT 18, COEFF0..7 of one random preamble, PRE0..7, THRESHOLD 0xFF, ALPHA 6,
  CAP_DELAY 897, LOOP_GAIN 0x0005, REPORT_DIV 1 and FRAME 0. The traffic then starts,
  one beam-sample every four cycles on every subarray bus (beams 0 to 3 in turn), and
  CTRL is written to SEARCH_EN alone. Every register is read back.
- While the floor seeds, the samples are I = Q = 0 (``seeded on zeros``) or uniform
  integer noise of -45 to 44 on I and on Q (``seeded on weak noise``).
- 8,000 cycles after the CTRL write every beam of every subarray switches to uniform
  integer noise of -300 to 299, drawn from one xorshift stream per subarray and beam.
  The longest warm-up is 3,056 cycles, so every floor is seeded well before the switch.
- fe_bsel_valid pulses and DET records on dm_data are counted with their cycle. The run
  fails on any of them in the window below, and on a DET_IGNORED, DROP_DET or OVERRUN
  count or ALIGN_ERR at its end. CORR_COUNT0..3 are read when the window opens and when
  it closes and must follow the samples sent, so a design that makes no correlations
  cannot pass.
- After the window, one preamble of amplitude 800 is added to the noise of beam 2. Its
  first DET record must be of beam 2 with n_peak on the preamble's last sample and
  P of at least 0x0200_0000, and the first fe_bsel_valid must select beam 2.

The noise stays on the preamble's beam, so the positive control meets the floor that the
window judged.

The window
----------

The window opens at the switch plus the settling time, plus the time in which a hit
before it can still come out as a detection, and is held open for 100,000 cycles:

    open  = switch + 16 x settle + 2,048 + 32
    close = open + 100,000

- ``settle`` is the plusarg ``+settle_correlations`` (default 600), in correlations of
  a beam. The 600th sample of a beam after the switch reaches the pins no later than
  16 x 600 cycles after it.
- A search ends 512 combined correlations (2,048 cycles) after the hit that last
  replaced the best.
- The pipeline margin of 32 cycles covers 29 cycles of the RTL: a sample reaches
  ``corr_valid`` 19 cycles after the pins (pocket, fanout and partition registers), its
  hit is judged 6 cycles later in the combiner, and the end of the search shows on
  fe_bsel_valid 2 cycles and on dm_data 4 cycles after that. The positive control
  checks this bound on every run: its fe_bsel_valid came 2,075 cycles and its DET record
  2,077 cycles after the preamble's last sample, at both grades and on every seed.

At the default the window runs from 11,680 to 111,680 cycles after the switch (19,680 to
119,680 after the CTRL write), in which each beam gives about 6,250 correlations. The
runs below were made with a settling count of 400, the figure first planned, which opens
the window 3,200 cycles earlier. The noise floor threshold note found rises of up to 558
correlations in the reference model, so the specification states 600 and the bench's
default follows it; the closing runs of the grades run the bench at that default.

Runs
----

All runs were made at 9ee835d with seeds 1, 2 and 3, clk at the period of the design
file beside each tree, and rp_clk and tp_tck at 50 ns. The mended trees are built from
f9689b1 with ``make g160-src``. The trees before the mend are the same targets built
from 8fe71e2.

::

    make check-directed DIRECTED_SRC=build/g160/src DIRECTED_OUT=build/checks/directed_160
    make check-directed DIRECTED_SRC=build/area/src DIRECTED_OUT=build/checks/directed_140
    scripts/directed_tests.sh build/checks/pre35_160 PRE_TREE/build/g160/src
    scripts/directed_tests.sh build/checks/pre35_140 PRE_TREE/build/area/src

=====================  ========  ===================================  ============
Tree                   clk (ns)  Result                               Wall time
=====================  ========  ===================================  ============
160 MHz before         6.25      FAIL, 3 of 9 runs (floor_rise)       42 s
160 MHz mended         6.25      PASS, 9 runs; noisy tracking PASS    40 s; 6.0 min
140 MHz before         7.1428    FAIL, 3 of 9 runs (floor_rise)       37 s
140 MHz mended         7.1428    PASS, 9 runs; noisy tracking PASS    40 s; 5.5 min
=====================  ========  ===================================  ============

One run of ``floor_rise_tb`` simulates about 251,000 clk cycles and takes 6 to 10 s,
compile included, with four threads. Before the mend ``clk_stop_reset_tb`` and
``noise_floor_tb`` passed on all three seeds on both trees, and only ``floor_rise_tb``
failed. The runs went one after another.

Detections
----------

Detections (DET records, each with its fe_bsel_valid pulse) per seed 1, 2 and 3. None
came before the switch in any run. The counts before the window are shown for
information and are not judged.

=======  ====================  ===============  ===============  ===============  ===============
Grade    Variant               Before the mend                   Mended
-------  --------------------  --------------------------------  --------------------------------
\                              before window    in window        before window    in window
=======  ====================  ===============  ===============  ===============  ===============
160 MHz  seeded on zeros       1, 1, 2          27, 27, 30       1, 1, 1          0, 0, 0
160 MHz  seeded on weak noise  1, 1, 2          27, 31, 29       1, 1, 1          0, 0, 0
140 MHz  seeded on zeros       1, 1, 2          27, 27, 30       1, 1, 1          0, 0, 0
140 MHz  seeded on weak noise  1, 1, 2          24, 31, 28       1, 1, 1          0, 0, 0
=======  ====================  ===============  ===============  ===============  ===============

Before the mend the window saw one detection every 3,200 to 4,200 cycles on average, on
every beam. The first six of the variant seeded on zeros (160 MHz, seed 1) had P of
19,773 to 31,385::

    seeded on zeros: before the switch 0 fe_bsel_valid pulses and 0 DET records, from the switch to the window 1 and 1, in the window 27 and 27
    seeded on zeros: DET beam 3 P 0x00006bc2 n_peak 985 in cycle 17794, in the window
    seeded on zeros: DET beam 0 P 0x00005935 n_peak 1413 in cycle 24630, in the window
    ERROR 738838.0 ns: seeded on zeros: 27 fe_bsel_valid pulses in the window
    ERROR 738838.0 ns: seeded on zeros: 27 DET records in the window
    DIRECTED FAIL floor_rise seed 1 (4 errors)

After the mend (160 MHz, seed 1)::

    seeded on zeros: before the switch 0 fe_bsel_valid pulses and 0 DET records, from the switch to the window 1 and 1, in the window 0 and 0
    seeded on zeros: DET beam 1 P 0x00002d28 n_peak 612 in cycle 11818, before the window
    preamble on beam 2, last sample 7442, seeded on zeros: DET beam 2 P 0x05d7e6e2 n_peak 7442, 2077 cycles after the last sample
    preamble on beam 2, seeded on zeros: fe_bsel_valid beam 2, 2075 cycles after the last sample
    DIRECTED PASS floor_rise seed 1

The positive control passed in every run, before the mend too, with P of 92.8 million
to 104.2 million.

Bad input
---------

With ``+settle_correlations=0`` (window open 2,080 cycles after the switch) the mended
160 MHz tree failed seed 1 in both variants with one DET in the window each, and with
``+settle_correlations=100`` it failed the variant seeded on zeros. At 120 it passed.
These runs used tools/sim.sh by hand in build/checks/floor_dev. Together with the runs
before the mend, they show that the window check fails when a detection falls in it.

The rise of the mended floor
----------------------------

Every mended run gave exactly one detection per variant before the window, 3,400 to
3,900 cycles after the switch (n_peak 590 to 614, P 6,641 to 21,605). A scratch copy of
the bench with hierarchical reads of the combiner (not committed, 160 MHz, seed 1)
showed why. The first 128 correlations of a beam after the switch still hold samples
from before it, and a floor far below the noise grows by at most 15/64 of itself per
hit. Hits went on until 1,934 cycles (about 120 correlations) after the switch. The last
one that replaced the best came about 1,740 cycles after it, and its search ended 2,048
cycles later. The integer part of the
floors was 111 to 530 after 100 correlations, 2,400 to 2,900 after 200, and 2,700 to
4,200 from 300 correlations on, with no hit in either window.

A detection on noise selects a beam like any other, so a rise from silence or from noise
of -45 to 44 to noise of -300 to 299 gives one false fe_bsel_valid and DET record, and with CTRL.CAPTURE_EN
set it would arm a capture on noise. The settling time of the specification allows this.
The RTL is not changed here.

Not checked
-----------

- The floor level itself, since the bench judges the ports. The positive control bounds
  the floor from above only loosely: its peak P of about 1e8 would still hit with a
  floor up to about 1,800 times the settled 3,400.
- A false-alarm rate. Each window holds about 25,000 correlations, so the check
  catches a floor that stays low, not a rate near the 1e-7 per correlation that the
  compass-acq specification (Frame gate) gives for data.
- That 600 correlations is the limit. Seed 1 passed with 120, so the bench shows the
  figure holds with margin but does not find the smallest value.
- A fall from strong to weak noise, other ALPHA and THRESHOLD values, a restart by a
  LAG write between the variants (a pulse of rst_n is used), CAPTURE_EN or LOOP_EN set,
  and gate-level netlists.
