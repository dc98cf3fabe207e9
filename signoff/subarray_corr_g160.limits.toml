kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the partition's 17,000

# 160 MHz SPEED GRADE (release 1.5)
# Release 1.4's targets with clk at 160 MHz, one beam-sample every four cycles
# (10 Msps a beam). Stands alone, because the 140 MHz limits bind clk first.

[limits]
ir_drop_pct = 0.5                  # partition share of 1.6% at 1.0x peak power (2% at 1.25x)

[routing]
top_layer = "Metal5"               # partitions route on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25                   # 160 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]      # any generated clock

# THROUGHPUT
[[goal]]
figure = "bench_beam_msps"         # FIGURE beam_msps from the workload run: 160 MHz / 16
min = 10.0

# POWER: the 140 MHz goal of 41.8 mW scaled by 160/140, the same energy a sample
[[goal]]
figure = "power_mw"                # peak workload at 160 MHz
max = 47.8

# OUTLINE: at most one 30.24 um step wider than release 1.4's partition
[[goal]]
figure = "die_area_um2"            # 1,186.08 um square (39 steps plus 3.36 um margins); release 1.4: 1,335,966
max = 1407000
