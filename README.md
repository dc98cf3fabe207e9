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

<img src="runs/compass_acq_framed.png" alt="routed framed top of release 1.2" width="500">

## Targets and results

Release 1.2. The figures come from the closing run close_5: `make signoff` from a clean
checkout of commit 4c6f04e with an empty HOME gave SIGNOFF PASS for the framed partition
and the framed top, each with its record check, and every own check passed (`make
framed-own-checks`, runs/close_5.rst). Commit 4c6f04e adds one top bench case to the
release commit d81d16e, and every figure but the bench's equals that of close_4 on
d81d16e, whose build the release runs (`signoff run ... --release`) signed off for both
levels (runs/release_3.rst).
The framed layouts are a functional ECO on copies of the signed-off layouts of release
1.1 (the 1.0 partition and the tap ECO top), which `make signoff` rebuilds first, and
they are byte for byte those of the runs of record and of close_3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.101 ns (partition), +0.025 ns (top); hold +0.081 ns, +0.066 ns; both modes, all corners | close_5 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.022 ns (slow), hold +0.022 ns (fast) | own check, close_5 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | close_5 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.404 ns ahead of the mean at slow (limit 0.5), top registers 2.28 ns, partition pins 1.04 ns, partition tree 1.12 ns (slow) | own check, close_5 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.118 ns of 303 inputs | own check, close_5 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | close_5 |
| Doppler-rate tracking, back to back | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | own check (tracking runs), close_5 |
| Doppler-rate tracking, framed | the same on a preamble every 1,024 samples with QPSK data between, FRAMED set, FRAME_LEN 1,024, GATE 2, LOOP_GAIN 0x0005, REPORT_DIV 1 | -695.2 Hz/s mean, worst 1.78 LSB, 256 records | own check (tracking runs), close_5 |
| Supply taps | VDD and VSS each at W/6, W/2 and 5W/6 of the north and south edges, reachable from beyond the outline | all 12 reached by a straight TopMetal2 strap | own check, close_5 |
| Partition utilization | 54% | 54.5% | close_5 |
| Outline | 3:2, square partitions, channels at most 40 um | unchanged from 1.0: 1,216.32 um square partitions, 4,020.00 x 2,680.02 um die | both levels (goals, frozen outline) |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.091%, 0.547%, 0.638% (VDD; VSS 0.080%, 0.493%, 0.572%) | close_5, own check |
| Current density at 1.25x power | at most 70% of the DC limit | worst 18.7% (Metal1 rails); TopMetal2 14.3% (W/2 VDD finger) | own check, close_5 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 at both levels | close_5 |
| Functional ECO | start outline, pins, pin order, placement and clock tree kept, every exception listed | partition 525 cells added, 208 repeaters left without loads removed, 0 moved or resized, 1,078 nets rerouted; top 1,091 added, 0 removed, moved or resized, 1,390 nets rerouted; equivalence with the resynthesized patched RTL proved at both levels | close_5 (frozen, equiv) |
| Coverage | 90% lines and branches | 99.5% / 99.3% (partition), 99.3% / 97.4% (top) | close_5 |
| Mutants | 26 of 30 and 14 of 20 | 28 and 17 (partition), 27 and 18 (top); release runs 28 and 16, 27 and 18; no survivor in the new logic | close_5 |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, close_5 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 25,212 and 21,263 synthesized (patched RTL), 147,009 placed (4 x 29,911 + 27,365) | both levels |
| Power at the peak workload | (no limit) | 46.4 mW a partition, 209.9 mW the block | close_5 |

Against release 1.1 the partition's setup slack fell from +0.177 to +0.101 ns: its worst
path is now the valid of tap 1 into lane 1's group sum, through the lane's new gate
(runs/framed_1.rst); the complex multiply stays at +0.177 ns. The top's fell from
+0.151 to +0.025 ns on the register port's read data (read_hold[28]), a standing path
with no new cell on it: the router's incremental pass pushed two of its wires aside
among the new cells. The loop's update enable, which the frame gate now ends, has
+0.091 ns. Hold is unchanged at both levels, and so is the SRAM input hold.

## Status

Release 1.2 is built from commit d81d16e on release 1.1 (commit 9483dab) and release 1.0
(commit fcbcbb8). Its layouts were first built at commit b1fb9c5, and d81d16e adds bench
cases only. The later commits hold records, documents, one more top bench case
(loop_rate, 4c6f04e) and the mutant proofs, none of which changes a layout. Both levels
are signed off with every own check passing in close_4 and again, with the new case, in
close_5. Their release runs gave SIGNOFF PASS, and the hand-off views are built from the
framed layouts and checked (295 s). The 1.0
RTL, testbenches, test cases, model, flow scripts and make targets are unchanged: `make`
still builds release 1.0 and the 1.1 tap ECO, and `make signoff-1.1` signs them off
again. Every change of release 1.2 is a patch in eco/framed that `make framed-src`
applies to a copy under build/framed/src, and the layouts are a functional ECO on copies
of the signed-off databases (runs/framed_1.rst).

What changed from 1.1 (specification, Framed window, Frame gate and Framed tracking;
interface, Register map):

- The window. LAG bit 7 (FRAMED) makes tap k count only while k + L <= 127, by each
  N_LANES schedule's k, so the correlation leaves out the taps that straddle a
  preamble's start. The partition's cfg bus carries bit 7 too: a cfg LAG word with bit 7
  set now sets FRAMED, where release 1.1 ignored it.
- The gate. FRAME (0x22) holds FRAME_LEN and GATE. With FRAME_LEN nonzero the loop takes
  an update only from a hit within GATE samples of the expected peak, which follows the
  detection, each hit in the gate and each frame that passes empty. FRAME sits at 0x22
  and not at 0x20, which is NCO_FREQ (design review R1).
- ID reads 0xC0A5_0003.
- The loop's hold by samples now restarts on a detection of another beam (design review
  B1). Release 1.1 compared the detection's beam with a selected beam that had already
  taken it, so the hold never restarted.

With FRAMED clear and FRAME_LEN 0 every port, record and register of release 1.1 but ID
behaves as before. The framed tracking requirement holds over 16 seeds in the model only
with a 4.2 million-cycle window after 1.3 million cycles of settling, about 5.5 million
cycles in all, not the 2.5 million first planned (specification, Framed tracking). The
tolerances are unchanged. The model's runs of release 1.1 and of the gate left off, which
fail it, are recorded in runs/framed_model_1.rst.

## Open items

- The block is larger than planned at N_LANES = 2: 25,212 cells a partition (+48%) and
  21,263 of the top's own (+42%) with the patched RTL, 147,009 placed against 83,000.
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
- Mutant survivors, each answered in the bench where a port-level test could reach it:
  the partition's warm-up zeroing of read data (lag_line.sv:73 and psum_engine.sv:112 of
  the patched copy) changes corr_iq only while corr_valid is low; the memory-test
  engines' background and read-enable logic (mbist_engine.sv:81, capture_mbist.sv:110,
  sram_2p_256x32.sv:19) needs a faulty memory, which the benches cannot inject; the
  refinement's pre-shift and first accumulate steps (refine.sv:397 and 222), the
  partition's early finish pulse (mbist_engine.sv:104) and the start arm of one
  partition's engine (mbist_engine.sv:64) were argued unobservable at the ports but not
  proved. The patched top drew a new survivor, reg_file.sv:118 (write stuck at 1 in
  the control registers' case, seen in FRAMED), which run tap now catches: it reads
  every writable register with the last write's data held on rp_wdata. No mutant of the
  new logic survives. Sign-off's verdict on some control mutants changes from run to
  run: the partition's mutants 99 (diff_product.sv:123) and 105 (psum_engine.sv:81),
  which only change the beam label of a sample that is not valid, survived in close_4
  and were proved or set aside in close_3 and close_5. `make prove-mutants` proves both
  equivalent to the original at the partition's ports, on the patched RTL with the scan
  inputs free, by k-induction on a miter (runs/mutant_proof_1.rst); it does not cover
  the netlist or four-state values.
- The top's whole and release runs take the kit's main DRC rules only, as a release does
  for blocks over 10,000 cells. The extra rules ran once on the framed top's GDS
  (signoff/compass_acq_framed_drc.toml, --only drc) on the layouts of b1fb9c5: 862
  rules, 0 markers, in 9,927 s, so nothing in the ECO had to be mended. Density is left
  to the whole runs, and the partitions are checked inside in their own runs.
- The LEF gives each rail's tap shapes as ports of one pin, so a chip router may join
  only one of them, while the margin needs all 18 (design review T7).
- Current density on cut layers reads the technology LEF's DCCURRENTDENSITY as mA per
  cut. Read per square micron, the partitions' Via1 stacks would reach about 90% of the
  limit at 1.25 times the power; the kit's documents here did not settle the unit.
- With driving cells on its inputs, the top's timing model misses flat timing by up to
  72 ps at tp_ (runs/handoff_1.rst); the integration notes ask for a buffer near each
  pin.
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
- The top bench's twelve runs take 27.0 s of simulator time (close_5), and their wall
  times summed 40.3 s while sign-off ran them side by side, against the 40 s that the
  specification allows a bench (Verification). A further top case needs time taken from
  another.
- The capture's lane count is a local parameter of `compass_acq` (PART_LANES = 2),
  because the partitions are hardened; it must follow N_LANES of the partition build.

## Building and testing

The test command of every landing is

    make ci

scripts/ci.sh first builds the sources of release 1.3 (`make lp-src`: release 1.2's
patched copy, with the patches of eco/framed applied and the bench cases generated by
the patched generators, and then the patches of eco/lp), then runs four groups side by
side:

- the top's function check on the 1.3 sources, `signoff run signoff/compass_acq_lp.toml
  --only lock,design,bench,coverage,mutants`;
- the partition through placement with its floorplan and scan check, equivalence of the
  placed netlist with the RTL and the early sign-off, then the top through placement
  with its floorplan and phasor checks and the early sign-off (`make lp-ci-partition
  lp-ci-top`);
- the model's tests (release 1.2's model, which 1.3 keeps), release 1.0's generated cases
  against their generators, the tests of the clock budget, supply-tap and port-trace
  checks, and the port traces of every bench run of both levels, release 1.3 against
  release 1.2 (`make lp-check-ports`, runs/lp_ports_1.rst);
- the partition's function check on the 1.3 sources, the N_LANES job (synthesis and the
  partition bench at N_LANES = 1 to 4, the window case included) and the tracking runs
  (`make lp-check-tracking`: the top bench's doppler and framed_tracking runs on the 1.3
  RTL).

Release 1.2's function checks left CI and run in `make signoff-1.2`, as release 1.0's run
in `make signoff-1.1`. CI_RESULT

`make signoff` builds both levels of release 1.3 from a clean checkout to GDS (`make
lp`, flow/lp.mk, into build/lp), runs the whole sign-off of the partition and then of
the top, which reads the partition's report, and every own check on those layouts
(`make lp-own-checks`). CLOSE_RESULT `make signoff-1.2` rebuilds release 1.0, the tap
ECO of 1.1 and the framed ECO of 1.2 and signs off the framed levels with their own
checks, and `make signoff-1.1` signs off release 1.0 and the tap ECO top. `make handoff`
builds the hand-off views of both levels of release 1.3 in build/handoff: GDS (the top's
with the partition merged), LEF, Liberty and SDC per corner and mode, routed netlists and
SPEF per corner, with their checks. doc/integration.rst describes the views and the
framed tracking sequence. `make lp-stage-power` reads the power of every stage's database
of both levels, at the typical corner with estimated wires and the activity of the
level's whole sign-off run. `make prove-mutants` proves the partition's mutants 99 and
105 of release 1.2 equivalent at the ports and must find a counterexample for a mutant
that the bench catches (about 3 minutes, runs/mutant_proof_1.rst); it runs in neither CI
nor `make signoff`.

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
| model/ | bit-accurate reference model and its self-tests, the phasor table generator |
| tb/, tests/ | testbenches of both levels, generated test cases and their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| tools/ | tool command lines, the synthesis script and hooks, with tools/README.rst |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the CI script |
| doc/ | specification, interface, design review table, integration notes, power note, IR and EM table |
| runs/ | table of runs, run records, pictures and sign-off figures |
