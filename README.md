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

![routed top](runs/compass_acq_route.png)

## Status

The whole `signoff` runs of the partition (run part_route_2) and then of the top
(run top_route_2) each ended in SIGNOFF PASS,
on the RTL frozen at commit c1b35e1 and the scripts of commit 5d5f3a1, at the
outline derived at RTL freeze (specification, Floorplan). The figures below come
from those two runs (runs/signoff.csv, runs/signoff_reports.rst) and from the
project's own checks on the same layouts. Two own checks, the clock insertion
budget and the 0.1 ns hold margin at the SRAM inputs, fail and are listed under
Open items, so the design as a whole is not yet signed off.

Since those runs, commit f0c9acc raised the partition's SRAM hold ECO target from
0.13 to 0.16 ns. The next `make` therefore reruns the partition from its ECO stage,
and both levels must be signed off again on that layout.

RTL freeze is declared at commit c1b35e1. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.177 ns (partition), +0.305 ns (top); hold +0.080 ns, +0.061 ns; both modes, all corners | part_route_2, top_route_2 |
| Flat timing across the hierarchy | met | setup +0.177 ns (slow), hold +0.249 ns (fast) | own check, same layouts |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50% | met (sign-off sdc and slack) | top_route_2 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | both runs |
| Partition utilization | 54% | 54.2% | part_route_2 |
| Outline | 3:2, square partitions, channels at most 40 um | 4,020.00 x 2,680.02 um, partitions 1,216.32 um, channel 39.9 um | top_route_2 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at peak power | 0.11%, 0.46%, 0.54% | both runs and own check |
| Current density at 1.25x power | at most 70% of the DC limit | worst 18.7% (partition Metal1 rails) | own check |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | both runs |
| Coverage | 90% lines and branches | 99.5% / 99.3% (partition), 99.2% / 97.1% (top) | both runs |
| Mutants | 26 of 30 and 14 of 20 | 28 and 17 (partition), 27 and 17 (top) | both runs |
| Memory BIST of the final netlists | all 14 SRAMs pass | pass, and each planted fault fails its SRAM alone | own check |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 25,021 and 19,940 synthesized, 143,630 placed (4 x 29,595 + 25,250) | both runs |
| Power at the peak workload | (no limit) | 46.1 mW a partition, 206.8 mW the block | both runs |

## Open items

- The clock insertion delays miss the specification's per-corner budgets by 5 to
  21% (signoff/pending, row clock_budget). Every port and hop meets timing at
  sign-off. The 1.3 ns budget of the fe_bsel branch conflicts with sign-off's rule
  that port registers beside macros sit within 0.5 ns of the mean arrival, and the
  budgets need to be set again from the routed trees.
- On the signed-off partition 7 of 303 SRAM inputs have less than the project's
  0.1 ns hold margin at the fast corner (worst 0.084 ns; signoff/pending, row
  sram_hold). Sign-off's own hold check passes (+0.080 ns). The ECO aimed 0.13 ns on
  nominal wires, and sign-off's fast corner reads up to 29 ps less; the ECO now aims
  0.16 ns, which cleared the check on a copy of the routed database with setup
  unchanged, but the layouts have not been rebuilt with it.
- The block is larger than planned at N_LANES = 2: 25,021 cells a partition
  (+47%) and 19,940 of the top's own (+33%). N_LANES = 1 comes nearest 17,000 but
  cannot sustain 8.75 Msps per beam (runs/lanes.rst). Nothing was padded or cut.
- N_LANES = 3 builds the two-lane hardware, so it gains no rate over N_LANES = 2
  (8.75 Msps per beam, the same cells). Each of the two partial-sum SRAMs has one
  read port and one write port, and a beam-sample reads and writes the seven stored
  partial sums T_1 to T_7, so no schedule takes a beam-sample in fewer than the
  four cycles that two lanes already reach (specification, Partial-sum schedule).
- Mutant survivors, each answered in the bench where a port-level test could
  reach it: the partition's warm-up zeroing of read data (lag_line.sv:73,
  psum_engine.sv:110) changes corr_iq only while corr_valid is low; the memory-test
  engines' background and read-enable logic (mbist_engine.sv:81, capture_mbist.sv:110,
  sram_2p_256x32.sv:19) needs a faulty memory, which the benches cannot inject; the
  refinement's pre-shift step and first accumulate step (refine.sv:397 and 222)
  and the partition's early finish pulse (mbist_engine.sv:104) were argued
  unobservable at the ports but not proved.
- The top's DRC ran with the kit's main rules only, as a release does for blocks
  over 10,000 cells; with the extra rules it ran past an hour. The partition's ran
  with them.
- The top bench compares the loop and oscillator with the model exactly only
  while the oscillator phase stays small, and the refined frequency against the
  applied offset only within a tolerance.
- The top's grid meets its drop share at the workload's measured 0.21 W; at the
  placement's earlier 0.75 W estimate it would drop about 1.55% on VSS, so a
  heavier workload needs a wider ring, which must then be slotted.
- Weaknesses seen and left alone: after an overrun (a front end that breaks the
  four-cycle spacing) the capture's sample index counts the dropped sample while
  the partitions do not, so n_peak and the capture start drift apart by one; one
  LSB of the loop's rate state is 73.0 MHz/s, far above the 718 Hz/s of a LEO
  pass.
- An RTL assertion in the capture SRAM wrapper fires if a simulation clocks the
  block from a random state before any reset; the top bench pulses rst_n before
  the first edge.

## Building and testing

The test command of every landing is

    make ci

which runs the reference model's self-tests, the generated test cases against
their generators, the clock budget check's test,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
N_LANES job (synthesis and the partition bench at N_LANES = 1 to 4), the
partition through placement with its floorplan and scan check, equivalence of the
placed netlist with the RTL and the early sign-off, and the top through
placement with its floorplan and phasor checks and the early sign-off.
`.ci/run` calls it from a clean checkout. The last whole CI run took about 12.5
minutes, against an aim of 20. Coverage joined the two sign-off steps after it,
and on four threads it lengthened them from 149 to 189 s (partition) and from 719
to 840 s (top).

`make signoff` rebuilds both levels from a clean checkout to GDS, ECOs included,
runs the whole sign-off of the partition and then of the top, and runs the
project's own checks (`make own-checks`). `make handoff` then collects the
hand-off views of both levels in build/handoff: GDS, LEF, Liberty per corner,
routed netlist, SPEF per corner and SDC. The block's own LEF and timing models
come from `make top-abstract`.

The project needs the machine's `signoff` command, which is its sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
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
| doc/ | specification, interface, design review table, integration notes |
| runs/ | table of runs, run records, pictures and sign-off figures |
