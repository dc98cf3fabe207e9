include = "signoff/compass_acq.limits.toml"

# POWER RECOVERY (release 1.3)
[[goal]]
figure = "power_mw"                # peak workload, partitions included; 90% of release 1.2's 209.87 mW
max = 188.8
