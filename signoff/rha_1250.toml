# 1.25 GHZ GRADE
# Release 2.0: release 1.3's function re-implemented at clk_core 1.25 GHz
# and 625 MHz recovered clocks on the release 1.0 outline, pins and macro
# places, with the release 1.2 spare islands placed with the design.
include = ["signoff/rha_1250.limits.toml", "signoff/rha_1250_power.toml"]
design = "build/g1250/src/design.json"
patience = 3

[files]
synth = "build/g1250/synth/rha.v"
def = "build/g1250/flow/results/asap7/rha/base/6_final.def"
gds = "build/g1250/flow/results/asap7/rha/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rha_1250_func.sdc"]

[[mode]]
name = "shift"
# scan_clk and the tester's port budgets are the base grade's, so the shift
# mode's constraints are shared.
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
# The grade's power feed points are written by its own floorplan stage; the
# committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/rha_1250_power.toml"
built = "build/g1250/flow/reports/asap7/rha/base/power_sources.toml"
