include = "signoff/subarray_corr_lp.limits.toml"

# AREA RECOVERY (release 1.4)
[[goal]]
figure = "die_area_um2"            # planned 1,150 um core (38 steps of 30.24 um = 1,149.12) plus 3.36 um margins; release 1.3: 1,479,430
max = 1338000
