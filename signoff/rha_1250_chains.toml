# BALANCED SCAN CHAINS
# Release 2.1: release 2.0's netlist laid out again with its twelve chains
# balanced across the clock trees, on release 2.0's outline, pins, macro
# places and spare islands.
include = ["signoff/rha_1250.limits.toml", "signoff/rha_1250_power.toml"]
design = "build/g1250/src/design.json"
patience = 3

# The synthesized netlist is release 2.0's, copied unchanged into this
# release's folder.
[files]
synth = "build/g1250_chains/synth/rha.v"
def = "build/g1250_chains/flow/results/asap7/rha/base/6_final.def"
gds = "build/g1250_chains/flow/results/asap7/rha/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rha_1250_chains_func.sdc"]

[[mode]]
name = "shift"
# All five trees run on scan_clk, so the links between trees are ordinary
# paths of one clock and the shift mode's constraints are shared.
sdc = ["constraints/rha_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains and their lock-up latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at each change of clock tree on a scan chain, open while the launching tree's clock is low, so that shift hold between trees has half a scan_clk period"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray*", "u_lane*.rd_gray*"]
reason = "Gray pointers of the lane buffers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle*", "u_lane*.u_rx_reset_sync.running_q*"]
reason = "overflow event toggle and the report that the lane's rxclk side runs"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*"]
reason = "buffer entries are read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset synchronizers"

# GENERATED VIEWS
# The grade's power feed points are written by the floorplan stage; the
# committed copy must equal the one that this layout built.
[[rebuilt]]
committed = "signoff/rha_1250_power.toml"
built = "build/g1250_chains/flow/reports/asap7/rha/base/power_sources.toml"
