include = "signoff/subarray_corr.limits.toml"
design = "build/framed/subarray_corr.json"

# MODES
# The flow times one SDC with scan_en and test_mode free. Sign-off holds them by
# case analysis: low in func, high in shift, where all clocks run at 20 MHz.
[[mode]]
name = "func"
sdc = ["constraints/subarray_corr.sdc", "constraints/subarray_corr_func.sdc"]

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

# RELEASE 1.2 ECO
# The window logic is placed into a copy of the signed-off layout. Everything that
# stood keeps its place, its clock and its pins; the exceptions are listed below.
[frozen]
start = "build/flow_part/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["framed$_DFF_PN0_", "u_psum_engine.window*",
          # repeaters of the tap-valid trees, left without loads once each lane's
          # cells read their gated valid (the REMOVED lines of the edit list)
          "rebuffer6574", "fanout7603", "rebuffer5036", "fanout6314", "rebuffer2019", "rebuffer5104",
          "rebuffer2023", "rebuffer6572", "fanout7604", "rebuffer5459", "rebuffer5191", "_25211_",
          "_24797_", "rebuffer2033", "rebuffer2032", "fanout7633", "rebuffer2031", "rebuffer2030",
          "rebuffer2029", "rebuffer2034", "rebuffer4041", "rebuffer2027", "_22908_", "_22907_",
          "rebuffer2028", "rebuffer2044", "fanout6386", "rebuffer2045", "rebuffer2040", "rebuffer5037",
          "rebuffer2038", "rebuffer2037", "fanout6376", "rebuffer5123", "rebuffer2039", "rebuffer2041",
          "rebuffer2042", "rebuffer2056", "rebuffer5124", "rebuffer2051", "rebuffer2049", "rebuffer2054",
          "fanout7669", "rebuffer2053", "fanout7664", "rebuffer2052", "rebuffer5068", "rebuffer6576",
          "rebuffer6575", "_26148_", "rebuffer2047", "_26095_", "rebuffer2050", "rebuffer2046",
          "fanout6409", "rebuffer2065", "rebuffer5105", "rebuffer2063", "rebuffer4042", "rebuffer2064",
          "fanout7619", "rebuffer2061", "fanout6388", "rebuffer2058", "rebuffer2057", "rebuffer5461",
          "rebuffer4921", "rebuffer2062", "rebuffer4043", "fanout6315", "rebuffer2075", "rebuffer5106",
          "rebuffer2073", "rebuffer5079", "_26943_", "rebuffer5040", "fanout6342", "rebuffer5052",
          "_26735_", "rebuffer2069", "rebuffer2068", "fanout7620", "rebuffer2070", "rebuffer2067",
          "_26944_", "_26276_", "rebuffer2074", "rebuffer2081", "rebuffer2080", "rebuffer5107",
          "rebuffer2079", "fanout6410", "rebuffer2078", "rebuffer5041", "rebuffer2077", "rebuffer5048",
          "rebuffer2083", "rebuffer4045", "rebuffer4044", "fanout6427", "rebuffer6583", "rebuffer2091",
          "fanout7585", "rebuffer6578", "rebuffer6582", "rebuffer6581", "rebuffer6580", "rebuffer6579",
          "rebuffer2088", "fanout7582", "fanout6343", "rebuffer6585", "rebuffer6584", "_22506_",
          "rebuffer6591", "rebuffer6590", "rebuffer6589", "rebuffer6588", "rebuffer4922", "rebuffer6587",
          "rebuffer2099", "rebuffer6586", "rebuffer2101", "rebuffer2100", "rebuffer5125", "rebuffer1971",
          "fanout7558", "rebuffer5454", "fanout7557", "rebuffer1967", "fanout6313", "fanout7574",
          "rebuffer1965", "fanout6366", "rebuffer6565", "fanout6367", "fanout7560", "_22629_",
          "_22528_", "fanout7559", "rebuffer6570", "rebuffer6569", "rebuffer6568", "rebuffer4985",
          "rebuffer6567", "rebuffer6566", "rebuffer1972", "_24008_", "rebuffer5101", "_22598_",
          "_22454_", "_22456_", "rebuffer5457", "rebuffer5456", "fanout6340", "_23161_",
          "fanout6378", "rebuffer5455", "rebuffer1986", "rebuffer5102", "rebuffer5078", "fanout7599",
          "rebuffer1984", "rebuffer1987", "rebuffer1998", "rebuffer5103", "rebuffer1990", "fanout7631",
          "rebuffer1996", "rebuffer1991", "rebuffer4030", "rebuffer1994", "rebuffer1993", "rebuffer4031",
          "fanout7630", "rebuffer1992", "rebuffer1989", "rebuffer1995", "_23236_", "rebuffer2007",
          "rebuffer2004", "fanout6400", "rebuffer5458", "rebuffer4032", "rebuffer2006", "rebuffer5169",
          "rebuffer4036", "rebuffer4035", "rebuffer4034", "rebuffer2005", "_23345_", "rebuffer4916",
          "rebuffer1999", "rebuffer4033", "rebuffer2014", "rebuffer2013", "rebuffer4919", "fanout7632",
          "rebuffer2009", "rebuffer4918", "fanout6318", "rebuffer4917", "fanout7600", "rebuffer2017",
          "rebuffer2016", "fanout6341", "rebuffer2015", "rebuffer4038",
          ]
reason = """The new FRAMED and window flops are new clock sinks: FRAMED on lag's own clock \
gate, the window flops on leaves of the tree with room under the fanout limit. The \
repeaters of the fifteen tap-valid trees are removed because every cell that read them \
now reads its lane's gated valid, so they drive nothing."""

[files]
synth = "build/framed/synth_part/synth.v"
def = "build/framed/flow_part/6_framed.def"
gds = "build/framed/flow_part/6_framed.gds"
