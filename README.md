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

<img src="runs/compass_acq_lp.png" alt="routed top of release 1.3" width="500">

## Targets and results

Release 1.3. The figures come from the closing run lp_close_1: `make signoff` from a
clean checkout of commit ac9c1b4 with an empty HOME laid out both levels anew from
the 1.3 sources (those of commit a974793), gave SIGNOFF PASS for the partition and the top, power goals included,
and every own check passed (`make lp-own-checks`, runs/lp_close_1.rst). The release
runs (`signoff run ... --release`) on that build are recorded in runs/lp_release_1.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.203 ns (partition), +0.309 ns (top); hold +0.076 ns, +0.088 ns; both modes, all corners | lp_close_1 |
| Setup against earlier releases | at least release 1.2's (+0.101 ns, +0.025 ns), aiming at release 1.1's (+0.177 ns, +0.151 ns) | +0.203 ns and +0.309 ns, above both | lp_close_1 |
| Power at the peak workload | at most 41.8 mW a partition, 188.8 mW the block (lp goals) | 41.21 mW a partition, 179.07 mW the block | lp_close_1 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.202 ns (slow), hold +0.088 ns (fast) | own check, lp_close_1 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | lp_close_1 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.362 ns ahead of the mean at slow (limit 0.5), top registers 2.20 ns, partition pins 0.79 ns, partition tree 1.33 ns (slow) | own check, lp_close_1 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.112 ns of 303 inputs | own check, lp_close_1 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | lp_close_1 |
| Doppler-rate tracking, back to back | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | own check (tracking runs), lp_close_1 |
| Doppler-rate tracking, framed | the same on a preamble every 1,024 samples with QPSK data between, FRAMED set, FRAME_LEN 1,024, GATE 2, LOOP_GAIN 0x0005, REPORT_DIV 1 | -695.2 Hz/s mean, worst 1.78 LSB, 256 records | own check (tracking runs), lp_close_1 |
| Function of release 1.2 | the same ports, registers, records and cycles | every port of both levels equal to release 1.2's at every clock edge of every bench run (9 and 12 runs, 169,942 and 1,377,055 cycles) | own check (port traces), lp_close_1 |
| Supply taps | VDD and VSS each at W/6, W/2 and 5W/6 of the north and south edges, reachable from beyond the outline | all 12 reached by a straight TopMetal2 strap | own check, lp_close_1 |
| Partition utilization | 54% (53% to 55% keeps the outline) | 54.4% (own measure and sign-off's) | lp_close_1 |
| Outline | 3:2, square partitions, channels at most 40 um | unchanged from 1.0: 1,216.32 um square partitions, 4,020.00 x 2,680.02 um die | both levels (goals) |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.086%, 0.474%, 0.560% (VDD; VSS 0.081%, 0.423%, 0.504%) | lp_close_1, own check |
| Current density at 1.25x power | at most 70% of the DC limit | worst 17.4% (Metal1 rails at the top); TopMetal2 12.1% | own check, lp_close_1 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 at both levels | lp_close_1 |
| Scan | every flop on a chain, shifted in shift mode | 6 chains of 663 to 664 flops (partition), 30 chains of 81 to 1,128 at the top, shifted and measured on the final netlists | lp_close_1, own check |
| Coverage | 90% lines and branches | 99.5% / 98.7% (partition), 99.3% / 97.0% (top) | lp_close_1 |
| Mutants | 26 of 30 and 14 of 20 | 29 and 17 (partition), 26 and 17 (top) | lp_close_1 |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, lp_close_1 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 25,545 and 21,108 synthesized, 147,094 placed (4 x 30,125 + 26,594) | both levels |

## Power

Sign-off's power at the peak workload (typical corner, each level's workload run),
release 1.2's layouts (run lp_r12, runs/lp_power_1.rst) against release 1.3's
(lp_close_1). The top's figure holds its four partitions at the partition's own
figure. Where it goes by unit and what the function needs are in the power note
(doc/power.rst), and the layout attempts in runs/lp_layout_1.rst.

| Group | Partition 1.2 | Partition 1.3 | Top 1.2 | Top 1.3 |
|---|---|---|---|---|
| internal | 35.31 mW | 31.20 mW | 17.78 mW (own) | 9.42 mW (own) |
| switching | 11.13 mW | 10.00 mW | 6.32 mW (own) | 4.79 mW (own) |
| leakage | 0.007 mW | 0.008 mW | 0.006 mW (own) | 0.006 mW (own) |
| clock network | 4.97 mW | 3.46 mW | 7.63 mW | 4.82 mW |
| sequential | 14.11 mW | 10.82 mW | 14.58 mW | 7.53 mW |
| combinational | 10.36 mW | 10.05 mW | 1.87 mW | 1.82 mW |
| macros (SRAMs; at the top the partitions too) | 16.99 mW | 16.88 mW | 185.79 mW | 164.88 mW |
| total | 46.44 mW | 41.21 mW | 209.87 mW | 179.07 mW |
| goal | | 41.8 mW | | 188.8 mW |

The partition falls by 5.23 mW (11.3%), the block by 30.80 mW (14.7%), and the top's
own logic from 24.1 to 14.2 mW.

## Status

Release 1.3 is built from commit ac9c1b4 on release 1.2 (commit d81d16e), release 1.1
(commit 9483dab) and release 1.0 (commit fcbcbb8). Its RTL is release 1.2's with the
patch series of eco/lp applied after eco/framed (eco/lp/series: rtl_partition.patch,
rtl_partition_inputs.patch, rtl_top.patch), which `make lp-src` applies to a copy under
build/lp/src. Both levels are laid out anew from that RTL by the release 1.0 flow on the
same outline, partition places, pins and pin order, grid, supply-tap groups and channels,
with the settings of flow/lp.mk. The bench, its cases and the model are release 1.2's,
and the lock compares them. Commit ac9c1b4 holds the sources and flow of a974793 and
the sign-off record rows; the later commits hold records, documents and a DRC
configuration, none of which changes a layout. Both release runs gave SIGNOFF PASS on
the build of lp_close_1, and `make handoff` built and checked the views of the 1.3
layouts (runs/lp_release_1.rst).

What changed from 1.2 (power note, Plan of release 1.3 and Outcome; design review, Power
recovery):

- Clock gates, each the project's clock-gate wrapper with the level's test enable, on
  every register bank that loads less than once a cycle: the partition's input and
  configuration registers, derotator, lag line, differential product, warm-up counts,
  window, partial-sum count and memory-test engine, and the top's sample fan-out,
  combiner pipeline, oscillator settings, capture, refinement, loop and register-file
  registers and memory-test control. Pulse registers, carries, synchronizers, the
  fe_bsel launch flops, the phasor fan-out and the register and test ports' registers
  stay on the free clock.
- Partial-sum reads whose data the engine replaces by zero (n < 16, n < 32 at
  N_LANES = 4) and lag reads for n < L are left out.
- The partition's flow places at a density of 0.78, builds its clock leaves of buf_4,
  aims its repair at 0.2 ns of setup after the tree and 0.15 ns on global routes, keeps
  the tap registers in the lane band and buffers routed nets over a slew or load limit.
- The top's inputs are buffered at their pins, so that its timing model meets flat
  timing with driving cells on every input: release 1.2 missed by 72 ps at tp_, release
  1.3 agrees within 5.5 ps.
- The partition's utilization by the project's own measure is 54.4%, within 53% to
  55%, so the outline stays.

Every port of both levels carries release 1.2's value at every clock edge of every bench
run (port traces, runs/lp_ports_1.rst), and the tracking runs give release 1.2's
figures. Inside the block the partitions' sample inputs now hold their last sample while
their valid is low.

## Open items

- The partition's power goal is met by 0.59 mW (41.21 mW against 41.8 mW). Between
  layouts that differ only by a few cells, the clock network alone moved by up to
  0.15 mW and setup by up to 0.3 ns (runs/lp_layout_1.rst), so the margin is about four
  times that spread. The lanes, the partial-sum engine and the three SRAMs, which the
  full-rate workload keeps busy in every cycle, draw 31.4 mW of the 41.21 mW.
- The tap history written in place (P9) saved 0.21 mW, and its corr_iq was unknown in
  four-state runs where release 1.2's was known, while every bench run passed. It was
  dropped without settling whether that was the simulator's pessimism.
- The block is larger than planned at N_LANES = 2: 25,545 cells a partition (+50%) and
  21,108 of the top's own (+41%) with the 1.3 RTL, 147,094 placed against 83,000.
  N_LANES = 1 comes nearest 17,000 but cannot sustain 8.75 Msps per beam
  (runs/lanes.rst). Nothing was padded or cut.
- N_LANES = 3 builds the two-lane hardware, so it gains no rate over N_LANES = 2
  (specification, Partial-sum schedule).
- The frame gate keeps the frame phase of the detection that armed it. A fade longer
  than GATE samples of drift allow, a wrong FRAME_LEN or a first detection on a data
  correlation leave it waiting for peaks that do not come; software must then re-arm it
  (specification, Framed tracking). It takes the first hit in the gate, not the largest
  (design review V2, V3). FRAME_LEN below 128 or at most twice GATE is not refused by
  the hardware (V5).
- The gate's drift following, missing preambles, the wrap at FRAME_LEN 1,000 and the recovery of a
  lost gate are top bench cases now (framed_drift and framed_lost in run framed, design
  review V9 and V2), and the window case runs L = 37 and 48 as well (V8), but every step
  in framed_drift moves the rate by the same 3 LSB, so its LOOP records tell updates
  apart by number and order only. The exact loop step with KR at most 8 (m10) is top
  bench case loop_rate now, with the phasor held still.
- Mutant survivors of lp_close_1. The bench is locked in release 1.3, so none of them
  could get a better test here. In the partition's draw: the warm-up validity of the
  older taps (psum_engine.sv:143, release 1.2's psum_engine.sv:112, stuck at 1), argued
  to change corr_iq only before the first result that corr_valid emits; the memory-test
  engine's read enable in its last march element (mbist_engine.sv:102, two control
  mutants), which needs a faulty memory that the benches cannot inject; and its finish
  pulse (mbist_engine.sv:67, control), which release 1.3 moved to the free clock and
  which was argued unobservable at the ports in release 1.2 too (mbist_engine.sv:104
  there). In the top's draw: the window gate's enable in a partition
  (psum_engine.sv:191, window_reload inverted), new in 1.3, which opens the gate one
  cycle late after FRAMED clears and stays open otherwise, so only a sample in that
  cycle could see it; the refinement's pre-shift and accumulate step (refine.sv:408
  and 233, release 1.2's 397 and 222); the capture engine's data background
  (capture_mbist.sv:126) and a partition SRAM's test read enable
  (sram_2p_256x32.sv:19), which need a faulty memory; and the partition engines'
  finish pulse and start arm (mbist_engine.sv:67 and 85). None was proved equivalent.
  The counts meet the bars (29 and 17 of the partition, 26 and 17 of the top, against
  26 and 14), and the draw differs between runs: an earlier run of the 1.3 top, before the
  partition's input gates (P1), drew 27 and 18. An enable of a new clock gate stuck open only costs power,
  so such a mutant survives every port-level test (design review P-R14). `make
  prove-mutants` proves release 1.2's partition mutants 99 (diff_product.sv:123) and
  105 (psum_engine.sv:81) equivalent at the ports, by k-induction on a miter
  (runs/mutant_proof_1.rst); it does not cover the netlist or four-state values.
- The top's whole and release runs take the kit's main DRC rules only, as a release does
  for blocks over 10,000 cells. The extra rules ran once on the 1.3 top's GDS
  (signoff/compass_acq_lp_drc.toml, --only drc) on the layouts of lp_close_1: 862
  rules, 0 markers, in 2,360 s (runs/lp_release_1.rst). Density is left to the whole
  runs, and the partitions are checked inside in their own runs, whose whole runs take
  the extra rules.
- The LEF gives each rail's tap shapes as ports of one pin, so a chip router may join
  only one of them, while the margin needs all 18 (design review T7).
- Current density on cut layers is judged per cut, as the kit's process specification
  gives the vias' limits in mA a via (doc/ir_em.rst, Limits of the cut layers). The
  solver does not resolve the cuts of an array, so the check takes them to share its
  current evenly.
- Release 1.3's hand-off judged its timing models undriven, and the driven comparison
  (`make handoff-compare HANDOFF_COMPARE_FORM=driven`) ran by hand: the 1.3 models agree
  with the routed netlists within 5.5 ps (tp_ at the slow corner), where release 1.2's
  top missed by 71.9 ps; the inputs' buffers at their pins mended that
  (runs/lp_release_1.rst). From release 1.4 on, `make handoff` runs both forms.
- The tracking requirements run on the RTL (`make check-tracking`) and not on the
  netlists, which sign-off proves equal to the RTL. The loop's hold lapse
  (track_loop.sv:57), which only the tracking runs reach, does not count in sign-off's
  coverage.
- The top bench compares the loop and oscillator with the model exactly only in its
  directed runs (capture, admission, oscillator, framed), and the refined frequency
  against the applied offset only within a tolerance.
- An RTL assertion in the capture SRAM wrapper fires if a simulation clocks the block
  from a random state before any reset; the top bench pulses rst_n before the first
  edge.
- The top bench's twelve runs take 24.4 s of simulator time on the 1.3 RTL (lp_close_1,
  27.0 s in release 1.2), against the 40 s that the specification allows a bench
  (Verification). A further top case needs time taken from another.
- The port traces found tolerances of the locked benches: the partition bench takes
  ``in_overrun`` up to eight cycles late, no run checks ``corr_iq``, ``corr_beam`` or
  ``dm_data`` while their valid is low, and a comparison with an unknown value passes.
  The port traces cover these cycles for release 1.3 (runs/lp_ports_1.rst).
- The capture's lane count is a local parameter of `compass_acq` (PART_LANES = 2),
  because the partitions are hardened; it must follow N_LANES of the partition build.

## Building and testing

The test command of every landing is

    make ci

scripts/ci.sh first builds the sources of release 1.4 (`make area-src`: release 1.2's
patched copy with the patches of eco/framed applied and the bench cases generated by the
patched generators, then the patches of eco/lp, then those of eco/area), then runs four
groups side by side:

- the top's function check on the 1.4 sources, the lock included, `signoff run
  signoff/compass_acq_area.toml --only lock,design,bench,coverage,mutants`;
- the partition through placement with its floorplan and scan check, equivalence of the
  placed netlist with the RTL and the early sign-off, then the top through placement
  with its floorplan and phasor checks and the early sign-off (`make area-ci-partition
  area-ci-top`);
- the model's tests (release 1.2's model, which 1.3 and 1.4 keep), release 1.0's
  generated cases against their generators, the tests of the clock budget, supply-tap
  and port-trace checks, and the port traces of every bench run of both levels, release
  1.4 against release 1.3 (`make area-check-ports`);
- the partition's function check on the 1.4 sources, the N_LANES job (`make lanes`:
  synthesis and the partition bench at N_LANES = 1 to 4 on build/area/src, the window
  case included) and the tracking runs (`make area-check-tracking`: the top bench's
  doppler and framed_tracking runs on the 1.4 RTL).

Release 1.3's function checks left CI and run in `make signoff-1.3`, release 1.2's in
`make signoff-1.2` and release 1.0's in `make signoff-1.1`. CI (`.ci/run`) from a clean
clone of commit 7d5c188 with an empty HOME passed in 1,246 s with the whole run held to
four cores (taskset) while other work shared the machine (load average 10 to 27). It was not
timed on the whole machine, where release 1.3's CI with the same steps took 662 s.

| Step | Time (four cores) |
|---|---|
| area-src (release 1.2's patched copy, its cases, the 1.3 and 1.4 patches) | 45 s |
| model (the 1.4 copy's tests, four long framed runs among them) | 1,032 s |
| signoff-top (lock, design, bench, coverage, mutants of the 1.4 top) | 1,074 s |
| tracking (doppler and framed_tracking on the 1.4 RTL) | 465 s |
| signoff-partition | 413 s |
| top-flow, partition-flow | 318 s, 226 s |
| lanes (N_LANES 1 to 4) | 207 s |
| ports (port traces of both levels, 1.4 against 1.3) | 141 s |
| top-cases, partition-cases, tap-check-cases, port-trace-cases, clock-budget, phasor-rom | 28 s |

`make signoff` builds both levels of release 1.4 from a clean checkout to GDS (`make
area`, flow/area.mk, into build/area), runs the whole sign-off of the partition and then
of the top, which reads the partition's report, and every own check on those layouts
(`make area-own-checks`, results in build/checks_area). The own checks are release
1.3's on the 1.4 layouts, runs and RTL, with the port traces of 1.4 against 1.3 and the
comparison with release 1.3's layouts that flow/area_compare.mk defines. While that
file is missing, `make area-own-checks` prints that the comparison was not run and
fails. `make signoff-1.3` rebuilds release 1.3 from its sources and signs it off as
`make signoff` did in lp_close_1 (2,927 s from a clean clone of ac9c1b4,
runs/lp_close_1.rst), then runs its N_LANES job (`make lanes-1.3`). `make signoff-1.2`
rebuilds release 1.0, the tap ECO of 1.1 and the framed ECO of 1.2 and signs off the
framed levels with their own checks, which hold release 1.2's function checks: from a
clean clone of 6c05cdd with an empty HOME it gave SIGNOFF PASS for both framed levels,
record included, and FRAMED-OWN-CHECKS PASS in 3,010 s (run r12_check_1,
runs/lp_close_1.rst). `make signoff-1.1` signs off release 1.0 and the tap ECO top; it
did not run in release 1.3. None of `make signoff`, `make signoff-1.3` and `make
signoff-1.1` has run since these targets changed.

`make handoff` builds the hand-off views of both levels of release 1.4 in build/handoff:
GDS (the top's with the partition merged), LEF, Liberty and SDC per corner and mode,
routed netlists and SPEF per corner, with their checks. It judges the timing models
against the routed netlists twice, with the views' constraints and with the SDC's
driving cells on every data input (`make handoff-compare-driven`), both within 20 ps.
`make handoff-compare-test` and `make handoff-compare-driven-test` show that the
comparison fails on changed models; the driven test adds an input whose setup tables are
30 ps later and one whose capacitance is twenty times larger, which only the driven form
catches. Release 1.3's views are built with the HANDOFF_* variables pointed at build/lp
and its runs. doc/integration.rst describes the views and the framed tracking sequence.
`make area-stage-power` (and `make lp-stage-power` for 1.3) reads the power of every
stage's database of both levels, at the typical corner with estimated wires and the
activity of the level's whole sign-off run. `make prove-mutants` proves the partition's
mutants 99 and 105 of release 1.2 equivalent at the ports and must find a counterexample
for a mutant that the bench catches (about 3 minutes, runs/mutant_proof_1.rst); it runs
in neither CI nor `make signoff`. runs/area_flow_1.rst records how these targets were
tried.

The project needs the machine's `signoff` command (1.6d), which is its sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout, simulation
and equivalence tools that tools/README.rst lists with their versions and the steps each
runs, the IHP SG13G2 kit in $PDK_ROOT, and OpenROAD, KLayout, Yosys and Verilator, and
for the mutant proofs SymbiYosys with Yices.
build/ holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/framed/ | release 1.2: patches of the RTL, model, benches and cases, and the ECO's new logic |
| eco/lp/ | release 1.3: patches of the RTL on release 1.2's sources, in the order of eco/lp/series |
| eco/area/ | release 1.4: patches of the RTL on release 1.3's sources, in the order of eco/area/series |
| model/ | bit-accurate reference model and its self-tests, the phasor table generator |
| tb/, tests/ | testbenches of both levels, generated test cases and their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| tools/ | tool command lines, the synthesis script and hooks, with tools/README.rst |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the CI script |
| doc/ | specification, interface, design review table, integration notes, power note, IR and EM table |
| runs/ | table of runs, run records, pictures and sign-off figures |
