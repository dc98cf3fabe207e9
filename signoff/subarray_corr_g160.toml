include = "signoff/subarray_corr_g160.limits.toml"
design = "$design"

# RELEASE 1.5, 160 MHZ GRADE
# Release 1.4's function with clk at 6.25 ns, laid out anew from the 1.5 RTL. The
# design file is the grade's: the release's design file with clk's period and target
# alone changed (scripts/grade_design.py). Release 1.4's layouts are judged by the
# same file with -D build=build/area -D synth=build/area/flow_part/synth/synth.v and
# -D design= the grade of release 1.4's design file.
[vars]
build = "build/g160"
design = "build/g160/subarray_corr.json"
stage = "6_final"
synth = "build/g160/flow_part/synth/synth.v"

# MODES
# The flow times one SDC with scan_en and test_mode free. Sign-off holds them by
# case analysis: low in func, high in shift, where all clocks run at 20 MHz.
[[mode]]
name = "func"
sdc = ["constraints/subarray_corr.sdc", "constraints/subarray_corr_func.sdc"]
vars = { clk_period = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/subarray_corr.sdc", "constraints/subarray_corr_shift.sdc"]
vars = { clk_period = "50.0" }

# PORTS
# Every input of the partition is launched by a register of the top's spine and
# every output is captured by one, one cycle per hop. The top's share is its
# register's clock-to-output (about 0.45 ns at the slow corner), up to 1.2 mm of
# repeated wire from the spine to the far end of the partition's east edge (about
# 1.2 ns), and the skew between its own clock tree and the partition's, which can
# reach 0.5 ns. That is 2.2 ns, and 60% of the cycle (4.29 ns) leaves it room for
# a longer route. The partition keeps 40% (2.86 ns) for a port buffer, up to
# 400 um of wire to its port register and the register's setup, about 0.8 ns.
# Drivers and loads are the top's repeaters.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# The layout swaps every flop for a scan flop and stitches six chains between the
# scan ports that the RTL declares and ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[files]
synth = "$synth"
def = "$build/flow_part/$stage.def"
gds = "$build/flow_part/$stage.gds"
