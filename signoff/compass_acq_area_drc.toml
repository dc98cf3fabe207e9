include = "signoff/compass_acq.limits.toml"
design = "build/area/design.json"

# Release 1.4's top layout once with the kit's extra DRC rules, which the release bar
# leaves out above 10,000 cells. Run it with --only drc; the level's own configuration
# (compass_acq_area.toml) signs the layout off.
[[mode]]
name = "func"
sdc = ["constraints/compass_acq.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "subarray_corr"
lef = "build/area/flow_part/views/subarray_corr.lef"
gds = "build/area/flow_part/6_final.gds"
lib = { slow = "build/area/flow_part/views/subarray_corr_slow.lib", typical = "build/area/flow_part/views/subarray_corr_typical.lib", fast = "build/area/flow_part/views/subarray_corr_fast.lib" }

[decks]
extra_rules = true

[files]
synth = "build/area/flow_top/synth/synth.v"
def = "build/area/flow_taps/10_taps.def"
gds = "build/area/flow_taps/10_taps.gds"
