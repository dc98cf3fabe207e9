include = "signoff/compass_acq_lp.limits.toml"

# AREA RECOVERY (release 1.4)
[[goal]]
figure = "die_area_um2"            # 3:2 die around 1,155.84 um partitions with release 1.3's channel and edge margins; release 1.3: 10,773,700
max = 9840000
