include = ["signoff/rha.limits.toml", "signoff/rha_power.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/rha.v"
def = "build/eco/layout/rha.def"
gds = "build/eco/layout/rha.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rha_func.sdc"]

[[mode]]
name = "shift"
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
# The power feed points are written by the floorplan stage; the committed copy
# must equal the one just built.
[[rebuilt]]
committed = "signoff/rha_power.toml"
built = "build/flow/reports/asap7/rha/base/power_sources.toml"

# ECO
[frozen]
start = "build/flow/results/asap7/rha/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_47412_",
  "_47413_",
  "_47414_",
  "_47415_",
  "_47416_",
  "_47417_",
  "_47418_",
  "_47420_",
  "_47421_",
  "_51634_",
  "rebuffer1879",
  "rebuffer1880",
]
reason = "cells of the loss-of-lock logic that the ECO replaces"

# ECO SIZE
# Bounds from the patch before layout: the three changed registers' fan-in cones
# hold 55 gates in the patched synthesis and 62 in the released one, with 46
# cone ends. The stage adds no repair buffers, so it adds at most the new cones,
# removes at most the old ones, and reroutes at most one net for each new or
# removed gate, each cone end and each of the three D pins.
[[goal]]
figure = "cells_added"
max = 55

[[goal]]
figure = "cells_removed"
max = 62

[[goal]]
figure = "nets_rerouted"
max = 166
