include = "signoff/compass_acq_area.limits.toml"
design = "$build/design.json"

# RELEASE 1.4
# The area-recovery release, laid out anew from its RTL on a smaller outline. The
# variables point at release 1.4's build and at the partition's own whole run;
# release 1.3's layouts are judged by the same file with -D build=build/lp
# -D synth=build/lp/flow_top/synth/synth.v and the report of that partition run.
[vars]
build = "build/area"
stage = "flow_taps/10_taps"
synth = "build/area/flow_top/synth/synth.v"
part_stage = "6_final"
part_report = "build/signoff/subarray_corr_area_full/report.json"

# MODES
# One SDC serves both modes. It reads the mode that sign-off sets: func holds
# tp_scan_en and tp_test_mode low, shift holds them high and runs clk at 20 MHz.
[[mode]]
name = "func"
sdc = ["constraints/compass_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compass_acq.sdc"]

# MACROS
# The capture RAMs are the top's own; the partitions' RAMs are listed because they
# sit inside the hardened block. The partition enters with the views and the GDS
# of its layout, and its own sign-off run of that layout.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "subarray_corr"
lef = "$build/flow_part/views/subarray_corr.lef"
gds = "$build/flow_part/$part_stage.gds"
lib = { slow = "$build/flow_part/views/subarray_corr_slow.lib", typical = "$build/flow_part/views/subarray_corr_typical.lib", fast = "$build/flow_part/views/subarray_corr_fast.lib" }
report = "$part_report"

# SCAN
# The layout swaps every flop of the top for a scan flop and stitches its six chains
# onto tp_scan_in and tp_scan_out bits 24 to 29, which the RTL leaves unread and tied
# low. The partitions' chains pass through on bits 0 to 23.
[[inserted]]
hold = { tp_scan_en = 0 }
ports = ["tp_scan_in*", "tp_scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement"


# CROSSINGS
# Each reset asserts asynchronously and is released over two edges of each domain
# that it reaches. Test modes bypass the resets, so these hold in func.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage"]
modes = ["func"]
reason = "clk domain reset pin, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["u_reset.stage"]
to = ["u_reg_port.u_clk_up.stage", "u_tap_ctrl.u_clk_up.stage"]
modes = ["func"]
reason = "clk domain reset from its synchronizer, asserted with rst_n and released after the clk domain leaves reset, synchronized into the register port's and the TAP's reset-state synchronizers"

[[crossing]]
scheme = "reset"
from = ["rp_rst_n"]
to = ["u_reg_port.u_rp_reset.stage"]
modes = ["func"]
reason = "register port reset pin, synchronized into rp_clk"

[[crossing]]
scheme = "reset"
from = ["tp_trst_n"]
to = ["u_tap_ctrl.u_tap_reset.stage"]
modes = ["func"]
reason = "test access port reset pin, synchronized into tp_tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_tap_ctrl.mbist_request", "u_mbist_ctrl.tap_acknowledge"]
reason = "four-phase request and acknowledge levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.fail"]
reason = "memory-test status bits change once a run and are sticky; the TAP reads fail only after done"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_held", "u_reg_port.wdata_held", "u_reg_port.write_held"]
to = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "the bus is held in rp_clk flops from before the request rises until after the acknowledge; clk loads it on start, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.rp_rdata"]
reason = "read data is held in clk flops from before the acknowledge rises; rp_clk loads it when the acknowledge synchronizer shows it"

# POWER
# The supply enters at the new taps between the die edge and the outer ring: the
# VDD finger at W/6, W/2 and 5W/6 of the north and south sides, and a VSS half on
# either side of it.
[power]
sources.VDD = [["TopMetal2", 639.76, 13.53], ["TopMetal2", 1919.28, 13.53], ["TopMetal2", 3198.80, 13.53],
               ["TopMetal2", 639.76, 2545.53], ["TopMetal2", 1919.28, 2545.53], ["TopMetal2", 3198.80, 2545.53]]
sources.VSS = [["TopMetal2", 608.76, 13.53], ["TopMetal2", 670.76, 13.53], ["TopMetal2", 1888.28, 13.53],
               ["TopMetal2", 1950.28, 13.53], ["TopMetal2", 3167.80, 13.53], ["TopMetal2", 3229.80, 13.53],
               ["TopMetal2", 608.76, 2545.53], ["TopMetal2", 670.76, 2545.53], ["TopMetal2", 1888.28, 2545.53],
               ["TopMetal2", 1950.28, 2545.53], ["TopMetal2", 3167.80, 2545.53], ["TopMetal2", 3229.80, 2545.53]]

# DECKS
# Main rules here; the extra rules run once on this layout with
# signoff/compass_acq_framed_drc.toml.
[decks]
extra_rules = false

[files]
synth = "$synth"
def = "$build/$stage.def"
gds = "$build/$stage.gds"
