Directed bench of rst_n released while clk is stopped: writes and early requests
================================================================================

Run record directed_1 left two gaps in ``clk_stop_reset_tb``: a register write raised
while clk is stopped after rst_n ends (the read is the case that hung), and a request
raised in the first two rp_clk cycles after the release. The bench now covers both with
two new kinds of trial, written from the compass-acq interface (Register port, and its
Reset of one domain alone) and the integration notes (Resets). They run after the
existing read and memory-test trials, draw from the same random stream after them, and
print lines of their own, so every existing trial draws the same numbers and prints the
same lines as before: the ``rp trial``, ``mbist trial`` and ``reference run`` lines of
every run below equal those of the bench before the change, line for line, on all three
trees and seeds (before the mend, the error lines of the old trials are equal too).

- Write trials (``write trial N``, 12 a seed, ``+wr_trials``). With clk running,
  THRESHOLD is written back to its reset value 0x40 and read, and ALPHA is read at its
  reset value 6. Then clk stops, rst_n pulses low for 1 to 4 rp_clk cycles as in the
  read trials, and 6 to 30 rp_clk cycles after the release the master raises a write of
  THRESHOLD with a random value of 0x01 to 0xFF other than 0x40 and holds rp_req until
  rp_ack. clk starts 20 to 60 rp_clk cycles later. The write must be acknowledged within
  60 rp_clk cycles of clk starting (the bench's ack limit), never while clk is stopped,
  rp_ack must stay high while rp_req does and fall after it, and exactly one rising edge
  of rp_ack may be seen from before the rst_n pulse until 12 rp_clk cycles after rp_req
  falls. A read of THRESHOLD must then return the value written, with bits 31:8 zero.
- Early-request trials (``early trial N``, 16 a seed, ``+early_trials``). THRESHOLD is
  written to 0x22 and read, rst_n pulses low for 1 to 4 rp_clk cycles with clk running
  or stopped, and the master raises a read of THRESHOLD, or a write of a random value
  other than 0x22 and 0x40, 0 or 1 rp_clk cycles after rst_n rises: the master drives on
  the falling edge, so the request is first seen on the first or the second rp_clk edge
  after the release. With clk stopped, clk starts 20 to 60 rp_clk cycles after the
  request. Trial N takes clk stopped from bit 0 of N, a write from bit 1 and the later
  edge from bit 2, so each seed runs each of the eight kinds twice. The access must be
  acknowledged within 60 rp_clk cycles of the request (clk running) or of clk starting
  (clk stopped), once, and not on the first three rp_clk edges after the release
  (rp_ack is low while clk_up is low, clk_up is set on the second rp_clk edge after the
  clk domain leaves reset, which is after the release, and the internal request rises
  only after that). A read must return THRESHOLD's reset value 0x40 in rp_rdata and
  leave THRESHOLD at 0x40; a write must read back.
- Both kinds end with a further transfer: a write of another random value, read back
  20 rp_clk cycles later, and a read of ALPHA at its reset value.

A lost request leaves the port stuck, so a trial without rp_ack pulses rp_rst_n (as the
read trials do), then reads THRESHOLD and prints it, so that the line tells a lost
write (0x40) from one performed late.

What "performed once" can be told apart at the ports
----------------------------------------------------

A register write performed twice leaves the same value as one performed once, and the
interface says so of every register write (Register port, Reset of one domain alone:
"Every register write can be repeated with the same result"); THRESHOLD has no other
effect that the bench could see. The checks therefore tell apart:

- a lost write (no acknowledge, or THRESHOLD still 0x40 after the acknowledge);
- a write performed before or while the clk domain was in reset and then undone by it
  (THRESHOLD 0x40): the value is never 0x40, and THRESHOLD is 0x40 before the trial;
- a write of the wrong data or to the wrong register, such as a bus captured before the
  master set it (the value is random and differs from the previous transfer's), and a
  read that returns a value read before the reset (0x22 instead of 0x40);
- an acknowledge doubled, given while clk is stopped, given before clk_up can be set
  again, or dropped while rp_req is still high;
- a repeat of the trial's write performed after the master's next write, up to 20
  rp_clk cycles after it (the next write's value would be overwritten).

They cannot tell a write performed twice before the master's next transfer from one
performed once, nor a read performed twice: both leave the same ports. That needs a
look inside (for example counting ``access_valid`` of the register file), which the
directed benches do not do, since they judge the top at its ports.

Runs
----

All runs were made at 0747ab4 with clk at the tree's period, rp_clk and tp_tck at
50 ns, seeds 1, 2 and 3. The tree before the mend is release 1.5's 160 MHz source tree
without the fix of 41492e6 (the clk_up synchronizers take the rst_n pin); no 140 MHz
tree before the mend was at hand for this run.

::

    make check-directed DIRECTED_OUT=build/checks/directed                    # 160 MHz mended, with noisy tracking
    make area-src
    scripts/directed_tests.sh build/checks/area build/area/src                # 140 MHz mended, clk 7.1428 ns
    scripts/directed_tests.sh build/checks/pre /work/pre15/build/g160/src 6.25   # 160 MHz before the mend

=========================================  ========  ===========================  ===========
Tree                                       clk (ns)  Result                       Wall time
=========================================  ========  ===========================  ===========
160 MHz before the mend                    6.25      FAIL, 6 of 6 runs            12 s
build/g160/src (``make check-directed``)   6.25      PASS, 6 runs; noisy PASS     12 s; 4.7 min
build/area/src (``make area-src``)         7.1428    PASS, 6 runs                 13 s
=========================================  ========  ===========================  ===========

One run of ``clk_stop_reset_tb`` now takes 1 to 2 s, compile included (about 1 s
before), and simulates about 87,000 clk cycles instead of 67,000. The three trees ran
side by side, each one simulation at a time with four threads.

Figures
-------

=================================================  ================  ==================  ==================
Figure (three seeds each)                          160 MHz before    160 MHz mended      140 MHz mended
                                                   the mend
=================================================  ================  ==================  ==================
writes with clk stopped, acked once and read back  0 of 36           36 of 36            36 of 36
rp_ack after clk starts (rp_clk cycles)            none within 60    7 to 8              7 to 8
THRESHOLD read after a lost write and rp_rst_n     0x40 in 36 of 36  \-                  \-
early requests served once with the right data     24 of 48          48 of 48            48 of 48
of which clk running                               24 of 24          24 of 24            24 of 24
of which clk stopped                               0 of 24           24 of 24            24 of 24
rp_ack after the request, clk running              6 to 7            6 to 8              6 to 8
rp_ack after clk starts, clk stopped               none within 60    7 to 8              7 to 8
edge after the release seeing rp_ack, clk running  7 in 24           7 in 22, 8 in 2     7 in 22, 8 in 2
existing reads, memory-test runs                   0 of 36, 0 of 18  36 of 36, 18 of 18  36 of 36, 18 of 18
=================================================  ================  ==================  ==================

With clk running, a request raised 0 or 1 rp_clk cycles after the release is
acknowledged on the same rp_clk edge after the release whether it was raised 0 or 1
cycles after, the seventh or the eighth: the port holds it until clk_up is set again, as
the interface says ("delayed, never lost and never doubled"). The eighth came in 2 of 24
such trials at each mended grade and in none before the mend. A run of the three seeds
with a temporary line that printed the time from the release to the next rp_clk edge
(160 MHz, removed again) put those two at 7.2 and 7.6 ns and the other 22 at 10.7 to
48.2 ns: when rst_n rises less than about two clk cycles before an rp_clk edge, the clk
domain leaves reset after that edge, and the mended clk_up waits for it, while the old
one counted rp_clk edges from the pin.

The early-request trials with clk running therefore pass before the mend as well: the
old connection set clk_up two rp_clk edges after the pin rose, by which time the running
clk had taken its domain out of reset. Those with clk stopped fail before the mend
exactly as the read trials do. The trials with clk running guard the interface's rule,
not the mend; the write trials and the early trials with clk stopped guard the mend.

Before the mend every write was lost. The full run of seed 1 printed::

    write trial 0: clk stopped, rst_n low 2 rp_clk cycles, write 0x000000c4 raised 29 cycles after the release, clk started 46 cycles later: no rp_ack within 60 rp_clk cycles, THRESHOLD reads 0x00000040 after rp_rst_n
    early trial 0: clk running, rst_n low 4 rp_clk cycles, read raised 0 cycles after the release: rp_ack 7 rp_clk cycles after the request (edge 7 after the release), rp_rdata 0x00000040, 1 acknowledge, THRESHOLD reads 0x00000040
    early trial 1: clk stopped, rst_n low 3 rp_clk cycles, read raised 0 cycles after the release, clk started 27 cycles later: no rp_ack within 60 rp_clk cycles, THRESHOLD reads 0x00000040 after rp_rst_n
    clk_stop_reset: register port served 0 of 12 writes, rp_ack -1 to -1 rp_clk cycles after clk started
    clk_stop_reset: register port served 8 of 16 early requests, rp_ack 6 to 7 rp_clk cycles after the request with clk running and -1 to -1 after clk started, first on rp_clk edge 7 after the release
    DIRECTED FAIL clk_stop_reset seed 1 (42 errors)

The new trials fail there on their own too, not only after the failed read trials: runs
with ``+rp_trials=0 +mbist_trials=0`` added to the script's plusargs (tools/sim.sh by
hand, build/checks/pre_only, seeds 1 to 3) served 0 of 12 writes and 8 of 16 early
requests each and ended ``DIRECTED FAIL`` with 22 errors (the memory-test reference run
still runs and passes).

After the mend (160 MHz, seed 1)::

    write trial 0: clk stopped, rst_n low 1 rp_clk cycles, write 0x00000023 raised 6 cycles after the release, clk started 49 cycles later: rp_ack 7 rp_clk cycles after clk started, 1 acknowledge, THRESHOLD reads 0x00000023
    early trial 3: clk stopped, rst_n low 2 rp_clk cycles, write 0x00000089 raised 0 cycles after the release, clk started 25 cycles later: rp_ack 7 rp_clk cycles after clk started (edge 32 after the release), 1 acknowledge, THRESHOLD reads 0x00000089
    early trial 6: clk running, rst_n low 3 rp_clk cycles, write 0x00000046 raised 1 cycle after the release: rp_ack 6 rp_clk cycles after the request (edge 7 after the release), 1 acknowledge, THRESHOLD reads 0x00000046
    clk_stop_reset: register port served 12 of 12 writes, rp_ack 7 to 7 rp_clk cycles after clk started
    clk_stop_reset: register port served 16 of 16 early requests, rp_ack 6 to 8 rp_clk cycles after the request with clk running and 7 to 7 after clk started, first on rp_clk edge 7 after the release
    DIRECTED PASS clk_stop_reset seed 1

Bad input
---------

At 5d650b7 the write trials' read-back check was changed once to expect the value
written with bit 0 inverted (``readback !== (value ^ 32'h1)``), run with
``DIRECTED_SEEDS=1 scripts/directed_tests.sh build/checks/bad build/g160/src`` on the
mended 160 MHz tree, and reverted with ``git checkout``. The run failed as it should:
all 12 write trials raised an error, the bench ended ``DIRECTED FAIL clk_stop_reset seed
1 (13 errors)``, and the script ended ``DIRECTED FAIL 1 of 2 runs`` with status 1, while
the read, memory-test and early trials still passed. The error message printed the true
expected value, since only the comparison was changed::

    ERROR 478088.0 ns: write trial 0: THRESHOLD reads 0x00000023 after the write, expected 0x00000023
    clk_stop_reset: register port served 0 of 12 writes, rp_ack -1 to 7 rp_clk cycles after clk started

The second line showed that the summary printed -1 as the lowest rp_ack delay once no
trial was error-free; 0747ab4 prints the range of every acknowledged trial.

Changes
-------

- ``tb/directed/clk_stop_reset_tb.sv``: the write and early-request trials and their
  summary lines and final checks (60c82b8, 0747ab4).
- ``scripts/directed_tests.sh``: shows the ``write trial`` and ``early trial`` lines,
  and up to 150 lines a run instead of 60, since a run before the mend now prints about
  90 (5d650b7). The pass and fail rules are unchanged.

Not covered
-----------

- A request raised in the first rp_clk cycles after rp_rst_n ends (the interface's rule
  names either reset; only rst_n is pulsed here), and one raised while rst_n is still
  low (Reset of one domain alone, idle row).
- A reset that meets a transfer in flight (the other rows of that table), and an
  MBIST_START raised in the first tp_tck cycles after the release.
- A write performed twice before the master's next transfer, or a read performed twice
  (see above), and a repeat later than 20 rp_clk cycles after the next write.
- The early trials with clk running do not set the phase of the release against clk;
  the release falls 1 to 46 ns after an rp_clk edge at random. The bound on the first
  acknowledge (not on the first three rp_clk edges) is loose against the 7 seen; the
  interface gives the rest of the delay only as "about four rp_clk cycles".
- Only THRESHOLD, rp_clk at 50 ns, RTL sources (no gate-level netlists), and no
  140 MHz tree before the mend.
