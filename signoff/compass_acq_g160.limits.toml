kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the top's own 15,000

# 160 MHz SPEED GRADE (release 1.5)
# Release 1.4's targets with clk at 160 MHz, one beam-sample every four cycles
# (10 Msps a beam). Stands alone, because the 140 MHz limits bind clk first.

[limits]
ir_drop_pct = 1.1                  # top share of 1.6% at 1.0x peak power (2% at 1.25x)

[routing]
top_layer = "TopMetal1"            # TopMetal1 only outside partitions
top_supply_layer = "TopMetal2"     # TopMetal2 carries power only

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
name = ["rp_clk", "tp_tck"]
modes = ["func", "shift"]
period_ns = 50.0                   # 20 MHz, asynchronous to clk and to each other
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]      # any generated clock

# PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0.0, 65.0]            # 4.06 ns at 160 MHz
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_pct = [0.0, 40.0]            # 2.50 ns at 160 MHz
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rp_*", "tp_*"]
modes = ["func"]
input_pct = [0.0, 50.0]            # 25 ns at 20 MHz
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"            # clock and reset inputs
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_beam_msps"         # FIGURE beam_msps from the workload run: 160 MHz / 16
min = 10.0

# POWER: the 140 MHz goal of 188.8 mW scaled by 160/140, the same energy a sample
[[goal]]
figure = "power_mw"                # peak workload at 160 MHz, partitions included
max = 215.8

# OUTLINE: the 3:2 die around partitions at most one 30.24 um step wider than release 1.4's
[[goal]]
figure = "die_area_um2"            # 3,929.31 x 2,619.54 um around 1,186.08 um partitions; release 1.4: 9,823,105
max = 10300000
