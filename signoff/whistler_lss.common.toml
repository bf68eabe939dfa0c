# Sign-off settings shared by the frozen design, its kit-update ECO and the power ECO
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/whistler_lss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whistler_lss_shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/memory_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/memory_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory_models/fakeregfile_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so the RTL has the scan ports only"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches, transparent only while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words at aligned addresses, and the protection bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CONTROL, the only writable register, has two bits in byte 0"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_q"]
modes = ["func"]
reason = "the core reset is synchronised in its own domain and asserts at once"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.release_q"]
modes = ["func"]
reason = "the AXI reset is synchronised in its own domain and asserts at once"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronisers and the tester holds both resets released while it shifts; the shift constraints bound the reset ports by a maximum delay of one scan period less the north budget"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
to = ["u_clock_divider.toggle_q"]
modes = ["func"]
reason = "the divider's toggle is cleared only while both resets are asserted; when the clear releases, both synchronisers still hold their domains in reset for two more edges, so a late or runt first axi_clk edge reaches only registers in reset"

# Generated files
[[rebuilt]]
committed = "signoff/whistler_lss.power.toml"
built = "build/whistler_lss/whistler_lss.power.toml"
