Run area_layout_1: release 1.4 laid out on the derived outline
================================================================

Both levels were laid out anew from the 1.4 sources with ``make area-part`` and ``make
area-top`` (flow/area.mk) in the development build, and each attempt was judged by a
whole run of its area configuration. Release 1.3's figures come from its closing run
lp_close_1. Areas leave out fill and decap cells and come from scripts/area_by_unit.py on
the routed netlists (doc/area_units.rst).

Partition, attempt 1 (commit 5edf134 sources)
---------------------------------------------

The floorplan derived its side from the synthesis (``FLOORPLAN cell_area 393090
sram_area 288800 core 1149.12 die 1155.84``), 38 steps of 30.24 um. Placement at a
density of 0.78 left five global-route edges over their adjusted capacity by six or seven
tracks, all with free tracks, at the east end of ``u_psum_ram1`` where the lane band meets
the front band; release 1.3 had five as well. Detailed routing ended with no violation.
The whole run of signoff/subarray_corr_area.toml gave SIGNOFF PASS, record included.

::

    figures: bench_beam_msps=8.751 synth_cells=21094 die_area_um2=1.336e+06 core_area_um2=1.3205e+06
             cell_area_um2=4.3614e+05 power_mw=40.916 setup_slack_ns=0.29159 hold_slack_ns=0.098804
    SIGNOFF PASS subarray_corr_area: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
subarray_corr                   1.3 (lp_close_1)    1.4 (attempt 1)
==============================  ==================  ==================
synthesized cells               25,545              21,094
placed cells                    30,125              25,762
scan flops                      252,835 um2         219,484 um2
clock gates                     1,820 um2           1,727 um2
clock tree                      12,733 um2          10,926 um2
logic                           202,670 um2         168,021 um2
repeaters                       28,027 um2          26,537 um2
hold and delay cells            5,138 um2           5,015 um2
tie and antenna cells           4,427 um2           4,427 um2
standard cells                  507,651 um2         436,138 um2
SRAMs                           288,800 um2         288,800 um2
core                            1,209.60 um         1,149.12 um
utilization                     54.4%               54.9%
die area (goal 1,338,000 um2)   1,479,434 um2       1,335,966 um2
wire length                     1,501,260 um        1,312,385 um
setup (slow)                    +0.203 ns           +0.292 ns
hold (fast)                     +0.076 ns           +0.099 ns
power (goal 41.8 mW)            41.21 mW            40.92 mW
clock network                   3.46 mW             3.07 mW
sequential                      10.82 mW            10.05 mW
combinational                   10.05 mW            10.91 mW
SRAMs                           16.88 mW            16.88 mW
==============================  ==================  ==================

The worst setup path runs from ``cfg_data[1]`` through the restart decode and the
derotator's operand select to ``u_derotator.derotated[31]`` (+0.292 ns), next to the
lanes' beam select (+0.293 ns), which was release 1.3's worst at +0.203 ns. The
differential product fell from 2.14 to 1.99 mW and the derotator from 1.09 to 1.06 mW,
so the shared multipliers, which switch in each of their steps, draw no more than the
parallel ones did. The clock tree fell by 0.38 mW with 133 fewer tree cells, and the
lanes rose by 0.32 mW.

Top, attempt 1 (commit 5edf134)
-------------------------------

The floorplan took the partition's abstract and gave a die of 3,838.56 x 2,559.06 um,
with the taps at 639.76, 1,919.28 and 3,198.80 um. The whole run gave SIGNOFF PASS with
setup +0.160 ns. Its worst path was the partitions' reset: the reset net, threaded
through the spine's registers by repair, reached ``u_subarray0/rst_n`` after some twenty
buffers in series, 6.87 ns after the edge::

    2.7883 ^ u_reset.stage[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    ...
    6.8305 ^ rebuffer4134/X (sg13g2_buf_2)
    6.8696 ^ u_subarray0/rst_n (subarray_corr)
    0.1597   slack (MET)

The layout's own timing had put the path at +0.327 ns, with wires estimated by the
router rather than extracted.

Top, attempt 2 (commit a707bcd)
-------------------------------

The placement now gives the four partitions' rst_n pins a branch of their own, from a
buffer beside the reset net's driver (``PLACE partition resets on their own branch from
_16736_``). The reset paths left the list of worst paths. The whole run gave SIGNOFF
PASS with setup +0.193 ns, on an ``fe_`` input whose hold repair put a delay cell of
0.82 ns in front of the pocket register (``fe_sa1_beam[1]`` to
``u_fe_pocket.sample_beam[3]``), and hold +0.023 ns in the refinement
(``u_refine.current_q[1]`` to ``u_refine.operand_a_i[1]``).

Top, attempt 3 (commit ab1ca20)
-------------------------------

The pin placer had chosen another order of the pins on every edge for the smaller die
(108 of 111 west, 64 of 66 east and 88 of 146 south pins off their release 1.3 places in
the sequence), which release 1.4 must keep. The pin stage now keeps the slots that the
placer chose and gives them to the ports in release 1.3's order
(flow/compass_acq/pin_order.txt, ``PINS 323 pins in the order of
flow/compass_acq/pin_order.txt``), and ``make area-check-pin-order`` holds the top to
it. The buses now cross to their pocket registers in release 1.3's order, which is not
the order that suits the new positions, and the wire length rose by 5%. The closing
run's record check failed on that figure against attempt 2's row (``fail
wire_length_um: 2.8033e+06, recorded as 2.6664e+06``), so the top's row was recorded
again from a whole run of this layout and the closing run repeated (runs/area_close_1.rst).
Every other check passed, setup improved to +0.218 ns on an ``fe_`` input
(``fe_sa3_valid`` to ``u_fe_pocket.sample_valid[3]``) and hold to +0.075 ns on another
(``fe_sa2_iq[16]`` to ``u_fe_pocket.sample_iq[64]``).

==============================  ==================  ==================  ==================  ==================
compass_acq                     1.3 (lp_close_1)    1.4 attempt 1       1.4 attempt 2       1.4 attempt 3
==============================  ==================  ==================  ==================  ==================
placed cells of its own         26,594              26,620              27,004              26,915
standard cells                  505,009 um2         508,892 um2         508,966 um2         506,459 um2
clock tree                      14,628 um2          18,808 um2          15,317 um2          14,107 um2
repeaters                       33,312 um2          32,578 um2          34,254 um2          32,899 um2
hold and delay cells            3,857 um2           4,962 um2           5,632 um2           6,857 um2
die area (goal 9,840,000 um2)   10,773,680 um2      9,823,105 um2       9,823,105 um2       9,823,105 um2
wire length                     2,531,061 um        2,662,529 um        2,666,397 um        2,803,260 um
setup (slow)                    +0.309 ns           +0.160 ns           +0.193 ns           +0.218 ns
hold (fast)                     +0.088 ns           +0.068 ns           +0.023 ns           +0.075 ns
power (goal 188.8 mW)           179.07 mW           178.56 mW           178.15 mW           177.88 mW
clock network                   4.82 mW             5.46 mW             5.01 mW             4.73 mW
partitions                      164.85 mW           163.66 mW           163.66 mW           163.66 mW
==============================  ==================  ==================  ==================  ==================

Attempt 3 is release 1.4's top. All three attempts meet every target, setup of at
least +0.10 ns included, but none reaches release 1.3's +0.309 ns, which was the aim.
The spine is 54 um narrower and 121 um shorter, and the ``fe_`` inputs now set the top's
setup through their hold repair, which puts delay cells of up to 0.8 ns ahead of the
pocket registers against the mean clock arrival. Attempts 1 and 2 broke the pin order
and are not releasable.
