related_clocks = [["core_clk", "axi_clk"]]   # axi_clk is core_clk divided by 2 at the generator, edges aligned

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"     # bank sets

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"     # inside csirx_port

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"              # inside csirx_port

[[macro]]
name = "csirx_port"
lef = "$views/csirx_port.lef"
gds = "$views/csirx_port.gds"
lib = { slow = "$views/csirx_port_slow.lib", typical = "$views/csirx_port_typ.lib", fast = "$views/csirx_port_fast.lib" }

# DECKS
# The kit's extra rules run single-threaded over the flat top and had not ended after 80 minutes.
# They are left out here, as a release run leaves them out above 10,000 cells; the partition
# passes them in its own run.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/evreux_csirx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evreux_csirx.shift.sdc"]

# PORT BUDGETS
# The scan data ports carry nothing in functional mode and get a small core_clk budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"


# AXI4-LITE
[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read is answered OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers are 16 bits wide at word addresses, so the byte address bits and the upper data half are not read"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout flow puts a lockup latch where a scan chain passes from one clock tree to another, so that shifting holds across the skew between them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the top's flops by scan flops and chains them behind the partitions, between u_port3 and the scan outputs"
