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

<img src="runs/compass_acq_area.png" alt="routed top of release 1.4" width="500">

## Targets and results

Release 1.4. The figures come from the closing run area_close_1: `make signoff` from a
clean checkout of commit 0bb3db2 with an empty HOME laid out both levels anew from the
1.4 sources on the derived outline, gave SIGNOFF PASS for the partition and the top,
area and power goals included, and every own check passed (`make area-own-checks`,
runs/area_close_1.rst). Its layouts equal the development build's byte for byte. The
release runs (`signoff run ... --release`) and `make handoff` on that build are recorded
in runs/area_release_1.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.292 ns (partition), +0.218 ns (top); hold +0.099 ns, +0.075 ns; both modes, all corners | area_close_1 |
| Setup against release 1.3 | at least +0.10 ns, aiming at release 1.3's (+0.203 ns, +0.309 ns) | +0.292 ns above the partition's aim; +0.218 ns below the top's (runs/area_layout_1.rst) | area_close_1 |
| Die area (area goals) | at most 1,338,000 um2 a partition, 9,840,000 um2 the top | 1,335,966 um2 (1,155.84 um square), 9,823,105 um2 (3,838.56 x 2,559.06 um) | area_close_1 |
| Power at the peak workload (lp goals) | at most 41.8 mW a partition, 188.8 mW the block | 40.92 mW a partition, 177.88 mW the block | area_close_1 |
| Partition utilization | 54% (53% to 55%) | 54.9% on a 1,149.12 um core, 38 steps of 30.24 um (own measure and sign-off's) | area_close_1 |
| Outline | 3:2, square partitions, channels at most 40 um, taps at W/6, W/2, 5W/6, every interface on its edge in the same order | 3:2 die with channels of 39.9 um, taps at 639.76, 1,919.28 and 3,198.80 um, pins in release 1.3's order | own checks (top floorplan, pin order, supply taps), area_close_1 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.233 ns (slow), hold +0.034 ns (fast) | own check, area_close_1 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | area_close_1 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.405 ns ahead of the mean at slow (limit 0.5), top registers 2.34 ns, partition pins 0.98 ns, partition tree 1.11 ns (slow) | own check, area_close_1 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.115 ns of 303 inputs | own check, area_close_1 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | area_close_1 |
| Doppler-rate tracking, back to back | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | own check (tracking runs), area_close_1 |
| Doppler-rate tracking, framed | the same on a preamble every 1,024 samples with QPSK data between, FRAMED set, FRAME_LEN 1,024, GATE 2, LOOP_GAIN 0x0005, REPORT_DIV 1 | -695.2 Hz/s mean, worst 1.78 LSB, 256 records | own check (tracking runs), area_close_1 |
| Function of release 1.3 | the same ports, registers, records and cycles | every port of both levels equal to release 1.3's at every clock edge of every bench run (9 and 12 runs, 169,942 and 1,377,055 cycles), and on our own stimulus of every order, gap, mid-traffic write and reset (1,544,319 partition cycles, 381,457 top clk edges) | own checks (port traces, release comparison), area_close_1 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.092%, 0.462%, 0.554% (VDD; VSS 0.086%, 0.415%, 0.501%) | area_close_1, own check |
| Current density at 1.25x power | at most 70% of the DC limit, vias per cut | worst 21.2% (Metal1 rails in the partition); TopMetal2 11.9%; vias at most 3.7% of their limit a cut | own check, area_close_1 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 at both levels; the top's extra rules 0 markers (862 rules) | area_close_1, area_drc_1 |
| Scan | every flop on a chain, shifted in shift mode | 6 chains of 575 to 576 flops (partition), 30 chains of 81 to 1,128 at the top, shifted and measured on the final netlists | area_close_1, own check |
| Coverage | 90% lines and branches | 99.5% / 98.8% (partition), 99.3% / 97.0% (top) | area_close_1 |
| Mutants | 26 of 30 and 14 of 20 | 28 and 15 (partition), 26 and 17 (top) | area_close_1 |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, area_close_1 |
| Timing models | agree with the routed netlists within 20 ps, undriven and with driving cells on every data input | partition within 2.1 ps undriven and 5.0 ps driven; top within 16.8 ps in both forms (tp_, slow) | make handoff, area_release_1 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 21,094 and 21,160 synthesized, 129,963 placed (4 x 25,762 + 26,915) | both levels |

## Area

Cell area by kind from the routed netlists (scripts/area_by_unit.py, doc/area_units.rst),
fill and decap cells left out. The top's figures are its own cells. Release 1.3's come
from lp_close_1, release 1.4's from area_close_1. Where the area goes by unit, what the
function needs and the plan are in the area note (doc/area.rst), and the layout attempts
in runs/area_layout_1.rst.

| Kind | Partition 1.3 | Partition 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| scan flops | 252,835 um2 | 219,484 um2 | 297,504 um2 | 297,331 um2 |
| clock gates | 1,820 um2 | 1,727 um2 | 1,851 um2 | 1,851 um2 |
| clock tree | 12,733 um2 | 10,926 um2 | 14,628 um2 | 14,107 um2 |
| logic | 202,670 um2 | 168,021 um2 | 149,577 um2 | 149,129 um2 |
| repeaters and timing repair | 28,027 um2 | 26,537 um2 | 33,312 um2 | 32,899 um2 |
| hold and delay cells | 5,138 um2 | 5,015 um2 | 3,857 um2 | 6,857 um2 |
| tie and antenna cells | 4,427 um2 | 4,427 um2 | 4,280 um2 | 4,285 um2 |
| standard cells | 507,651 um2 | 436,138 um2 | 505,009 um2 | 506,459 um2 |
| SRAMs | 288,800 um2 | 288,800 um2 | 98,977 um2 | 98,977 um2 |
| core side or die | 1,209.60 um core | 1,149.12 um core | 4,020.00 x 2,680.02 um | 3,838.56 x 2,559.06 um |
| die area | 1,479,434 um2 | 1,335,966 um2 | 10,773,680 um2 | 9,823,105 um2 |

Against the plan (specification, Size):

| Item | Plan | Release 1.3 | Release 1.4 |
|---|---|---|---|
| partition cells | 17,000 | 25,545 synthesized, 30,125 placed | 21,094 synthesized, 25,762 placed |
| top's own cells | 15,000 | 21,108 synthesized, 26,594 placed | 21,160 synthesized, 26,915 placed |
| placed cells | 83,000 | 147,094 | 129,963 |
| partition side | 1,150 um | 1,216.32 um die | 1,155.84 um die, 1,149.12 um core |
| die | 3,810 x 2,540 um | 4,020.00 x 2,680.02 um | 3,838.56 x 2,559.06 um |

The partition's standard cells fall by 71,513 um2 (14.1%), and its outline by two steps.
The top's own cells are unchanged in kind; its die shrinks with the partitions.

## Power

Sign-off's power at the peak workload (typical corner, each level's workload run),
release 1.3's layouts (lp_close_1) against release 1.4's (area_close_1). The top's
figure holds its four partitions at the partition's own figure.

| Group | Partition 1.3 | Partition 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| clock network | 3.46 mW | 3.07 mW | 4.82 mW | 4.73 mW |
| sequential | 10.82 mW | 10.05 mW | 7.53 mW | 7.60 mW |
| combinational | 10.05 mW | 10.91 mW | 1.82 mW | 1.85 mW |
| macros (SRAMs; at the top the partitions too) | 16.88 mW | 16.88 mW | 164.88 mW | 163.70 mW |
| total | 41.21 mW | 40.92 mW | 179.07 mW | 177.88 mW |
| goal | 41.8 mW | 41.8 mW | 188.8 mW | 188.8 mW |

The shared multipliers draw no more than the parallel ones did: the differential product
fell from 2.14 to 1.99 mW and the derotator from 1.09 to 1.06 mW (runs/area_layout_1.rst).

## Status

Release 1.4 is built from commit 0bb3db2 on release 1.3 (commit ac9c1b4), release 1.2
(commit d81d16e), release 1.1 (commit 9483dab) and release 1.0 (commit fcbcbb8). Its RTL
is release 1.3's with the patch series of eco/area applied after eco/framed and eco/lp
(eco/area/series: rtl_partition.patch), which `make area-src` applies to a copy under
build/area/src. Both levels are laid out anew from that RTL by the project's flow with
release 1.3's settings (flow/area.mk) on an outline derived from the new cells. The
bench, its cases and the model are release 1.3's, and the lock compares them. The
commits after 0bb3db2 hold records and documents, none of which changes a layout.

What changed from 1.3 (area note, Plan of release 1.4; design review, Area recovery):

- The differential product runs on one multiplier over the four cycles between samples:
  each cycle adds the products of one nibble of the lagged sample, high nibble first,
  to the running sum shifted by four bits, and the shift, rounding and saturation
  follow in the next cycle. At N_LANES = 4 (two cycles between samples) it keeps
  release 1.3's parallel multipliers.
- The derotator runs on one multiplier over two cycles, on the high and then the low six
  bits of the phasor, with the second step's operands kept, since the input register
  may take a dropped sample in between.
- Tap 0 is the product register itself, which now loads one cycle later and holds
  through every slot; each beam's history keeps 15 words and takes d[n] after the last
  slot. The product's tags come from the lag line's output tags, which hold with its
  operands.
- The partition's floorplan derives a 1,149.12 um core (38 steps) from the new cells,
  and the top's die, grid and supply taps follow from the partition's abstract.
- The top gives the partitions' rst_n pins a branch of their own from the reset net's
  driver, which took a chain of some twenty buffers off the top's worst path.
- The top's pins keep release 1.3's order on every edge: the pin stage gives the slots
  that its placer chose for the smaller die to the ports in the order of
  flow/compass_acq/pin_order.txt, and `make area-check-pin-order` holds the top to it.

Every port of both levels carries release 1.3's value at every clock edge of every bench
run and of our own comparison stimulus (runs/area_compare_1.rst), and the tracking runs
give release 1.3's figures. Inside the partition the derotated word is ready a cycle
earlier and d[n] a cycle later, and no SRAM access moves (specification, Access cycles).

## Open items

- The top's setup is +0.218 ns, above the +0.10 ns that release 1.4 must keep but below
  release 1.3's +0.309 ns, which was the aim. Its worst paths are the ``fe_`` inputs,
  whose hold repair puts delay cells of up to 0.8 ns ahead of the pocket registers on
  the smaller die, and its hold margin is +0.075 ns (release 1.3: +0.088 ns). Three top
  attempts were made (runs/area_layout_1.rst): without the partitions' reset branch
  +0.160 ns, with it +0.193 ns, and with release 1.3's pin order +0.218 ns, whose
  wires are 5% longer than those of the pin placer's own order. Flat timing's hold is
  +0.034 ns at the fast corner on an ``fe_`` input, and the fe_bsel flops lead the
  top's mean clock arrival by 0.405 ns against the 0.5 ns window (release 1.3: 0.362 ns).
- The top's timing model agrees with its routed netlist within 16.8 ps at ``tp_`` (slow
  corner), in both forms, against the 20 ps limit of `make handoff`; release 1.3's agreed
  within 4.3 and 5.5 ps. The cause was not traced (runs/area_release_1.rst).
- The partition's utilization is 54.9%, 1,324 um2 of cells under the 55% that keeps a
  38-step outline, and 38 steps is the only legal one: 37 steps would be 58% full and 39
  steps would miss the area goal (design review A-R9). A later change that adds cells to
  the partition must take as many out.
- The block is still larger than planned at N_LANES = 2: 21,094 cells a partition (+24%)
  and 21,160 of the top's own (+41%), 129,963 placed against 83,000, and the die is
  3,838.56 x 2,559.06 um against 3,810 x 2,540 um. N_LANES = 1 comes nearest 17,000 but
  cannot sustain 8.75 Msps per beam. Nothing was padded or cut.
- N_LANES = 3 builds the two-lane hardware, so it gains no rate over N_LANES = 2
  (specification, Partial-sum schedule). At N_LANES = 4 the differential product keeps
  release 1.3's parallel multipliers, because its samples come two cycles apart.
- The release comparison found one difference outside the specified function: with
  ``test_mode`` high and ``scan_en`` low every clock gate is open, and releases 1.3 and
  1.4 then differ at ``corr_beam`` and ``corr_valid``; release 1.3 in that state also
  differs from itself in function mode. The case is kept out of the suite
  (``scripts/compare_releases.sh --cases test_mode`` reproduces it). The comparison runs
  the top at N_LANES = 2 only, with its four sample buses in step, drives no phasor
  component of -2048, never sees a failing SRAM and does not compare scan shifting
  (runs/area_compare_1.rst).
- Mutant survivors of area_close_1. The bench is locked, so none of them could get a
  better test here. In the partition's draw (28 and 15 against 26 and 14): the lag read
  data gate's enable stuck open (subarray_corr.sv:328) and the lag read enable stuck at 1
  (lag_line.sv:93), which only cost power, since the SRAM's output holds between reads
  and a read for n < L is replaced by zero; the warm-up validity of the older taps
  (psum_engine.sv:144, release 1.3's 143); the slot beam's start select stuck at 1
  (psum_engine.sv:83), which the product register's beam tag makes equal while samples
  keep their spacing; and the memory-test engine's read enable in its last march
  element and its finish pulse (mbist_engine.sv:102, two mutants, and 67), which need a
  faulty memory. In the top's draw (26 and 17, at the bar of 26): the window gate's
  enable in a partition (psum_engine.sv:196, release 1.3's 191), the refinement's
  pre-shift and accumulate step (refine.sv:408 and 233), the capture engine's data
  background (capture_mbist.sv:126), a partition SRAM's test read enable
  (sram_2p_256x32.sv:19) and the partition engines' finish pulse and start arm
  (mbist_engine.sv:67 and 85), all as in release 1.3. None was proved equivalent.
- The frame gate keeps the frame phase of the detection that armed it. A fade longer
  than GATE samples of drift allow, a wrong FRAME_LEN or a first detection on a data
  correlation leave it waiting for peaks that do not come; software must then re-arm it
  (specification, Framed tracking). It takes the first hit in the gate, not the largest
  (design review V2, V3). FRAME_LEN below 128 or at most twice GATE is not refused by
  the hardware (V5).
- Every step in the top bench's framed_drift case moves the rate by the same 3 LSB, so
  its LOOP records tell updates apart by number and order only.
- The top's whole and release runs take the kit's main DRC rules only, as a release does
  for blocks over 10,000 cells. The extra rules ran once on the 1.4 top's GDS
  (signoff/compass_acq_area_drc.toml, --only drc, run area_drc_1, runs/area_release_1.rst).
- The LEF gives each rail's tap shapes as ports of one pin, so a chip router may join
  only one of them, while the margin needs all 18 (design review T7).
- Current density on cut layers is judged per cut, as the kit's process specification
  gives the vias' limits in mA a via (doc/ir_em.rst, Limits of the cut layers). The
  solver does not resolve the cuts of an array, so the check takes them to share its
  current evenly.
- The tracking requirements run on the RTL (`make area-check-tracking`) and not on the
  netlists, which sign-off proves equal to the RTL. The loop's hold lapse
  (track_loop.sv:57), which only the tracking runs reach, does not count in sign-off's
  coverage.
- The top bench compares the loop and oscillator with the model exactly only in its
  directed runs, and the refined frequency against the applied offset only within a
  tolerance. Correlation values reach the top's own ports only through the peak power
  of DET records, which is why the release comparison also compares the four
  partitions' outputs inside the top.
- An RTL assertion in the capture SRAM wrapper fires if a simulation clocks the block
  from a random state before any reset; the top bench pulses rst_n before the first
  edge.
- The port traces found tolerances of the locked benches: the partition bench takes
  ``in_overrun`` up to eight cycles late, no run checks ``corr_iq``, ``corr_beam`` or
  ``dm_data`` while their valid is low, and a comparison with an unknown value passes.
  The port traces and the release comparison cover these cycles.
- The capture's lane count is a local parameter of `compass_acq` (PART_LANES = 2),
  because the partitions are hardened; it must follow N_LANES of the partition build.
- The tap history written in place (P9 of release 1.3) was not taken up again.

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
clone of commit 572346a with an empty HOME passed in 779 s (13 minutes), within its
20-minute aim, while the closing run area_close_1 shared the machine (at commit 3d39b42
it took 619 s):

| Step | Time |
|---|---|
| area-src (release 1.2's patched copy, its cases, the 1.3 and 1.4 patches) | 58 s |
| model (the 1.4 copy's tests, four long framed runs among them) | 528 s |
| signoff-top (lock, design, bench, coverage, mutants of the 1.4 top) | 497 s |
| tracking (doppler and framed_tracking on the 1.4 RTL) | 316 s |
| ports (port traces of both levels, 1.4 against 1.3) | 167 s |
| signoff-partition | 165 s |
| top-flow, partition-flow | 148 s, 89 s |
| lanes (N_LANES 1 to 4 on the 1.4 sources) | 100 s |
| top-cases, partition-cases, tap-check-cases, port-trace-cases, clock-budget, phasor-rom | 26 s |

The model's tests and the top's function check are the longest groups.

`make signoff` builds both levels of release 1.4 from a clean checkout to GDS (`make
area`, flow/area.mk, into build/area), runs the whole sign-off of the partition and then
of the top, which reads the partition's report, and every own check on those layouts
(`make area-own-checks`, results in build/checks_area): release 1.3's own checks on the
1.4 layouts, runs and RTL, the pin order of the top, the port traces of 1.4 against 1.3
and the comparison of the two releases on our own stimulus (flow/area_compare.mk). In
area_close_1 it took 3,154 s (53 minutes) from a clean clone of 0bb3db2 with an empty
HOME, layouts included (runs/area_close_1.rst). `make signoff-1.3` rebuilds release 1.3
from its sources and signs it off as `make signoff` did in lp_close_1, then runs its
N_LANES job (`make lanes-1.3`): from a clean clone of 3d39b42 with an empty HOME it gave
SIGNOFF PASS for both 1.3 levels, record included, LP-OWN-CHECKS PASS and LANES PASS in
2,335 s, with layouts equal to lp_close_1's (run r13_check_2). `make signoff-1.2`
rebuilds release 1.0, the tap ECO of 1.1 and the framed ECO of 1.2 and signs off the
framed levels with their own checks; it last ran in release 1.3, from a clean clone of
6c05cdd (run r12_check_1, SIGNOFF PASS for both framed levels and FRAMED-OWN-CHECKS PASS
in 3,010 s). `make signoff-1.1` signs off release 1.0 and the tap ECO top; its recipe
last ran as release 1.1's closing run close_2 (commit 9483dab), and it has not run under
this name.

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
| tb/, tests/ | testbenches of both levels, generated test cases and their generators; tests/area_compare: the harnesses and stimulus that compare release 1.3 with 1.4 |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| tools/ | tool command lines, the synthesis script and hooks, with tools/README.rst |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the CI script |
| doc/ | specification, interface, design review table, integration notes, power note, area note, IR and EM table |
| runs/ | table of runs, run records, pictures and sign-off figures |
