# compass-acq

compass-acq is the preamble acquisition and Doppler-tracking block of an S-band LEO
user-terminal modem. Four subarrays of a flat-panel array each deliver four beam
streams. Each is derotated by a common oscillator, differentially correlated
against the 128-symbol handover preamble and combined across the subarrays. The
block detects the peak and selects the beam, captures the next preamble, refines
its frequency, and tracks it with a phase, frequency and Doppler-rate loop.

The block is built in IHP SG13G2 in two levels and two speed grades: release 1.5.2 at
160 MHz (10 Msps a beam) and release 1.4.2 at 140 MHz (8.75 Msps a beam), with the same
function, ports and registers. They are releases 1.5 and 1.4 with three faults of the
top mended (Releases 1.5.2 and 1.4.2, below). The partition `subarray_corr` serves one subarray and is
hardened once and placed four times (u_subarray0 to u_subarray3). The top `compass_acq`
holds the four copies, the oscillator, the combiner, capture and refinement, the loop,
the result stream, the register port and the test access port. There are 14 SRAMs in
all: three two-port SRAMs in each partition and two single-port capture SRAMs at the top.

<img src="runs/compass_acq_g160.png" alt="routed top of release 1.5.2" width="500">

## Targets and results

Release 1.5.2, 160 MHz grade. The figures come from the closing run r152_close_1: `make
signoff` from a clean checkout of commit 515aa6b with an empty HOME laid out both
levels anew from the 1.5.2 sources, gave SIGNOFF PASS for the partition and the top,
record, throughput, power and area goals included, and every own check passed (`make
g160-own-checks`, runs/floor_close_1.rst). Its layouts equal the development build's
byte for byte, and the partition's equal release 1.5's. The release runs, `make
handoff` and the extra DRC rules on that build are recorded in runs/floor_close_1.rst,
and release 1.5's figures in runs/g160_close_1.rst. The closing run r152_close_2, `make
signoff` from a clean checkout of commit 1d89336 (the RTL with the forward of D4, built
only at N_LANES = 4), laid out both levels to the same GDS byte for byte, with the same
sign-off figures, and passed every own check (runs/beam_order_1.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 160 MHz (6.25 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.172 ns (partition), +0.153 ns (top); hold +0.088 ns, +0.070 ns; both modes, all corners | r152_close_1 |
| Setup margin | at least +0.05 ns at each level, aiming at +0.10 ns | both above the aim | r152_close_1 |
| Throughput | 10.0 Msps per beam, every partition | 10.0 (partition bench), 10.0 (top bench) | r152_close_1 |
| Power at the peak workload (grade goals) | at most 47.8 mW a partition, 215.8 mW the block | 47.11 mW a partition, 205.08 mW the block | r152_close_1 |
| Die area (grade goals) | at most 1,407,000 um2 a partition, 10,300,000 um2 the top | 1,406,786 um2 (1,186.08 um square, 39 steps), 10,292,906 um2 (3,929.28 x 2,619.54 um) | r152_close_1 |
| Partition utilization | 53% to 55% | 53.03% on a 1,179.36 um core (own measure and sign-off's) | r152_close_1 |
| Outline | 3:2, square partitions, taps at W/6, W/2, 5W/6, pins on release 1.4's edges in its order | taps at 654.88, 1,964.64 and 3,274.40 um, pins in release 1.4's order | own checks (top floorplan, pin order, supply taps) |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, partition ports 60% outside, from the one period | met; rp_clk timed at the workload's 43.75 ns in func with a 25 ns outside budget (specification, 160 MHz grade) | r152_close_1 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.152 ns (slow), hold +0.057 ns (fast), func at 6.25 ns and shift | own check |
| Clock insertion | budgets derived at 6.25 ns (specification, 160 MHz grade) | fe_bsel flops 0.414 ns ahead of the mean at slow (limit 0.5), top registers 2.108 ns, partition pins 0.694 ns, partition tree 1.217 ns (slow), all within the 6.25 ns budgets | own check |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.115 ns of 303 inputs | own check |
| Static IR drop and current density | 0.5%, 1.1%, 1.6% combined; 70% of the DC limit at 1.25x the grade's power | combined drop 0.633% (VDD) and 0.609% (VSS) of 1.6%; worst current density 30.8% of the DC limit (Metal1 rails in the partition), vias at most 4.2% of their limit a cut | r152_close_1, own check |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 at both levels; the top's extra rules 0 markers (862 rules) | r152_close_1, r152_drc_1 |
| Scan, memory test | every flop on a chain; all 14 SRAMs over the TAP on the final netlists | 6 chains of 575 to 576 flops (partition), 30 chains of 81 to 1,179 at the top, shifted and measured on the final netlists; all 14 SRAMs pass over the TAP, and each of two planted faults fails its SRAM alone | own checks |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.5% / 98.9% (partition), 99.0% / 96.9% (top); mutants 28 and 15 (partition), 26 and 17 (top, at the bar of 26) | r152_close_1 |
| Function of release 1.4.2 | the same ports, registers, records and cycles | every port of both levels equal to release 1.4.2's at every clock edge of every bench run at 6.25 ns (9 and 12 runs, 169,942 and 1,392,945 cycles), and on our own stimulus (1,544,319 partition cycles, 381,457 top clk edges); no port offset | own checks (port traces, release comparison) |
| Doppler-rate tracking | both requirements, ramp stated in Hz/s at 10 Msps | the bench applies -937.8 Hz/s at 10 Msps (-2,640 LSB); window means -918.2 Hz/s (73 records, worst freq 1.06 LSB) and -987.7 Hz/s framed (256 records, 1.17 LSB), within the bench's -937.9 +-195.8 Hz/s, framed also with the other beams at -128 to 127 and -64 to 63; release 1.4's -718 Hz/s is pending (Open items) | own checks (tracking runs, check-noisy-tracking) |
| Timing models | within 20 ps of the routed netlists, undriven and driven | partition within 2.2 ps undriven and 4.0 ps driven; top within 6.8 ps undriven (tp_) and 8.5 ps driven (fe_) | make handoff, r152_release_1 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 22,254 and 22,490 synthesized, 136,614 placed (4 x 26,994 + 28,638) | both levels |

## Releases 1.5.2 and 1.4.2

Releases 1.5.2 and 1.4.2 are releases 1.5 and 1.4 with three faults of the top mended
in both grades (design review, Defects of the top after release 1.5). The mend is made
in release 1.0's RTL, so every patched release carries it. The partitions did not
change, and their layouts equal releases 1.5's and 1.4's byte for byte.

- The `clk_up` synchronizers of `u_reg_port` and `u_tap_ctrl` take the clk domain's
  synchronized reset from `u_reset`, so a register access or MBIST_START raised while
  `clk` is stopped after `rst_n` ends is served once `clk` runs (D1). Sign-off's reset
  crossings run from `rst_n` to `u_reset` and from `u_reset` to both `clk_up`
  synchronizers.
- Each noise floor keeps 16 fraction bits, and every correlation after seeding moves
  it, a hit toward max(F, 1) x THRESHOLD / 16 (D2, D3). At ALPHA 6 and THRESHOLD 0xFF a
  floor rises to a stronger noise within 600 correlations of its beam, whatever it was
  seeded on, and THRESHOLD must be at least 0x21, and 0x22, 0x24 and 0x28 at ALPHA 13,
  14 and 15 (specification, Combiner and detection; doc/floor_threshold.rst, made by
  scripts/floor_threshold.py, whose check runs in CI). The combiner reads the floor
  with its square stage and has one register stage between the compare and the
  floor's adder. The reference model, its tests, the framed model patch and the case
  generators carry the same arithmetic, as the lock gives them.
- With partitions built at N_LANES = 4 (K = 2) the combiner reads the floor in its
  power stage instead and forwards an update still in flight, so a correlation that
  follows the last one of its beam by 2 or 3 cycles sees its update (D4). The forward
  is built only below K = 4, from PART_LANES, and is not in the N_LANES = 2 tops.
- The two-port SRAM wrapper's access checks start once `rst_n` has been low at four
  clock edges in both grades (eco/area/sram_checks.patch). They are not synthesized.

The new register stage lies on the floor's update alone, so a correlation's hit is
judged in the same cycle as before. The forward of D4 leaves the N_LANES = 2 tops as
they were: sign-off's rtl check proves the RTL of 642d4f9 equal to the signed-off top
netlists of r152_close_1 and r142_close_1, and the top's synthesis from it writes their
netlists byte for byte (runs/beam_order_1.rst).

Six directed testbenches beside the locked top bench (tb/directed, `make
check-directed`, in CI on the 1.5.2 sources and in `make signoff-1.4` on the 1.4.2
ones) check the mended behaviour at the top's ports, three seeds each:

- `clk_stop_reset`: a register read, a register write and an MBIST_START raised while
  `clk` is stopped after `rst_n` ends are each served once when `clk` runs, and a read or
  write raised 0 or 1 rp_clk cycles after `rst_n` rises is served once, with `clk`
  running or stopped.
- `noise_floor`: four beams of noise alone (-45 to 44 and -100 to 99) at THRESHOLD 0xFF
  give no detection, and a preamble still does.
- `floor_rise`: floors seeded on zeros and on noise of -45 to 44, then noise of -300 to
  299 on every beam, give no detection from 600 correlations after the change (plus
  the search's 2,048 cycles) for 100,000 cycles, and a preamble is then detected.
- `make check-noisy-tracking`: the top bench's framed tracking case with the beams of
  noise alone at -128 to 127 and -64 to 63 instead of -1,024 to 1,023.
- `beam_order` (`make check-beam-order`): the top with its partitions at N_LANES = 4,
  a random beam tag for every sample 2 cycles apart and 2 or 3 cycles apart, noise of
  -300 to 299 and four preambles. Every DET record, beam selection, combined
  correlation and counter must equal the reference model's, with no assertion fired.
  Three controls keep every beam's samples at least 4 cycles apart.
- `loop_step`: beam 0 alone, a sample every 5 cycles so that hits fall on every phase
  of the rate tick, LOOP_EN, KF 8 and KR 16. At REPORT_DIV 1 every LOOP record's freq
  change must equal its rate change within -3 to 3 LSB, so no step may lose its
  frequency part in a tick, and only the hits before a tick may wait a cycle. Runs at
  REPORT_DIV 16 from reset and 3 must give every 16th and 3rd of those records, in the
  same cycles. It passes on the RTL and fails on every seed with tick_ahead raised in
  the wrong cycles or with the loop's deferral reset to 1, at both grades
  (runs/loop_step_1.rst, `scripts/loop_step_faults.sh`, which runs by hand).

The first five failed before their mends and pass after them, at both grades. The cases, the runs
before and after and the figures are in runs/directed_1.rst, runs/directed_2.rst,
runs/directed_3.rst and runs/beam_order_1.rst, the layouts of the mended tops in runs/mend_layout_1.rst and
runs/floor_layout_1.rst, and the closing runs in runs/mend_close_1.rst and
runs/floor_close_1.rst.

The tops' layouts changed with the mend in these ways (flow/compass_acq, flow/g160.mk,
flow/area.mk):

- The partitions' `rst_n` pins take a branch of their own from a copy of the reset's
  driving gate and a buf_16, both kept from the repair, and placement stops unless each
  pin still reaches that buffer through buffers and inverters alone.
- The repair at global route holds every signal net to a 0.8 ns slew (GRT_MAX_SLEW)
  at both grades, and the 140 MHz top repairs to 0.1 ns in up to three incremental
  rounds, as the 160 MHz top does.
- At 160 MHz the ECO stage steps delay cells on a path short of 0.1 ns of setup down to
  faster ones while hold through them keeps 0.1 ns (ECO_HOLD_TRIM).

## Release 1.4 against 1.5

This section compares releases 1.4 and 1.5, before the mend; the partitions' figures
hold for 1.4.2 and 1.5.2 as well, and the mended tops' are in the tables above and in
runs/floor_close_1.rst. Release 1.4's figures come from its closing run area_close_1 at
140 MHz, release 1.5's from g160_close_1 at 160 MHz. Worst setup by class is the slow corner in func mode on each
run's own extraction, sorted by scripts/timing_classes.py (runs/g160_timing_1.rst,
runs/g160_layout_1.rst).

| Class (worst setup) | Partition 1.4 | Partition 1.5 | Class (worst setup) | Top 1.4 | Top 1.5 |
|---|---|---|---|---|---|
| SRAM outputs | +0.638 ns | +0.186 ns | SRAM outputs | +0.781 ns | +0.321 ns |
| configuration | +0.291 ns | +0.201 ns | refinement and loop | +0.233 ns | +0.148 ns |
| lanes' beam select | +0.293 ns | +0.172 ns | configuration | +0.303 ns | +0.271 ns |
| shared multipliers | +0.703 ns | +0.250 ns | combiner and detection | +0.512 ns | +0.255 ns |
| partial sums | +0.918 ns | +0.578 ns | front-end crossing | +0.219 ns | +0.296 ns |
| resets | +0.712 ns | +0.532 ns | oscillator | +0.299 ns | +0.421 ns |
| memory test | +1.022 ns | +0.565 ns | resets | +0.762 ns | +1.157 ns |
| partition pins | +1.174 ns | +0.818 ns | memory test | +1.373 ns | +0.670 ns |
| scan ports | +1.125 ns | +0.798 ns | phasor broadcast | +4.504 ns | +2.008 ns |
| | | | dm_ stream | +1.182 ns | +1.262 ns |
| | | | partition pins | +1.965 ns | +1.564 ns |
| | | | capture | +0.538 ns | +0.933 ns |

Cell area by kind from the routed netlists (scripts/area_by_unit.py, doc/area_units.rst),
fill and decap cells left out; the top's figures are its own cells.

| Kind | Partition 1.4 | Partition 1.5 | Top 1.4 | Top 1.5 |
|---|---|---|---|---|
| scan flops | 219,484 um2 | 219,510 um2 | 297,331 um2 | 297,485 um2 |
| clock gates | 1,727 um2 | 1,727 um2 | 1,851 um2 | 1,851 um2 |
| clock tree | 10,926 um2 | 11,443 um2 | 14,107 um2 | 14,107 um2 |
| logic | 168,021 um2 | 178,577 um2 | 149,129 um2 | 150,695 um2 |
| repeaters and timing repair | 26,537 um2 | 28,199 um2 | 32,899 um2 | 38,512 um2 |
| hold and delay cells | 5,015 um2 | 4,988 um2 | 6,857 um2 | 5,031 um2 |
| tie and antenna cells | 4,427 um2 | 4,416 um2 | 4,285 um2 | 4,291 um2 |
| standard cells | 436,138 um2 | 448,861 um2 | 506,459 um2 | 511,973 um2 |
| synthesized cells | 21,094 | 22,254 | 21,160 | 21,563 |
| placed cells | 25,762 | 26,994 | 26,915 | 27,802 |
| core or die | 1,149.12 um core (38 steps) | 1,179.36 um core (39 steps) | 3,838.56 x 2,559.06 um | 3,929.28 x 2,619.54 um |
| die area | 1,335,966 um2 | 1,406,786 um2 | 9,823,105 um2 | 10,292,906 um2 |
| utilization | 54.9% | 53.03% | | |

Power at the peak workload (typical corner, each level's workload run at its own clock).
The top's figure holds its four partitions at the partition's own figure.

| Group | Partition 1.4 | Partition 1.5 | Top 1.4 | Top 1.5 |
|---|---|---|---|---|
| clock network | 3.07 mW | 3.74 mW | 4.73 mW | 4.99 mW |
| sequential | 10.05 mW | 11.56 mW | 7.60 mW | 8.67 mW |
| combinational | 10.91 mW | 12.56 mW | 1.85 mW | 2.13 mW |
| macros (SRAMs; at the top the partitions too) | 16.88 mW | 19.25 mW | 163.70 mW | 188.46 mW |
| total | 40.92 mW | 47.11 mW | 177.88 mW | 204.25 mW |
| goal | 41.8 mW | 47.8 mW | 188.8 mW | 215.8 mW |

Energy a beam-sample rises by 0.7% in the partition (47.11/10 against 40.92/8.75 mW per
Msps) and by 0.5% at the top: the larger core's clock wires and the repair cells.

## Status

Release 1.5.2 is built from commit 515aa6b on release 1.5 (commit cbdb927), release 1.4
(0bb3db2), release 1.3 (ac9c1b4), release 1.2 (d81d16e), release 1.1 (9483dab) and
release 1.0 (fcbcbb8). The commits after 515aa6b change the RTL only where it is built
at N_LANES = 4 (642d4f9, D4), which leaves both layouts as they were (r152_close_2 and
r142_close_2 from 1d89336), and documents, benches and run records. Its sources are release 1.4.2's, `make g160-src` copies them
to build/g160/src, and the series of eco/g160 adds no patch of its own. The grade's design
files are made by scripts/grade_design.py (clk's period and target alone changed,
checked by `make g160-check-grade-design`) and the flow's constraints by
scripts/grade_sdc.py. Release 1.4.2's sources are release 1.0's RTL, which carries the
mend, with the patch series of eco/framed, eco/lp and eco/area applied in turn (the last
of them, sram_checks.patch, touches only the access checks of the two-port SRAM wrapper,
which synthesis leaves out). Both levels of each grade are laid out anew by the project's
flow with the grade's settings (flow/g160.mk, flow/area.mk). The bench and its cases are
release 1.4's with the cases that the mended floor changes, and the model is release
1.4's with the mended floor arithmetic, as the lock gives them.

Release 1.5's changes from release 1.4, each with the report that caused it (plan: the 160 MHz grade
note; review: design review, 160 MHz grade, G-R1 to G-R11):

- Synthesis and the whole flow run at 6.25 ns (the failing run g160_r14: every class but
  the SRAM read data was logic mapped for 7.14 ns, runs/g160_timing_1.rst). The
  partition's outline follows from the new cells by the specification's derivation: 39
  steps, one more than release 1.4.
- The partition's ECO rounds repair setup once more on sign-off's parasitics after
  routing (attempt a1: sign-off +0.015 ns, the ECO's own extraction -0.046 ns;
  runs/g160_layout_1.rst).
- The top places with routability as well as timing, fixes its input buffers at the
  pins as sg13g2_buf_4, and repairs setup at global route to 0.1 ns in up to three
  rounds, each rerouting only the nets that it touched and keeping the routes that it
  checked (attempts a1, a2, b2 to b5 stopped or missed, runs/g160_layout_1.rst: the
  refinement's preamble-code select and the register read mux lost their repair to
  new global routes, and a buf_1 at an fe_ pin drove 112 fF to the pocket).
- The bound on the resets and the clock crossings is one clk period in the grade
  (6.25 ns; 7.0 ns at 140 MHz), derived from the period like every other budget.
- The top's ECO runs the open tool's antenna check on the routed DEF and adds a diode
  beside each gate that it names (the first whole top run, on attempt a3, failed
  antenna on u_combiner.in_iq[36], ratio 352 on Metal1, which the router's own check
  passes because it credits the driver's diffusion through higher metal; the final
  layout needed no diode).
- The two-port SRAM wrapper's access checks start once rst_n has been low at four clock
  edges (whole top runs failed gatesim from one random start: the top bench clocks the
  block for 170 ns before its reset, a random reset synchronizer pulls the partitions'
  rst_n low for a cycle or two on its own, and a random lag-line state tripped the
  collision check). The checks are not synthesized.
- The grade's func mode times rp_clk at 43.75 ns, seven clk periods, as the locked
  bench's workload runs it, keeping the 25 ns outside budget (the failing run's power
  check: the workload ran rp_clk faster than the constraints timed it).
- The supply sources of the top's configuration sit at the new die's taps (the first
  whole top run found the 1.4 positions on no wire).

No port cycle moved against release 1.4: no register stage was added on a port's
path, and every port of both levels carried release 1.4's value at every clock edge,
with no offset allowed (the own checks of g160_close_1: the port traces of every bench
run and the release comparison on our own stimulus). Releases 1.5.2 and 1.4.2 carry the
same mends, and the own checks of r152_close_1 hold 1.5.2 to 1.4.2 in the same way.

## Open items

- loop_step runs on RTL only, on one beam, with the frame gate off, no refinement load,
  no NCO_FREQ or NCO_RATE write during updates and dm_ready high, and does not see the
  oscillator's phase. `scripts/loop_step_faults.sh` is run by hand, not in CI, and the
  release 1.0 tree is not run (runs/loop_step_1.rst).
- Tracking ramp at 10 Msps. The locked bench applies its Doppler per sample, so at
  160 MHz its cases apply -2,640 rate LSB, which is -938 Hz/s at 10 Msps, not release
  1.4's -718 Hz/s (-2,021 LSB at this clock), and judge the window mean within
  +-551 LSB (+-196 Hz/s). Release 1.4's ramp cannot be applied by the locked cases, so
  the requirement at -718 Hz/s stays pending (signoff/pending) with the ramp that is
  applied; the runs and their figures are in doc/g160_tracking.rst.
- The partition's utilization is 53.03%, 489 um2 of cells over the 53% floor: 39 steps
  is the derivation's nearest step, 38 steps would be 55.8% full, and the die is 214 um2
  under its goal (design review G-R4). A change that removes cells from the partition
  must be checked against the floor.
- Release 1.4's top timing model agreed with its routed netlist within 16.8 ps at tp_
  (release 1.3: 4.3 ps), release 1.4.1's within 15.9 ps and release 1.4.2's within 11.6 ps
  (runs/floor_close_1.rst). The
  cause, traced in release 1.5, is the partition's clock
  input: in release 1.4 its clock root stands about 457 um in from the clk pin, and the
  partition's timing view lumps that wire as 0.070 pF at the pin (0.015 pF in 1.3), so
  inside the top the clock into every partition arrives about 11 ps later than in the
  routed netlists, and the top model's late clock-to-output tables add about 6 ps more.
  In the 160 MHz grade the root stands about 46 um from the pin, the view lumps 0.016 pF,
  and release 1.5.2's top model agrees within 6.8 ps at tp_ (8.5 ps driven at fe_;
  runs/floor_close_1.rst).
  A clock buffer at the partition's clk pin would keep the view's pin load small on any
  layout; it was not tried.
- The tops' closure rests on the repair at global route and is sensitive to small
  changes upstream. In release 1.5 the derived crossing bound changed the top's
  synthesis by 35 cells and moved its global-route slack from +0.199 ns to -0.462 ns
  (attempt b2) before the repair rounds were made incremental. In release 1.5.1 four
  fe_ inputs were left with stacked delay cells from successive hold repairs, which
  missed setup by 0.204 ns until the ECO trimmed them (runs/mend_layout_1.rst); why each
  round still read a hold miss there was not traced. With the floor mend, each of six
  attempts moved the limit to another class (register ports, the floor's paths, the
  partitions' resets, the fe_ inputs), with setup from -0.035 to +0.449 ns
  (runs/floor_layout_1.rst). The released tops keep +0.153 ns (160 MHz) and +0.183 ns
  (140 MHz) of setup at sign-off, the latter under release 1.3's +0.309 ns that the
  grade aims at. The flow can also repair the top's setup on sign-off's parasitics after
  routing (TOP_ECO_SETUP), but on attempt b5 that made the routed top worse, and neither
  grade sets it.
- Sign-off's slack check run alone (`--only slack`) timed the partitions' `rst_n` pins
  more leniently than with its parasitics check or in the whole run (+0.137 against
  +0.043 ns on attempt f4 at 160 MHz). Attempts are judged with `--only
  parasitics,slack` since.
- The fe_bsel launch flops lead the top's mean clock arrival by 0.414 ns at the slow
  corner in release 1.5.2 and 0.389 ns in release 1.4.2, against sign-off's 0.5 ns
  window (release 1.5.1: 0.494 ns). The clock stage places their branch 0.30 to 0.45 ns
  ahead on placement's estimates, and the routed tree moves the mean later by an amount
  that changes from layout to layout; a window for the branch that allows for the
  routed tree was not tried (doc/integration.rst, Insertion delay).
- A floor rises to a stronger noise within 600 correlations at ALPHA 6 and THRESHOLD
  0xFF. The figure covers the slowest of 512 rises in the reference model (558
  correlations; 99% within 423), from one noise seed per setting and uniform noise
  only, so it has little margin for other noise shapes. During a rise a beam of noise
  alone can still hit: in the floor_rise runs every rise from silence or weak noise to
  noise of -300 to 299 gave one detection, which selects a beam and, with CAPTURE_EN
  set, would arm a capture on noise (runs/directed_3.rst). THRESHOLD must be at least
  0x21 (0x22, 0x24 and 0x28 at ALPHA 13, 14 and 15) for a floor seeded on silence to rise
  at all (specification, Combiner and detection), and the hardware does not refuse a
  lower value.
- The directed benches judge the top at its ports, so a register access performed twice
  before the master's next transfer cannot be told from one performed once. They do not
  cover a request raised just after `rp_rst_n` or while `rst_n` is still low, a reset
  that meets a transfer in flight, an early MBIST_START, a 140 MHz tree before the mend
  or the gate-level netlists, and they read MBIST_STATUS by polling every 21 tp_tck
  cycles, so busy and done are timed to about 150 clk cycles (runs/directed_1.rst,
  runs/directed_2.rst). floor_rise judges the floor only through detections: it does
  not test a fall from strong to weak noise, other ALPHA or THRESHOLD values, a restart
  by a LAG write, CAPTURE_EN or LOOP_EN set, or a false-alarm rate, and its window of
  about 25,000 correlations catches a floor that stays low, not one slightly low
  (runs/directed_3.rst).
- `make signoff-1.1`, `signoff-1.2` and `signoff-1.3` build releases 1.0 to 1.3 from
  the mended RTL (release 1.0's rtl/ carries the mend, and every later release patches
  it). None of them ran on the RTL with the floor mend (commit 6ca827a and later). On
  the RTL with the first mend only (commits 41492e6 to f9689b1) `make signoff-1.3` gave
  SIGNOFF PASS for the partition and failed the top's record alone, on wire length
  (r13_mend_1 at cccd821), and `make signoff-1.2` failed the framed top, because the
  framed ECO edits release 1.0's netlist before the mend by name (r12_mend_1 at
  f73751b; runs/mend_close_1.rst). The tap ECO of release 1.1 and the framed ECO of
  release 1.2 stay in the tree outside the grades' builds and CI. Releases 1.1 to 1.3
  last signed off, before any mend, at 25ca987 (r11_check_1), 6c05cdd (r12_check_1) and
  3d39b42 (r13_check_2), and those are the commits at which their ECOs run. Release
  1.3's record was left as it is, and `make prove-mutants` did not run.
- doc/ir_em.rst is generated from release 1.4.1's whole runs (r141_close_1) and was
  not generated again for release 1.4.2, whose top drops 5.55 and 5.00 mV against 5.54
  and 5.00 mV (the partitions are unchanged; runs/floor_close_1.rst);
  doc/area_units.rst from release 1.4's (area_close_1); neither was generated for the
  160 MHz grade, whose drop, current density and area by kind are in
  runs/floor_close_1.rst, runs/g160_close_1.rst and the tables above. The tables of
  Release 1.4 against 1.5 compare releases 1.4 and 1.5, before the mend.
- The flow's own antenna check misses a Metal1 island on a gate that only a higher
  metal joins to its driver. The top's ECO now runs the open tool's check and adds
  diodes; the partition passed sign-off's check without it.
- The block is larger than planned at N_LANES = 2: 22,254 cells a partition and 22,490
  of the top's own, 136,614 placed against 83,000 (release 1.5.2; release 1.4.2: 131,760).
  Nothing was padded or cut.
- The top's whole and release runs take the kit's main DRC rules only, as a release does
  for blocks over 10,000 cells. The extra rules ran on the tops' GDS by themselves
  (signoff/compass_acq_g160_drc.toml and compass_acq_area_drc.toml, --only drc): on
  release 1.5's in g160_drc_1 (runs/g160_release_1.rst), on releases 1.5.1's and
  1.4.1's in r151_drc_1 and r141_drc_1 (runs/mend_close_1.rst), and on release 1.5.2's
  in r152_drc_1 (862 rules, no marker, runs/floor_close_1.rst). They were not run on
  release 1.4.2's top, and the release run of release 1.4.2's partition did not run
  either (its layout is release 1.4.1's byte for byte, whose release run passed).
- Mutant survivors of g160_close_1, r151_close_1, r141_close_1, r152_close_1 and
  r142_close_1, the same as release 1.4's. The bench is locked, so
  none of them could get a better test here. In the partition's draw (28 and 15 against
  26 and 14): the lag read data gate's enable stuck open (subarray_corr.sv:328), the lag
  read enable stuck at 1 (lag_line.sv:93), the warm-up validity of the older taps
  (psum_engine.sv:144), the slot beam's start select stuck at 1 (psum_engine.sv:83) and
  the memory-test engine's read enable in its last march element and its finish pulse
  (mbist_engine.sv:102, two mutants, and 67). In the top's draw (26 and 17, at the bar
  of 26): the window gate's enable in a partition (psum_engine.sv:196), the refinement's
  pre-shift and accumulate step (refine.sv:408 and 233), the capture engine's data
  background (capture_mbist.sv:126), a partition SRAM's test read enable
  (sram_2p_256x32.sv:19) and the partition engines' finish pulse and start arm
  (mbist_engine.sv:67 and 85). None was proved equivalent.
- N_LANES = 3 builds the two-lane hardware, so it gains no rate over N_LANES = 2
  (specification, Partial-sum schedule). At N_LANES = 4 the differential product keeps
  release 1.3's parallel multipliers, because its samples come two cycles apart.
- Release 1.4's comparison with release 1.3 found one difference outside the specified function: with
  ``test_mode`` high and ``scan_en`` low every clock gate is open, and releases 1.3 and
  1.4 then differ at ``corr_beam`` and ``corr_valid``; release 1.3 in that state also
  differs from itself in function mode. The case is kept out of the suite
  (``scripts/compare_releases.sh --cases test_mode`` reproduces it). The comparison runs
  the top at N_LANES = 2 only, with its four sample buses in step, drives no phasor
  component of -2048, never sees a failing SRAM and does not compare scan shifting
  (runs/area_compare_1.rst).
- The frame gate keeps the frame phase of the detection that armed it. A fade longer
  than GATE samples of drift allow, a wrong FRAME_LEN or a first detection on a data
  correlation leave it waiting for peaks that do not come; software must then re-arm it
  (specification, Framed tracking). It takes the first hit in the gate, not the largest
  (design review V2, V3). FRAME_LEN below 128 or at most twice GATE is not refused by
  the hardware (V5).
- Every step in the top bench's framed_drift case moves the rate by the same 3 LSB, so
  its LOOP records tell updates apart by number and order only.
- The LEF gives each rail's tap shapes as ports of one pin, so a chip router may join
  only one of them, while the margin needs all 18 (design review T7).
- Current density on cut layers is judged per cut, as the kit's process specification
  gives the vias' limits in mA a via (doc/ir_em.rst, Limits of the cut layers). The
  solver does not resolve the cuts of an array, so the check takes them to share its
  current evenly.
- The tracking requirements run on the RTL (`make g160-check-tracking`) and not on the
  netlists, which sign-off proves equal to the RTL. The loop's hold lapse
  (track_loop.sv:57), which only the tracking runs reach, does not count in sign-off's
  coverage.
- The top bench compares the loop and oscillator with the model exactly only in its
  directed runs, and the refined frequency against the applied offset only within a
  tolerance. Correlation values reach the top's own ports only through the peak power
  of DET records, which is why the release comparison also compares the four
  partitions' outputs inside the top.
- The port traces found tolerances of the locked benches: the partition bench takes
  ``in_overrun`` up to eight cycles late, no run checks ``corr_iq``, ``corr_beam`` or
  ``dm_data`` while their valid is low, and a comparison with an unknown value passes.
  The port traces and the release comparison cover these cycles.
- The capture and the combiner take their lane count from a local parameter of
  `compass_acq` (PART_LANES = 2), because the partitions are hardened; it must follow
  N_LANES of the partition build, which the partition's own default sets.
- No top has been synthesized or laid out at N_LANES = 4. The combiner alone,
  synthesized at 6.25 ns, meets the layout estimate with +0.023 ns on the floor forward
  (+0.066 ns for its latest path at N_LANES = 2, runs/beam_order_1.rst). The beam_order
  bench runs on the RTL only, judges the floor through detections, and does not cover
  CAPTURE_EN, LOOP_EN, other THRESHOLD, ALPHA or LAG values, dm_ready held low or
  writes during traffic. The forward's assertion (a correlation one cycle behind the
  last of its beam) cannot be reached from the ports and has not been seen to fire.
- The tap history written in place (P9 of release 1.3) was not taken up again.

## Release 1.4.2, 140 MHz grade

Release 1.4.2 is the 140 MHz grade. The figures come from the closing run r142_close_1:
`make signoff-1.4` from a clean checkout of commit 515aa6b with an empty HOME laid out
both levels anew from the 1.4.2 sources on release 1.4's outline, gave SIGNOFF PASS for
the partition and the top, area and power goals included, and every own check, the
directed benches and the N_LANES job passed (runs/floor_close_1.rst). Its layouts equal
the development build's byte for byte, and the partition's equal release 1.4's
(area_close_1). The release runs, `make handoff HANDOFF_RELEASE=1.4` and the extra DRC
rules on that build are recorded in runs/floor_close_1.rst, and release 1.4's figures in
runs/area_close_1.rst. The closing run r142_close_2, `make signoff-1.4` from a clean
checkout of commit 1d89336, laid out both levels to the same GDS byte for byte, with the
same sign-off figures, and passed every own check, the directed benches with beam_order
and the N_LANES job (runs/beam_order_1.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 140 MHz (7.1428 ns), 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.292 ns (partition), +0.183 ns (top); hold +0.099 ns, +0.088 ns; both modes, all corners | r142_close_1 |
| Setup against release 1.3 | at least +0.10 ns, aiming at release 1.3's (+0.203 ns, +0.309 ns) | +0.292 ns above the partition's aim; +0.183 ns below the top's by 126 ps (release 1.4: +0.218 ns, 1.4.1: +0.287 ns; runs/floor_layout_1.rst) | r142_close_1 |
| Die area (area goals) | at most 1,338,000 um2 a partition, 9,840,000 um2 the top | 1,335,966 um2 (1,155.84 um square), 9,823,105 um2 (3,838.56 x 2,559.06 um) | r142_close_1 |
| Power at the peak workload (lp goals) | at most 41.8 mW a partition, 188.8 mW the block | 40.92 mW a partition, 178.49 mW the block | r142_close_1 |
| Partition utilization | 54% (53% to 55%) | 54.9% on a 1,149.12 um core, 38 steps of 30.24 um (own measure and sign-off's) | r142_close_1 |
| Outline | 3:2, square partitions, channels at most 40 um, taps at W/6, W/2, 5W/6, every interface on its edge in the same order | 3:2 die with channels of 39.9 um, taps at 639.76, 1,919.28 and 3,198.80 um, pins in release 1.3's order | own checks (top floorplan, pin order, supply taps), r142_close_1 |
| Flat timing across the hierarchy | met, both modes, slow and fast | setup +0.279 ns (slow), hold +0.088 ns (fast) | own check, r142_close_1 |
| Port budgets | fe_ 65%, dm_ 40%, rp_ and tp_ 50%, against the mean clock arrival | met (sign-off sdc, clocks and slack) | r142_close_1 |
| Clock insertion | budgets derived per path (specification, Clock tree and insertion delay) | fe_bsel flops 0.389 ns ahead of the mean at slow (limit 0.5), top registers 2.170 ns, partition pins 0.886 ns, partition tree 1.111 ns (slow) | own check, r142_close_1 |
| SRAM input hold | 0.1 ns at the fast corner on sign-off's parasitics | worst 0.115 ns of 303 inputs | own check, r142_close_1 |
| Throughput | 8.75 Msps per beam, every partition | 8.751 (partition bench), 8.7501 (top bench) | r142_close_1 |
| Doppler-rate tracking, back to back | rate within 150 Hz/s of a -718 Hz/s ramp, freq within 2 LSB, at least 70 records | -698.2 Hz/s mean, worst 1.06 LSB, 73 records | own check (tracking runs), r142_close_1 |
| Doppler-rate tracking, framed | the same on a preamble every 1,024 samples with QPSK data between, FRAMED set, FRAME_LEN 1,024, GATE 2, LOOP_GAIN 0x0005, REPORT_DIV 1 | -695.2 Hz/s mean, worst 1.78 LSB, 256 records; the same with the other beams at -128 to 127 and -64 to 63 | own checks (tracking runs, check-noisy-tracking) |
| Function of release 1.3 | the same ports, registers, records and cycles | every port of both levels equal to release 1.3's at every clock edge of every bench run (9 and 12 runs, 169,942 and 1,383,719 cycles), and on our own stimulus of every order, gap, mid-traffic write and reset (1,544,319 partition cycles, 381,457 top clk edges); release 1.3 here is rebuilt with the mends | own checks (port traces, release comparison), r142_close_1 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% combined at the peak workload's power | 0.092%, 0.463%, 0.555% (VDD; VSS 0.086%, 0.417%, 0.502%) | r142_close_1, own check |
| Current density at 1.25x power | at most 70% of the DC limit, vias per cut | worst 21.2% (Metal1 rails in the partition; 18.1% at the top); TopMetal2 11.9%; vias at most 3.7% of their limit a cut | own check, r142_close_1 |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 at both levels; the top's extra rules not run on this layout (Open items) | r142_close_1 |
| Scan | every flop on a chain, shifted in shift mode | 6 chains of 575 to 576 flops (partition), 30 chains of 81 to 1,179 at the top, shifted and measured on the final netlists | r142_close_1, own check |
| Coverage | 90% lines and branches | 99.5% / 98.9% (partition), 99.0% / 96.9% (top) | r142_close_1 |
| Mutants | 26 of 30 and 14 of 20 | 28 and 15 (partition), 26 and 17 (top) | r142_close_1 |
| Memory BIST of the final netlists | all 14 SRAMs pass over the TAP | pass, and each of two planted faults fails its SRAM alone | own check, r142_close_1 |
| Timing models | agree with the routed netlists within 20 ps, undriven and with driving cells on every data input | partition within 2.1 ps undriven and 5.0 ps driven; top within 11.6 ps in both forms (tp_, slow) | make handoff, r142_release_1 |
| Cells | partition about 17,000, top's own 15,000, 83,000 placed | 21,094 and 22,085 synthesized, 131,760 placed (4 x 25,762 + 28,712) | both levels |

Release 1.4's area and power against release 1.3, its changes and its layout attempts
are in runs/area_close_1.rst, runs/area_layout_1.rst and the area note (doc/area.rst).

## Building and testing

The test command of every landing is

    make ci

scripts/ci.sh first builds the sources of release 1.5.2 (`make g160-src`: release 1.2's
patched copy with the patches of eco/framed applied and the bench cases generated by the
patched generators, then the patches of eco/lp, eco/area and eco/g160, with the grade's
design files and constraints), then runs four groups side by side:

- the top's function check on the 1.5.2 sources at 6.25 ns, the lock included, `signoff
  run signoff/compass_acq_g160.toml --only lock,design,bench,coverage,mutants`, then the
  directed benches of tb/directed and the framed tracking runs with weak noise on the
  other beams (`make check-directed`);
- the partition through placement with its floorplan and scan check, equivalence of the
  placed netlist with the RTL and the early sign-off, then the top through placement
  with its floorplan and phasor checks and the early sign-off, all with the grade's
  constraints (`make g160-ci-partition g160-ci-top`, flow/g160_ci.mk);
- the model's tests (release 1.2's model with the mended floor arithmetic), the check of
  the floor threshold study (`python3 scripts/floor_threshold.py --check`), release
  1.0's generated cases against their generators, the tests of the clock budget, supply-tap,
  port-trace and constraint-period checks, and the port traces of every bench run of
  both levels, release 1.5.2 against release 1.4.2 at 6.25 ns (`make g160-check-ports`);
- the partition's function check on the 1.5.2 sources, the N_LANES job (`make lanes`:
  synthesis and the partition bench at N_LANES = 1 to 4 on build/g160/src at 6.25 ns)
  and the tracking runs at 6.25 ns (`make check-tracking` on build/g160/design.json).

Release 1.4.2's function checks left CI and run in `make signoff-1.4`, release 1.3's in
`make signoff-1.3`, release 1.2's in `make signoff-1.2` and release 1.0's in `make
signoff-1.1`. CI (`.ci/run`) from a clean clone of commit 1d89336 with an empty HOME passed
in 761 s (13 minutes), within its 20-minute aim, while the closing run r152_close_2
shared the machine; its longest steps were the top's function check (372 s), the
directed benches with the weak-noise tracking runs and beam_order (361 s) and the
model's tests (250 s).

`make signoff` builds both levels of release 1.5.2 from a clean checkout to GDS (`make
g160`, flow/g160.mk, into build/g160), runs the whole sign-off of the partition and then
of the top, which reads the partition's report, and every own check on those layouts
(`make g160-own-checks`, flow/g160_checks.mk, results in build/g160/checks): release
1.4's own checks on the 1.5.2 layouts, runs and RTL at the grade's period (flat timing,
clock budgets at 6.25 ns, scan, memory test, SRAM hold, IR drop and current density at
1.25 times the grade's own power, taps, slits, phasor depth, floorplan, pin order), the
grade's design files and their test on bad copies, the port traces of 1.5.2 against
1.4.2 and the comparison of the two releases on our own stimulus at 6.25 ns with its
mutant, and the tracking runs with their rates in Hz/s at 10 Msps. In r152_close_1 it
took 1,821 s (30 minutes) from a clean clone of 515aa6b with an empty HOME, layouts
included, with CI sharing the machine (runs/floor_close_1.rst), and in r152_close_2 from
1d89336 it took 1,934 s.

`make signoff-1.4` builds both levels of release 1.4.2 from its sources and signs it off
with its own checks (`make area-own-checks`), then runs the directed benches and the
weak-noise tracking runs on the 1.4.2 sources at 7.1428 ns (`make check-directed`) and
its N_LANES job. In r142_close_1 it took 2,016 s (34 minutes) from a clean clone of 515aa6b with
an empty HOME: SIGNOFF PASS for both levels, record included, AREA-OWN-CHECKS PASS,
DIRECTED PASS, NOISY-TRACKING PASS and LANES PASS, with the partition's layout equal to
release 1.4's (area_close_1) byte for byte. In r142_close_2 from 1d89336, with
beam_order among the directed benches, it took 2,191 s with the same results.
`make signoff-1.3`
rebuilds release 1.3 and signs it off with its own checks and N_LANES job; on the RTL
with the first mend its top failed the record check only (r13_mend_1, Open items), and
it last passed, before any mend, in release 1.4 (r13_check_2, from a clean clone of 3d39b42: SIGNOFF PASS for both
levels, LP-OWN-CHECKS PASS, LANES PASS). `make signoff-1.2` rebuilds release 1.0, the
tap ECO of 1.1 and the framed ECO of 1.2 and signs off the framed levels with their own
checks; it last passed in release 1.3 (r12_check_1, from a clean clone of 6c05cdd), and
on the mended RTL the framed ECO no longer fits the 1.0 top (r12_mend_1, Open items).
Neither ran on the RTL with the floor mend.
`make signoff-1.1` signs off release 1.0 and the tap ECO top with their own checks.
It ran under this name for the first time in release 1.5, before the mend, from a clean clone of 25ca987 with an empty HOME (run r11_check_1, 3,949 s): SIGNOFF PASS for the 1.0 partition, the 1.0 top and the tap ECO top, record included, and OWN-CHECKS PASS. That clone stood outside the project's folder, so the lock check reported N/A there; the files of release 1.1's closing run close_2 were not kept by hash, so the layouts are compared by the record check's figures only.

`make handoff` builds the hand-off views of both levels of release 1.5.2 in
build/handoff: GDS (the top's with the partition merged), LEF, Liberty and SDC per
corner and mode at 6.25 ns, routed netlists and SPEF per corner, with their checks. Each
SDC is written from the release's own configuration and held to its clk period as it is
written. It judges the timing models against the routed netlists twice, with the views'
constraints and with the SDC's driving cells on every data input, both within 20 ps.
`make handoff HANDOFF_RELEASE=1.4` builds release 1.4.2's views (1.3, release 1.3's).
doc/integration.rst describes the views of both grades. `make prove-mutants` proves the
partition's mutants 99 and 105 of release 1.2 equivalent at the ports (about 3 minutes,
runs/mutant_proof_1.rst); it runs in neither CI nor `make signoff`, and did not run in
releases 1.5, 1.5.1 and 1.5.2.

The project needs the machine's `signoff` command (1.6d), which is its sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout, simulation
and equivalence tools that tools/README.rst lists with their versions and the steps each
runs, the IHP SG13G2 kit in $PDK_ROOT, and OpenROAD, KLayout, Yosys and Verilator, and
for the mutant proofs SymbiYosys with Yices. The top's ECO runs OpenROAD's antenna check
on the routed DEF. build/ holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/framed/ | release 1.2: patches of the RTL, model, benches and cases, and the ECO's new logic |
| eco/lp/, eco/area/, eco/g160/ | releases 1.3, 1.4 and 1.5: patches of the RTL, each on the release before, in the order of its series file (eco/g160 has none of its own since release 1.5.1) |
| model/ | bit-accurate reference model and its self-tests, the phasor table generator |
| tb/, tests/ | testbenches of both levels, generated test cases and their generators; tb/directed: the top's directed testbenches; tests/area_compare: the harnesses and stimulus that compare two releases |
| constraints/ | SDC by level and mode, with the clk period of a grade as a variable |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts; one make file per release |
| tools/ | tool command lines, the synthesis script and hooks, with tools/README.rst |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks, the grade's generators and the CI script |
| doc/ | specification, interface, design review table, integration notes, power, area, grade and tracking notes, IR and EM table |
| runs/ | table of runs, run records, pictures and sign-off figures |
