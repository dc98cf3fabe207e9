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

The figures come from the closing run close_1 (`make signoff` from a clean checkout
of commit fcbcbb8): the whole sign-off of the partition (run part_close_1) and of
the top (run top_close_1), both SIGNOFF PASS, and the project's own checks on the
same layouts (runs/close_1.rst). The layouts are those of runs part_eco_2 and
top_route_3 with its ECO, rebuilt and equal to them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.177 ns (partition), +0.151 ns (top); hold +0.080 ns, +0.066 ns; both modes, all corners | part_close_1, top_close_1 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.148 ns (slow), hold +0.035 ns (fast) | own check, close_1 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | top_close_1 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.383 ns ahead of the mean at slow (limit 0.5), top registers 2.17 ns, partition pins 1.04 ns, partition tree 1.09 ns (slow) | own check, close_1 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.118 ns of 303 inputs | own check, close_1 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | both runs |
| Doppler-rate tracking | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | top bench run doppler, top_close_1 |
| Partition utilization | 54% | 54.2% | part_close_1 |
| Outline | 3:2, square partitions, channels at most 40 um; die area at most 1,479,500 and 10,773,700 um2 | 1,216.32 um square partitions, 4,020.00 x 2,680.02 um die (10,773,680 um2), channel 39.9 um | both runs (goals) |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.114%, 0.459%, 0.545% | both runs and own check |
| Current density at 1.25x power | at most 70% of the DC limit | worst 18.6% (Metal1 rails) | own check, close_1 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | both runs |
| Coverage | 90% lines and branches | 99.5% / 99.3% (partition), 99.2% / 97.3% (top) | both runs |
| Mutants | 26 of 30 and 14 of 20 | 28 and 16 (partition), 27 and 17 (top) | both runs |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, close_1 (runs/mbist_netlist.rst) |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 25,021 and 20,768 synthesized, 144,650 placed (4 x 29,594 + 26,274) | both runs |
| Power at the peak workload | (no limit) | 46.0 mW a partition, 208.1 mW the block | both runs |

## Status

Release 1.0, built from commit fcbcbb8 and tagged v1.0. `make signoff` from a clean
checkout of that commit (run close_1) rebuilt both levels, gave SIGNOFF PASS in the
whole sign-off of the partition and of the top, with the record check judging both
against runs/signoff.csv, and every own check of the project passed on the same
layouts. The release runs of both levels (`signoff run signoff/NAME.toml --release`,
run release_1) then gave SIGNOFF PASS on the same layouts. signoff/pending is empty.
The commits after fcbcbb8 hold records and documents only.

Closed: timing at every corner in both modes at both levels and flat across them, the
clock budgets, the SRAM hold margin, IR drop and current density, DRC, LVS and
antennas, coverage, mutants, the netlist memory test, throughput, Doppler-rate
tracking, the outline goals and the hand-off views (runs/handoff_1.rst). Open: the
items below, none of which is a sign-off miss.

RTL freeze was declared at commit c1b35e1. Two faults of the top found in review
were fixed after it, each with a failing bench run first: the rate state could not
hold a LEO Doppler rate (a rate LSB of 73 MHz/s, now 0.272 Hz/s with the adds split
at 24 bits), and the capture counted samples that the partitions drop after a
front-end overrun (specification, Oscillator, Tracking loop, Overrun and Capture
timing; design review S6 to S12). The partition's RTL has not changed since c1b35e1.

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
- The top's DRC ran with the kit's main rules only, as a release does for blocks
  over 10,000 cells; with the extra rules it ran past an hour. The partition's whole
  runs keep them.
- The top's grid meets its drop share at the workload's measured 0.21 W; at the
  placement's earlier 0.75 W estimate it would drop about 1.55% on VSS, so a
  heavier workload needs a wider ring, which must then be slotted. The VDD taps lie
  inside the VSS ring on the same layer, so the chip reaches them from above.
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
their generators, the clock budget check's test, the tracking run,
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

Two CI runs from clean clones with an empty HOME, an hour apart on the same
machine while other layout and sign-off jobs ran (load averages over the runs):

| Step | 7f293da | 787185f with the changes above |
|---|---|---|
| signoff-top | 1,828 s | 433 s |
| its bench, coverage and mutant checks done after | 956, 962, 1,826 s | 61, 71, 432 s |
| the top bench's runs together | 43.3 s (12 runs, doppler 26.0 s) | 15.7 s (11 runs) |
| signoff-partition | 123 s (-j 8) | 170 s (-j 4) |
| model | 98 s | 91 s |
| top-cases | 19 s | 22 s |
| lanes | 90 s | 104 s |
| partition-flow | 60 s | 80 s |
| top-flow | 80 s | 106 s |
| tracking | (in the bench) | 64 s |
| phasor-rom, partition-cases, clock-budget | 5 s | 6 s |
| CI, wall clock | 2,303 s, steps in turn | 434 s, four groups |
| load average (1 min), median and peak | 6.9, 15.2 | 9.0, 12.3 |

The run before that, from a clean clone of 05cfd97 during a whole sign-off, took
2,724 s, 2,150 s of it in the top's function check.

`make signoff` rebuilds both levels from a clean checkout to GDS, ECOs included,
runs the whole sign-off of the partition and then of the top, and runs every own
check of the project on those layouts (`make own-checks`, runs/checks.rst). From a
clean checkout of fcbcbb8 it took 80 minutes (4,770 s) on 15 cores. `make handoff` then builds the
hand-off views of both levels in build/handoff from the signed-off layouts: GDS
(the top's with the partition merged), LEF, Liberty per corner and mode, routed
netlists, SPEF per corner and SDC per mode, and checks the timing models against
flat timing of the routed netlists. It took 95 s (runs/handoff_1.rst). doc/integration.rst
describes the views, and doc/ir_em.rst gives the peak-workload drop and current
density.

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
