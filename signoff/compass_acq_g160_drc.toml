include = "signoff/compass_acq_g160.limits.toml"
design = "build/g160/design.json"

# Release 1.5's top layout once with the kit's extra DRC rules, which the release bar
# leaves out above 10,000 cells. Run it with --only drc; the level's own configuration
# (compass_acq_g160.toml) signs the layout off.
[[mode]]
name = "func"
sdc = ["constraints/compass_acq.sdc"]
vars = { clk_func_period = "6.25", rp_func_period = "43.75" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "subarray_corr"
lef = "build/g160/flow_part/views/subarray_corr.lef"
gds = "build/g160/flow_part/6_final.gds"
lib = { slow = "build/g160/flow_part/views/subarray_corr_slow.lib", typical = "build/g160/flow_part/views/subarray_corr_typical.lib", fast = "build/g160/flow_part/views/subarray_corr_fast.lib" }

[decks]
extra_rules = true

[files]
synth = "build/g160/flow_top/synth/synth.v"
def = "build/g160/flow_taps/10_taps.def"
gds = "build/g160/flow_taps/10_taps.gds"
