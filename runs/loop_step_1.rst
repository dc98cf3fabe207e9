Directed bench of the loop's steps and report divider
=====================================================

A loop step adds fstep to {freq, fraction} and rstep to rate in its first cycle, and
must never start in a rate tick, where the fraction adder serves the tick. The
oscillator flags the cycle before a tick (tick_ahead), and the loop then defers the step
by one cycle. LOOP records come every REPORT_DIV updates, counted from reset. Two
one-line faults of this logic gave port behaviour that no test of CI judged:

- ``tick_ahead`` raised in every cycle but the one before a tick. Nearly every step
  then waits a cycle, and a step whose hit comes one or two cycles before a tick starts
  in the tick cycle, where its fstep is lost while its rstep is still added.
- The reset value of ``deferred`` at 1. One update of zero size is then counted after
  every reset, so at any REPORT_DIV above 1 each LOOP record comes one update early.

The exact loop cases of the top bench take few updates and write REPORT_DIV 1 before
them, and its tracking runs judge LOOP records within tolerances.

The bench
---------

``loop_step_tb`` (tb/directed, run by ``scripts/directed_tests.sh`` in ``make
check-directed`` with three seeds) drives beam 0 alone, one sample every 5 cycles, so
that the hits fall on every phase of the 256-cycle tick. The carrier is turned by a
quarter turn every 20 to 40 samples, so that the loop's error stays large. COEFF stays 0,
with LAG 16, ALPHA 15 and THRESHOLD 0xFF, so every correlation after the floor's seeding
hits, and CTRL holds LOOP_EN alone. LOOP_GAIN is KF 8 and KR 16, so an update moves freq
by e/256 LSB and rate by floor(e/256) LSB (specification, Tracking loop). Three runs
start from a reset and see the same samples in the same cycles, with rp_clk locked to
clk and every register access done before the first sample:

- Run A, REPORT_DIV 1. Between consecutive records, d = (freq change) - (rate change)
  must lie in -3 to 3 (4 where the ticks between may add more than 2^-8 LSB). The bound
  counts the fraction below freq, fstep's own fraction and a tick's sign and carry not
  yet in freq, and the bench fails if the ticks' term could reach half an LSB. A lost
  fstep leaves d near minus the rate change, so an update with a rate change of 8 or
  more cannot hide it. Such updates must come from hits on all 256 tick phases, at
  least 8 on each and 4,096 in all, and the records of exactly one hit phase must come
  a cycle late, as the tick's deferral gives. DROP_LOOP must read 0.
- Run B leaves REPORT_DIV at its reset value 16, and run C writes 3. Record k of B
  and C must equal record 16k and 3k of run A in all 64 bits and in its cycle from
  reset, and B and C must hold floor(N/16) and floor(N/3) of A's N records.

``scripts/loop_step_faults.sh OUT_DIR SRC_TREE [CLK_NS]`` applies each fault to a copy of
a tree's RTL, stops when its substitution does not match, and passes only when every
seed fails on both. It runs by hand, in neither CI nor ``make signoff``.

Results
-------

Runs from the tree of b360537 (``make g160-src`` and ``make area-src``), seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - RTL
     - Release 1.5.2 sources, 6.25 ns
     - Release 1.4.2 sources, 7.1428 ns
   * - As committed
     - 3 of 3 pass
     - 3 of 3 pass
   * - tick_ahead in every cycle but the one before a tick
     - 3 of 3 fail (20 error lines each)
     - 3 of 3 fail
   * - deferred reset to 1
     - 3 of 3 fail (18 error lines each)
     - 3 of 3 fail

On the committed RTL each run A gives the same figures at both grades: 11,784 updates with d from 0 to 1,
the largest |rate| 14,571 to 19,452 and a tick term of at most 0.0023 LSB. The hits fall
on all 256 phases, and the 46 records of one phase came a cycle late. Of the updates,
9,231 to 9,619 have a rate change of 8 or more, 31 to 43 on each phase. Runs B and C
give 736 and 3,928 records, the first 4,186 and 4,121 cycles after reset. A run takes
8 to 12 s.

::

    step bound: 11784 updates, d from 0 to 1 (bound -3 to 3, to 4 for 0), largest |rate| 16342, tick term at most 0.00195 LSB
    hit phases: 11784 records on 256 of 256 phases, the 46 of phase 4 waited a cycle for the tick
    big steps: 9474 with |rate change| >= 8, d from 0 to 1, on 256 of 256 tick phases with 8 or more (32 to 42 a phase)

With the tick_ahead fault, run A fails on the lost fsteps, for example::

    run A: record 101 in cycle 4612 freq 154 -> 154, rate 105 -> 89, d = 16 outside -3..3, as from a step without its frequency part

With the deferred fault, runs B and C fail on every record, for example::

    run B: record 1 is 0x300000003e000033 in cycle 4181, run A's record 16 is 0x300000004a00003e in cycle 4186

Not checked
-----------

- The bench runs on RTL only, on beam 0, with the frame gate off, no refinement load,
  no NCO_FREQ or NCO_RATE write during updates and dm_ready held high.
- It judges the deferral by the record's cycle and the step by freq and rate, and does
  not see the phase of the oscillator.
- A lost fstep shows only with a rate change of 8 or more. With the tick_ahead fault,
  80 to 84 of about 92 lost steps per seed were flagged.
- The bound allows -3 to 3 where d stayed in 0 to 1, since a tick's carry may be on its
  way on either side of a record.
- The hit phases are placed from the record's cycle, on the assumption that the latency
  from sample to record is fixed. The specification does not give that latency, so
  the waiting phase is not placed against the tick itself, and a latency that is not
  fixed makes the bench fail.
- The deferred fault is caught only by runs B and C. Run A and the record counts do
  not show it.
- The release 1.0 tree (rtl/) is not run, because ``make check-directed`` runs on the
  1.5.2 and 1.4.2 trees.

CI from a clean clone of 2de9411 with an empty HOME passed in 1,473 s, with the directed
step (loop_step included) at 771 s.
