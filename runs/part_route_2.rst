Partition at the frozen outline
===============================

The partition rebuilt from the frozen RTL (commit c1b35e1) with the core sized from
the measured growth (commit d0b45d1 and later): ``make gds abstract`` from a clean
build, then ``signoff run signoff/subarray_corr.toml --out
build/signoff/subarray_corr_full --record``. Seeds and four threads as before.

The verdict was::

    SIGNOFF PASS subarray_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      part_eco_1           part_route_2
==========================  ===================  ===================
core side                   1,270.08 um          1,209.60 um
die side                    1,276.80 um          1,216.32 um
utilization (sign-off)      49.3%                54.2%
placed cells                29,647               29,595
setup slack, slow corner    +0.200 ns            +0.177 ns
hold slack, fast corner     +0.085 ns            +0.080 ns
static IR drop (limit 0.5%) 0.09%                0.11%
power, workload             45.8 mW              46.1 mW
DRC markers                 0                    0
==========================  ===================  ===================

The smaller core costs 23 ps of setup slack and nothing else that the sign-off
run measures. Coverage is 99.5% of lines and 99.3% of branches, and the mutants
reach 28 of 30 and 17 of 20 (survivors in runs/part_eco_1.rst and the README).
The DRC ran with the kit's extra rules. The figures of this run stand in
runs/signoff.csv.
