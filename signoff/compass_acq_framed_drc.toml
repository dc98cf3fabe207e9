include = "signoff/compass_acq.limits.toml"
design = "build/framed/design.json"

# The framed ECO's layout once with the kit's extra DRC rules, which the release bar
# leaves out above 10,000 cells. Run it with --only drc; the ECO's own configuration
# (compass_acq_framed.toml) signs the layout off.
[[mode]]
name = "func"
sdc = ["constraints/compass_acq.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "subarray_corr"
lef = "build/framed/flow_part/views/subarray_corr.lef"
gds = "build/framed/flow_part/6_framed.gds"
lib = { slow = "build/framed/flow_part/views/subarray_corr_slow.lib", typical = "build/framed/flow_part/views/subarray_corr_typical.lib", fast = "build/framed/flow_part/views/subarray_corr_fast.lib" }

[decks]
extra_rules = true

[files]
synth = "build/framed/synth_top/synth.v"
def = "build/framed/flow_top/11_framed.def"
gds = "build/framed/flow_top/11_framed.gds"
