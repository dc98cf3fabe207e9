include = "signoff/compass_acq.limits.toml"
design = "design.json"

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
# sit inside the hardened block. The partition enters with the views of its run.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "subarray_corr"
lef = "build/flow_part/views/subarray_corr.lef"
gds = "build/flow_part/6_final.gds"
lib = { slow = "build/flow_part/views/subarray_corr_slow.lib", typical = "build/flow_part/views/subarray_corr_typical.lib", fast = "build/flow_part/views/subarray_corr_fast.lib" }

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
# The supply enters at six taps a rail on the ring's TopMetal2, at W/6, W/2 and 5W/6
# of its north and south sides (VDD on the inner ring, VSS on the outer).
[power]
sources.VDD = [["TopMetal2", 670.00, 2602.96], ["TopMetal2", 2010.00, 2602.96], ["TopMetal2", 3350.00, 2602.96],
               ["TopMetal2", 670.00, 77.06], ["TopMetal2", 2010.00, 77.06], ["TopMetal2", 3350.00, 77.06]]
sources.VSS = [["TopMetal2", 670.00, 2637.96], ["TopMetal2", 2010.00, 2637.96], ["TopMetal2", 3350.00, 2637.96],
               ["TopMetal2", 670.00, 42.06], ["TopMetal2", 2010.00, 42.06], ["TopMetal2", 3350.00, 42.06]]

# DECKS
# The top is checked with the kit's main DRC rules only, as a release checks any
# block of over 10,000 cells. With the extra rules the check ran past an hour on
# this 10.8 mm2 die; the partition's own runs keep them.
[decks]
extra_rules = false

[files]
synth = "build/flow_top/synth/synth.v"
def = "build/flow_top/9_final.def"
gds = "build/flow_top/9_final.gds"
