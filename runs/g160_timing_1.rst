Timing analysis of release 1.4's layouts at 160 MHz
===================================================

The failing run g160_r14 (runs/g160_1.rst) shows where 6.25 ns misses. To see every
failing endpoint, not only the worst ones that sign-off prints, both layouts were timed
again at the slow corner in func mode on sign-off's own slow SPEF of that run, with
the committed constraints at clk 6.25 ns (scripts/timing_classes.tcl), and every
endpoint's worst path was sorted into a class (scripts/timing_classes.py). The worst
slacks equal sign-off's: -0.602 ns in the partition and -0.660 ns at the top. Depth
counts the cells on the worst path of the class, and wire is the share of that path's
delay spent in wires.

Partition
---------

=========================  =========  =======  ========  =====  =====  ==========================================================
Class                      endpoints  failing  worst ns  depth  wire   worst path
=========================  =========  =======  ========  =====  =====  ==========================================================
SRAM outputs                      96        9    -0.254      1     3%  ``u_psum_ram1`` A_DOUT[30] to ``psum1_read_data[30]``
SRAM inputs                      300        0     3.018      3     3%  ``u_mbist.bist_write_en`` to ``u_psum_ram0`` B_BIST_MEN
configuration                    879       28    -0.602     38     1%  ``cfg_data[1]`` to ``u_derotator.derotated[31]``
lanes' beam select               733      146    -0.600     35     1%  ``u_psum_engine.beam[0]`` to ``g_lane[1].u_lane.group_q[1][17]``
shared multipliers               338       22    -0.190     28     0%  ``u_diff_product.valid[6]`` to ``g_serial.sum_q[32]``
partial sums                     517        0     0.025     33     0%  ``u_psum_engine.slot[7]`` to ``clip_seen``
lag line and history            4039        0     3.034      2     5%  ``out_product[12]`` to ``g_bank[3].bank[12]``
partition pins                   132        0     0.817      1     8%  ``corr_valid`` register to its port
resets                           351        0     0.355      7     4%  ``rst_n`` to ``u_mbist.fail[2]`` (recovery)
memory test                      105        0     0.665      2     6%  ``u_mbist.fail[2]`` to ``mbist_fail[2]``
scan ports                        12        0     0.768      3     3%  ``cfg_data[5]`` to ``scan_out[4]``
control                          161        0     3.754      2     1%  ``sample_valid`` to the warm-up clock gate
=========================  =========  =======  ========  =====  =====  ==========================================================

Top
---

=========================  =========  =======  ========  =====  =====  ==========================================================
Class                      endpoints  failing  worst ns  depth  wire   worst path
=========================  =========  =======  ========  =====  =====  ==========================================================
SRAM outputs                      64        3    -0.112      1     4%  ``u_capture_ram1`` A_DOUT[17] to ``u_capture_ram1.dout[17]``
SRAM inputs                      156        0     3.237      9     1%  memory-test data to ``u_capture_ram0`` A_BIST_DIN[0]
refinement and loop             2921      119    -0.660     24     1%  ``u_refine.operand_a_q[1]`` to ``u_refine.qq_high[17]``
oscillator                       268       16    -0.593     27     1%  ``u_nco.rate[2]`` to ``u_nco.rate[23]``
configuration                   1861       26    -0.590     12     3%  ``u_reg_port.access_wdata[0]`` to a register-word clock gate
combiner and detection          2538       57    -0.381     33     0%  ``u_combiner.det_power[0]`` to ``selected_beam[1]``
capture                          619        9    -0.355     23     2%  ``u_sample_fanout.part_beam[0]`` to ``u_capture.write_index[4]``
other (combiner to loop)         114       19    -0.223     26     0%  ``u_combiner.overrun_pulses[1]`` to ``overrun_count[29]``
resets                          1492        2    -0.131     17     3%  ``u_reset.stage[1]`` to ``u_subarray1/rst_n``
front-end crossing               224        1    -0.093      3     2%  ``fe_sa3_valid`` to ``u_fe_pocket.sample_valid[3]``
dm_ stream                        69        0     0.646      4     1%  ``dm_ready`` to a skid-buffer clock gate
phasor broadcast                 288        0     3.611      1    37%  ``u_nco.phasor[23]`` to ``u_phasor_fanout.part_phasor[71]``
partition pins                   398        0     1.073      3     9%  ``u_reg_file.cfg_wdata[11]`` to ``u_subarray0/cfg_wdata[11]``
register port                     81        0    23.375      3     1%  ``rp_req`` to the bus clock gate
memory test                      480        0     0.480     14     1%  ``bist_addr[2]`` to ``bist_addr[6]``
scan ports                        60        0     0.586      3    49%  ``tp_scan_in[17]`` to ``u_subarray2/scan_in[5]``
=========================  =========  =======  ========  =====  =====  ==========================================================

The top was timed with the partition's 140 MHz view, as sign-off does. Its min_period
miss (-0.554 ns at ``u_subarray0/clk``) is that view's own shortest period, 6.80 ns,
and goes once the partition closes at 6.25 ns.

What the classes show
---------------------

* Every failing class but the SRAM outputs is logic: 12 to 38 cells deep with 0 to 3%
  of the delay in wires. The netlists were mapped and repaired for 7.14 ns, and the
  0.89 ns that the period loses is about what the worst paths miss by. No class is
  limited by a wire, a pin position or a clock arrival.
* The front-end crossing misses by 0.093 ns on one input: the fe_ input budget falls
  from 2.50 ns to 2.19 ns (35% of the period), and its three cells are the input
  buffer and the delay cells that hold repair put there (1.42 to 1.52 ns in all).
* The phasor broadcast keeps 3.6 ns, the dm_ stream 0.65 ns, the partition pins over
  0.8 ns at both levels and the register port 23 ns at rp_clk's 43.75 ns. The memory
  test's paths keep 0.48 ns; the register port and the test clock stay at 20 MHz.
* The reset branch to the partitions (17 buffers from ``u_reset.stage``) misses by
  0.131 ns: a buffer tree of 140 MHz strength.

SRAM paths
----------

The kit's slow-corner Liberty gives the read data 5.25 ns after the clock for the
two-port macro and 5.13 ns for the single-port one, at the smallest input slew and load
(RM_IHPSG13_2P_256x32_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist, slow_1p08V_125C,
A_DOUT cell_rise), and about 0.15 ns more at the largest. With the late derate of 1.05,
the setup uncertainty of 0.21 ns and about 0.12 ns of register setup, each read path
keeps::

    two-port:    6.25 - 0.21 - 5.25 x 1.05 - 0.12 = 0.41 ns   (1.30 ns at 7.14 ns)
    single-port: 6.25 - 0.21 - 5.13 x 1.05 - 0.12 = 0.53 ns   (1.42 ns at 7.14 ns)

for the wire to the capture register and any clock skew between macro and register.
In release 1.4 the read data already enters a register with no logic between, but the
placement left a buffer of 0.27 to 0.36 ns on the way in some bits, which 7.14 ns
allowed and 6.25 ns does not:

=====================  ============  =====  ================
SRAM                   worst ns      cells  cell delay ns
=====================  ============  =====  ================
``u_psum_ram1``        -0.254        1      0.363
``u_psum_ram0``        -0.175        1      0.358
``u_lag_ram``          +0.070        1      0.135
``u_capture_ram1``     -0.112        1      0.380
``u_capture_ram0``     +0.056        2      0.185
=====================  ============  =====  ================

The SRAM inputs keep 3.0 ns or more at the slow corner, since the macros' input setup
times are small, and their hold at the fast corner is mended after routing.
