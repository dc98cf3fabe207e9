Directed bench of the beam order at N_LANES 4
=============================================

The combiner keeps one noise floor per beam and reads it for each correlation of that
beam. At N_LANES 4 the front end may present a sample every 2 cycles (K = 2), with any
beam tag, so two correlations of one beam can reach the combiner 2 or 3 cycles apart.
The second is then compared against a floor that the first has not yet written. The
RTL's assertion ``floor_read_after_update`` in ``u_combiner`` marks that case. The
released tops build their partitions at N_LANES 2 (K = 4), where it cannot occur.

The directed testbench ``beam_order_tb`` drives the top with its partitions at N_LANES
4 and judges every detection against the reference model. It failed on the RTL of
e888c6e and passes on the mended RTL of 642d4f9 (After the mend, below). It was added at
0161d15 and runs last in ``make check-directed``.

The case
--------

``scripts/beam_order.sh OUT_DIR SRC_TREE [CLK_NS]`` runs the bench on a release's source
tree (``make check-beam-order``, flow/directed.mk):

- The tree's RTL is copied, and the copy gets ``PART_LANES = 4`` in compass_acq.sv and
  ``N_LANES = 4`` as subarray_corr's default. In this tree the capture takes
  PART_LANES, but the four subarray_corr instances take the partition's default, so
  both must change. The script stops when either substitution is missing, and the
  bench's OVERRUN check fails when the partitions still drop samples at 2 cycles (it
  read 150,000 in the first trial, before the second substitution was added).
- ``scripts/beam_order_cases.py`` writes each case with the tree's own reference model
  (``model.Top`` with the same N_LANES, ``push_samples`` given each sample's real
  spacing). It writes the samples, the expected records with fe_bsel_valid pulses, the
  combined correlation C for every correlation, and the final counters. Cases go to
  the run's folder and are never committed.
- After reset the bench writes LAG 64, SHIFT 18, COEFF0..7 of one random preamble,
  THRESHOLD 0x40, ALPHA 6 and CTRL = SEARCH_EN, reads them back, and waits 100 cycles.
  Samples then go to all four fe_sa buses together with one beam tag, for 150,000 clk
  cycles. I and Q are uniform integers of -300 to 299, drawn separately per component
  and subarray.
- Four preambles of amplitude 500 to 800 are added on random beams at random times
  after every beam has seeded. The generator stops if the model fails to detect any of
  them. At THRESHOLD 0x40 noise alone hits often enough that the model also gives about
  one detection every 2,000 to 4,000 cycles, so the comparison covers 36 to 81
  detections a run.
- The simulator runs with the kit's cells and models (``SIM_CELLS=1``) and with the
  RTL's assertions on. ``tools/sim_asserts.sh`` counts the failed assertions in the
  log, and a run passes only with none.

The bench checks, in this order:

- The sum of the four partitions' ``corr_iq`` for every ``corr_valid`` against the
  model's C, with the four partitions agreeing on valid and beam.
- Every DET record on dm_data (all 64 bits, so type, beam, P and n_peak) and every
  fe_bsel_valid beam against the model, in order and in count. Each must also leave 1
  to 64 cycles after the pin cycle of the sample on which the model ends the search.
  The window is the bench's own. The controls show 25 cycles for fe_bsel_valid and 27
  for dm_data at N_LANES 4, and 27 and 29 at N_LANES 2.
- CORR_COUNT0..3, OVERRUN, DET_IGNORED and DROP_DET against the model, and
  STATUS.ALIGN_ERR clear.
- No unknown value on fe_bsel_valid, and dm_sink's own protocol checks.

Variants
--------

Each seed runs five variants. The first two expose the hazard, and the other three
keep every beam's samples at least 4 cycles apart.

===========================  =======  =====================================  ================
Variant                      N_LANES  Spacing and beams                      Role
===========================  =======  =====================================  ================
lanes4_spacing2              4        2 cycles, random beam per sample       the hazard
lanes4_spacing2or3           4        2 or 3 cycles at random, random beam   the hazard
lanes4_spacing2_distinct     4        2 cycles, never the previous beam      control
lanes4_spacing4              4        4 cycles, random beam                  control
lanes2_spacing4              2        4 cycles, random beam                  control
===========================  =======  =====================================  ================

The distinct control runs the partitions at full rate, with the same beam never twice
in a row. Each variant draws its own samples, so the controls do not replay the
samples of the failing variants.

Runs
----

All runs were made at 0161d15 on the RTL of e888c6e, seeds 1, 2 and 3, rp_clk and tp_tck
at 50 ns. The 1.5.2 tree is build/g160/src (clk 6.25 ns), the 1.4.2 tree build/area/src
(clk 7.1428 ns), both from ``make g160-src``.

::

    make check-beam-order DIRECTED_OUT=build/checks/beam_order_1
    scripts/beam_order.sh build/checks/beam_order_1_area build/area/src
    scripts/beam_order.sh --no-assert build/checks/beam_order_1_noassert build/g160/src
    BEAM_ORDER_SEEDS=1 BEAM_ORDER_VARIANTS="4:2:distinct 4:4 2:4" \
        scripts/beam_order.sh --bad-expectation build/checks/beam_order_1_bad build/g160/src
    make check-directed DIRECTED_OUT=build/checks/directed_full

=====================================  =======================  ============
Run                                    Result                   Wall time
=====================================  =======================  ============
1.5.2, ``make check-beam-order``       FAIL, 6 of 15 runs       125 s
1.4.2                                  FAIL, 6 of 15 runs       97 s
1.5.2, assertions dropped              FAIL, 6 of 15 runs       96 s
1.5.2, one expectation changed         FAIL, 3 of 3 runs        19 s
1.5.2, ``make check-directed``         FAIL (beam order only)   350 s
=====================================  =======================  ============

The model writes the 15 cases in about 38 s, three at a time. Each simulation then takes
3 to 5 s, compile included, with four threads, so a seed costs about 40 s. In every run
the six failures are the two hazard variants of each seed, and the nine controls pass.
In ``make check-directed`` the other directed benches and the noisy tracking runs passed
before it, and the beam order took 96 s of the 350.

Results on the present RTL
--------------------------

The 1.5.2 tree, per seed. "Pairs" counts, from the model, consecutive samples of one
beam under 4 cycles apart whose second correlation is judged against the floor.

=========================  ====  ======  ==========  ======================  ======================================
Variant                    Seed  Pairs   Assertion   Records seen, expected  First difference
                                         failures
=========================  ====  ======  ==========  ======================  ======================================
lanes4_spacing2            1     18,651  18,670      81, 77                  record 0 leaves 873 cycles before the
                                                                             model's sample, then 80 of 81 differ
lanes4_spacing2            2     18,610  18,630      71, 71                  record 53 of beam 0 where the model
                                                                             gives beam 3, 18 of 71 differ
lanes4_spacing2            3     18,622  18,639      49, 81                  record 3 leaves 285 cycles early,
                                                                             fe_bsel_valid unknown in cycle 93,526
lanes4_spacing2or3         1     14,786  14,804      62, 62                  record 5 of beam 2 where the model
                                                                             gives beam 1, 3 of 62 differ
lanes4_spacing2or3         2     14,836  14,847      71, 66                  record 0 leaves 815 cycles early, then
                                                                             all 71 differ
lanes4_spacing2or3         3     14,801  14,814      59, 61                  record 38 of beam 1 where the model
                                                                             gives beam 2, 23 of 61 differ
=========================  ====  ======  ==========  ======================  ======================================

Every failing run reports the same assertion, for example::

    lanes4_spacing2.seed1: assertions failed 18670, the first beam_order_tb.dut.u_combiner.floor_read_after_update at 19359375 ps
    ERROR 950403.1 ns: record 0: DET beam 3 P 0x0000be40 n_peak 655 in cycle 6954, -873 cycles after the model's sample 3080
    ERROR 950403.1 ns: records: 80 of 81 differ from the model (81 seen, 77 expected)
    DIRECTED FAIL beam_order seed 1, lanes4_spacing2 (18 errors)

and the partitions' sums hold in it::

    beam_order: 74236 correlations, the partitions' sums equal the model's C

In seed 3 at 2 cycles fe_bsel_valid was unknown for one cycle and dm_valid stayed
unknown from then on, so only 49 records were taken. dm_sink reports every such cycle,
and that log holds about 59,000 error lines.

The 1.4.2 tree gave the same assertion counts, the same differences and the same
records (compared for seed 2 at 2 cycles). With the assertions dropped the
detections were the same as with them, so the assertion only reports.

Why it is the floor
-------------------

- In every failing run the partitions' correlations equal the model's, so the
  difference arises in the combiner or after it.
- The distinct control runs the partitions at 2 cycles with no beam twice in a row and
  passes on all seeds, with no assertion. The 4-cycle controls pass at N_LANES 4 and 2.
- The assertion count follows the model's count of same-beam pairs under 4 cycles
  apart (within 11 to 20 a run), and only the hazard variants fire it.
- A scratch copy of the model (not committed) that compares and updates a correlation
  from the floor as it stood before the previous correlation of its beam, whenever the
  two were under 4 cycles apart, gave exactly the RTL's records in 3 of the 6 failing
  runs (seed 2 at 2 cycles, seeds 1 and 3 at 2 or 3 cycles). In the other three it
  parted from the RTL within the first 6 records, so the RTL's stale read is not
  exactly that rule.

Bad input
---------

- The hazard variants fail on the present RTL through the assertion, the records,
  fe_bsel_valid and the 1 to 64 cycle window (records leaving up to 11,075 cycles
  early).
- With ``--bad-expectation`` the generator changes one expected DET record (n_peak
  bit 0), one expected fe_bsel_valid beam, one expected correlation (C_I + 1) and the
  expected CORR_COUNT0 (+1). The three control variants of seed 1, which pass
  otherwise, each failed on these four and on nothing else::

      ERROR 488828.1 ns: correlation 18368 in cycle 78212: beam 3 C (-76, 86), the model gives beam 3 C (-75, 86)
      ERROR 950390.6 ns: record 20: DET beam 0 P 0x0000c461 n_peak 4750 in cycle 80898, the model gives DET beam 0 P 0x0000c461 n_peak 4751 after sample 19801 (cycle 80871)
      ERROR 950390.6 ns: fe_bsel_valid 20: beam 0 in cycle 80896, the model selects beam 1 after sample 19801
      ERROR 950738.0 ns: rp: CORR_COUNT0: register 0x24 reads 0x000023c5, expected 0x000023c6 (mask 0xffffffff)

- A first trial with the partitions left at N_LANES 2 failed the OVERRUN and
  CORR_COUNT checks at 2 cycles (OVERRUN 150,000, about half the correlations).
- ``--no-assert`` and ``--bad-expectation`` never give a pass: a run with either that
  passes every check still ends in ``BEAM-ORDER FAIL``.

Not checked
-----------

- The floor itself. The bench judges it through detections only, and the assertion
  reports the hazard inside the combiner.
- The unknown fe_bsel_valid and dm_valid of seed 3 at 2 cycles were not traced. They
  appear with the assertions dropped too, and never in a control.
- CAPTURE_EN and LOOP_EN, other THRESHOLD, ALPHA and LAG values, dm_ready held low,
  register writes during traffic, and gate-level netlists. The partition outputs are
  read by hierarchical name, so the bench runs on RTL only.
- Spacing of exactly 3 cycles alone. It occurs only mixed with 2 in the second variant.
- The 1 to 64 cycle window is the bench's, and the specification gives no figure.
- The assertion of the forward (a correlation one cycle behind the last of its beam)
  cannot be reached from the ports, because the partitions drop a sample that comes
  early. No run has seen it fire.

After the mend
--------------

Below K = 4 the combiner now reads the floor in the power stage and takes the update
stage's result when that holds the same beam. One cycle later the write has landed, so
the register is read. The forward is a generate branch on N_LANES, which the combiner
takes from PART_LANES, so at N_LANES = 2 the square-stage read of releases 1.5.2 and
1.4.2 is built as before (commit 642d4f9, design review D4).

The same bench on the mended RTL, at 642d4f9 with the bench of 22f0bc5::

    make check-beam-order DIRECTED_OUT=build/checks/beam_order_2
    scripts/beam_order.sh build/checks/beam_order_2_area build/area/src

=========================  ====  ======  ===================  ==================  ===================
Variant                    Seed  Pairs   Before (e888c6e)     After, 1.5.2 tree   After, 1.4.2 tree
=========================  ====  ======  ===================  ==================  ===================
lanes4_spacing2            1     18,651  FAIL, 18,670 fired   77 of 77, 0 fired   77 of 77, 0 fired
lanes4_spacing2            2     18,610  FAIL, 18,630 fired   71 of 71, 0 fired   71 of 71, 0 fired
lanes4_spacing2            3     18,622  FAIL, 18,639 fired   81 of 81, 0 fired   81 of 81, 0 fired
lanes4_spacing2or3         1     14,786  FAIL, 14,804 fired   62 of 62, 0 fired   62 of 62, 0 fired
lanes4_spacing2or3         2     14,836  FAIL, 14,847 fired   66 of 66, 0 fired   66 of 66, 0 fired
lanes4_spacing2or3         3     14,801  FAIL, 14,814 fired   61 of 61, 0 fired   61 of 61, 0 fired
=========================  ====  ======  ===================  ==================  ===================

"77 of 77" counts the DET records and fe_bsel_valid pulses equal to the model's. Both
trees gave ``BEAM-ORDER PASS 15 runs`` (95 s and 96 s), the nine controls included, with
every detection 25 to 27 cycles (27 to 29 at N_LANES 2) after its sample.

The N_LANES = 2 tops
--------------------

The forward is not built at N_LANES = 2, and two checks show that the tops did not
change:

- Sign-off's rtl check of the RTL at 642d4f9 against the signed-off top netlists of
  r152_close_1 and r142_close_1 (``signoff run ... --only rtl``, with the closing runs'
  layouts and the new sources' design files) passed in 143 s and 142 s. As in the
  closing runs, 4,775 of 4,880 registers' next states are proved, and the other 105
  (product registers of the combiner and the refinement) rest on 64 random runs of
  20,000 cycles with no difference. The list of unproved points is the same file, byte
  for byte, as the closing runs'.
- The top's synthesis from the new sources, with the closing runs' partition views and
  constraints, wrote netlists equal byte for byte to those of r152_close_1 (22,496
  cells) and r142_close_1 (22,091 cells).

Timing of the forward
---------------------

No top has been synthesized or laid out at N_LANES = 4. The combiner alone, synthesized
at 6.25 ns with 0.5 ns of input and output delay, gives these layout estimates:

=======  =====  =========  ================================================  ==========
N_LANES  Cells  Registers  Latest path                                       Slack (ns)
=======  =====  =========  ================================================  ==========
2        6,041  1,182      check_scaled_low through the compare into         +0.066
                           update_diff
4        6,599  1,134      update_shift through the floor's adder and the    +0.023
                           forward into check_scaled_high
=======  =====  =========  ================================================  ==========

At N_LANES = 4 the 48 power_floor registers are unused and removed. The forward path is
met by the estimate alone, with little margin at 160 MHz.

Closing runs
------------

From clean clones of 1d89336 with an empty HOME, one after the other:

==============  ======================  =======  ==============================================
Run             Command                 Time     Result
==============  ======================  =======  ==============================================
r152_close_2    ``make signoff``        1,934 s  SIGNOFF PASS at both levels, G160-OWN-CHECKS
                                                 PASS
r142_close_2    ``make signoff-1.4``    2,191 s  SIGNOFF PASS at both levels, AREA-OWN-CHECKS
                                                 PASS, DIRECTED PASS, NOISY-TRACKING PASS,
                                                 BEAM-ORDER PASS, LANES PASS
ci_1d89336      ``.ci/run``             761 s    CI PASS, beam_order 15 of 15 in 96 s
==============  ======================  =======  ==============================================

The top's synthesized netlist, its final DEF and GDS and the partition's GDS of both runs
equal those of r152_close_1 and r142_close_1 byte for byte, and the sign-off figures are
the same (top power 205.08 mW and 178.49 mW). The release runs, the hand-offs and the
extra DRC rules were not run again, because the layouts did not change.
