# compass-acq

compass-acq is the preamble acquisition and Doppler-tracking block of an S-band LEO
user-terminal modem. Four subarrays of a flat-panel array each deliver four beam
streams. Each is derotated by a common oscillator, differentially correlated
against the 128-symbol handover preamble and combined across the subarrays. The
block detects the peak and selects the beam, captures the next preamble, refines
its frequency, and tracks it with a phase, frequency and Doppler-rate loop.

The block is built in IHP SG13G2 at 140 MHz in two levels. The partition
`subarray_corr` serves one subarray and is hardened once and placed four times
(u_subarray0 to u_subarray3). The top `compass_acq` holds the four copies, the
oscillator, the combiner, capture and refinement, the loop, the result stream,
the register port and the test access port. There are 14 SRAMs in all: three
two-port SRAMs in each partition and two single-port capture SRAMs at the top.

<img src="runs/compass_acq_route.png" alt="routed top" width="500">

## Targets and results

Release 1.1. The figures come from the closing run close_2 (`make signoff` from a clean
checkout of commit 9483dab): the whole sign-off of the partition (part_close_2), of
the release 1.0 top (top_close_2) and of the supply-tap ECO of that top (taps_close_2),
all three SIGNOFF PASS, and the project's own checks on the same layouts
(runs/close_2.rst). The partition and the 1.0 top are the layouts of release 1.0,
rebuilt equal to them; the handed-off top is the tap ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.177 ns (partition), +0.151 ns (top); hold +0.080 ns, +0.066 ns; both modes, all corners | part_close_2, taps_close_2 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.148 ns (slow), hold +0.035 ns (fast) | own check, close_2 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | taps_close_2 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.383 ns ahead of the mean at slow (limit 0.5), top registers 2.17 ns, partition pins 1.04 ns, partition tree 1.09 ns (slow) | own check, close_2 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.118 ns of 303 inputs | own check, close_2 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | part_close_2, taps_close_2 |
| Doppler-rate tracking | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | own check (tracking run), close_2 |
| Supply taps | VDD and VSS each at W/6, W/2 and 5W/6 of the north and south edges, reachable from beyond the outline | all 12 reached by a straight TopMetal2 strap (6 VDD fingers, 12 VSS halves) | own check, close_2 |
| Partition utilization | 54% | 54.2% | part_close_2 |
| Outline | 3:2, square partitions, channels at most 40 um; die area at most 1,479,500 and 10,773,700 um2 | 1,216.32 um square partitions, 4,020.00 x 2,680.02 um die (10,773,680 um2), channel 39.9 um | both levels (goals) |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.114%, 0.543%, 0.657% (VDD; VSS 0.084%, 0.488%, 0.572%) | part_close_2, taps_close_2, own check |
| Current density at 1.25x power | at most 70% of the DC limit | worst 18.6% (Metal1 rails); TopMetal2 14.2% (W/2 VDD finger) | own check, close_2 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0; the kit's extra rules on the ECO's GDS too (862 rules, 0 markers) | both levels, taps_drc_1 |
| Metal-only ECO | netlist, placement, clock tree, outline, signal pins and Metal1 to TopVia1 unchanged | 0 cells added, removed, resized or moved; 0 changes on every frozen layer; VDD and VSS rerouted | taps_close_2 (frozen) |
| Coverage | 90% lines and branches | 99.5% / 99.3% (partition), 99.1% / 97.2% (top) | part_close_2, taps_close_2 |
| Mutants | 26 of 30 and 14 of 20 | 28 and 17 (partition), 27 and 17 (top) | part_close_2, taps_close_2 |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, close_2 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 25,021 and 20,768 synthesized, 144,650 placed (4 x 29,594 + 26,274) | both levels |
| Power at the peak workload | (no limit) | 46.0 mW a partition, 208.1 mW the block | both levels |

The picture runs/compass_acq_taps.png shows the tap group at W/2 on the south edge.

## Status

Release 1.1, built from commit 9483dab on release 1.0 (commit fcbcbb8, whose RTL,
layout flow and constraints it keeps; the ECO is a stage of its own after them). `make signoff` from a clean checkout of
9483dab (run close_2) rebuilt both levels and the tap ECO, gave SIGNOFF PASS in the
whole sign-off of the partition, of the 1.0 top and of the ECO top, with the record
check judging all three against runs/signoff.csv, and every own check passed on the
same layouts, the supply-tap check included. The release runs of the partition and
the ECO top (`signoff run signoff/NAME.toml --release`, run release_2) then gave
SIGNOFF PASS on the same layouts. signoff/pending is empty. The commits after 9483dab
hold records and documents, comment changes, the table generator's reading of the ECO's
run, and the review's corrections to the tap check and the hand-off LEF's obstruction
(design review T1 to T7), which were run again on the release's layouts
(runs/release_2.rst).

What changed from 1.0:

- Supply taps. The VDD taps of 1.0 lay inside the VSS ring on the same TopMetal2, so no
  chip strap could reach them (runs/taps_0.rst). A metal-only ECO on the signed-off top
  database (flow/compass_acq/taps.tcl, signoff/compass_acq_taps.toml with its [frozen]
  table) now puts a VSS, VDD, VSS group at each position, every pin reaching the die
  edge (specification, Tap geometry and sizing; runs/taps_1.rst). The hand-off takes
  the top from it.
- Hand-off SDC. Each mode and corner has its own file, with the register that the port
  budgets count from written in, and it reads no other file. `make handoff` times each
  against the project's own constraints and fails on a 1 ps difference or a file read.
- Bench and CI time. The top bench's runs take 14.9 s together, the doppler run now runs
  on its own (`make check-tracking`), and CI runs in four groups side by side: 478 s
  from a clean clone on a quiet machine.
- The extra DRC rules ran once on the top (runs/taps_drc_1.rst).

Closed: timing at every corner in both modes at both levels and flat across them, the
clock budgets, the SRAM hold margin, IR drop and current density, the supply taps, DRC,
LVS and antennas, coverage, mutants, the netlist memory test, throughput, Doppler-rate
tracking, the outline goals and the hand-off views. Open: the items below, none of which
is a sign-off miss. Release 1.0 is named by its commit, fcbcbb8; no tag names either
release.

RTL freeze was declared at commit c1b35e1. Two faults of the top found in review
were fixed after it, each with a failing bench run first: the rate state could not
hold a LEO Doppler rate (a rate LSB of 73 MHz/s, now 0.272 Hz/s with the adds split
at 24 bits), and the capture counted samples that the partitions drop after a
front-end overrun (specification, Oscillator, Tracking loop, Overrun and Capture
timing; design review S6 to S12). The partition's RTL has not changed since c1b35e1,
and no RTL has changed since release 1.0.

## Open items

- The block is larger than planned at N_LANES = 2: 25,021 cells a partition
  (+47%) and 20,768 of the top's own (+38%), 144,650 placed against 83,000.
  N_LANES = 1 comes nearest 17,000 but cannot sustain 8.75 Msps per beam
  (runs/lanes.rst). Nothing was padded or cut.
- N_LANES = 3 builds the two-lane hardware, so it gains no rate over N_LANES = 2
  (8.75 Msps per beam, the same cells). Each of the two partial-sum SRAMs has one
  read port and one write port, and a beam-sample reads and writes the seven stored
  partial sums T_1 to T_7, so no schedule takes a beam-sample in fewer than the
  four cycles that two lanes already reach (specification, Partial-sum schedule).
- The tracking loop and its reset gains hold for a preamble repeated back to back on
  the selected beam (specification, Tracking loop). With data between preambles the
  taps that straddle a preamble's start pair it with the data, no coefficient code
  can zero them, and in the model the loop does not settle (design review S10).
  Tracking framed traffic would need a tap mask or a zero code.
- Mutant survivors, each answered in the bench where a port-level test could
  reach it: the partition's warm-up zeroing of read data (lag_line.sv:73,
  psum_engine.sv:110) changes corr_iq only while corr_valid is low; the memory-test
  engines' background and read-enable logic (mbist_engine.sv:81, capture_mbist.sv:110,
  sram_2p_256x32.sv:19) needs a faulty memory, which the benches cannot inject; the
  refinement's pre-shift step and first accumulate step (refine.sv:397 and 222),
  the partition's early finish pulse (mbist_engine.sv:104), the partial-sum engine's
  start select (psum_engine.sv:79, set aside by rule in some runs and surviving in
  others), the start arm of one
  partition's engine (mbist_engine.sv:64) and the reset of DROP_LOOP
  (result_stream.sv:84) were argued unobservable at the ports but not proved.
- Bench gaps named in the design review: the loop's hold after a refinement load,
  its restart by a detection of another beam, its end at a restart and its lapse have
  no bench case (S11); the exact loop step with KR at most 8 is not a bench case
  (m10); the admission run cannot tell the register file's one-cycle wait for a
  restarting write from a slower port.
- The top's whole and release runs take the kit's main DRC rules only, as a release
  does for blocks over 10,000 cells. The extra rules ran once on the ECO's GDS (862
  rules, 0 markers, an hour; runs/taps_drc_1.rst) and must run again after any change
  of the top's layout. The partition's whole runs keep them.
- The top's grid meets its drop share at the workload's measured 0.21 W (0.54% of its
  1.1% with the ECO's taps). At the placement's earlier 0.75 W estimate the 1.0 grid
  would have dropped about 1.55% on VSS, so a heavier workload needs a wider ring,
  which must then be slotted.
- The LEF gives each rail's tap shapes as ports of one pin, so a chip router may join
  only one of them, while the margin needs all 18 (design review T7). The integration
  notes list them for the chip's power plan.
- Current density on cut layers reads the technology LEF's DCCURRENTDENSITY as mA per
  cut, as the specification's sizing does. Read per square micron, the partitions'
  Via1 stacks would reach about 90% of the limit at 1.25 times the power, against 3.3%
  per cut; the kit's documents here did not settle the unit.
- With driving cells on its inputs, the top's timing model misses flat timing by up
  to 72 ps at tp_ (runs/handoff_1.rst); the integration notes ask for a buffer near
  each pin.
- The doppler run no longer runs in sign-off's bench, so the tracking requirement is
  not simulated on the netlists, and the loop's hold lapse (track_loop.sv:57), which
  only that run reaches, no longer counts in sign-off's coverage. It is still
  exercised, but not checked, by `make check-tracking`.
- The top bench compares the loop and oscillator with the model exactly only
  in its directed runs (capture, admission, oscillator), and the refined frequency
  against the applied offset only within a tolerance.
- An RTL assertion in the capture SRAM wrapper fires if a simulation clocks the
  block from a random state before any reset; the top bench pulses rst_n before
  the first edge.
- The capture's lane count is a local parameter of `compass_acq` (PART_LANES = 2),
  because the partitions are hardened; it must follow N_LANES of the partition build.

## Building and testing

The test command of every landing is

    make ci

which runs the reference model's self-tests, the generated test cases against
their generators, the tests of the clock budget check and of the supply-tap check, the
tracking run,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
N_LANES job (synthesis and the partition bench at N_LANES = 1 to 4), the
partition through placement with its floorplan and scan check, equivalence of the
placed netlist with the RTL and the early sign-off, and the top through
placement with its floorplan and phasor checks and the early sign-off.
scripts/ci.sh runs these steps in four groups side by side: the top's function
check alone, the partition's flow and then the top's (which reads the partition's
placed views), the model and generated files and then the tracking run, and the
partition's function check and then the N_LANES job. `.ci/run` calls it from a clean
checkout.

The top's sign-off bench has eleven runs. The doppler run of the same testbench,
which checks the tracking requirement over 1.93 million cycles, is no longer one of
them, because sign-off repeats every bench run for coverage, for each mutant and on
the netlists. It runs on the RTL in the simulator as `make check-tracking` (the
step tracking in CI, and one of the own checks in `make signoff`), and it is no
longer simulated on the netlists (specification, Verification). The bench's
register and TAP drivers each run their transfers in one process, each test is an
initial block of its own, and the reference refinement keeps its loops rolled, so
the bench compiles in about a minute rather than ten minutes. Sign-off compiles it
for the bench, for coverage and for mutants.

CI from a clean clone of commit da40f39 with an empty HOME, on the 15-core machine with
nothing else running, passed in 478 s (8 minutes), within its 20-minute aim. The top's
function check is the longest step, most of it mutants; sign-off measured its bench's
eleven runs at 14.9 s together, within the 40 s it asks of a bench.

| Step | Before (7f293da, steps in turn, other jobs running) | da40f39, four groups, quiet machine |
|---|---|---|
| signoff-top | 1,828 s (bench, coverage, mutants done after 956, 962, 1,826 s) | 478 s (97, 104, 476 s) |
| signoff-partition | 123 s | 217 s |
| model | 98 s | 119 s |
| top-cases | 19 s | 25 s |
| lanes | 90 s | 100 s |
| partition-flow | 60 s | 122 s |
| top-flow | 80 s | 145 s |
| tracking | (in the bench) | 78 s |
| tap-check-cases | (none) | 8 s |
| phasor-rom, partition-cases, clock-budget | 5 s | 6 s |
| CI, wall clock | 2,303 s | 478 s |

The steps take longer than alone because the four groups share the cores, and the
wall clock is the top's function check. Before the bench changes, a CI run from a clean
clone of 05cfd97 during a whole sign-off took 2,724 s, 2,150 s of it in that check.

`make signoff` rebuilds both levels from a clean checkout to GDS, ECOs included,
draws the supply-tap ECO on a copy of the top's final database (build/flow_taps),
runs the whole sign-off of the partition, of the 1.0 top and of the ECO top, and runs
every own check of the project on those layouts (`make own-checks`, runs/checks.rst).
From a clean checkout of 9483dab it took 84 minutes (5,055 s) on 15 cores
(runs/close_2.rst). `make handoff` then builds the hand-off views of both levels in
build/handoff from the signed-off layouts, the top's from the ECO: GDS (the top's with
the partition merged), LEF, Liberty and SDC per corner and mode, routed netlists and
SPEF per corner. It checks the LEFs against the netlists and the supply taps, the
merged GDS, the timing models against the routed netlists, and the handed-off SDC
against the project's own constraints. It took 333 s with `-j3` on the layouts of
close_2 (runs/release_2.rst). doc/integration.rst describes the views, and
doc/ir_em.rst gives the peak-workload drop and current density.

The project needs the machine's `signoff` command (1.6d), which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their versions
and the steps each runs, the IHP SG13G2 kit in $PDK_ROOT, and OpenROAD, KLayout
and Verilator. build/ holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-accurate reference model and its self-tests, the phasor table generator |
| tb/, tests/ | testbenches of both levels, generated test cases and their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| tools/ | tool command lines, the synthesis script and hooks, with tools/README.rst |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the CI script |
| doc/ | specification, interface, design review table, integration notes, IR and EM table |
| runs/ | table of runs, run records, pictures and sign-off figures |
