include = "signoff/subarray_corr.limits.toml"

# POWER RECOVERY (release 1.3)
[[goal]]
figure = "power_mw"                # peak workload; 90% of release 1.2's 46.44 mW
max = 41.8
