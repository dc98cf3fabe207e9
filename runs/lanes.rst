N_LANES 1 to 4
==============

``scripts/lanes.sh`` synthesizes the partition at each N_LANES and runs the eight
partition bench runs at the spacing that N supports (K = 8, 4, 4 and 2 cycles per
beam-sample). It ran on the RTL of commit c1b35e1, and again on that of commit
4fabf17 after the top's oscillator and capture changed, with the same cell counts and
all 32 runs passing, since the partition's RTL did not change.

=======  ==  ======  =========================  ==========
N_LANES  K   cells   bench runs                 beam rate
=======  ==  ======  =========================  ==========
1        8   19,577  8 of 8 pass                4.375 Msps
2        4   25,024  8 of 8 pass                8.751 Msps
3        4   25,024  8 of 8 pass (N = 2 logic)  8.751 Msps
4        2   39,446  8 of 8 pass                17.502 Msps
=======  ==  ======  =========================  ==========

N_LANES = 1 comes nearest the planned 17,000 cells but cannot take one
beam-sample every four cycles, so the signed-off partition keeps N_LANES = 2 at
25,024 cells, 47% above the plan. Nothing was padded or cut. Most of the excess
is the tap history (2,048 flops) and the four-way tap select in front of each
lane.

The script was seen to fail on a copy of the RTL whose derotator rounds with 127
in place of 128 (``LANES_LIST="2:4"``)::

    ok   N_LANES=2 synthesized (25068 cells)
    FAIL N_LANES=2 K=4 workload: BENCH FAIL: 188 errors
    ok   N_LANES=2 K=4 lag_limits
    FAIL N_LANES=2 K=4 reset_warmup: BENCH FAIL: 119 errors
    ...
    LANES FAIL

The lag_limits run passes on that copy because its large shift hides a one-LSB
error of the derotator.
