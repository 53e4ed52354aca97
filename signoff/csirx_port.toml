include = "signoff/csirx_port.limits.toml"
design = "build/bench_sources/csirx_port.json"     # written by make bench-sources with the testbench patch in eco/

# A run of a pinned netlist in another build folder names its folders with -D.
[vars]
netlist = "build/csirx_port/synth"
layout = "build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base"

[files]
synth = "$netlist/csirx_port.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"     # chirp buffers

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"              # FFT stage-2 delay

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"     # bank SRAMs of the top, in the bench's RTL

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csirx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csirx_port.shift.sdc"]

# PORT BUDGETS
# The top registers every partition port, so the north edge shares the core_clk period between
# the levels; the south edge carries the PPI and the PHY enables as the top does.
[[timing.port]]
name = ["lane*_rx_*"]
modes = ["func"]
input_ns = [1.0, 3.5]
against = "pin"

[[timing.port]]
name = ["lane*_enable"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["core_rst_n", "cfg_*", "scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["sts_*", "res0_*", "res1_*", "scan_out*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.u_buffer.write_gray_q", "u_lane_rx*.u_buffer.read_gray_q", "u_lane_rx*.u_buffer.drop_toggle_q"]
reason = "Gray-coded elastic buffer pointers and the lane overflow toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.u_buffer.storage_q"]
reason = "elastic buffer entries, read in the core domain only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["lane_reset_q"]
modes = ["func"]
reason = "each lane reset enters the byte clock through its own reset synchronizer"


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
reason = "the layout flow replaces the flops by scan flops and stitches the eight chains"

# RELEASE 1.2 GOALS
[[goal]]
figure = "setup_slack_ns"           # margin for the first ECO and for rebuilds
min = 0.3
