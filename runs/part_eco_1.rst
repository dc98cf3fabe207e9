SRAM input hold after routing
=============================

The routed partition of part_route_1 passed sign-off hold at every corner, but
its SRAM inputs kept less than the 0.1 ns of hold that we hold them to at the
fast corner. Hold was repaired with a 0.1 ns margin after the tree and again at
global route, both on estimated wires. On the extracted wires of the routed
database these paths came out with less hold slack than on the estimates, so
some of the margin was lost. With sign-off's parasitics of the first whole run, 39 of the
303 timed SRAM inputs had less than 0.1 ns. The worst were the BIST address
inputs of u_lag_ram (``B_BIST_ADDR[5]``, 0.077 ns), driven from
``u_mbist.bist_addr`` through two rebuffers, and the data inputs of
u_psum_ram0.

Fix
---

An ECO stage (``make eco``, ``flow/subarray_corr/eco.tcl``) now runs on the
routed database before fill. It extracts the wires with the platform's rules,
loads both corners and puts a cell in front of every SRAM input pin whose hold
slack is under 0.13 ns: a buffer for a gap of up to 30 ps and a delay cell for a
larger one where the pin has 1 ns of setup slack. The 0.03 ns above the target
covers the difference between the flow's extraction and sign-off's, which was
9 ps on this database. All other cells are locked while the new ones are placed,
the nets that changed lose their wires, and they are routed again
incrementally. The stage prints the worst SRAM input hold after a second
extraction.

The run padded 63 pins (49 buffers and 14 delay cells). No pin had to be
skipped for its setup slack. Detailed routing ended with no violation and no
antenna fault.

Results
-------

The flow was rebuilt with the ECO stage (``make final gds abstract``), and the
whole sign-off run on the new final DEF and GDS, both modes at every corner,
passed (27 minutes)::

    PASS  routing      6 of 6 items passed, 367 s
    PASS  lvs          10 of 10 items passed, 490 s
    PASS  drc          3 of 3 items passed, 1616 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS subarray_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table compares the whole runs before and after the ECO, with the SRAM input
figures read from each run's fast-corner parasitics.

==============================  ============  ============
Figure                          before        after
==============================  ============  ============
SRAM input hold, worst (fast)   0.077 ns      0.101 ns
SRAM inputs under 0.1 ns        39            0
setup slack (slow, func)        +0.200 ns     +0.200 ns
hold slack, all ends (fast)     +0.077 ns     +0.085 ns
placed cells                    29,584        29,647
utilization                     0.492         0.493
power (workload)                45.8 mW       45.9 mW
router violations, DRC markers  0, 0          0, 0
==============================  ============  ============

``make check-final``, ``check-clock``, ``check-current`` (worst strap 18.9%,
worst via 3.7% of the limit) and ``check-sram-hold`` passed on the new database
and run. The recorded figures in runs/signoff.csv are those of the first run,
which the second matched within the record check's 2%.

The worst hold end of the partition is now a scan input port into the tap
history (``scan_in[3]``, 0.086 ns at the fast corner in both modes), a port path
and not an SRAM input.

Check
-----

``make check-sram-hold`` reads the final database with the fast corner's
parasitics of the whole sign-off run and fails if any timed SRAM input has less
than 0.1 ns of hold in the functional mode. It failed on the database of
part_route_1 with the parasitics of its run, and fails when the parasitics are
missing::

         u_lag_ram.u_macro/B_BIST_ADDR[5] 0.077 ns
         u_psum_ram0.u_macro/B_DIN[12] 0.077 ns
    FAIL 39 of 303 SRAM inputs under 0.1 ns of hold at the fast corner
    CHECK SRAM HOLD FAIL: 1

Not checked
-----------

- The check covers the functional mode at the fast corner. Shift mode, whose
  worst hold at the fast corner read within 1 ps of the functional mode's in
  the first run, and the slow and typical corners are left to sign-off's hold
  check.
- The delay cells add up to 0.3 ns at the slow corner on BIST and data paths
  whose setup slack exceeds 1 ns. Their setup is judged by sign-off's slack
  check only.

At the frozen outline
---------------------

On the smaller core of part_route_2 the ECO stage padded 112 pins and read
0.113 ns as the worst SRAM input hold on its own extraction, but
``make check-sram-hold`` on that run's parasitics failed::

         u_psum_ram0.u_macro/B_BIST_DIN[23] 0.084 ns
         u_psum_ram0.u_macro/B_BIST_DIN[26] 0.086 ns
    FAIL 7 of 303 SRAM inputs under 0.1 ns of hold at the fast corner

The flow's extraction is nominal, and sign-off times the fast corner with 0.88
times the capacitance. That gap was 9 ps on the first layout and 29 ps on this
one, more than the 0.03 ns that the target kept above 0.1 ns. The target is now
0.16 ns. On a copy of part_route_2's routed database the stage then padded 162
pins (50 buffers and 112 delay cells), and sign-off's slack check on the result
passed with the setup slack unchanged (+0.177 ns). ``make check-sram-hold`` on
those parasitics passed (303 inputs at 0.1 ns or more), and the utilization
stayed at 0.542.

The shared build and the whole sign-off runs of both levels were not redone
with the new target, so part_route_2's layout still misses the check by up to
16 ps. The row ``sram_hold`` in signoff/pending stands for it until the
partition and then the top are rebuilt and signed off again.
