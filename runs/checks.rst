The project's own checks
========================

Nine checks sit beside sign-off, each a script that prints one PASS or FAIL line
and exits non-zero on a failure, a missing input or a crash. ``make own-checks``
runs them all and names the ones that failed. The make fragment ``checks.mk``
takes the latest stage of each level by default. Any netlist, database or
sign-off folder can be given on the command line.

=====================  ==========================================================
Target                 Check
=====================  ==========================================================
check-scan-partition   every chain of the partition netlist, traced and shifted
check-scan-top         the 30 chains of the top with the partitions' joined
check-reset-x          four-state run of the top's RTL, no unknown control output
check-mbist-netlist    memory test of both netlists over the TAP, planted faults
check-flat-timing      flat setup and hold per corner in both modes
check-clock-budget     insertion delays against the budgets, and skews
check-ir-em            combined drop per rail, current density at 1.25 times power
check-tracking         the top bench's doppler and framed_tracking runs on the RTL
top-check-taps         a strap from beyond the outline lands on each supply tap
=====================  ==========================================================

The tap ECO's layout gets three of them under its own targets: ``taps-check-taps``,
``taps-check-ir-em`` (with the ECO's sign-off run) and ``taps-check-slits``.

Release 1.2's layouts, the framed ECO of each level, get them all under
``make framed-own-checks``, which ``make signoff`` runs: the shared checks with the
framed netlists, databases and sign-off runs given on the command line
(``FRAMED_CHECK_VARS`` in ``flow/framed.mk``), and framed variants of the flow's
floorplan, SRAM hold, current density, reset, tap, slit and phasor checks. Their
results go to build/checks_framed. ``check-tracking`` runs both tracking requirements,
the doppler and framed_tracking runs, on the patched copy's RTL; ``make signoff-1.1``
runs the doppler run alone on the unpatched RTL.

The sections below describe each check and the bad input that it was seen to fail
on, with the figures of the run that first passed it. ``make own-checks`` now also
runs the flow's floorplan, SRAM hold, current density, phasor depth and slit checks.
The closing run close_1 ran them all on the signed-off layouts of part_close_1 and
top_close_1, with sign-off's parasitics, and every one passed (runs/close_1.rst).

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its scan input
through buffers, inverters and scan flops to its scan output, and at the top
through the partitions' own chains. It fails on a cut, a fork, a loop, a chain
ending on the wrong port, or a scan flop on no chain. The testbench then shifts a
random pattern through every chain at 20 MHz with scan_en and test_mode high, from
unknown flops and without reset, and measures each length as the delay at which the
output repeats the input.

=========  ======  ============  ===================================
Level      Chains  Flops         Result
=========  ======  ============  ===================================
partition  6       657 each      all measured equal to the trace
top        30      81 to 1,087   all measured equal to the trace
=========  ======  ============  ===================================

Bad input: a copy of the partition netlist with one scan flop's SCD tied low. At
the partition::

    TRACE FAIL scan_in[2]: chain cut after 222 flops, nothing continues from net u_tap_history.g_bank[3].bank[175]
    chain  2: no chain in the netlist, and the pattern never came out
    SCAN FAIL 1 of 6 chains
    SCAN-SHIFT FAIL partition: no pass line from the simulation

and at the top, where each of the four copies cuts its chain 2::

    TRACE FAIL tp_scan_in[2]: chain runs into u_subarray0 scan_in[2], whose own chain is broken
    ...
    SCAN FAIL 4 of 30 chains

Unknown control outputs after reset
-----------------------------------

The top's RTL runs in four states with all three resets applied together and
released apart. The run writes the registers, streams random samples on all four
buses, runs a memory test over the TAP while samples stream, and streams again.
fe_bsel_valid, fe_bsel_beam, dm_valid, rp_ack, tp_tdo and each partition's
corr_valid, in_overrun and mbist_* are read at every rising edge of the three
clocks from 20 ns into the reset. The run fails unless it saw correlations,
register acknowledges and a finished memory test::

    MBIST_STATUS 0x0001 at 45.8 us
    activity: 459 correlations, 0 beam selections, 5 records, 7 register acknowledges
    X-RESET PASS 12149 strobes of the control outputs, none unknown

No beam was selected in this run, so fe_bsel_valid and fe_bsel_beam were read only
at their idle values.

Bad input: an RTL copy whose result stream leaves ``skid_valid`` without reset::

    246.4 ns (clk): unknown: dm_valid
    253.5 ns (clk): unknown: dm_valid
    X-RESET FAIL 2 of 12149 strobes saw an unknown control output

Memory test of the netlists
---------------------------

Both netlists run with the kit's cell models and SRAM models. The TAP requests a run
with MBIST_START and polls MBIST_STATUS until done. A clean run must show done, not
busy and no fail bit. Each planted fault holds bit 7 of one macro's read data at a
given value and must fail that SRAM alone.

============  ==================  =========================
Run           MBIST_STATUS        Result
============  ==================  =========================
clean         0x0001              all 14 SRAMs pass
SRAM 7 at 1   0x0201              only SRAM 7 fails
SRAM 12 at 0  0x4001              only SRAM 12 fails
============  ==================  =========================

Bad input: a copy of the partition netlist with one read data pin of
``u_psum_ram1`` left open. The clean run then reports the SRAM of each copy::

    MBIST_STATUS 0xXXX1 after 6 polls, 26.4 us
    SRAM  2 reported failing (not planted)
    ...
    MBIST FAIL fail bits 00x00x00x00x00, expected 00000000000000
    MBIST-NETLIST FAIL run clean, see build/checks/bad/mbist/clean.log

Flat timing
-----------

One session per corner links the top's netlist with the partition's, reads the top's
parasitics and the partition's at each of the four instances (``read_spef -path``),
and times func and then shift with the top's constraints and propagated clocks.
Until the top has a sign-off run, its wires are estimated from the global routes of
its database, and the output says so. The figures below rest on that estimate.

======  =====  =========  ========  =========  ========  ==========  =========
Corner  Mode   Setup WNS  Hold WNS  Into part  Into      Out of      Out of
                                    setup      hold      part setup  hold
======  =====  =========  ========  =========  ========  ==========  =========
slow    func   0.200      0.191     0.702      0.635     3.029       0.872
slow    shift  6.071      0.191     46.109     0.635     45.886      0.872
fast    func   1.620      0.061     4.297      0.272     5.393       0.235
fast    shift  6.625      0.061     48.245     0.272     48.250      0.235
======  =====  =========  ========  =========  ========  ==========  =========

Times are in ns. The first version took the first path of the report, which is the
worst of one path group only, and read 0.848 ns at slow func. The script now takes
the worst over every group.

Bad input: the partition's SPEF with its capacitance unit changed to 20 pF::

    violated: slow func all setup -85.457 ns
    violated: slow func into_partitions setup -2.619 ns
    ...
    FLAT-TIMING FAIL 14 negative worst slacks (reports in build/checks/bad/flat/<corner>)

Clock insertion and skew
------------------------

The flat session reports the early and late arrival of the rising clk edge at every
register. The insertion delay of a group is its latest register, midway between the
early and late derates. The partition's own tree is its registers' latest arrival
less the arrival at its clk pin.

===========================================  ======  ======  ======  ======
Branch                                       slow    budget  fast    budget
===========================================  ======  ======  ======  ======
early branch to the fe_bsel launch flops     1.430   1.3     0.806   0.6
main tree to top registers                   2.326   2.0     1.242   0.9
main tree to the partitions' clk pins        0.936   1.0     0.482   0.45
partition's own tree, pin to register        1.226   1.0     0.507   0.45
===========================================  ======  ======  ======  ======

The spread of the register arrivals is 0.437 ns (slow) among the top's own
registers, 0.231 ns inside each partition and 0.521 ns across the hierarchy. No
limit is set on these spreads.

The check fails on this run, so its failure was seen on real data. Six of eight
insertion delays are over their budgets. The partition's own tree exceeds its
budget with the partition's extracted parasitics alone. The top's figures rest on
estimated wires.

Combined IR drop and current density
------------------------------------

``scripts/ir_em.py`` reads each level's sign-off ``ir/NET.voltage.csv`` and
``NET.current.csv`` (amperes) and the supply voltage from ``NET.log``. The combined
drop per rail is the top's worst drop at the partitions' pins plus the partition's
own worst drop. For current density, each segment is matched to the strap or via
array of the supply net in the level's database (``scripts/pg_shapes.tcl``), scaled
to 1.25 times the power, and divided by the strap width or, summed over the array,
by the cut count. The limit is DCCURRENTDENSITY from the technology LEF, which on
the cut layers must equal the process specification's limit a via. Segments inside
the cells' Metal1 pins and on the SRAMs' own pins are counted and left out. An
unknown header, an unparsed field, a segment on no strap and a missing file fail the
check.

The check fails today because the top has no sign-off run::

    IR-EM FAIL cannot read build/signoff/compass_acq/ir/VDD.log: No such file or directory

The partition's files of its sign-off run were read with a stand-in for the top
made from an exploratory drop analysis of an earlier top database. The stand-in
does not match the current grid and fails on its first via, so no top figure is
given. The partition's own figures at 1.25 times its power are:

==========  ======  ======
Layer       VDD     VSS
==========  ======  ======
Metal1      18.4%   15.8%
TopVia1     3.7%    3.3%
Via1 to 4   3.6%    2.6%
Metal5      3.0%    2.7%
==========  ======  ======

Its own worst drop is 1.08 mV on VDD and 0.77 mV on VSS.

Bad inputs: the partition's current file with its header's unit changed, and with
every current multiplied by 40::

    IR-EM FAIL build/checks/bad/ir/VDD.current.csv: unknown format, header [..., 'Current (mA)']
    IR-EM FAIL ...; partition VDD Metal1 at 736.4% of its limit; partition VDD TopVia1 at 149.7% of its limit; ...

Open points
-----------

- The top's IR and current density are unchecked until its sign-off run exists.
- Flat timing and the clock figures rest on estimated top wires until then.
- The netlist simulations run without delays. A race behind the clock tree would
  show as a lost scan bit or a memory-test failure, and none was seen on the routed
  partition or the top with its clock tree.
- The reset run selected no beam, so the beam-select outputs were checked only idle.

Tracking run
------------

The top bench's doppler run (``make check-tracking``) checks the tracking
requirement on the RTL: the loop's rate within 150 Hz/s of a -718 Hz/s ramp, its
frequency within 2 LSB, and at least 70 records, over 1.93 million cycles. It left the
sign-off bench because sign-off repeats every run for coverage, each mutant and the
netlists (specification, Verification). It passes only when the log's last line is
BENCH PASS. Bad inputs: a missing case folder, an unknown test name, and a scratch copy
of ``rtl/track_loop.sv`` with the rate step inverted each made it fail. A copy with the
rate gain halved still passed (mean rate -778 Hz/s), which is within the requirement.

Supply taps
-----------

``scripts/check_supply_taps.py`` reads the top's DEF, and its LEF when given. For each
rail, edge and position (W/6, W/2, 5W/6) it needs the rail's TopMetal2 pins within
60 um of the position and centred on it within 0.5 um, and the corridor of a straight
strap from the outline to each pin must neither overlap nor come within 2.0 um of a
TopMetal2 shape of another net, a blockage or an obstruction. It fails on an unread
TopMetal2 statement or a missing file. On release 1.0 it failed all six VDD taps
(runs/taps_0.rst), and on the tap ECO it passes all twelve (runs/taps_1.rst). Its 15
synthetic cases (``make test-check-taps``, in CI) include an inner-ring tap, a missing
tap, a tap off centre, a signal wire, a blockage, a via and an obstruction in a
corridor, a corridor 1.5 um from the other rail and an unreadable pin, and each gives
its expected result.

Ports against release 1.2
-------------------------

``make lp-check-ports`` runs every bench run of each level, the tracking runs aside,
on release 1.2's RTL and on release 1.3's. A probe bound into the DUT, and at the top
into each subarray_corr instance too, records every port at each rising edge of clk.
``scripts/port_trace.sh`` compares the records line by line and fails with the first
differing cycle, port and values. It also fails on a run that does not end in BENCH
PASS, a missing, empty or short record, an unparsed line, and a port list that differs
between the designs or from the probe's. Unknown values are compared as written and no
port is masked. With no patch of release 1.3 yet, run lp_ports_1 compared release 1.2
with itself and passed 9 partition runs (169,942 cycles) and 12 top runs (1,377,055
cycles).

Bad inputs: copies of release 1.2 that hold ``corr_iq`` while ``corr_valid`` is low,
load ``dm_data`` while ``dm_valid`` is low, or delay ``in_overrun`` by a cycle pass every
bench run and fail the port trace at their first differing cycle. Eleven synthetic
cases (``make test-port-trace``, in CI) cover the comparison's own failures.
