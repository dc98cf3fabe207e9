kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the partition's 17,000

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
period_ns = 7.1428                 # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]      # any generated clock

# THROUGHPUT
[[goal]]
figure = "bench_beam_msps"         # FIGURE beam_msps from the workload run
min = 8.75

# OUTLINE (RTL freeze)
[[goal]]
figure = "die_area_um2"            # 1,216.32 um square: 54% routed utilization at N_LANES = 2
max = 1479500
