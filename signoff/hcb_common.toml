design = "design.json"

# cfg_clk is core_clk divided by two outside the block, with a fixed phase, and both are timed together
related_clocks = [["core_clk", "cfg_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# CROSSINGS
# Each domain sees the other's functional reset through hcb_sync in hcb_csr. Those paths run between the related
# clocks, which are timed together, so the crossing check leaves them to timing and they have no entry here.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the ports, release through each domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets steady while it shifts"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the control registers are 32-bit words, and bits 1:0 of an AXI4-Lite byte address are ignored"

[[allow]]
what = "unread_input"
names = ["desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:101 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low, and the flow swaps the flops to scan flops stitches the chains by location after placement, and lays them again along the clock tree once it is built"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S LIST
# At speed the scan ports get the share of the datapath ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# In shift every port gets 4 ns of the 10 ns cycle, which leaves 6 ns for the route to the ends of each chain
[[timing.port]]
name = ["scan_in*", "scan_out*", "llr_*", "desc_*", "dec_*", "hs_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
