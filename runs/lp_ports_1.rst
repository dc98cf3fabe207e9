Ports of release 1.3 against release 1.2
========================================

Release 1.3 must keep release 1.2's function at every port of both levels in every
cycle. The benches judge only the cycles that they check, so we run each bench run
twice, on release 1.2's RTL (build/framed/src) and on release 1.3's (build/lp/src),
record every port of the DUT at each rising edge of clk, and compare the two records.
``make lp-check-ports`` does this for both levels through ``scripts/port_trace.sh``.

What is compared
----------------

A probe module is bound into the DUT from a source file of its own under
tests/port_trace, so the locked benches compile unchanged. In the top bench the
partition's probe is bound as well, into all four instances of subarray_corr.

=============  ================  ====================================  =================
Level          Bench             Records of a run                      Ports
=============  ================  ====================================  =================
subarray_corr  subarray_corr_tb  ``dut``                               22
compass_acq    compass_acq_tb    ``dut``, and ``u_subarray0`` to       36, and 22 in each
                                 ``u_subarray3`` inside it             partition
=============  ================  ====================================  =================

- A record has one line per rising edge of the instance's clk: the cycle number, the
  time and the hex value of every port, inputs included, in declaration order.
- Values are taken at the end of the edge's time step, after every register and every
  input driven at that edge has settled. In three of the top's tests rp_clk rises
  together with clk, and a sample taken earlier in the step would race it.
- Unknown and high-impedance digits are compared as written, so X equals X and X
  against a known value is a difference.
- No port is masked. The port tables, Result records and Register port of the
  compass-acq interface name no output as don't-care while its valid is low, so ``corr_iq`` and ``corr_beam`` without ``corr_valid``, ``dm_data`` without
  ``dm_valid`` and ``rp_rdata`` outside an acknowledge are compared like the rest.
- The runs are those of each design file's bench plusargs, with ``+period_ns`` from
  its first clock. The doppler and framed_tracking runs are not in that list.
- Before any run, the port list of each probed module must be the same in both
  designs and in the probe, so a port added by release 1.3 cannot go unrecorded.

A run passes when both sides end in BENCH PASS with status 0, both wrote the same
record files, no record is empty, every line has one field per header name, all
records of the run have the same number of cycles, and each pair is identical. A
differing run prints its first difference (cycle, time, record, port and both
values). Where the values there are unknown, the first difference between known
values follows, and every differing record gets a line with its count. Identical
records are deleted after the comparison, since the top's fill about 1.3 GB over all
runs. ``PORT_TRACE_KEEP=1`` keeps them.

Run lp_ports_1
--------------

``make lp-check-ports`` at commit 93f91dc. eco/lp/series holds no patch yet, so
build/lp/src equals release 1.2's sources and this run compares release 1.2 with
itself. It shows that the check runs to a pass on equal designs and nothing yet
about release 1.3.

=============  ====  =========  ========  ======
Level          Runs  Cycles     Time (s)  Result
=============  ====  =========  ========  ======
subarray_corr  9     169,942    18        PASS
compass_acq    12    1,377,055  164       PASS
=============  ====  =========  ========  ======

The time covers the runs on both designs and the comparisons, one run at a time on
four threads. The whole target took 4 min 3 s with the rebuild of both source copies.

::

    framed: 547233 cycles, 5 records identical
    bench runs and comparisons took 164 s
    PORT-TRACE PASS compass_acq: 12 runs, 1377055 cycles compared

The top's resets run on release 1.2 and the dm_idle copy (below), repeated, wrote
byte-identical records on both sides.

Bad inputs
----------

Each scratch copy of release 1.2's sources has one change and its own design files
under build/scratch (not committed), and ran against release 1.2.

============  ===========================================  =================  ==========================
Copy          Change                                       Benches            Port trace
============  ===========================================  =================  ==========================
corr_hold     ``corr_beam`` and ``corr_iq`` load only      every run passes   partition 9 of 9 runs
              with a valid output (``last && emit[3]``                        differ, top 10 of 12
              in psum_engine)
dm_idle       the result stream's main slices load         every run passes   top 12 of 12 runs differ
              whenever they are open, so ``dm_data``
              follows the slice before it while
              ``dm_valid`` is low
overrun_late  ``in_overrun`` one cycle late                every run passes   partition run overrun
                                                                              differs
clip_low      ``corr_clip`` held low                       clip_peak fails    clip_peak fails, workload
                                                                              identical (two runs named)
============  ===========================================  =================  ==========================

corr_hold at the partition::

    workload: first difference at cycle 33 (233.115 ns), subarray_corr_tb.dut corr_beam: A 0, B x
    workload: first difference at cycle 33 (233.115 ns), subarray_corr_tb.dut corr_iq: A 00000000, B xxxxxxxx
    workload: subarray_corr_tb.dut differs in 2288 of 14924 cycles from cycle 33
    lag_limits: first difference between known values at cycle 4201 (30000.971 ns), subarray_corr_tb.dut corr_iq: A 00000000, B ffd4ff91
    PORT-TRACE FAIL subarray_corr: 9 of 9 runs differ or did not run: workload lag_limits ...

In the top bench the top's own ports stayed identical in every run, and the change
shows only in the four partition records. The resets and tap runs stream no samples
and stayed identical::

    capture: first difference between known values at cycle 27259 (194680.207 ns), compass_acq_tb.dut.u_subarray0 corr_iq: A 00000000, B 0065004a
    capture: compass_acq_tb.dut.u_subarray3 differs in 6864 of 77841 cycles from cycle 6739
    PORT-TRACE FAIL compass_acq: 10 of 12 runs differ or did not run: workload capture ...

dm_idle, overrun_late and clip_low::

    workload: first difference at cycle 2 (10.713 ns), compass_acq_tb.dut dm_data: A xxxxxxxxxxxxxxxx, B 3X00xxxxxxxxxxxx
    workload: first difference between known values at cycle 15867 (113318.543 ns), compass_acq_tb.dut dm_data: A 2800000e0c001f9c, B 3800000010087280

    overrun: first difference at cycle 2417 (17259.643 ns), subarray_corr_tb.dut in_overrun: A 1, B 0
    overrun: subarray_corr_tb.dut differs in 13 of 10859 cycles from cycle 2417

    BENCH FAIL: cycle 2321: op 583: got beam 0 I -29010 Q -16266 clip 0, expected beam 0 I -29010 Q -16266 clip 1
    clip_peak: design B did not end in BENCH PASS (status 0), see build/port_trace/clip_low_part/clip_peak/b/sim.log
    PORT-TRACE FAIL subarray_corr: 1 of 2 runs differ or did not run: clip_peak

The script also failed, before any run, on a missing design file, on a run name that
the design does not list, on a partition design given with the top's, and on a copy
with one extra output port on subarray_corr (``ports of subarray_corr differ between
the designs``). A 1 s time limit (``PORT_TRACE_TIMEOUT=1``) failed the window run with
status 124. The eleven synthetic cases of ``make test-port-trace`` (identical, a
changed value, X against a value, a difference inside an instance, a short record, an
empty record, a missing record, no records, a short line and a wrong header) each gave
their expected result. With the comparison's equality test replaced by a constant
true, four of them missed.

Bench tolerances found
----------------------

- The partition bench accepts ``in_overrun`` up to 8 cycles after the dropped sample,
  so a pulse one cycle late passes its overrun run.
- No bench run checks ``corr_iq`` or ``corr_beam`` while ``corr_valid`` is low, or
  ``dm_data`` while ``dm_valid`` is low.

The benches are locked and stay as they are. The port trace covers those cycles for
release 1.3.

Not checked
-----------

- Only what the bench runs drive is compared. Both benches hold the scan enable and
  test mode low and the scan inputs at 0, so scan and test mode, and the clock gates'
  test enable, are not exercised.
- The doppler and framed_tracking runs (2 to 2.5 million cycles each) are left out.
- Ports are sampled at rising edges of clk only. A pulse or glitch shorter than one
  clk period is not seen. rp_clk and tp_tck run at 50 ns, so each of their levels
  spans at least three clk edges.
- Where both sides hold X (``dm_data`` before the first record, ``rp_rdata`` before
  its first load, ``tp_tdo`` for the first 8 cycles, ``corr_iq`` and ``corr_beam``
  before the first correlation, the partitions' sample inputs at the top's first
  edge), equal records say nothing about the value. A release that turns such an X
  into a value, or a value into an X, fails the check.
- Each partition record in the top is sampled at that instance's own clk pin. A clock
  gate placed in front of a partition's clk would change its number of cycles and fail
  the run as records of different length.
- ``scripts/port_trace.sh`` runs the project's simulator only. Under Verilator 5.046
  both probes lint clean with ``-Wall``, and the partition bench's workload run and the
  top bench's capture run, built with the probes, wrote records equal to the
  simulator's except at X, which the two-state Verilator writes as 0.

Release 1.3 against release 1.2
-------------------------------

Inside the top, a partition's inputs are nets of the block. Release 1.3's sample
fan-out holds the last sample on ``in_iq`` and ``in_beam`` while ``in_valid`` is low,
where release 1.2's followed the pocket registers, and the partition reads them only
with ``in_valid``. The comparison therefore judges every port of the DUT's own record,
and only the outputs of the instances below it (``port_trace.py ports --outputs``).
The partition's own bench judges its inputs as well. Two more synthetic cases show
the rule: an input of an instance that differs passes, and an input of the DUT that
differs fails (``make test-port-trace``, 13 cases).

=================================  ===========================  ==========================
Sources (eco/lp/series)            subarray_corr                compass_acq
=================================  ===========================  ==========================
P2 to P8                           9 runs identical             not run
P2 to P9 (tap history in place)    workload differs             not run
P2 to P8, P1                       9 runs, 169,942 cycles       not run
                                   identical
P2 to P8, P1, top                  (as above)                   12 runs, 1,377,055 cycles
                                                                identical
=================================  ===========================  ==========================

With the tap history in place, ``corr_iq`` and ``corr_clip`` were unknown in 3,028
cycles of the workload run with ``corr_valid`` high, where release 1.2's were known,
while every bench run passed: the bench's comparison does not catch an unknown
value. That layout was not taken (runs/lp_layout_1.rst). Before the outputs-only rule,
the top's runs failed at the partitions' ``in_iq`` and ``in_beam`` in 1,077 to 72,133
cycles a run, and at no other port.
